# The last setup and transition repair of each revision's timing ECO on its
# routed and extracted wires, by Vt swaps in place only. The ECO times the nets
# that it adds without parasitics, and on run B9 its routed result missed setup
# by 16.0 ps on 6 endpoints that its own estimate had met. A cell swapped to its
# twin in another Vt keeps its layout, so every wire stays and nothing is
# routed. ECO_SDC_EXTRA names constraints read after the mode's own, such as
# revision B's limits, and is empty for revision A.
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
source $root/flow/report.tcl
set ::eco_procs_only 1
source $root/flow/eco.tcl
unset ::eco_procs_only

file mkdir $reports
set swap_from eco
if {[info exists ::env(SWAP_FROM)]} { set swap_from $::env(SWAP_FROM) }

# Extract in a session of its own, since extraction rewrites every wire and
# drops the router's patches (as in the ECO)
set ::env(EXTRACT_DB) $build/$swap_from.odb
set ::env(EXTRACT_SPEF) $build/swap_start.spef
exec openroad -no_init -exit $root/flow/extract.tcl >@ stdout 2>@ stderr
open_stage_corners $swap_from
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $build/swap_start.spef
}
set ::clock_tree_built 1
load_timing
foreach sdc $::env(ECO_SDC_EXTRA) { read_sdc $root/$sdc }
set_propagated_clock [all_clocks]
report_stage_timing swap_start $repair_corners propagated
record_design
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
}

# The ECO's margins: its extraction gave the sign-off's slacks within a
# picosecond on B9 (-16.0 ps in the final report against -15.988 in run S14)
set swap_setup_margin 2
set swap_hold_margin 2
keep_clock_tree

# The repair's cell swaps mark their nets for the global router, which must
# hold the routes open for that (a swap without it stopped with signal 11).
# The swaps in this session lose the wires of the nets that they touch (70 nets
# for 32 swaps in trial T11; run S16 found 56 nets open in B's GDS), so this
# session only decides the swaps, and they are made below on a fresh copy of
# the database, whose cells change master without the repair.
set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Swap the driver of each net that the routed wires leave over the transition
# limit to its SLVT twin in place. The timing ECO's repair_design passes over a
# net whose driver holds a constant, such as a buffer behind a tie cell, and
# times the nets that it adds without parasitics: on B's routed database of
# F15 it left 51 pins over 90 ps, 42 of them behind five tie-driven buffers.
# Clock tree cells, which keep_clock_tree marks, and clocked cells keep their
# masters.
report_check_types -max_slew -violators > $reports/swap_slew_start.txt
set slew_drivers [dict create]
set report [open $reports/swap_slew_start.txt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  if {[string first / $name] < 0} {
    # get_nets takes no port (STA-0100): find the port's net in the database
    set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  } else {
    set net [get_nets -of_objects [get_pins $name]]
  }
  # An output port's own pin also reads as an output: take cell pins only
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string first / [get_full_name $driver]] < 0} continue
    set cell [get_cells -of_objects $driver]
    dict set slew_drivers [get_full_name $cell] $cell
  }
}
close $report
set slew_swapped {}
# Look each driver up from the timer's own object: a name that the timer prints has no
# escapes, and findInst missed a register of B14, g_cluster[2].u_pipe.s3_line[8]$_DFF_P_
dict for {name cell} $slew_drivers {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} { error "swap: no cell $name in the database" }
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || $master in $macro_masters} continue
  set twin [vt_twin $inst SL]
  if {$twin eq ""} continue
  replace_cell $name $twin
  lappend slew_swapped $name
}
step "swap: drivers of [dict size $slew_drivers] nets over the transition limit, [llength $slew_swapped] swapped to SLVT:\
  [join $slew_swapped {, }]"

# Undo any change other than a swap in place to a twin whose pin access class
# has stored access, so that no wire has to change, and repair again with the
# undone cells held, so that the repair turns to other cells on their paths: on
# the second round of B on F15 the worst path's one swap, of an OR3 whose SLVT
# twin has no stored access in its place, was undone and left 1.8 ps of setup
set undone {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  repair_timing -setup -setup_margin $swap_setup_margin -repair_tns 100 -sequence vt_swap -skip_last_gasp \
    -skip_buffer_removal
  slow_hold_paths $swap_hold_margin $swap_setup_margin
  set undone_now {}
  foreach inst [changed_cells] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { error "swap: the repair added $name" }
    if {![vt_swapped $inst]} {
      lassign [dict get $cells_before $name] master x y orient
      replace_cell $name $master
      $inst setLocation $x $y
      $inst setOrient $orient
      $inst setDoNotTouch 1
      lappend undone_now $name
    }
  }
  if {![llength $undone_now]} break
  lappend undone {*}$undone_now
  step "swap: repair $attempt made [llength $undone_now] changes other than a swap in place, undone and held:\
    [join $undone_now {, }]"
}
set swapped [changed_cells]
foreach inst $swapped {
  if {![vt_swapped $inst]} { error "swap: [$inst getName] changed other than by a Vt swap in place" }
  $inst setPinAccessIdx [dict get $access_classes [access_class $inst]]
}
step "swap: [llength $swapped] cells swapped to another Vt in place, [llength $undone] other changes undone:\
  [join $undone {, }]"
set file [open $reports/swap_cells.txt w]
puts $file "Cells swapped to another Vt in place by the last setup repair"
foreach inst $swapped {
  puts $file "[$inst getName] [lindex [dict get $cells_before [$inst getName]] 0] -> [[$inst getMaster] getName]"
}
close $file
report_stage_timing swap_done $repair_corners propagated
step "swap_done: [sta::max_slew_violation_count] pins over the transition limit"

# Make the swaps on a fresh copy of the routed database, with the pin access
# of each new master's class, and check that every net kept its wire
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build/$swap_from.odb
set fresh_block [[$fresh getChip] getBlock]
foreach inst $swapped {
  set copy [$fresh_block findInst [$inst getName]]
  $copy swapMaster [$fresh findMaster [[$inst getMaster] getName]]
  $copy setPinAccessIdx [$inst getPinAccessIdx]
}
set lost {}
foreach net [$fresh_block getNets] {
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} { lappend lost [$net getName] }
}
if {[llength $lost]} { error "swap: [llength $lost] nets lost their wires, first [lindex $lost 0]" }
step "swap: [llength $swapped] swaps made on a fresh copy, every one of [dict size $wired] routed nets kept its wire"

# The extracted parasitics were read into this session only
odb::write_db $fresh $build/swapped.odb.tmp
