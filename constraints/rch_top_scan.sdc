# Scan ports outside shift

# Give scan_in the west edge's budget. The tester drives scan_in and samples
# scan_out only in shift, so these budgets only bound the ports and give the
# first and last flops their hold checks. scan_out keeps all but 1 ns of the
# period, since its path from a bank's last flop crosses the die to the west
# edge.
set_input_delay {*}$outside -max 4.3 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
