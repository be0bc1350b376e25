# West edge packet ports

set_input_delay {*}$outside -max 4.3 [get_ports {pkt_in_valid pkt_in_data* pkt_out_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {pkt_in_valid pkt_in_data* pkt_out_ready}]
set_output_delay {*}$outside -max 4.3 [get_ports {pkt_in_ready pkt_out_valid pkt_out_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {pkt_in_ready pkt_out_valid pkt_out_data*}]
