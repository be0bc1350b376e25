# Top level, functional mode

set clk_core_period 8.695
source constraints/clk_core.sdc

# Hold the test controls low in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rch_top_drive.sdc
source constraints/rch_top_packet.sdc
source constraints/rch_top_telemetry.sdc
source constraints/rch_top_scan.sdc
source constraints/rch_top_reset_async.sdc
