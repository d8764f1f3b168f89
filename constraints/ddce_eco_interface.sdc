# clock margins
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set fft_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set fft_ready [get_ports {s_axis_tready}]
set demapper_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set demapper_ready [get_ports {m_axis_tready}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set test_in [get_ports {scan_en test_mode}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_in [get_ports {scan_in[8]}]
set apb_scan_out [get_ports {scan_out[8]}]
set resets [get_ports {rst_n presetn}]

# block edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which
# at_mean_arrival finds once the tree is built. Before that it gives the plain
# clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# fft input stream on clk
set_input_delay {*}$core -max 5.0 $fft_in
set_input_delay {*}$core -min 0.0 $fft_in
set_output_delay {*}$core -max 4.0 $fft_ready
set_output_delay {*}$core -min 0.0 $fft_ready

# demapper output stream on clk, from the north edge
set_output_delay {*}$core -max 5.5 $demapper_out
set_output_delay {*}$core -min 0.0 $demapper_out
set_input_delay {*}$core -max 4.0 $demapper_ready
set_input_delay {*}$core -min 0.0 $demapper_ready

# apb on pclk
set_input_delay {*}$apb -max 9.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# test pins
set_input_delay {*}$core -max 4.0 [concat $core_scan_in $test_in]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in $test_in]
set_input_delay {*}$apb -max 4.0 -add_delay $test_in
set_input_delay {*}$apb -min 0.0 -add_delay $test_in
set_input_delay {*}$apb -max 4.0 $apb_scan_in
set_input_delay {*}$apb -min 0.0 $apb_scan_in
set_output_delay {*}$core -max 4.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$apb -max 4.0 $apb_scan_out
set_output_delay {*}$apb -min 0.0 $apb_scan_out

# asynchronous resets
# rst_n is asserted at any time and released through the core's two-flop
# synchronizer, so it has no input delay. Its path to the synchronizer and to
# the test bypass is bounded to one clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# presetn likewise, through the APB synchronizer, bounded to one pclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# No clock edge samples either reset, so there is no hold relation to check.
set_false_path -hold -from $resets

# crossings between clk and pclk
# Every signal from clk to pclk passes a two-flop synchronizer or is a status
# word held stable until the synchronized handshake has taken it. One clk period
# keeps the bits of such a word within one destination cycle of each other.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The configuration copy from pclk to clk is bounded the same way.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no edge pair defines a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
