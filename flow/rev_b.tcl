# Revision B timing ECO
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
source $root/flow/report.tcl
source $root/flow/clock_rules.tcl
set eco_procs_only 1
source $root/flow/eco.tcl
unset eco_procs_only
file mkdir $reports

# Return the endpoint names of find_timing_paths at once. Any later slack query or path
# search frees the path ends it returned, and reading one after that crashes OpenSTA.
proc endpoint_names {args} {
  return [lmap path_end [find_timing_paths {*}$args] {get_full_name [$path_end pin]}]
}

# Return the pin of an endpoint name, a port or an instance pin
proc endpoint_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} { return [sta::get_port_pin $port] }
  return [get_pins $name]
}

# Return the endpoints under the hold slack limit that have the least setup slack
proc shared_endpoints {} {
  set ranked {}
  foreach name [endpoint_names -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::shared_hold_slack] {
    set setup [get_property [endpoint_pin $name] slack_max]
    if {![string is double -strict $setup] || $setup > 1e6} continue
    lappend ranked [list $setup $name]
  }
  return [lmap item [lrange [lsort -real -index 0 $ranked] 0 $::shared_listed-1] {lindex $item 1}]
}

# Write the hold and setup slack of the listed endpoints
proc report_shared_endpoints {stage names} {
  set file [open $::reports/${stage}_shared_endpoints.txt w]
  puts $file [format "%9s %9s  %-20s %s" "Hold ps" "Setup ps" "Unit" Endpoint]
  foreach name $names {
    set pin [endpoint_pin $name]
    puts $file [format "%9.1f %9.1f  %-20s %s" [get_property $pin slack_min] [get_property $pin slack_max] \
      [pin_owner $pin] $name]
  }
  close $file
}

# Open A's database with revision B's limits
set start_db $::env(REV_B_START)
read_corner_views $repair_corners
read_db $start_db
set block [ord::get_db_block]
remove_fillers

# Read the sign-off parasitics of A when given, each at its own corner, or
# extract in a session of its own, which keeps the router's wires and patches
# as they are. The parasitics are read ahead of the constraints, whose port
# delays take a reference register chosen on the parasitics loaded when they are read.
if {[info exists ::env(REV_B_SPEF_DIR)]} {
  foreach corner $repair_corners {
    read_spef -corner $corner $::env(REV_B_SPEF_DIR)/$corner.spef
  }
  step "rev_b: parasitics of $::env(REV_B_SPEF_DIR)"
} else {
  set ::env(EXTRACT_DB) $start_db
  set ::env(EXTRACT_SPEF) $build/rev_b_start.spef
  exec openroad -no_init -exit $root/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $repair_corners {
    read_spef -corner $corner $build/rev_b_start.spef
  }
  step "rev_b: parasitics extracted from $start_db"
}
set ::clock_tree_built 1
load_timing
read_sdc $root/constraints/beaminster_sf_b.sdc
set_propagated_clock [all_clocks]
report_stage_timing rev_b_start $repair_corners propagated
set slew_misses [sta::max_slew_violation_count]
step "rev_b_start: $slew_misses pins over the transition limit"

# List the 20 endpoints under 5 ps of hold slack that have the least setup slack
set shared_hold_slack 5
set shared_listed 20
set shared [shared_endpoints]
report_shared_endpoints rev_b_start $shared
step "rev_b_start: [llength $shared] shared endpoints listed"

record_design
set start_cells [llength [$block getInsts]]

keep_clock_tree

set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair transition with a small margin, since the nets that repair adds carry no parasitics
repair_design -slew_margin 5 -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# Repair hold with buffers, which repair_timing inserts only where setup keeps its margin
repair_timing -hold -hold_margin 2 -setup_margin $setup_margin -max_buffer_percent 2 -skip_buffer_removal

# Put a delay cell ahead of each endpoint that still misses hold, and size it
# up while hold misses and the endpoint's own setup slack keeps the setup margin
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set delayed {}
foreach name [endpoint_names -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
  if {[llength [get_ports -quiet $name]]} continue
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < 2 * $setup_margin} continue
  set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [inst_centre $cell] x y
  set delay hold_delay_[expr {[llength $delayed] / 2 + 1}]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $name -buffer_name $delay -net_name ${delay}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend delayed $delay $name
}
foreach size [lrange $delay_cells 1 end] {
  set master [[ord::get_db] findMaster $size]
  foreach {delay name} $delayed {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < 2 * $setup_margin} continue
    [$block findInst $delay] swapMaster $master
  }
}

# Step back the delay cells that took the setup margin
set stepped 0
foreach {delay name} $delayed {
  set inst [$block findInst $delay]
  set index [lsearch $delay_cells [[$inst getMaster] getName]]
  if {$index > 0 && [get_property [get_pins $name] slack_max] < $setup_margin} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells [expr {$index - 1}]]]
    incr stepped
  }
}
set left [llength [endpoint_names -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]]
step "rev_b: [expr {[llength $delayed] / 2}] delay cells, $stepped stepped back for setup, $left endpoints still miss hold"

# Report the size of the change against the 3% budget
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
step [format "rev_b: %d cells added to %d, %.2f%% of 3%%" $added $start_cells [expr {100.0 * $added / $start_cells}]]

legalize_changed
clear_clock_wires
strip_changed_nets
strip_crossing_nets [rewired_cells]

# Report timing before routing, on the start parasitics with new nets unloaded
report_stage_timing rev_b_placed $repair_corners propagated
report_shared_endpoints rev_b_placed $shared
step "rev_b_placed: [sta::max_slew_violation_count] pins over the transition limit"

global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_rev_b.rpt
write_db $build/eco_placed.odb.tmp
