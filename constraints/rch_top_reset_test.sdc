# Reset in capture mode

set_input_delay {*}$outside -max 4.3 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
