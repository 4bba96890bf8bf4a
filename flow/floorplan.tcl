# Floorplan
source [file join [file dirname [info script]] load.tcl]
source $root/flow/floorplan_rules.tcl

read_views $synth_corner
read_verilog $build/synth.v
link_design $design
load_timing

# Swap in scan flops, so that the core is sized for the scan netlist
source $root/flow/scan_swap.tcl
set block [ord::get_db_block]

# Sum the synthesized cell and macro area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
lassign $core_outline core_width core_height
step [format "cell and macro area %.0f um2, core %.3f x %.3f um, utilization %.3f" $cell_area $core_width \
  $core_height [expr {$cell_area / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]"
source $tracks_tcl

# Place the SRAMs
set plan [macro_plan $core_width $core_height]
foreach {inst spot} $plan {
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {$x + $core_margin}]] [ord::microns_to_dbu [expr {$y + $core_margin}]]
  $inst setPlacementStatus FIRM
  step "placed [plain_name $inst] at ($x, $y) $orient"
}

# Cut rows around the SRAMs and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Place the pins by interface
foreach {pattern side low high} [pin_plan $core_width $core_height] {
  set pins [get_ports $pattern]
  set_io_pin_constraint -pin_names $pins -region $side:[expr {$low + $core_margin}]-[expr {$high + $core_margin}]
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks

# Record the signal layers for routing
odb::dbStringProperty_create $block routing_layers "$min_layer $max_layer"

# Build the power grid
source $root/flow/pdn.tcl

write_db $build/floorplan.odb.tmp
write_def $build/floorplan.def
