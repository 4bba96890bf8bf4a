# Planted route markers case
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(CASE_PLACED)
set placed [[$placed_db getChip] getBlock]
set m2 [[ord::get_db_tech] findLayer M2]

# Encode a wire's opcodes and data for comparison
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} { lappend data [$wire getOpcode $i] [$wire getData $i] }
  return $data
}

# Collect the horizontal M2 segments of 1 um or more on the nets that the ECO routed
set segments {}
foreach net [$placed getNets] {
  if {[$net isSpecial]} continue
  set routed [$block findNet [$net getName]]
  if {[$routed getWire] eq "NULL" || [wire_data $net] eq [wire_data $routed]} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$routed getWire]
  set on_m2 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set on_m2 [expr {[[$decoder getLayer] getName] eq "M2"}]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$on_m2 && [llength $last]} {
        lassign $last x0 y0
        if {$y == $y0 && abs($x - $x0) >= 1000} {
          lappend segments [list [$routed getName] [expr {($x0 + $x) / 2}] $y]
        }
      }
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set last {}
    }
  }
}
if {[llength $segments] < 2} { error "planted route markers: [llength $segments] M2 segments on routed nets" }

# Add a 0.4 um M2 wire on a net of its own centred at x, y
proc plant {name x y} {
  set wire [odb::dbWire_create [odb::dbNet_create $::block $name]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $::m2 ROUTED
  $encoder addPoint [expr {$x - 200}] $y
  $encoder addPoint [expr {$x + 200}] $y
  $encoder end
  puts "planted $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# Plant a short on the first segment, and a spacing fault 12 nm from a segment at least 20 um away
lassign [lindex $segments 0] first_net x1 y1
plant planted_short $x1 $y1
puts "planted_short overlaps $first_net"
set second_net ""
foreach segment [lrange $segments 1 end] {
  lassign $segment name x2 y2
  if {abs($x2 - $x1) > 20000 || abs($y2 - $y1) > 20000} { set second_net $name; break }
}
if {$second_net eq ""} { error "planted route markers: no M2 segment 20 um from the first" }
plant planted_spacing $x2 [expr {$y2 + [$m2 getWidth] + 12}]
puts "planted_spacing lies beside $second_net"

file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
