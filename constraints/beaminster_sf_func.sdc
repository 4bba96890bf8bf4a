# Beaminster-SF functional mode

set clk_period 1111
set pclk_period 5000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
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

# Transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports clu* -filter "direction == output"]
set_load 8 [get_ports hn_* -filter "direction == output"]
set_load 4 [get_ports {apb_* scan_out*} -filter "direction == output"]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Cluster ports, west edge
set cluster_in [get_ports clu* -filter "direction == input"]
set cluster_out [get_ports clu* -filter "direction == output"]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $cluster_in
set_input_delay {*}$clk_outside -min 0 $cluster_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $cluster_out
set_output_delay {*}$clk_outside -min 0 $cluster_out

# Home link, east edge
set home_in [get_ports hn_* -filter "direction == input"]
set home_out [get_ports hn_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $home_in
set_input_delay {*}$clk_outside -min 0 $home_in
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $home_out
set_output_delay {*}$clk_outside -min 0 $home_out

# APB, south edge
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$pclk_outside -max [expr {0.45 * $pclk_period}] $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max [expr {0.45 * $pclk_period}] $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# Resets and test ports; the last scan chain runs on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_misc_in [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set core_misc_out [get_ports $core_scan_out]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $core_misc_in
set_input_delay {*}$clk_outside -min 0 $core_misc_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $core_misc_out
set_output_delay {*}$clk_outside -min 0 $core_misc_out
set apb_misc_in [get_ports {presetn scan_in[15]}]
set_input_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] $apb_misc_in
set_input_delay {*}$pclk_outside -min 0 $apb_misc_in
set_output_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# Bound rst_n to one clk period. It is asynchronous and enters only through
# the two-flop reset synchronizer, which absorbs any phase.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Skip the hold check on rst_n, because the synchronizer may sample it on any edge.
set_false_path -hold -from [get_ports rst_n]

# Bound presetn to one pclk period. It is asynchronous and enters only through
# the two-flop reset synchronizer of the APB block.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# Skip the hold check on presetn, because that synchronizer may sample it on any edge.
set_false_path -hold -from [get_ports presetn]

# Bound every crossing from clk to pclk to one clk period. These are the
# acknowledge, interrupt and read data of the APB handshake, which hold still
# for two pclk periods of synchronizer delay before pclk uses them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Skip hold from clk to pclk, because the two clocks are asynchronous and the handshake keeps the data stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound every crossing from pclk to clk to one clk period. These are the request
# and the held address and write data, which hold still for two clk periods of
# synchronizer delay before clk uses them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Skip hold from pclk to clk for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
