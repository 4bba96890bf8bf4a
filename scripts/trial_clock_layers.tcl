# Clock layer trials

source [file join [file dirname [info script]] .. flow load.tcl]
source $root/flow/backend.tcl
source $root/flow/clock_rules.tcl

# Route a clock tree stage database globally, without repair, with only the trunk and
# the upper TRIAL_DEPTH levels of the tree on TRIAL_LAYERS, and write every sink's
# arrival at SS on the global routes' parasitics
set reports $::env(TRIAL_OUT)
set depth_limit $::env(TRIAL_DEPTH)
file mkdir $reports
read_views SS
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find each clock net's depth in buffer stages below the end of the trunk
set trunk_end ""
set last -1
foreach net [$block getNets] {
  if {[regexp "^${sram_clock}_trunk_(\[0-9\]+)\$" [$net getName] -> index] && $index > $last} {
    set trunk_end $net
    set last $index
  }
}
if {$trunk_end eq ""} { error "no trunk net of $sram_clock" }
set depths [dict create $trunk_end 0]
set front [list $trunk_end]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set below [$out getNet]
        if {$below eq "NULL" || [dict exists $depths $below]} continue
        dict set depths $below [expr {[dict get $depths $net] + 1}]
        lappend next $below
      }
    }
  }
  set front $next
}

# Leave the deeper clock nets to the signal layers
set upper 0
set lower 0
dict for {net depth} $depths {
  if {$depth > $depth_limit} {
    $net setSigType SIGNAL
    incr lower
  } else {
    incr upper
  }
}
step "clock layers: $upper nets down to depth $depth_limit on $::env(TRIAL_LAYERS), $lower deeper nets as signals"

set_routing_layers -signal $min_signal_layer-$max_layer -clock $::env(TRIAL_LAYERS)
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# Report the arrival range of each class of sink and the worst setup slack
set classes {}
set all {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
    set class sram
  } elseif {[ungated_root [$iterm getNet]] eq $sram_clock} {
    set class free
  } else {
    set class gated
  }
  dict lappend classes $class $arrival
  lappend all $arrival
}
set file [open $reports/trial_layers.txt w]
puts $file "trunk and $upper upper clock nets on $::env(TRIAL_LAYERS), $lower deeper nets as signals"
foreach class {free gated sram} {
  set values [dict get $classes $class]
  puts $file [format "%-6s %5d sinks, %6.1f to %6.1f ps" $class [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $file [format "insertion %.1f ps, skew %.1f ps" [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
close $file
report_worst_slack -max -digits 1 >> $reports/trial_layers.txt
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {cap slew} > $reports/worst.txt
puts [string trimright [exec cat $reports/trial_layers.txt]]
