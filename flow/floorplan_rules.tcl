# Floorplan rules

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Return the instance name without escapes
proc plain_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}

# Return the west and east SRAM instances of a unit
proc sram_pair {unit} {
  set pair {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} continue
    set name [plain_name $inst]
    dict for {side role} $::pair_roles {
      if {[string first "$unit.$role." $name] == 0} { dict set pair $side $inst }
    }
  }
  if {[dict size $pair] != 2} { error "unit $unit has no SRAM pair" }
  return [list [dict get $pair west] [dict get $pair east]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Return {instance {x y orientation}} for every SRAM instance
proc macro_plan {width height} {
  lassign $::macro_grid grid_x grid_y
  set plan {}

  # Place cluster bands north to south, pins of the west SRAM facing east
  set band [expr {$height / [llength $::cluster_units]}]
  set top $height
  foreach unit $::cluster_units {
    lassign [sram_pair $unit] west east
    lassign [macro_size $west] macro_width macro_height
    set y [snap_down [expr {$top - $macro_height}] $grid_y]
    lappend plan $west [list 0 [format %.3f $y] [dict get $::facing west]]
    lappend plan $east [list [format %.3f [expr {$macro_width + $::channel_width}]] [format %.3f $y] [dict get $::facing east]]
    set top [expr {$top - $band}]
  }

  # Place bank rows flush with the north and south edges, ending at the east edge
  foreach {row banks} $::bank_rows {
    set x $width
    foreach bank [lreverse $banks] {
      lassign [sram_pair [lindex $::bank_units $bank]] west east
      lassign [macro_size $east] macro_width macro_height
      set y [expr {$row eq "north" ? $height - $macro_height : 0}]
      set x [snap_down [expr {$x - $macro_width}] $grid_x]
      lappend plan $east [list [format %.3f $x] [format %.3f $y] [dict get $::facing east]]
      set x [snap_down [expr {$x - $::channel_width - $macro_width}] $grid_x]
      lappend plan $west [list [format %.3f $x] [format %.3f $y] [dict get $::facing west]]
    }
  }

  # Check that the west band and the bank rows leave a channel between them
  lassign [sram_pair [lindex $::cluster_units 0]] west east
  set west_end [expr {2 * [lindex [macro_size $west] 0] + $::channel_width}]
  lassign [sram_pair [lindex $::bank_units 0]] west east
  set bank_start [lindex [dict get $plan $west] 0]
  if {$bank_start - $west_end < $::channel_width} {
    error "core of $width um leaves [expr {$bank_start - $west_end}] um between the cluster band and the banks"
  }
  return $plan
}

# Return {ports side low high} for every pin group
proc pin_plan {width height} {
  set plan {}
  set margin $::pin_margin

  # Put each cluster in the gap below its own SRAMs
  set count [llength $::cluster_units]
  set band [expr {$height / $count}]
  set sides [dict get $::pin_groups west]
  for {set c 0} {$c < $count} {incr c} {
    lassign [sram_pair [lindex $::cluster_units $c]] west east
    lassign [macro_size $west] macro_width macro_height
    set sram_bottom [snap_down [expr {$height - $c * $band - $macro_height}] [lindex $::macro_grid 1]]
    set band_bottom [expr {$height - ($c + 1) * $band}]
    if {$c == $count - 1} { set band_bottom 0 }
    lappend plan [lindex $sides $c] left [format %.3f [expr {$band_bottom + $margin}]] [format %.3f [expr {$sram_bottom - $margin}]]
  }

  # Put the home link between the bank rows
  lassign [sram_pair [lindex $::bank_units 0]] west east
  lassign [macro_size $west] macro_width macro_height
  lappend plan [dict get $::pin_groups east] right [format %.3f [expr {$macro_height + $margin}]] [format %.3f [expr {$height - $macro_height - $margin}]]

  # Line up the south pins from the southwest corner
  set x 0.5
  foreach pattern [dict get $::pin_groups south] {
    set pins [get_ports $pattern]
    set span [expr {max(1.0, [llength $pins] * $::pin_pitch_south)}]
    lappend plan $pattern bottom [format %.3f $x] [format %.3f [expr {$x + $span}]]
    set x [expr {$x + $span + $margin}]
  }
  return $plan
}
