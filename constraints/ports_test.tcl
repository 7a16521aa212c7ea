# Test ports in functional mode

# Give the chains half a period each way. Chain 15 holds the APB registers.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en test_mode}]
set_input_delay {*}$core_clock -max [expr {0.5 * [get_property [get_clocks clk] period]}] $core_scan
set_input_delay {*}$core_clock -min 0 $core_scan
set_input_delay {*}$apb_clock -max [expr {0.5 * [get_property [get_clocks apb_clk] period]}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max [expr {0.5 * [get_property [get_clocks clk] period]}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$apb_clock -max [expr {0.5 * [get_property [get_clocks apb_clk] period]}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]
