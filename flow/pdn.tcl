# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $strap($layer) width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper via arrays, whose default cut pitch breaks the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8)

# Cross each SRAM's M4 supply pins with M5 straps
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
lassign $macro_strap(M5) width spacing pitch
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
