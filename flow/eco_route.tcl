# Detailed routing after the ECO
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
set script [file normalize [info script]]

# Regions routed one at a time, and the reach of the held wires around each.
# Four regions kept revision B's route near 16 GB at 4 threads, but each one
# costs a first iteration over the whole die (8 minutes for a quarter of B).
set route_passes 1
if {[info exists ::env(ECO_ROUTE_REGIONS)]} { set route_passes $::env(ECO_ROUTE_REGIONS) }
set route_margin 10.0
if {[info exists ::env(ECO_ROUTE_ALL)]} { set route_passes 1 }

# The router's last iteration when the route runs in regions, for the regions
# and for the repairs after them. A region's wires can take the room beside
# the pins of a later region's nets: in run B8 the first region reached no
# violation at its iteration 7, and the second kept 28 from its iteration 11
# to 16, at 9 minutes for each of its search iterations, every marker lying
# between a net that it routed and a held wire. The check after the regions
# routes both nets of each such marker again together. ECO_ROUTE_END_ITER
# sets another last iteration.
set end_iter {}
if {[info exists ::env(ECO_ROUTE_REGIONS)] && $::env(ECO_ROUTE_REGIONS) > 1} { set end_iter 8 }
if {[info exists ::env(ECO_ROUTE_END_ITER)]} { set end_iter $::env(ECO_ROUTE_END_ITER) }

# Checks after the route, each followed by a route of the nets of its markers,
# the width of the checker's strips, the band added on each side, and the
# checker's grid cell
set route_repairs 3
set check_strip 30.0
set check_band 3.0
set check_gcell 2.4

# The reach around each marker within which the signal nets beside it lose
# their wires too, in um. A repair that routed only a marker's own nets kept
# a short between a signal net and a held clock net through three repairs in
# run B9: a new net held beside the signal net's pin took the access point
# that the pin had used in revision A, and the clock wire lay over the other.
set repair_halo 0.5

# Each kept marker is checked again in a box of this half width centred on it,
# on the router's own grid, and stands only if that check finds a marker of any
# type on its layer that meets its box. The checker reports false markers along
# the boundaries of its workers, which follow its grid: on B9's first route,
# single-net spacing and end-of-line markers lay along four M2 tracks and one
# M3 track that the sign-off does not flag, and each vanished from a box
# centred on it on the router's grid (run B11). A marker within confirm_judged
# of a box's centre is judged by that box.
set confirm_reach 5.0
set confirm_judged 3.0

# Return a digest of a net's wire encoding, or "none" for a net without wire
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set data {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return [format %08x%d [zlib crc32 $data] [string length $data]]
}

# Copy a routed net's wire into special wires, which the router keeps as fixed
# shapes, and put the wire aside. Segments take the width of their non-default
# rule where they have one. Patches (opcode 14 in the raw encoding) are read
# from the encoding, because the decoder cannot return them. Each box carries
# its ends already, so it takes a shape type other than NONE: the router
# extends a special box of shape NONE by half its width at both ends, which
# moved every held line end and corner outward (runs S9 and E10 to E12).
proc hold_net {net} {
  set wire [$net getWire]
  set rects {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule_width 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set rule_width 0
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule_width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext -1
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {[llength $last] && [lrange $last 0 1] ne [list $x $y]} {
        lassign $last x0 y0 ext0
        set horizontal [expr {$y0 == $y}]
        set width [expr {$rule_width ? $rule_width : [$layer getWidth]}]
        if {$horizontal != ([$layer getDirection] eq "HORIZONTAL")} {
          set width [expr {max($width, [$layer getWrongWayWidth])}]
        }
        set half [expr {$width / 2}]
        set ext0 [expr {$ext0 < 0 ? $half : $ext0}]
        set ext1 [expr {$ext < 0 ? $half : $ext}]
        if {$horizontal} {
          if {$x0 > $x} { lassign [list $x $x0 $ext1 $ext0] x0 x ext0 ext1 }
          odb::dbSBox_create $swire $layer [expr {$x0 - $ext0}] [expr {$y - $half}] [expr {$x + $ext1}] \
            [expr {$y + $half}] COREWIRE
        } else {
          if {$y0 > $y} { lassign [list $y $y0 $ext1 $ext0] y0 y ext0 ext1 }
          odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y0 - $ext0}] [expr {$x + $half}] \
            [expr {$y + $ext1}] COREWIRE
        }
      }
      set last [list $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      odb::dbSBox_create $swire $via $x $y NONE
      set bottom [$via getBottomLayer]
      set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
      set last [list $x $y -1]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set rects [lassign $rects rect]
      lassign $rect x1 y1 x2 y2
      lassign $last x y
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] COREWIRE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

