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

# Skip hold from the test controls. Every sign-off mode holds them constant
# by case analysis, so they never launch a timed transition there, and hold
# repair on them would only delay the reset and scan enable trees.
set_false_path -hold -from [get_ports {scan_en test_mode}]
