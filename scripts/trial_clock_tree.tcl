# Clock tree trials
source [file join [file dirname [info script]] .. flow load.tcl]
source $root/flow/backend.tcl
source $root/flow/report.tcl
source $root/flow/clock_rules.tcl
source $root/flow/floorplan_rules.tcl

# Read a placed database and write nothing back. TRIAL_TREE is builder, as in the
# clock tree stage, or distribution, with the levels below the trunk built here.
set build $::env(TRIAL_BUILD)
set reports $::env(TRIAL_OUT)
set tree $::env(TRIAL_TREE)
file mkdir $reports
open_stage_corners placed
load_timing
set block [ord::get_db_block]

# Return the centre of a pin
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Split items {x y pin} into halves of equal count across the longer side of their box
proc halve {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Split items into 2^depth groups
proc split_groups {items depth} {
  set groups [list $items]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach group $groups {
      if {[llength $group] < 2} { lappend next $group; continue }
      lappend next {*}[halve $group]
    }
    set groups $next
  }
  return $groups
}

# Place a buffer driven from a net and return its output net
proc tree_buffer {master name feed spot} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Move pins onto leaf buffers driven from a net, at most size pins a buffer
proc build_leaves {feed items prefix size master} {
  set depth 0
  while {[llength $items] > $size * (1 << $depth)} { incr depth }
  set index 0
  foreach group [split_groups $items $depth] {
    if {![llength $group]} continue
    set net [tree_buffer $master ${prefix}_leaf_$index $feed [centroid $group]]
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
  return $index
}

# Build levels of buffers over the free registers below the trunk, each level splitting
# every group into 2^depth, with leaf buffers below the last level. Each clock gate hangs
# on the nearest net of the gate level, one level above the last, so that a gated
# register sees as many stages as a free one.
proc build_distribution {root levels gate_level leaf_size leaf_master move_gates} {
  set free {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set item [list {*}[pin_centre $iterm] $iterm]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates $item } else { lappend free $item }
  }

  # Upper levels
  set nets_by_level {}
  set entries [list [list $root $free]]
  set level 0
  foreach {master depth} $levels {
    set next {}
    set index 0
    foreach entry $entries {
      lassign $entry feed items
      foreach group [split_groups $items $depth] {
        if {![llength $group]} continue
        lappend next [list [tree_buffer $master clock_tree_${level}_$index $feed [centroid $group]] $group]
        incr index
      }
    }
    lappend nets_by_level $next
    set entries $next
    incr level
  }

  # Leaf buffers of the free registers
  set leaves 0
  set tap 0
  foreach entry $entries {
    lassign $entry feed items
    incr leaves [build_leaves $feed $items clock_tap_$tap $leaf_size $leaf_master]
    incr tap
  }

  # Clock gates and their leaf buffers. A moved gate sits at the centre of its registers.
  set gated 0
  foreach item $gates {
    lassign $item x y iterm
    set inst [$iterm getInst]
    set regs {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend regs [list {*}[pin_centre $load] $load] }
    }
    if {$move_gates && [llength $regs]} {
      lassign [centroid $regs] x y
      $inst setLocation $x $y
    }
    set best ""
    foreach entry [lindex $nets_by_level $gate_level] {
      set net [lindex $entry 0]
      lassign [inst_centre [net_driver $net]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr leaves [build_leaves [[$inst findITerm GCLK] getNet] $regs clock_gate_$gated $leaf_size $leaf_master]
    incr gated
  }
  step "distribution: [llength $free] free registers, $gated clock gates, $leaves leaf buffers"
}

# Swap the clock gates as the clock tree stage does
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}
set sram_clocks [detach_sram_clocks]

# Build the tree
if {$tree eq "builder"} {
  build_clock_trunk $sram_clock
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter -apply_ndr root_only
} elseif {$tree eq "distribution"} {
  set levels $::env(TRIAL_LEVELS)
  set leaf_master $::env(TRIAL_LEAF_MASTER)
  foreach master [concat [dict keys $levels] $leaf_master] {
    if {$master ni $clock_buffers} { lappend clock_buffers $master }
  }
  set trunk_end [build_clock_trunk $sram_clock]
  build_distribution $trunk_end $levels $::env(TRIAL_GATE_LEVEL) $::env(TRIAL_LEAF_SIZE) $leaf_master \
    [expr {[info exists ::env(TRIAL_MOVE_GATES)] && $::env(TRIAL_MOVE_GATES)}]

  # Let the builder serve the small APB clock alone
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} -root_buf BUFx8_ASAP7_75t_SL \
    -clk_nets [[[$block findBTerm pclk] getNet] getName] \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter
} else {
  error "unknown TRIAL_TREE $tree"
}
if {[info exists ::env(TRIAL_SRAM_LEVELS)]} { set sram_clock_levels $::env(TRIAL_SRAM_LEVELS) }
hang_sram_clocks $sram_clocks
repair_clock_nets

# Time the tree on estimated wires
set ::clock_tree_built 1
read_sdc $root/constraints/beaminster_sf_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the arrival range of each class of sink
set classes {}
set all {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set arrival [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] getName] in $macro_masters} {
    set class sram
  } elseif {[ungated_root [[sta::sta_to_db_pin $pin] getNet]] eq $sram_clock} {
    set class free
  } else {
    set class gated
  }
  dict lappend classes $class [list $arrival $pin]
  lappend all [list $arrival $pin]
}
set file [open $reports/trial_clock.txt w]
foreach class {free gated sram} {
  set sorted [lsort -real -index 0 [dict get $classes $class]]
  puts $file [format "%-6s %5d sinks, %6.1f to %6.1f ps" $class [llength $sorted] \
    [lindex $sorted 0 0] [lindex $sorted end 0]]
}
set sorted [lsort -real -index 0 $all]
set buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_buffers} { incr buffers }
}
puts $file [format "insertion %.1f ps, skew %.1f ps, %d clock buffers" [lindex $sorted end 0] \
  [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] $buffers]

# Write the clock path of the latest and the earliest sink
foreach end [list [lindex $sorted end 1] [lindex $sorted 0 1]] {
  puts $file ""
  puts $file [format "%8.1f  %s" [get_property $end arrival_max_rise] [get_full_name $end]]
  set iterm [sta::sta_to_db_pin $end]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} break
    set output ""
    foreach pin [$driver getITerms] {
      if {[$pin isOutputSignal]} { set output "[$driver getName]/[[$pin getMTerm] getName]" }
    }
    puts $file [format "%8.1f  %s (%s)" [get_property [get_pins $output] arrival_max_rise] $output \
      [[$driver getMaster] getName]]
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
    if {$iterm eq "NULL"} break
  }
}
close $file
puts [string trimright [exec cat $reports/trial_clock.txt]]
