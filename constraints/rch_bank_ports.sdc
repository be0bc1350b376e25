# Bank port budgets from the top floorplan

# Take top-to-bank inputs with the boundary skew of at most 0.5 ns and a
# margin of 0.2 ns as hold debt, and up to 3.0 ns for the top's register and
# the wire along the band, all from the input registers' own clock edge.
# Each figure adds the input registers' offset from the bank's mean at the
# slow corner, since the delays count from that mean. The port registers
# stay on the free clock beside the bank's gates. The figures take them
# 0.019 ns before the mean, and release 1.5's routed bank has them 0.067 ns
# before it, within the 0.05 ns that the abstract's check allows.
set_input_delay {*}$outside -max 2.98 [get_ports {bcast_* rep_* ctl_* res_sel*}]
set_input_delay {*}$outside -min -0.72 [get_ports {bcast_* rep_* ctl_* res_sel*}]

# Give the test controls the same budget from the bank's mean. scan_en is
# timed in shift, and case analysis holds test_mode in every mode.
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min -0.7 [get_ports {scan_in* scan_en test_mode}]

# Give the results the same skew and margin as hold debt at the top's
# capture registers, and leave the wire and their setup 4.3 ns, from the
# output registers' own clock edge. Each figure takes off the output
# registers' offset from the bank's mean (-0.020 ns; -0.070 ns on release
# 1.5's routed bank).
set_output_delay {*}$outside -max 4.32 [get_ports {res_busy res_data*}]
set_output_delay {*}$outside -min -0.68 [get_ports {res_busy res_data*}]
