# Top level, at-speed capture mode

set clk_core_period 8.695
source constraints/clk_core.sdc

# Select the test paths and hold the scan enable low for capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rch_top_drive.sdc
source constraints/rch_top_packet.sdc
source constraints/rch_top_telemetry.sdc
source constraints/rch_top_scan.sdc
source constraints/rch_top_reset_test.sdc
