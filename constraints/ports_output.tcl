# Prediction and vector outputs

set output_readys [get_ports {pred_ready mv_ready}]
set_input_delay {*}$core_clock -max 530 $output_readys
set_input_delay {*}$core_clock -min 0 $output_readys

set output_data [get_ports {pred_valid pred_data[*] mv_valid mv_data[*]}]
set_output_delay {*}$core_clock -max 530 $output_data
set_output_delay {*}$core_clock -min 0 $output_data
