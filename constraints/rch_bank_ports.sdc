# Bank port budgets from the top floorplan

# Take top-to-bank inputs with no setup credit and with the whole boundary
# skew as hold debt, because the bank's registers are clocked up to 2.3 ns
# after the top's registers that launch them. The test controls take the
# same budget, though case analysis holds them in every mode.
set_input_delay {*}$outside -max 1.5 [get_ports {bcast_* rep_* ctl_* res_sel* scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min -2.1 [get_ports {bcast_* rep_* ctl_* res_sel* scan_in* scan_en test_mode}]

# Give the results the skew, the wire to the packet unit and its setup
set_output_delay {*}$outside -max 4.3 [get_ports {res_busy res_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_busy res_data*}]