# Give a held net its own wire back
proc release_net {net wire} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $wire attach $net
}

# Return the box of a net's wire points, in database units
proc wire_box {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set xs {}
  set ys {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Put a net's guides aside and return them
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  $net clearGuides
  return $guides
}

# Give a net its guides back
proc give_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}

# Return true when two boxes overlap
proc boxes_meet {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Return the box of a net's guides, in database units
proc guide_box {net} {
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Return the region of a box, by its centre, on a grid of route_passes regions
proc region_of {box} {
  set die [[ord::get_db_block] getDieArea]
  set columns [expr {int(ceil(sqrt($::route_passes)))}]
  set rows [expr {int(ceil(double($::route_passes) / $columns))}]
  lassign $box x1 y1 x2 y2
  set column [expr {min($columns - 1, int(($x1 + $x2) / 2.0 / [$die dx] * $columns))}]
  set row [expr {min($rows - 1, int(($y1 + $y2) / 2.0 / [$die dy] * $rows))}]
  return [expr {$row * $columns + $column}]
}

# Remove the repeated copies of each port pin's access points. Each routing
# session adds a copy of every access point that a port pin already has, so
# their count doubles with each session: revision A's final database has 8 on
# each port pin (2 distinct points), revision B's first route left 1,024 and
# its timing ECO's route 65,536, 3.5 GB of its 3.8 GB database, on which the
# router's checker grew past the machine's 47 GB. Revision B's stages set
# ECO_ROUTE_PORT_ACCESS_COPIES=drop; revision A's stages keep their copies, so
# that A's signed-off layout rebuilds byte for byte.
proc drop_port_access_copies {block} {
  set dropped 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set seen [dict create]
      foreach ap [$bpin getAccessPoints] {
        set key [list {*}[$ap getPoint] [[$ap getLayer] getName]]
        if {[dict exists $seen $key]} {
          odb::dbAccessPoint_destroy $ap
          incr dropped
        } else {
          dict set seen $key 1
        }
      }
    }
  }
  return $dropped
}

# Read a database with the physical views
proc read_design {path} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  read_db $path
  return [ord::get_db_block]
}

