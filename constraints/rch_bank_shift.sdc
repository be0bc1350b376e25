# Bank, scan shift mode

set clk_core_period 40.0
source constraints/clk_core.sdc

# Select the test paths and the scan inputs for shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/rch_bank_drive.sdc
source constraints/rch_bank_ports.sdc
source constraints/rch_bank_shift_ports.sdc
