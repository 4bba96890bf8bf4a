# Global routing and repair on its parasitics
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
source $root/flow/report.tcl
source $root/flow/clock_rules.tcl
open_stage_corners cts
set ::clock_tree_built 1
load_timing

# Route globally, signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage_timing grt_pre_repair $repair_corners propagated

# Repair drive limits, then setup and hold, on the global routes' parasitics.
# Repair inside an incremental global route stopped with GRT-0228 (an edge usage
# of 65535), so the moved cells are legalized and everything is routed again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent
detailed_placement
global_connect
check_placement -verbose
global_route -congestion_report_file $reports/congestion_repaired.rpt -allow_congestion

# Repair transition once more on the new routes. After setup and hold repair and the
# second route, three long nets were at 120 ps on the estimate again, and 164 ps once
# routed (run S7).
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_connect
check_placement -verbose
global_route -congestion_report_file $reports/congestion_final.rpt -allow_congestion

estimate_parasitics -global_routing
report_clock_tree grt
report_stage_timing grt $repair_corners propagated
report_design_area

write_db $build/grt.odb.tmp

# Draw the routing congestion
save_image -resolution $picture_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Heat Maps/Routing Congestion} true} \
  $reports/congestion.png
