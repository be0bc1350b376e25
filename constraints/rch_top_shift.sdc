# Top level, scan shift mode

set clk_core_period 40.0
source constraints/clk_core.sdc

# Select the test paths and the scan inputs for shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/rch_top_drive.sdc
source constraints/rch_top_shift_ports.sdc
