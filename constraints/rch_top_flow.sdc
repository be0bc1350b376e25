# Top level, implementation constraints

# Leave test_mode and scan_en free, so that one session at the functional
# period covers the functional, capture and shift paths and repairs hold on all.
set clk_core_period 8.695
source constraints/clk_core.sdc
source constraints/rch_top_drive.sdc
source constraints/rch_top_packet.sdc
source constraints/rch_top_telemetry.sdc
source constraints/rch_top_scan.sdc
source constraints/rch_top_reset_test.sdc

# Time the free test controls against the clock edge
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# Skip hold from test_mode. Every sign-off mode holds it constant by case
# analysis, since it stays constant through a test session, so it never
# launches a timed transition there, and hold repair on it would only delay
# the reset bypass. scan_en keeps its hold check, as in shift.
set_false_path -hold -from [get_ports test_mode]
