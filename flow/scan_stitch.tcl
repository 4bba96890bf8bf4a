# Scan chain stitching

set block [ord::get_db_block]

# Find the clock port behind a clock net, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

# Return a pin's net, making one where the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Order flops along two lanes of a column: north on the west lane, south on the east
proc column_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Group the scan flops by clock port, with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict lappend flops $root [list $inst $x $y]
}
foreach root [dict keys $flops] {
  if {![dict exists $scan_chains $root]} { error "scan flops on clock $root, which has no chains" }
}

# Cut each clock's flops into columns west to east, one chain each
set chains {}
dict for {root chain_ids} $scan_chains {
  if {![dict exists $flops $root]} { error "no scan flops on clock $root" }
  set members [lsort -real -index 1 [dict get $flops $root]]
  set count [llength $members]
  set columns [llength $chain_ids]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set order [lmap item [column_order [lrange $members $first $last]] {lindex $item 0}]
    dict set chains [lindex $chain_ids $column] [list $root $order]
  }
}

# Move each synchronizer's first stage to just ahead of its second stage, so
# that the first stage drives only the second and never ends a chain
set first_stages {}
dict for {chain entry} $chains {
  lassign $entry root order
  set kept {}
  foreach inst $order {
    if {[string match $sync_first_stage [$inst getName]]} {
      lappend first_stages $inst
    } else {
      lappend kept $inst
    }
  }
  dict set chains $chain [list $root $kept]
}
foreach inst $first_stages {
  set partner_name [string map {stage1 stage2} [$inst getName]]
  set placed 0
  dict for {chain entry} $chains {
    lassign $entry root order
    set index [lsearch -exact [lmap item $order {$item getName}] $partner_name]
    if {$index < 0} continue
    dict set chains $chain [list $root [linsert $order $index $inst]]
    set placed 1
    break
  }
  if {!$placed} { error "no second stage $partner_name for [$inst getName]" }
}

# Connect the scan enable, inputs, links and outputs
set enable [[$block findBTerm scan_en] getNet]
set tie_nets {}
set file [open $reports/scan_chains.txt w]
puts $file [format "%-6s %-5s %6s  %s" Chain Clock Flops "First -> last"]
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $entry root order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $chain" }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  # Drive the port from a buffer of its own beside the pin. The port was tied low, so
  # buffering the ports before placement gave it none.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $scan_out connect $port_net
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set box [$scan_out getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  if {$tie_net ne "NULL"} { dict set tie_nets [$tie_net getName] $tie_net }
  puts $file [format "%-6d %-5s %6d  %s -> %s" $chain $root [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $file

# Remove tie cells that drove only the scan outputs
dict for {name net} $tie_nets {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

step "stitched [dict size $chains] scan chains, see $reports/scan_chains.txt"
