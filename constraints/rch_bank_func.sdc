# Bank, functional mode

set clk_core_period 8.695
source constraints/clk_core.sdc

# Hold the test controls low in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rch_bank_drive.sdc
source constraints/rch_bank_ports.sdc
source constraints/rch_bank_scan.sdc

# Reset from the top's registered copy
set_input_delay {*}$outside -max 1.5 [get_ports rst_n]
set_input_delay {*}$outside -min -0.5 [get_ports rst_n]
