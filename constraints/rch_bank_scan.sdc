# Bank chain ends outside shift

set_output_delay {*}$outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.7 [get_ports scan_out*]
