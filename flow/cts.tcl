# Clock tree and timing repair
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
source $root/flow/report.tcl
source $root/flow/clock_rules.tcl
source $root/flow/floorplan_rules.tcl
open_stage_corners placed
load_timing
set block [ord::get_db_block]

# Swap the instantiated clock gates for the stronger SLVT gate. Every gated branch is
# balanced to the slowest one, and the RVT x2 gate took 29 to 59 ps at SS.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
step "$gates clock gates are $clock_gate_master"

# Take the SRAM clock pins off the net, so that the tree builder balances registers only
set sram_clocks [detach_sram_clocks]

# Buffer a trunk from the clock pin to the centre of the sinks, at double spacing
build_clock_trunk $sram_clock
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {[string match "${sram_clock}_trunk_*" [$net getName]]} { $net setNonDefaultRule $trunk_rule }
}

# Build the tree from the end of the trunk, with double spacing on its root nets
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -apply_ndr root_only
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin on the nearest leaf net of the register tree
hang_sram_clocks $sram_clocks
repair_clock_nets

# Mend the clock nets whose sinks see too slow an edge, judge again and size up the
# drivers of what is left, then report the pins still over the buffer limit
detailed_placement
estimate_parasitics -placement
split_slow_clock_nets $clock_register_slew $clock_buffer_slew
detailed_placement
estimate_parasitics -placement
if {[size_slow_clock_drivers $clock_register_slew $clock_buffer_slew]} {
  detailed_placement
  estimate_parasitics -placement
}
step "[report_slow_clock_pins $clock_buffer_slew cts_slow_clock_pins.txt] clock pins over $clock_buffer_slew ps\
 after the mends"
step "built the clock tree"

# Source the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/beaminster_sf_func.sdc
estimate_parasitics -placement
report_clock_tree cts_pre_repair
report_stage_timing cts_pre_repair $repair_corners propagated

# Repair setup and then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree cts
report_stage_timing cts $repair_corners propagated
report_design_area

write_db $build/cts.odb.tmp