# Route the nets of one region, in a session of its own so that the router
# starts from a clean state and a stop can be retried. The routed wires near
# the region are held as special nets, and every other wire, and the guides of
# every net not routed now, are set aside: with every wire held, the router grew
# past 23 GB in the first iteration of revision B's route.
if {[info exists ::env(ECO_ROUTE_PASS)]} {
  set pass $::env(ECO_ROUTE_PASS)
  set start [clock seconds]
  file mkdir $reports
  set block [read_design $::env(ECO_ROUTE_IN)]
  set_thread_count $threads
  if {[info exists ::env(ECO_ROUTE_PORT_ACCESS_COPIES)] && $::env(ECO_ROUTE_PORT_ACCESS_COPIES) eq "drop"} {
    step "eco route: [drop_port_access_copies $block] repeated port access points dropped"
  }

  # Strip the nets that stopped an earlier attempt
  foreach name $::env(ECO_ROUTE_STRIP) {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  # Find the nets of this region and the box of every routed net
  set boxes [dict create]
  set routing {}
  set waiting {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      dict set boxes $net [wire_box $net]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]]} {
      set box [guide_box $net]
      if {[region_of $box] == $pass} { lappend routing $net $box } else { lappend waiting $net }
    }
  }
  if {![llength $routing]} {
    step "eco route: region $pass has no nets to route"
    write_db $::env(ECO_ROUTE_OUT)
    exit 0
  }

  # Give cells without stored pin access their own, which pin_access writes to the database
  set without 0
  foreach inst [$block getInsts] {
    if {[$inst getPinAccessIdx] >= 0} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { incr without; break }
    }
  }
  set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_layers
  if {$without || $::env(ECO_ROUTE_PIN_ACCESS) eq "full"} {
    step "eco route: $without cells without stored pin access, running pin access"
    pin_access
  }

  # Set aside the guides of every net not routed now, and the wires away from the region
  set window {}
  foreach {net box} $routing {
    lassign $box x1 y1 x2 y2
    if {![llength $window]} { set window $box }
    lassign $window wx1 wy1 wx2 wy2
    set window [list [expr {min($wx1, $x1)}] [expr {min($wy1, $y1)}] [expr {max($wx2, $x2)}] [expr {max($wy2, $y2)}]]
  }
  set margin [ord::microns_to_dbu $route_margin]
  lassign $window wx1 wy1 wx2 wy2
  set window [list [expr {$wx1 - $margin}] [expr {$wy1 - $margin}] [expr {$wx2 + $margin}] [expr {$wy2 + $margin}]]
  set kept_guides [dict create]
  foreach net [concat [dict keys $boxes] $waiting] { dict set kept_guides $net [take_guides $net] }
  set held {}
  set hidden {}
  dict for {net box} $boxes {
    if {[boxes_meet $box $window]} {
      lappend held $net [hold_net $net]
    } else {
      set wire [$net getWire]
      $wire detach
      lappend hidden $net $wire
    }
  }
  step [format "eco route: region %d, %d nets to route, %d wires held, %d set aside, window %.0f x %.0f um" $pass \
    [expr {[llength $routing] / 2}] [expr {[llength $held] / 2}] [expr {[llength $hidden] / 2}] \
    [ord::dbu_to_microns [expr {$wx2 - $wx1 + 2 * $margin}]] [ord::dbu_to_microns [expr {$wy2 - $wy1 + 2 * $margin}]]]

  set last_iter [expr {[llength $end_iter] ? [list -droute_end_iter $end_iter] : {}}]
  detailed_route -output_drc $reports/eco_drc_$pass.rpt -verbose 1 -no_pin_access {*}$last_iter
  set markers [detailed_route_num_drvs]

  # Put everything back
  foreach {net wire} $held { release_net $net $wire }
  foreach {net wire} $hidden { $wire attach $net }
  dict for {net guides} $kept_guides { give_guides $net $guides }
  set unrouted 0
  foreach {net box} $routing {
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  step "eco route: region $pass left $markers violations and $unrouted unrouted nets in\
    [expr {[clock seconds] - $start}] s at $threads threads"
  write_db $::env(ECO_ROUTE_OUT)
  exit 0
}

