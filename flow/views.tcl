# Hand-off views
source [file join [file dirname [info script]] load.tcl]

set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set step $::env(VIEW_STEP)
file mkdir $handoff $work

# Constraints of one mode, written out resolved
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)

  # Load every corner, so that the reference register sits near the mean clock arrival at each of them
  read_corner_views $corners
  read_db $build/final.odb
  foreach corner $corners {
    read_spef -corner $corner $handoff/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  foreach sdc $::env(VIEW_SDC) { read_sdc $sdc }
  write_sdc -no_timestamp $work/${design}_$mode.raw.sdc

  # Drop the derate lines repeated once for each corner's copy of the SRAM Liberty
  set raw [open $work/${design}_$mode.raw.sdc]
  set sdc [open $handoff/${design}_$mode.sdc.tmp w]
  puts $sdc "# $design, mode $mode"
  puts $sdc "# Times in ps, capacitances in fF"
  set seen {}
  foreach line [split [string trimright [read $raw] "\n"] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $seen $line]} continue
      dict set seen $line 1
    }
    puts $sdc $line
  }
  close $raw
  close $sdc
  file rename -force $handoff/${design}_$mode.sdc.tmp $handoff/${design}_$mode.sdc
  step "views: wrote the $mode constraints"
  exit 0
}

# Abstract
if {$step eq "lef"} {
  open_stage final TT
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef.tmp
  file rename -force $handoff/$design.lef.tmp $handoff/$design.lef
  step "views: wrote the abstract"
  exit 0
}

# Timing model of one mode at one corner. One corner a session, because with several
# loaded the fast model takes the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} { set mode $::env(VIEW_MODE) }
set model ${design}_$corner
if {$mode ne "func"} { set model ${design}_${mode}_$corner }
open_stage final $corner

# Read the mode's constraints without input drivers, because the model would
# count the driver of the clock port into every arc. Leave test_mode free in shift,
# as compare_views does.
set source [open $handoff/${design}_$mode.sdc]
set view_sdc [open $work/view_${mode}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line]} continue
  if {$mode eq "shift" && [regexp {^set_case_analysis \S+ \[get_ports \{?test_mode\}?\]$} $line]} continue
  puts $view_sdc $line
}
close $source
close $view_sdc
read_sdc $work/view_${mode}_$corner.sdc
read_spef $handoff/${design}_$corner.spef
set_propagated_clock [all_clocks]

# Hold SE of every clock gate at 0 in shift, because OpenSTA passes no clock through
# a gate whose SE is held at 1. Freeing test_mode is not enough, since scan_en still
# drives SE to 1 through the OR of the two. The warning of that conflict (STA-1521) is muted.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*_ASAP7_75t_*"] -filter "name == SE"]
  set_case_analysis 0 $gate_enables
  step "views: SE of [llength $gate_enables] clock gates held at 0"
}

# Leave the source latency of the clocks to the parent
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $model $handoff/$model.lib.tmp
file rename -force $handoff/$model.lib.tmp $handoff/$model.lib
step "views: wrote the $mode timing model at $corner"
