# Fill, final views and reports
source [file join [file dirname [info script]] load.tcl]
source $root/flow/backend.tcl
source $root/flow/report.tcl
source $root/flow/clock_rules.tcl
# Revision A finishes from its ECO's database, revision B from the database of its own timing ECO
set finish_from routed
if {[info exists ::env(FINISH_FROM)]} { set finish_from $::env(FINISH_FROM) }
open_stage $finish_from $synth_corner
set ::clock_tree_built 1
load_timing

# Fill the rows and connect the supplies of every cell
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# Read timing on extracted parasitics at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_tree final
report_stage_timing final $synth_corner propagated
report_design_area

# Draw the routed layout without the power grid
save_image -resolution $picture_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $reports/routed.png
