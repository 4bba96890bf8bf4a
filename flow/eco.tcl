# Timing ECO on the routed database
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
source $root/flow/report.tcl

# Return the sorted pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Return the pin access class of a cell: its master, orientation and offsets to
# the M1 tracks (36 nm) and the rows (270 nm). On routed revision A every cell of
# a class had the same stored pin access, which the ECO route reuses.
proc access_class {inst} {
  lassign [$inst getOrigin] x y
  return [list [[$inst getMaster] getName] [$inst getOrient] [expr {$x % 36}] [expr {$y % 270}]]
}

# Record every cell, the pins of every net and the stored pin access classes
proc record_design {} {
  set block [ord::get_db_block]
  set ::cells_before [dict create]
  set ::access_classes [dict create]
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPinAccessIdx] >= 0} { dict set ::access_classes [access_class $inst] [$inst getPinAccessIdx] }
  }
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set ::pins_before [$net getName] [net_pins $net] }
  }
}

# Return the new, resized and moved cells
proc changed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $now} { lappend cells $inst }
  }
  return $cells
}

# Return true when a cell kept its place and only swapped to its twin in
# another Vt, whose layout is the same, so that its pins keep their access.
# The repair's swap itself loses the wires of the cell's nets (trial T11),
# and the route that follows the ECO routes them again.
proc vt_swapped {inst} {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} { return 0 }
  lassign [dict get $::cells_before $name] before x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { return 0 }
  set pattern {_ASAP7_75t_(L|SL|R)$}
  return [expr {[regsub $pattern $before {}] eq [regsub $pattern [[$inst getMaster] getName] {}] &&
    [dict exists $::access_classes [access_class $inst]]}]
}

# Return the name of a cell's twin in another Vt, or nothing when there is none
proc vt_twin {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> base current] || $current eq $vt} { return "" }
  if {[[ord::get_db] findMaster $base$vt] eq "NULL" || ![llength [get_lib_cells -quiet */$base$vt]]} { return "" }
  return $base$vt
}

# Swap SLVT logic on each path that misses hold to LVT, nearest the endpoint
# first, while the endpoint keeps its setup margin. RVT is kept out of the
# design, so a path without SLVT cells needs a hold buffer.
proc slow_hold_paths {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst getName] in $cells || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
      }
      if {!$clocked && [string match *_SL [[$inst getMaster] getName]]} { lappend cells [$inst getName] }
    }
    lappend ends [get_full_name [$path_end pin]] $cells
  }
  set swapped 0
  foreach {name cells} $ends {
    if {[llength [get_ports -quiet $name]]} continue
    set pin [get_pins $name]
    foreach cell $cells {
      if {[get_property $pin slack_min] >= $hold_margin} break
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [set twin [vt_twin $inst L]] eq ""} continue
      set before [[$inst getMaster] getName]
      replace_cell $cell $twin
      if {[get_property $pin slack_max] < $setup_margin} {
        replace_cell $cell $before
      } else {
        incr swapped
      }
    }
  }
  step "eco: [expr {[llength $ends] / 2}] endpoints under the hold margin, $swapped cells on their paths swapped to LVT"
}

# Return the changed cells whose pins need new wires
proc rewired_cells {} {
  set cells {}
  foreach inst [changed_cells] {
    if {[vt_swapped $inst]} {
      $inst setPinAccessIdx [dict get $::access_classes [access_class $inst]]
    } else {
      lappend cells $inst
    }
  }
  return $cells
}

