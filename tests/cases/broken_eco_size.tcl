# Broken ECO size case
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Add unconnected buffers for 4% of the cells
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} { incr cells }
}
set count [expr {int(0.04 * $cells)}]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set origin [[$block getCoreArea] ll]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $buffer broken_case_$i]
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
}
puts "added $count buffers"

# Remove one plain cell, move one SRAM, resize one clock driver and strip one clock net
set removed ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_L"} { set removed [$inst getName]; odb::dbInst_destroy $inst; break }
}
puts "removed $removed"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2160}] $y
    puts "moved [$inst getName]"
    break
  }
}
set done 0
foreach net [$block getNets] {
  if {$done || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUFx12f* [[[$iterm getInst] getMaster] getName]]} {
      # A's ECO marks the clock tree's cells do-not-touch, which forbids a new master
      [$iterm getInst] setDoNotTouch 0
      [$iterm getInst] swapMaster [$db findMaster BUFx8_ASAP7_75t_SL]
      odb::dbWire_destroy [$net getWire]
      puts "resized [[$iterm getInst] getName] and stripped [$net getName]"
      set done 1
      break
    }
  }
}

file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
