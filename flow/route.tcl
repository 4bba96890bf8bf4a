# Detailed routing
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
open_stage grt $synth_corner
set_thread_count $route_threads

# Route on the global routes' layers
set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_layers
# End at iteration 30: run R3 left 6 markers from iteration 8 on, and its last
# 56 iterations (about 70 minutes) removed none
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $route_end_iter
set markers [detailed_route_num_drvs]
step "detailed routing left $markers violations"

write_db $build/routed.odb.tmp
