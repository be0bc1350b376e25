# Bank chain ends and reset in scan shift

set_output_delay {*}$outside -max 14.0 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.7 [get_ports scan_out*]
set_input_delay {*}$outside -max 11.7 [get_ports rst_n]
set_input_delay {*}$outside -min -0.5 [get_ports rst_n]
