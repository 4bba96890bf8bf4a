# Beaminster-SF scan shift mode

set shift_period 10000

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Hold the scan enable asserted for shift
set_case_analysis 1 [get_ports scan_en]
# Hold test mode asserted, so that every clock gate passes the shift clock
set_case_analysis 1 [get_ports test_mode]

# Transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Drivers and loads; the tester loads the cluster ports with 4 fF in shift, not the mesh stop's 3 fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {clu* apb_* scan_out*} -filter "direction == output"]
set_load 8 [get_ports hn_* -filter "direction == output"]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Ports on clk; the last scan chain runs on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set clk_in [get_ports [concat clu* hn_* rst_n scan_en test_mode $core_scan_in] -filter "direction == input"]
set clk_out [get_ports [concat clu* hn_* $core_scan_out] -filter "direction == output"]
set pclk_in [get_ports {apb_* presetn scan_in[15]} -filter "direction == input"]
set pclk_out [get_ports {apb_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$clk_outside -max [expr {0.40 * $shift_period}] $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $shift_period}] $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

# Ports on pclk
set_input_delay {*}$pclk_outside -max [expr {0.40 * $shift_period}] $pclk_in
set_input_delay {*}$pclk_outside -min 0 $pclk_in
set_output_delay {*}$pclk_outside -max [expr {0.40 * $shift_period}] $pclk_out
set_output_delay {*}$pclk_outside -min 0 $pclk_out

# Bound rst_n to one shift period. It is asynchronous and enters only through
# the two-flop reset synchronizer, which absorbs any phase.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# Skip the hold check on rst_n, because the synchronizer may sample it on any edge.
set_false_path -hold -from [get_ports rst_n]

# Bound presetn to one shift period, as for rst_n.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports presetn]
# Skip the hold check on presetn, because its synchronizer may sample it on any edge.
set_false_path -hold -from [get_ports presetn]

# Bound every crossing from clk to pclk to one shift period. The chains never
# cross between the clocks, and the functional crossings pass through the APB
# handshake synchronizers.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Skip hold from clk to pclk, because the two clocks are asynchronous and no chain crosses.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound every crossing from pclk to clk to one shift period, for the same reason.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Skip hold from pclk to clk for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
