# Asynchronous reset in functional mode

# rst_n has no clock in functional mode and reaches only the two stages of
# rch_reset_sync, which assert at once and release on clk_core. Bound its
# wire to them and leave the release to the synchronizer instead of a hold check.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
