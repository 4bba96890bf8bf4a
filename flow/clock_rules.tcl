# Clock tree helpers

# Return the clock port behind a net through buffers and inverters, or "" where a gate or other cell lies between
proc ungated_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# Disconnect every SRAM clock pin and return the pins
proc detach_sram_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} continue
    set iterm [$inst findITerm $::sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [ungated_root $net] ne $::sram_clock} {
      error "[$inst getName] is not clocked straight from $::sram_clock"
    }
    $iterm disconnect
    lappend pins $iterm
  }
  if {[llength $pins] != 16} { error "found [llength $pins] SRAM clock pins, expected 16" }
  return $pins
}

# Return the centre of an instance
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive each SRAM clock pin from buffers of its own, fed from the tree net a set
# number of levels above the leaf buffer nearest the pin. The buffers are spread
# between the pin and that net's driver, so that no stub grows long. A long stub to a buffer at the pin gave 203 ps of clock
# transition on the routed wires. Choosing the net by its driver's distance instead
# spread the SRAM arrivals wider, from 358 to 428 ps at the clock tree stage.
proc hang_sram_clocks {pins} {
  set block [ord::get_db_block]
  set hangs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [ungated_root $net] ne $::sram_clock} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {!$flops} continue

    # Climb the tree to the net that the SRAM buffers hang on
    set hang $net
    set driver $inst
    for {set level 0} {$level < $::sram_clock_levels} {incr level} {
      set above [[$driver findITerm A] getNet]
      set next ""
      foreach iterm [$above getITerms] {
        if {[$iterm isOutputSignal]} { set next [$iterm getInst] }
      }
      if {$next eq "" || [[$next getMaster] getName] ni $::clock_buffers} break
      set hang $above
      set driver $next
    }
    lappend hangs [list $hang {*}[inst_centre $inst] {*}[inst_centre $driver]]
  }
  if {![llength $hangs]} { error "the tree of $::sram_clock has no leaf nets" }

  set master [[ord::get_db] findMaster $::sram_clock_buffer]
  set file [open $::reports/sram_clocks.txt w]
  puts $file [format "%-44s %-36s %8s %8s" SRAM "Tree net" "Leaf um" "Driver um"]
  set index 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach hang $hangs {
      lassign $hang net leaf_x leaf_y driver_x driver_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $driver_x $driver_y] }
    }
    lassign $best net distance driver_x driver_y
    set reach [expr {abs($driver_x - $x) + abs($driver_y - $y)}]

    # Place a chain of buffers evenly between the driver and the pin, one for each
    # started 50 um and no fewer than the levels climbed, so that an SRAM passes as many
    # buffers as the registers below the same net; legalization moves them onto rows.
    # With one buffer for each started 50 um alone, a trial tree on F16's placement
    # clocked an SRAM 5.6 um from its driver at 315 ps and one 131 um away at 380 ps, at
    # SS on placement parasitics, and F16's earliest sinks were SRAMs.
    set stages [expr {max($::sram_clock_levels, int(ceil($reach / [ord::microns_to_dbu $::sram_clock_reach])))}]
    set feed $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master "sram_clock_buffer_${index}_$stage"]
      set share [expr {double($stage) / ($stages + 1)}]
      $buffer setLocation [expr {round($driver_x + ($x - $driver_x) * $share)}] \
        [expr {round($driver_y + ($y - $driver_y) * $share)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $block "sram_clock_${index}_$stage"]
      $feed setSigType CLOCK
      [$buffer findITerm Y] connect $feed
    }
    $iterm connect $feed
    incr index
    puts $file [format "%-44s %-36s %8.1f %8.1f" [[$iterm getInst] getName] [$net getName] \
      [ord::dbu_to_microns $distance] [ord::dbu_to_microns $reach]]
  }
  close $file
}

# Write clock latency and skew at each corner
proc report_clock_tree {stage} {
  set file $::reports/${stage}_clock.txt
  report_clock_latency -include_internal_latency -digits 1 > $file
  report_clock_skew -digits 1 >> $file
  report_check_types -max_slew -violators -digits 1 >> $file
}

# Return the point at a distance along a path of points
proc path_point {points distance} {
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {double($distance) / $length}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

# Return the macro whose box, grown by a margin, holds a point, or ""
proc macro_at {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} { return $inst }
  }
  return ""
}