# Check the routed nets with the router's own checker, every wire in place
# as an ordinary wire, since the route saw the held wires only as fixed shapes.
# Both nets of each marker whose sources include a routed net lose their wires,
# a clock net excepted, with the signal nets beside the marker, and the next
# pass routes them together.
if {[info exists ::env(ECO_ROUTE_CHECK)]} {
  set start [clock seconds]
  set ::eco_procs_only 1
  source $root/flow/eco.tcl
  set block [read_design $::env(ECO_ROUTE_IN)]
  set_thread_count $threads
  set before [odb::dbDatabase_create]
  odb::read_db $before $build/eco_placed.odb
  set placed [[$before getChip] getBlock]

  # The nets whose wires the route made or changed, and the window of their wires
  set routed [dict create]
  foreach net [$placed getNets] {
    if {[$net isSpecial]} continue
    set now [$block findNet [$net getName]]
    if {[$now getWire] eq "NULL"} continue
    if {[$net getWire] eq "NULL" || [wire_digest $net] ne [wire_digest $now]} {
      dict set routed [$net getName] [wire_box $now]
    }
  }
  set window {}
  dict for {name box} $routed {
    lassign $box x1 y1 x2 y2
    if {![llength $window]} { set window $box }
    lassign $window wx1 wy1 wx2 wy2
    set window [list [expr {min($wx1, $x1)}] [expr {min($wy1, $y1)}] [expr {max($wx2, $x2)}] [expr {max($wy2, $y2)}]]
  }
  set margin [ord::microns_to_dbu $route_margin]
  lassign $window wx1 wy1 wx2 wy2
  set window [list [expr {$wx1 - $margin}] [expr {$wy1 - $margin}] [expr {$wx2 + $margin}] [expr {$wy2 + $margin}]]
  # Check the window in strips, each widened on both sides by a band whose
  # markers belong to the next strip, since the checker reports false markers
  # at the edges of its box, on a grid of coarse cells, since its memory grows
  # with the cells in its box (35 GB for the whole die at 4 threads on the
  # router's grid). The grid is not written back.
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set router_grid {}
  for {set p 0} {$p < [$grid getNumGridPatternsX]} {incr p} { lappend router_grid X [$grid getGridPatternX $p] }
  for {set p 0} {$p < [$grid getNumGridPatternsY]} {incr p} { lappend router_grid Y [$grid getGridPatternY $p] }
  set step [ord::microns_to_dbu $check_gcell]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  lassign $window wx1 wy1 wx2 wy2
  set width [ord::microns_to_dbu $check_strip]
  set band [ord::microns_to_dbu $check_band]
  set count [expr {max(1, int(ceil(double($wx2 - $wx1) / $width)))}]
  set markers {}
  for {set i 0} {$i < $count} {incr i} {
    set x1 [expr {$wx1 + $i * $width}]
    set x2 [expr {min($wx2, $x1 + $width)}]
    set rpt $reports/eco_check_$::env(ECO_ROUTE_CHECK)_$i.rpt
    drt::check_drc -box [list [expr {$x1 - $band}] $wy1 [expr {$x2 + $band}] $wy2] -output_file $rpt \
      -marker_name eco_check_$i
    set file [open $rpt]
    foreach {all type sources mx1 my1 mx2 my2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      [read $file]] {
      set mx [ord::microns_to_dbu [expr {($mx1 + $mx2) / 2.0}]]
      if {$mx >= $x1 && ($mx < $x2 || $i == $count - 1)} {
        lappend markers [list $type $sources $layer [lmap v [list $mx1 $my1 $mx2 $my2] {ord::microns_to_dbu $v}]]
      }
    }
    close $file
  }

  # Keep the markers with a routed net among their sources, and the shorts
  # between a signal net and a clock net, whichever route made them: revision
  # A's final database has none, and a clock net's wire is held by revision B
  set candidates {}
  foreach marker $markers {
    lassign $marker type sources layer box
    set names {}
    set clock 0
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      lappend names $name
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    set ours 0
    foreach name $names { if {[dict exists $routed $name]} { set ours 1 } }
    if {!$ours && !($clock && $type eq "Short" && [llength $names] > 1)} continue
    lappend candidates [list $type $names $layer $box]
  }

  # Check each candidate again on the router's own grid in a box centred on it
  $grid resetGrid
  foreach {axis pattern} $router_grid { $grid addGridPattern$axis {*}$pattern }
  set reach [ord::microns_to_dbu $confirm_reach]
  set judged [ord::microns_to_dbu $confirm_judged]
  set boxes {}
  set confirmed {}
  set dropped 0
  foreach candidate $candidates {
    lassign $candidate type names layer box
    lassign $box bx1 by1 bx2 by2
    set cx [expr {($bx1 + $bx2) / 2}]
    set cy [expr {($by1 + $by2) / 2}]
    set found {}
    foreach {centre found_there} $boxes {
      lassign $centre ox oy
      if {abs($cx - $ox) <= $judged && abs($cy - $oy) <= $judged} { set found $found_there; break }
    }
    if {$found eq {}} {
      set rpt $reports/eco_check_$::env(ECO_ROUTE_CHECK)_confirm_[expr {[llength $boxes] / 2}].rpt
      drt::check_drc -box [list [expr {$cx - $reach}] [expr {$cy - $reach}] [expr {$cx + $reach}] [expr {$cy + $reach}]] \
        -output_file $rpt -marker_name eco_confirm
      set file [open $rpt]
      set found [list none]
      foreach {all ftype fsources mx1 my1 mx2 my2 flayer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        [read $file]] {
        lappend found [list $ftype $flayer [lmap v [list $mx1 $my1 $mx2 $my2] {ord::microns_to_dbu $v}]]
      }
      close $file
      lappend boxes [list $cx $cy] $found
    }
    set again 0
    foreach item [lrange $found 1 end] {
      lassign $item ftype flayer fbox
      lassign $fbox fx1 fy1 fx2 fy2
      if {$flayer eq $layer && $fx1 <= $bx2 && $bx1 <= $fx2 && $fy1 <= $by2 && $by1 <= $fy2} {
        set again 1
        break
      }
    }
    if {$again} {
      lappend confirmed $candidate
    } else {
      incr dropped
      step "eco route: check $::env(ECO_ROUTE_CHECK) marker $type on $layer between [join $names {, }] at\
        [format %.3f [ord::dbu_to_microns $cx]] [format %.3f [ord::dbu_to_microns $cy]] um not found again on a box centred on it"
    }
  }

  set kept 0
  set strip {}
  set halos {}
  foreach candidate $confirmed {
    lassign $candidate type names layer box
    incr kept
    step "eco route: check $::env(ECO_ROUTE_CHECK) marker $type on $layer between [join $names {, }]"
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {$name ni $strip} { lappend strip $name }
    }
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    set reach [ord::microns_to_dbu $::repair_halo]
    lassign $box bx1 by1 bx2 by2
    lappend halos [list [expr {$bx1 - $reach}] [expr {$by1 - $reach}] [expr {$bx2 + $reach}] [expr {$by2 + $reach}] \
      [expr {max(1, $level + 1)}]]
  }

  # The signal nets beside each kept marker, on its layer, the layer above
  # and every layer below, so that the repair may move them as well
  set beside 0
  if {[llength $halos]} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set name [$net getName]
      if {$name in $strip} continue
      set near {}
      set net_box [wire_box $net]
      foreach halo $halos {
        if {[boxes_meet [lrange $halo 0 3] $net_box]} { lappend near $halo }
      }
      if {![llength $near]} continue
      set hit 0
      foreach halo $near {
        foreach shape [low_wire_boxes $net [lindex $halo 4]] {
          if {[boxes_meet [lrange $halo 0 3] $shape]} { set hit 1; break }
        }
        if {$hit} break
      }
      if {$hit} {
        lappend strip $name
        incr beside
      }
    }
  }
  set file [open $::env(ECO_ROUTE_OUT) w]
  puts $file [join $strip \n]
  close $file
  step "eco route: check $::env(ECO_ROUTE_CHECK) found $kept markers on [dict size $routed] routed nets\
    ($dropped more not found again in [expr {[llength $boxes] / 2}] boxes centred on them),\
    [llength $strip] nets to route again, $beside of them beside a marker, in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Compare the routed database with the ECO's start and with its own input
