# Scan ports outside shift

# Budget the scan ports in shift only, as the specification does. Outside
# shift scan_en is held low, so scan_in reaches only the scan input of each
# chain's first flop, which no capture reads. It is given 1 ns, as scan_out
# is sampled 1 ns ahead of the edge. With the west edge's 4.3 ns, the path
# across the die into bank 3 missed setup by 0.44 ns in func mode (run R11).
# The minimum delays give the first and last flops their hold checks.
# scan_out keeps all but 1 ns of the period, since its path from a bank's
# last flop crosses the die to the west edge.
set_input_delay {*}$outside -max 1.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