# Buffer the clock from its port to the centre of its sinks: east along the south
# edge to the southernmost west channel, north through it, then east
proc build_clock_trunk {clock} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set box [$port getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]]

  # Find the centre of the sinks and the channel of the southern cluster band
  set sum_x 0.0
  set sum_y 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]]
  lassign [sram_pair [lindex $::cluster_units end]] west east
  set channel_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  set points [list $start [list $channel_x [lindex $start 1]] [list $channel_x [lindex $centre 1]] $centre]
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }

  # Place buffers along the path, stepping past macros
  set pitch [ord::microns_to_dbu $::trunk_pitch]
  set margin [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
  set spots {}
  for {set distance 0} {$distance < $length} {incr distance $pitch} {
    set spot [path_point $points $distance]
    while {[macro_at {*}$spot $margin] ne "" && $distance < $length} {
      incr distance [ord::microns_to_dbu 1.0]
      set spot [path_point $points $distance]
    }
    lappend spots $spot
  }
  lappend spots $centre

  # Chain the buffers and move every load to the last one
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  set previous $net
  set index 0
  foreach spot $spots {
    set inst [odb::dbInst_create $block $master "clock_trunk_$index"]

    # Mark all but the last buffer as the tree builder's own, so that it passes
    # through them and builds the tree on the last buffer's net
    if {$index < [llength $spots] - 1} { $inst setSourceType TIMING }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${clock}_trunk_$index"]
    $previous setSigType CLOCK
    [$inst findITerm Y] connect $previous
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  step [format "clock trunk of %d buffers over %.0f um to (%.1f, %.1f)" [llength $spots] \
    [ord::dbu_to_microns $length] [ord::dbu_to_microns [lindex $centre 0]] [ord::dbu_to_microns [lindex $centre 1]]]
  return $previous
}

# Return the slew at a pin of the database, or 0 where timing has none
proc iterm_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return 0 }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { return 0 }
  return $slew
}

