# Synthesis
yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

# Read cells and macros as black boxes
foreach lib [concat $liberty($synth_corner) $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL with its hierarchy
set sources [list $rtl_dir/sf_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$sources
setattr -unset init
hierarchy -check -top $design

# Keep every SRAM, including those that a unit still leaves unread
setattr -set keep 1 */t:fakeram_* */t:sf_sram_*

# Run generic synthesis per module
synth -top $design -noabc

# Name every register after its own net bit
splitnets
yosys rename -wire

# Map flops and logic
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $dff_liberty {*}$dont_use_args
opt

setundef -zero
set constraint_file $build/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell $abc_driver"
puts $out "set_load $abc_load"
close $out
set lib_args {}
foreach lib $map_liberty { lappend lib_args -liberty $lib }
set first_vt_args {}
foreach lib $first_vt_liberty { lappend first_vt_args -liberty $lib }
set stat_args {}
foreach lib [concat $liberty($synth_corner) $macro_liberty] { lappend stat_args -liberty $lib }
set abc_args [list -script $abc_script {*}$dont_use_args -constr $constraint_file -D $synth_period]
set other_modules [list *]
foreach pattern $slvt_modules { lappend other_modules $pattern %d }
abc {*}$abc_args {*}$lib_args {*}$slvt_modules
abc {*}$abc_args {*}$first_vt_args {*}$other_modules
opt_clean -purge

# Count cells by unit before flattening
tee -q -o $reports/synth_hierarchy.txt stat {*}$stat_args
set top_line ""
set children {}
set in_tree 0
set stat_file [open $reports/synth_hierarchy.txt]
foreach line [split [read $stat_file] \n] {
  if {[string match "*design hierarchy*" $line]} { set in_tree 1; continue }
  if {!$in_tree} continue
  if {[regexp {^\s*(\d+)\s+(\S+) (\S+)$} $line -> count area name]} {
    if {$name eq $design} { set top_line [list $count $area] } else { lappend children [list $name $count] }
  }
}
close $stat_file
if {$top_line eq "" || ![llength $children]} { error "no design hierarchy in the cell count" }

set out [open $reports/synth_units.txt w]
puts $out [format "%-14s %9s %8s" Unit Instances Cells]
set unit_cells 0
foreach {unit path} $units {
  set pattern "*\$$design.[string map {\[ \\\[ \] \\\]} $path]"
  set instances 0
  set cells 0
  foreach child $children {
    lassign $child name count
    if {![string match $pattern $name]} continue
    incr instances
    incr cells $count
  }
  if {!$instances} { error "unit $unit ($path) matches no module" }
  incr unit_cells $cells
  puts $out [format "%-14s %9d %8d" $unit $instances $cells]
}
set total_cells [lindex $top_line 0]
puts $out [format "%-14s %9s %8d" "top level" "" [expr {$total_cells - $unit_cells}]]
puts $out [format "%-14s %9s %8d" "total" "" $total_cells]
close $out

# Flatten and finish
flatten -noscopeinfo
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
tee -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

# Check the Vt mix and the flop masters
proc count_cells {selection} {
  return [llength [split [string trim [tee -q -s result.string select -list $selection]] \n]]
}
set all_cells [count_cells $design/c:*]
set slvt_cells [count_cells $design/t:*_ASAP7_75t_SL]
set scanless [count_cells $design/t:DFFHQx4*]
set macros [count_cells $design/t:fakeram_*]
set slvt_share [expr {double($slvt_cells) / $all_cells}]
set out [open $reports/synth_summary.txt w]
puts $out "cells $all_cells"
puts $out "macros $macros"
puts $out [format "slvt_share %.3f" $slvt_share]
puts $out "scanless_flops $scanless"
close $out
puts [format "Cells %d, SLVT %.1f%%, macros %d" $all_cells [expr {100 * $slvt_share}] $macros]
if {$slvt_share > $slvt_limit} { error "SLVT share [format %.3f $slvt_share] is above $slvt_limit" }
if {$scanless} { error "$scanless flops have no scan twin" }
if {$macros != 16} { error "expected 16 SRAM macros, found $macros" }

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