# Legalize only new and resized cells, so that routed cells keep their places
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::cells_before $name]} continue
    if {[lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Move a changed cell whose pin access class has no stored access by up to two
# sites along its row onto free sites, or swap it to its twin in the other Vt,
# or, for a resized cell, back to its start size, until its class has stored
# access. Every such cell would otherwise cost the ECO route a full pin access run.
proc settle_unclassed {inst} {
  if {[dict exists $::access_classes [access_class $inst]]} { return 1 }
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set neighbours {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend neighbours [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set masters [list $master]
  foreach {from to} {_L _SL _SL _L} {
    set twin [[ord::get_db] findMaster [regsub "${from}\$" [$master getName] $to]]
    if {$twin ne "NULL" && $twin ne $master && [$twin getWidth] == [$master getWidth]} { lappend masters $twin }
  }
  set name [$inst getName]
  if {[dict exists $::cells_before $name]} {
    set start [[ord::get_db] findMaster [lindex [dict get $::cells_before $name] 0]]
    if {$start ne $master && [$start getWidth] <= [$master getWidth]} { lappend masters $start }
  }
  foreach candidate $masters {
    $inst swapMaster $candidate
    foreach step {0 1 -1 2 -2} {
      set left [expr {[$box xMin] + $step * $site}]
      set right [expr {[$box xMax] + $step * $site}]
      if {$left < [$core xMin] || $right > [$core xMax]} continue
      set free 1
      foreach span $neighbours {
        if {$step && [lindex $span 1] > $left && [lindex $span 0] < $right} { set free 0; break }
      }
      if {!$free} continue
      $inst setLocation [expr {$x + $step * $site}] $y
      if {[dict exists $::access_classes [access_class $inst]]} { return 1 }
    }
  }
  $inst swapMaster $master
  $inst setLocation $x $y
  return 0
}

# Remove the wires of every net whose pins were added, removed, moved or
# resized, and give each changed cell the stored pin access of its class.
# A cell whose class has no stored access gets none, which makes the ECO
# route run a full pin access.
proc strip_changed_nets {} {
  set block [ord::get_db_block]
  set touched [dict create]
  set unclassed 0
  foreach inst [rewired_cells] {
    if {[settle_unclassed $inst]} {
      $inst setPinAccessIdx [dict get $::access_classes [access_class $inst]]
    } else {
      $inst setPinAccessIdx -1
      incr unclassed
    }
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set stripped 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  step "eco: [dict size $touched] nets changed, $stripped routed nets stripped, $unclassed changed cells without stored pin access"
}

# Return the boxes of a net's wire on routing levels up to top_level: a box for
# each segment at the layer's width and one for each point, in database units
proc low_wire_boxes {net top_level} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set low 0
  set half 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set level [$layer getRoutingLevel]
      set low [expr {$level > 0 && $level <= $top_level}]
      set half [expr {[$layer getWidth] / 2}]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$low} {
        if {[llength $last]} {
          lassign $last x0 y0
          lappend boxes [list [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
            [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
        } else {
          lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
      }
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      # The path goes on in the via's other layer from the same point
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {[$via getBottomLayer] eq [$decoder getLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set level [$layer getRoutingLevel]
      set low [expr {$level > 0 && $level <= $top_level}]
      set half [expr {[$layer getWidth] / 2}]
      if {$low && [llength $last]} {
        lassign $last x y
        lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
    }
  }
  return $boxes
}

# Strip the wires of every signal net that crosses a changed cell on M1 to M3,
# so that the router may move them. A held wire cannot move, and a new pin under
# it could then be reached only through a short. Clock nets keep their wires and
# are counted.
set crossing_top_level 3
set crossing_bin 5000
proc strip_crossing_nets {cells} {
  set block [ord::get_db_block]
  set bins [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $::crossing_bin}]} {$bx <= [$box xMax] / $::crossing_bin} {incr bx} {
      for {set by [expr {[$box yMin] / $::crossing_bin}]} {$by <= [$box yMax] / $::crossing_bin} {incr by} {
        dict lappend bins $bx,$by $cell
      }
    }
  }
  set stripped 0
  set clocks 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set crosses 0
    foreach shape [low_wire_boxes $net $::crossing_top_level] {
      lassign $shape x1 y1 x2 y2
      for {set bx [expr {$x1 / $::crossing_bin}]} {!$crosses && $bx <= $x2 / $::crossing_bin} {incr bx} {
        for {set by [expr {$y1 / $::crossing_bin}]} {!$crosses && $by <= $y2 / $::crossing_bin} {incr by} {
          if {![dict exists $bins $bx,$by]} continue
          foreach cell [dict get $bins $bx,$by] {
            lassign $cell cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} { set crosses 1; break }
          }
        }
      }
      if {$crosses} break
    }
    if {!$crosses} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
    } else {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  step "eco: $stripped signal nets crossing [llength $cells] changed cells on M1 to M3 stripped,\
    $clocks clock nets crossing them kept"
}

# Keep the clock tree as it is, its cells and its nets, and keep the cells
# that it clocks at their size, so that they keep their places and their clock
# pins stay at the ends of the frozen clock wires. In run B8 the repair resized
# 113 registers and the legalizer moved 104 of them off the ends of their clock
# wires. The clocked cells' families are barred from the repair rather than the
# cells themselves, since the repair inserts no buffer ahead of a pin of a cell
# that it may not touch.
proc keep_clock_tree {} {
  set block [ord::get_db_block]
  set clock_cells 0
  set clocked_families [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} continue
      incr clock_cells
      # A clock gate keeps its size by its family, since the repair inserts no
      # buffer ahead of the enable of a cell that it may not touch (RSZ-3006)
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        dict set clocked_families [regsub {x[0-9p]+[a-z]*_ASAP7_75t_(L|SL|R)$} $master {}] 1
      } else {
        $inst setDoNotTouch 1
      }
    }
  }
  set other_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || $master in $::macro_masters} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
        dict set clocked_families [regsub {x[0-9p]+[a-z]*_ASAP7_75t_(L|SL|R)$} $master {}] 1
      } else {
        # A cell whose input only is on a clock net, whose output net the tree
        # does not mark as a clock net
        $inst setDoNotTouch 1
        lappend other_cells "[$inst getName] ($master)"
      }
    }
  }
  foreach family [dict keys $clocked_families] {
    set_dont_use [get_lib_cells */${family}x*]
  }
  step "rev_b: $clock_cells clock cells and their nets kept, clock gate and register families\
    [join [dict keys $clocked_families] {, }] kept at their size, [llength $other_cells] other clocked cells kept:\
    [join $other_cells {, }]"
}

