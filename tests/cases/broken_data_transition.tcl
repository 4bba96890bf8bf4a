# Broken data transition case
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set weak_buffer HB1xp67_ASAP7_75t_R
set weakened 6
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster $weak_buffer]

# Rank the buffers that drive data nets by fanout. Nets that reach a clock, scan or
# clock gate pin are skipped, so that every weakened net carries data in both modes.
set ranked {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} continue
  set loads 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    if {$name in {CLK SE SI} || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set loads 0
      break
    }
    incr loads
  }
  if {$loads} { lappend ranked [list $loads $inst] }
}
if {[llength $ranked] < $weakened} { error "found [llength $ranked] buffers on data nets, expected $weakened" }

# Drive the nets of highest fanout with the weakest buffer of the kit
foreach item [lrange [lsort -integer -decreasing -index 0 $ranked] 0 $weakened-1] {
  lassign $item loads inst
  puts "[$inst getName] ([[$inst getMaster] getName], $loads loads) is $weak_buffer now"
  $inst swapMaster $weak
}

file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
