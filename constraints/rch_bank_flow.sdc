# Bank, implementation constraints

# Leave test_mode and scan_en free, so that one session at the functional
# period covers the functional, capture and shift paths and repairs hold on all.
set clk_core_period 8.695
source constraints/clk_core.sdc
source constraints/rch_bank_drive.sdc
source constraints/rch_bank_ports.sdc
source constraints/rch_bank_scan.sdc

# Time reset as in capture, with 0.2 ns more hold debt than sign-off takes.
# The first routed bank, repaired to the sign-off budget, missed removal by
# up to 0.17 ns at the fast corner, and a hold margin of 0.2 ns on every
# path cost the inputs 0.28 ns of setup.
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min -0.7 [get_ports rst_n]

# Skip hold from test_mode. Every sign-off mode holds it constant by case
# analysis, since it stays constant through a test session, so it never
# launches a timed transition there, and hold repair on it would only delay
# the reset bypass. scan_en keeps its hold check, as in shift.
set_false_path -hold -from [get_ports test_mode]