# Move each new or resized cell that lies under a clock wire on M1 or M2 to
# the nearest free place in its own or a nearby row that no such wire crosses
# and whose pin access class has stored access. The clock wires are frozen, and
# a pin under one could be reached only through a short: in run B8 the route
# of the second region kept M2 shorts between two clock nets and the inputs of
# two new buffers beneath them.
proc clear_clock_wires {} {
  set block [ord::get_db_block]
  set bin 5000
  set clock_boxes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach box [low_wire_boxes $net 2] {
      lassign $box x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict lappend clock_boxes $bx,$by $box }
      }
    }
  }
  # Return true when a clock wire box meets the inside of a cell box
  proc under_clock {boxes bin x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {![dict exists $boxes $bx,$by]} continue
        foreach box [dict get $boxes $bx,$by] {
          lassign $box cx1 cy1 cx2 cy2
          if {$cx1 < $x2 && $x1 < $cx2 && $cy1 < $y2 && $y1 < $cy2} { return 1 }
        }
      }
    }
    return 0
  }
  # The rows of each row level, which the macros cut into several
  set first [lindex [$block getRows] 0]
  set row_height [[$first getSite] getHeight]
  set site [[$first getSite] getWidth]
  set row_y0 [[$block getCoreArea] yMin]
  set levels [dict create]
  foreach row [$block getRows] {
    dict lappend levels [expr {([[$row getBBox] yMin] - $row_y0) / $row_height}] $row
  }
  # The spans taken in each row level
  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set r [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]} {$row_y0 + $r * $row_height < [$box yMax]} {incr r} {
      dict lappend spans $r [list [$box xMin] [$box xMax] $inst]
    }
  }
  set moved 0
  set blocked 0
  set left {}
  foreach inst [changed_cells] {
    if {[vt_swapped $inst] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {![under_clock $clock_boxes $bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    incr blocked
    set width [$box getDX]
    set row0 [expr {([$box yMin] - $row_y0) / $row_height}]
    set done 0
    foreach dr {0 1 -1 2 -2 3 -3} {
      set r [expr {$row0 + $dr}]
      if {![dict exists $levels $r]} continue
      set y [expr {$row_y0 + $r * $row_height}]
      set taken [expr {[dict exists $spans $r] ? [dict get $spans $r] : {}}]
      for {set step 0} {$step <= 40 && !$done} {incr step} {
        foreach sign [expr {$step ? {1 -1} : {1}}] {
          if {!$step && !$dr} continue
          set x [expr {[$box xMin] + $sign * $step * $site}]
          set row ""
          foreach candidate [dict get $levels $r] {
            set rbox [$candidate getBBox]
            if {$x >= [$rbox xMin] && $x + $width <= [$rbox xMax]} { set row $candidate }
          }
          if {$row eq ""} continue
          set free 1
          foreach span $taken {
            lassign $span sx1 sx2 other
            if {$other ne $inst && $sx1 < $x + $width && $x < $sx2} { set free 0; break }
          }
          if {!$free || [under_clock $clock_boxes $bin $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} continue
          set orient [$inst getOrient]
          lassign [$inst getLocation] old_x old_y
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          if {![dict exists $::access_classes [access_class $inst]]} {
            $inst setOrient $orient
            $inst setLocation $old_x $old_y
            continue
          }
          dict lappend spans $r [list $x [expr {$x + $width}] $inst]
          set done 1
          incr moved
          break
        }
      }
      if {$done} break
    }
    if {!$done} { lappend left [$inst getName] }
  }
  step "rev_b: $blocked changed cells under clock wires on M1 or M2, $moved moved clear, [llength $left] left:\
    [join $left {, }]"
  check_placement -verbose
}

if {[info exists ::eco_procs_only]} { return }

file mkdir $reports
# Extract the routed wires in a session of its own, since extraction rewrites
# every wire in order and drops the router's patches. Held in that form, the
# wires left 3,882 violations after the first iteration of run E7's route of 24
# nets, against 57 for run E8's 27 nets with the wires as routed.
set ::env(EXTRACT_DB) $build/routed.odb
set ::env(EXTRACT_SPEF) $build/eco_start.spef
exec openroad -no_init -exit $root/flow/extract.tcl >@ stdout 2>@ stderr
open_stage_corners routed
set block [ord::get_db_block]

# Read the parasitics at every repair corner ahead of the constraints: each
# mode's port delays take a reference register whose clock arrival lies nearest
# the mean, chosen on the parasitics loaded when they are read
foreach corner $repair_corners {
  read_spef -corner $corner $build/eco_start.spef
}
set ::clock_tree_built 1
load_timing
# Constraints read after the mode's own, such as revision B's limits
if {[info exists ::env(ECO_SDC_EXTRA)]} {
  foreach sdc $::env(ECO_SDC_EXTRA) { read_sdc $root/$sdc }
}
set_propagated_clock [all_clocks]
report_stage_timing eco_start $repair_corners propagated
step "eco_start: [sta::max_slew_violation_count] pins over the transition limit"
record_design

# Place a new cell at a point, pulled inside the core
proc place_new_cell {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Repair on the extracted wires against the sign-off limits, with margins of
# the ECO's own. This extraction gave the sign-off's slews and slacks on F4
# (run E5 against S8), so only setup and hold keep a small margin. The flow's margins,
# meant for the estimates of placement and global routing, made run E3's ECO
# change 2,150 nets, which its route could not take.
set eco_slew_margin 0
set eco_cap_margin 0
set eco_setup_margin 2
set eco_hold_margin 2

# Revision B freezes the clock tree and the registers that it clocks
set frozen_clock [info exists ::env(ECO_FROZEN_CLOCK)]
if {$frozen_clock} { keep_clock_tree }

# Open the global routes for incremental change
set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Check that every switching data port has a buffer of its own, with nothing
# else on its net. Placement buffers the ports, but the repairs after it can
# leave a port driving several cells, as scan_en did on run F14, so buffer any
# such port. This runs after the incremental global route has opened, because
# a net made before it gets no route guides and stays unrouted.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set iterms [$net getITerms]
  if {![llength $iterms]} { continue }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} { continue }
  set tied 0
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied} { continue }
  set name port_buffer_[incr buffered]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  place_new_cell $buffer $x $y
  step "eco: [$bterm getName] had no buffer of its own, buffered by $name"
}
step "eco: $buffered ports without a buffer of their own, buffered now"

# Repair transition with buffers. Vt swaps ahead of it left repair_design
# without a global route to read for a swapped driver's net (RSZ-0074).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Repair setup and hold by Vt swaps in place where they suffice. A twin has the
# same layout and pin access, so only the swapped cells' nets, whose wires the
# swap loses, are routed again.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap -skip_last_gasp \
  -skip_buffer_removal
slow_hold_paths $eco_hold_margin $eco_setup_margin
report_stage_timing eco_swapped $repair_corners propagated

# Buffer and resize only what the swaps left
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $max_hold_buffer_percent -skip_buffer_removal
report_stage_timing eco_repaired $repair_corners propagated
step "eco_repaired: [sta::max_slew_violation_count] pins over the transition limit, new nets without parasitics"
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
step "eco: [llength [changed_cells]] cells new, resized or moved, $added of them new,\
  [expr {[llength [changed_cells]] - [llength [rewired_cells]]}] only swapped to another Vt in place"
legalize_changed
if {$frozen_clock} { clear_clock_wires }
strip_changed_nets
strip_crossing_nets [rewired_cells]

# Route the changed nets globally. Detailed routing runs in a session of its
# own, because with the extracted parasitics of both corners loaded the router
# ran out of memory (run E1).
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
write_db $build/eco_placed.odb.tmp
