# Clock tree, routing and fill settings

# Repair, at the slow and fast corners together
set repair_corners {SS FF}
set setup_margin 5
set hold_margin 10
# More hold margin on the scan inputs at global route, see grt.tcl
set port_hold_margin 15
# A cap on the count of hold buffers, against runaway repair; their area is judged separately
set max_hold_buffer_percent 25

# Clock tree; the SRAMs hang on the register tree of clk
# SLVT buffers take about 50 ps off the insertion delay from the southwest corner
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set sink_cluster_size 20
set sink_cluster_diameter 50
set sram_clock clk
set sram_clock_pin clk
set sram_clock_levels 3
# On F14's routed wires at SS, BUFx12f in place of BUFx8 took the worst SRAM clock pin
# from 93.6 to 87.1 ps; the rest is wire
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_reach 50.0
# Clock slew that the tree stage allows on placement parasitics at SS, below the sign-off's
# 60 ps at TT on register clock pins and the 80 ps clock transition target on the rest
set clock_register_slew 55.0
set clock_buffer_slew 75.0
set clock_gate_master ICGx4_ASAP7_75t_SL
set trunk_pitch 80.0
# The trunk keeps the minimum width at double spacing. The kit allows only the widths of
# each layer's width table (0.024 or 0.12 um on M4 and M5, 0.032 or 0.16 um on M6 and
# M7), and the double width of run F2 broke the width and bend rules of sign-off's deck.
set trunk_ndr_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set trunk_ndr_spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

# Routing. Clock nets stay on M4 to M7. With M5 to M7 alone, the via stacks down to the
# clock pins crowded M2 to M4 and sent data nets on detours of several hundred um at
# global route (WNS -376 ps against -38 ps with M4 allowed). M4 has 5% more resistance
# and 10% more capacitance than the M5 that the tree is estimated with.
set clock_layers M4-M7
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_threads 10
set route_end_iter 30

# Fill after routing, in every Vt flavour, because the placer fills each gap with its neighbours' flavour; decap cells are left out, because their metal can break spacing to routed wires
set fill_cells {}
foreach vt {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
