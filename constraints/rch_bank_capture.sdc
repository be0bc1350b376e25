# Bank, at-speed capture mode

set clk_core_period 8.695
source constraints/clk_core.sdc

# Select the test paths and hold the scan enable low for capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rch_bank_drive.sdc
source constraints/rch_bank_ports.sdc
source constraints/rch_bank_scan.sdc

# Reset from the top's rst_n port through the bypass muxes
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min -2.1 [get_ports rst_n]