if {[info exists ::env(ECO_ROUTE_REPORT)]} {
  set block [read_design $::env(ECO_ROUTE_IN)]
  set before [odb::dbDatabase_create]
  odb::read_db $before $build/eco_placed.odb
  set placed [[$before getChip] getBlock]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO_START_DB)
  set start_block [[$start_db getChip] getBlock]

  # Count the rerouted nets and the kept wires that changed
  set rerouted 0
  set unrouted {}
  set moved {}
  foreach net [$placed getNets] {
    if {[$net isSpecial]} continue
    set now [$block findNet [$net getName]]
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$now getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr rerouted }
    } elseif {[wire_digest $net] ne [wire_digest $now]} {
      lappend moved [$net getName]
    }
  }

  # Compare every clock net with the start database
  set clock_same 0
  set clock_changed {}
  set clock_new {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set name [$net getName]
    set old [$start_block findNet $name]
    if {$old eq "NULL"} {
      lappend clock_new $name
    } elseif {[wire_digest $old] eq [wire_digest $net]} {
      incr clock_same
    } else {
      lappend clock_changed $name
    }
  }
  set file [open $reports/eco_clock_wires.txt w]
  puts $file "Clock nets against $::env(ECO_START_DB): $clock_same unchanged, [llength $clock_changed] changed,\
    [llength $clock_new] new"
  foreach name $clock_changed { puts $file "changed $name" }
  foreach name $clock_new { puts $file "new $name" }
  close $file
  set file [open $reports/eco_unrouted.txt w]
  puts $file [join $unrouted \n]
  close $file

  step "eco route: $rerouted nets rerouted, [llength $unrouted] left unrouted"
  step "eco route: [llength $moved] nets that kept their wires had them changed"
  step "eco route: clock nets $clock_same unchanged, [llength $clock_changed] changed, [llength $clock_new] new"
  write_db $build/eco.odb.tmp
  exit 0
}

