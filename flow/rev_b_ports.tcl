# Revision B: a repeater halfway along the wire of each output port that its
# routed wire leaves over the transition limit. Runs after the timing ECO of
# B's second round, on its database before the ECO route, which then routes
# the split nets with the rest.
#
# The ECO's repair_design passes over these ports: the port buffer's own edge
# is fast (44 ps at SS on clu0_snp_data[18]), and the slew grows along the
# 68 um from the buffer to a port on the west edge, to 94.7 ps at SS in the
# func mode on the first round of B on F15 against B's 90 ps. A larger buffer speeds only the
# near end of such a wire; a repeater halfway quarters the wire's own share.
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
source $root/flow/report.tcl
set ::eco_procs_only 1
source $root/flow/eco.tcl
unset ::eco_procs_only

file mkdir $reports
set input $build/eco_placed.odb.tmp
set output $build/ports_placed.odb.tmp

# Time one mode in a session of its own on the extraction of the round's routed
# wires, which every port net that the ECO left alone keeps, and list the pins
# over the transition limit. Both modes are timed, since the shift mode loads
# the cluster ports with 4 fF against the func mode's 3 fF: on the first build of
# B12 four ports passed in func and missed in shift (trial sign-off S30).
if {[info exists ::env(PORTS_MODE)]} {
  set mode $::env(PORTS_MODE)
  read_corner_views $repair_corners
  read_db $input
  foreach corner $repair_corners {
    read_spef -corner $corner $build/eco_start.spef
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/beaminster_sf_$mode.sdc
  foreach sdc $::env(ECO_SDC_EXTRA) { read_sdc $root/$sdc }
  source $rc_tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  report_check_types -max_slew -violators > $reports/ports_slew_$mode.txt.tmp
  file rename -force $reports/ports_slew_$mode.txt.tmp $reports/ports_slew_$mode.txt
  exit 0
}
set modes {func shift}
foreach mode $modes {
  file delete $reports/ports_slew_$mode.txt
  set ::env(PORTS_MODE) $mode
  exec openroad -no_init -exit $root/flow/rev_b_ports.tcl >@ stdout 2>@ stderr
  unset ::env(PORTS_MODE)
}
read_corner_views $repair_corners
read_db $input
set block [ord::get_db_block]

# Output ports over the transition limit in either mode, by the timer's own list
set ports {}
foreach mode $modes {
  set report [open $reports/ports_slew_$mode.txt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] >= 0} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "ports: $name is neither a cell pin nor a port" }
    if {[$bterm getIoType] eq "OUTPUT" && $bterm ni $ports} { lappend ports $bterm }
  }
  close $report
}

record_design
keep_clock_tree
set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Split each port's net at the midpoint between its driver and the port
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $port_buffer]
set count 0
foreach bterm $ports {
  set net [$bterm getNet]
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    error "ports: [$bterm getName] is not driven by one cell alone"
  }
  set driver [[[lindex $drivers 0] getInst] getBBox]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] + [$driver xMin] + [$driver xMax]) / 4}]
  set y [expr {([$box yMin] + [$box yMax] + [$driver yMin] + [$driver yMax]) / 4}]
  # The port keeps its net, whose name is the port's in the netlist, and the
  # driver moves to a new net ahead of the repeater
  set name port_repeater_[incr count]
  set repeater [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  set driver_iterm [lindex $drivers 0]
  $driver_iterm disconnect
  $driver_iterm connect $inner
  [$repeater findITerm A] connect $inner
  [$repeater findITerm Y] connect $net
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  step [format "ports: %s split by %s near (%.1f, %.1f) um" [$bterm getName] $name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
step "ports: $count output ports over the transition limit split by a repeater"

# Legalize the repeaters alone, keep them off the frozen clock wires, and
# route their nets and the nets that cross them globally, as the ECO does
legalize_changed
clear_clock_wires
strip_changed_nets
strip_crossing_nets [rewired_cells]
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_ports.rpt
write_db $output
