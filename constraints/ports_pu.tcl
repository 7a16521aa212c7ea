# PU input from the entropy decoder

set pu_inputs [get_ports {pu_valid pu_data[*]}]
set_input_delay {*}$core_clock -max 470 $pu_inputs
set_input_delay {*}$core_clock -min 0 $pu_inputs

set_output_delay {*}$core_clock -max 470 [get_ports pu_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pu_ready]