# Run a session, echo its lines and return the pin of a stop for a pin without access point
proc run_session {} {
  set channel [open "|openroad -no_init -exit $::script 2>@1"]
  set stopped ""
  while {[gets $channel line] >= 0} {
    puts $line
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> stopped
  }
  if {![catch {close $channel}]} { return ok }
  if {$stopped eq ""} { error "eco route: a routing session failed" }
  return $stopped
}

# Route one pass: a region, or with ECO_ROUTE_ALL every net without wire. After
# a stop on a pin without access point, strip that pin's net when it kept its
# wire, or else run a full pin access, and route the pass again.
proc route_pass {pass input output {strip {}}} {
  set access stored
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set ::env(ECO_ROUTE_PASS) $pass
    set ::env(ECO_ROUTE_IN) $input
    set ::env(ECO_ROUTE_OUT) $output
    set ::env(ECO_ROUTE_STRIP) $strip
    set ::env(ECO_ROUTE_PIN_ACCESS) $access
    set stopped [run_session]
    if {$stopped eq "ok"} break
    if {[ord::get_db_block] eq "NULL"} { read_db $input }
    set iterm [[ord::get_db_block] findITerm $stopped]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend strip [$net getName] } else { set access full }
    step "eco route: pass $pass stopped at $stopped, attempt [expr {$attempt + 1}] with pin access $access\
      and [llength $strip] more nets stripped"
  }
  unset ::env(ECO_ROUTE_PASS)
  if {$attempt > 3} { error "eco route: pass $pass stopped three times" }
}

# Route the regions one after another. ECO_ROUTE_FROM_REGION=n resumes a
# stopped route at region n from the database that region n-1 wrote, and n
# equal to the number of regions resumes it at the check.
if {![info exists ::env(ECO_START_DB)]} { set ::env(ECO_START_DB) $build/routed.odb }
set started [clock seconds]
set first_pass 0
if {[info exists ::env(ECO_ROUTE_FROM_REGION)]} { set first_pass $::env(ECO_ROUTE_FROM_REGION) }
set input $build/eco_placed.odb
if {$first_pass > 0} {
  set input $build/eco_route_[expr {$first_pass - 1}].odb
  if {![file exists $input]} { error "eco route: no $input to resume from" }
  step "eco route: resumed at region $first_pass from $input"
}
for {set pass $first_pass} {$pass < $route_passes} {incr pass} {
  set output $build/eco_route_$pass.odb
  route_pass $pass $input $output
  if {$input ne "$build/eco_placed.odb"} { file delete $input }
  set input $output
}

# Check, and route both nets of each marker again, up to route_repairs times
for {set check 1} {1} {incr check} {
  set ::env(ECO_ROUTE_CHECK) $check
  set ::env(ECO_ROUTE_IN) $input
  set ::env(ECO_ROUTE_OUT) $reports/eco_check_$check.nets
  file delete $::env(ECO_ROUTE_OUT)
  run_session
  unset ::env(ECO_ROUTE_CHECK)
  set file [open $::env(ECO_ROUTE_OUT)]
  set nets [split [string trim [read $file]] \n]
  close $file
  if {![llength $nets]} break
  if {$check > $route_repairs} {
    step "eco route: markers are left after $route_repairs repairs"
    break
  }
  set ::env(ECO_ROUTE_ALL) 1
  route_pass 0 $input $build/eco_repair_$check.odb $nets
  unset ::env(ECO_ROUTE_ALL)
  if {$input ne "$build/eco_placed.odb"} { file delete $input }
  set input $build/eco_repair_$check.odb
}
set ::env(ECO_ROUTE_IN) $input
set ::env(ECO_ROUTE_REPORT) 1
run_session
file delete $input
step "eco route: [expr {[clock seconds] - $started}] s in all"
