# Digital ports in scan shift

set_input_delay {*}$outside -max 10.0 [get_ports {rst_n pkt_in_valid pkt_in_data* pkt_out_ready scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n pkt_in_valid pkt_in_data* pkt_out_ready scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 10.0 $digital_outputs
set_output_delay {*}$outside -min 0.0 $digital_outputs