# Mend the clock nets whose sinks see too slow a clock edge, judged on the placement
# parasitics at the loaded corners, which the caller estimates first. The tree builder does
# not cluster the few sinks of a gated clock, so a leaf of a tracker entry's gated tree
# reached the entry's way registers 88 um from its buffer, beside the pipelines that read
# them, and their clock pins reached 61.8 ps at TT on the routed wires (run S27), against
# the sign-off's 60 ps. One net of the register tree reached its 13 leaf buffers 108 um
# from its driver, and they saw 119.2 ps at SS against the 80 ps of the clock transition
# target.
#
# Every net with a register or clock gate pin over the register limit, or a buffer pin
# over the buffer limit, is mended once. The sinks nearer the farthest sink than the driver
# form the far group. No mend behind a clock buffer adds a stage of buffers to a branch of
# the tree, since a stage that only some branches take is skew: on F16, repeaters ahead of
# 21 leaf buffers clocked 372 of the latest 401 register clock pins, up to 399.8 ps at SS.
# - A group with register or clock gate pins, behind a clock buffer that keeps sinks of its
#   own, gets a sibling of the driver, on the same input net and of the same cell, placed
#   at the group's centre, so that the group keeps about the same arrival.
# - Any other group behind a clock buffer moves the driver: halfway to the group's centre
#   for the whole net, else to the centre of the box of all its sinks. A sibling of a
#   buffer of the tree adds a far load to the net above: in trials on F14's tree, that
#   net's buffer pins rose to 114 ps at SS. A repeater at the far part of a net's sinks
#   leaves the net's wire to them as it was: on F16 one such repeater's input reached
#   104.0 ps at SS on the routed wires.
# - A group behind a clock gate gets a repeater of the root buffer's cell, driven from the
#   net itself, at the group's centre or, for the whole net, halfway to it.
# The trunk, with its own wire rule, and the nets that feed SRAM clock pins or their
# buffers, which hang_sram_clocks spaces, are left. The split is judged once: within the
# same procedure, estimates after the edits still showed the old slews in trials, so the
# caller estimates again and then calls size_slow_clock_drivers.
proc split_slow_clock_nets {register_limit buffer_limit} {
  set block [ord::get_db_block]
  set repeater_master [[ord::get_db] findMaster $::clock_root_buffer]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set driver ""
    set sinks {}
    set macro 0
    set over 0
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sram_clock_buffer_* [$inst getName]]} { set macro 1 }
      lappend sinks $iterm
      set slew [iterm_slew $iterm]
      set worst [expr {max($worst, $slew)}]
      set limit $register_limit
      if {[regexp {^(BUF|INV)} [$master getName]]} { set limit $buffer_limit }
      if {$slew > $limit} { set over 1 }
    }
    if {$over && !$macro && $driver ne ""} { lappend slow [list $net $driver $sinks $worst] }
  }

  set file [open $::reports/clock_splits.txt w]
  puts $file [format "%-60s %6s %8s %8s %-8s %6s" "Clock net" Sinks "Slew ps" "Reach um" Buffer Moved]
  set index 0
  foreach item $slow {
    lassign $item net driver sinks worst
    lassign [inst_centre $driver] driver_x driver_y
    set far -1
    foreach iterm $sinks {
      lassign [inst_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $far} {
        set far $distance
        set seed [list $x $y]
      }
    }
    lassign $seed seed_x seed_y
    set group {}
    set registers 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [inst_centre [$iterm getInst]] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) > abs($x - $driver_x) + abs($y - $driver_y)} continue
      lappend group $iterm
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set registers 1 }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    set input "NULL"
    set whole [expr {[llength $group] == [llength $sinks]}]
    set buffered [expr {[[$driver getMaster] getName] in $::clock_buffers}]
    if {$buffered} { set input [[$driver findITerm A] getNet] }
    if {$registers && $input ne "NULL" && !$whole} {
      set kind sibling
      set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$index"]
      [$buffer findITerm A] connect $input
    } elseif {$input ne "NULL"} {
      set kind moved
      if {$whole} {
        set target_x [expr {($centre_x + $driver_x) / 2}]
        set target_y [expr {($centre_y + $driver_y) / 2}]
      } else {
        set xs {}
        set ys {}
        foreach iterm $sinks {
          lassign [inst_centre [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
        set target_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set target_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      }
      set master [$driver getMaster]
      $driver setLocation [expr {round($target_x) - [$master getWidth] / 2}] \
        [expr {round($target_y) - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
    } else {
      set kind repeater
      set buffer [odb::dbInst_create $block $repeater_master "clkbuf_split_$index"]
      [$buffer findITerm A] connect $net
      if {$whole} {
        set centre_x [expr {($centre_x + $driver_x) / 2}]
        set centre_y [expr {($centre_y + $driver_y) / 2}]
      }
    }
    if {$kind ne "moved"} {
      $buffer setLocation [expr {round($centre_x) - [[$buffer getMaster] getWidth] / 2}] [expr {round($centre_y)}]
      $buffer setPlacementStatus PLACED
      set split_net [odb::dbNet_create $block "clknet_split_$index"]
      $split_net setSigType CLOCK
      [$buffer findITerm Y] connect $split_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $split_net
      }
    }
    incr index
    puts $file [format "%-60s %6d %8.1f %8.1f %-8s %6d" [$net getName] [llength $sinks] $worst \
      [ord::dbu_to_microns $far] $kind [llength $group]]
  }
  close $file
  step "mended $index clock nets with register pins over $register_limit ps or buffer pins over $buffer_limit ps"
  return $index
}

# Write the clock pins over a slew limit, worst first, and return their number
proc report_slow_clock_pins {limit file_name} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [iterm_slew $iterm]
      if {$slew > $limit} {
        lappend rows [list $slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
      }
    }
  }
  set file [open $::reports/$file_name w]
  puts $file [format "%8s %-70s %s" "Slew ps" Pin Net]
  foreach row [lsort -real -decreasing -index 0 $rows] { puts $file [format "%8.1f %-70s %s" {*}$row] }
  close $file
  return [llength $rows]
}

# Size up by one step the clock buffer that drives each clock net still over a slew limit
# after the split, judged on parasitics that the caller estimates after the split. The steps
# are the tree's buffers, then BUFx16f. A move or split judged once can leave a pin over its
# limit, as on F16, where no later stage acted on it. SRAM clock nets count too; the trunk,
# with its own wire rule, is left.
proc size_slow_clock_drivers {register_limit buffer_limit} {
  set steps [concat $::clock_buffers BUFx16f_ASAP7_75t_SL]
  set sized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set driver ""
    set over 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set limit $register_limit
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set limit $buffer_limit }
      if {[iterm_slew $iterm] > $limit} { set over 1 }
    }
    if {!$over || $driver eq ""} continue
    set step [lsearch -exact $steps [[$driver getMaster] getName]]
    if {$step < 0 || $step == [llength $steps] - 1} continue
    $driver swapMaster [[ord::get_db] findMaster [lindex $steps [expr {$step + 1}]]]
    incr sized
  }
  step "sized up $sized clock buffers that drive pins over $register_limit or $buffer_limit ps"
  return $sized
}
