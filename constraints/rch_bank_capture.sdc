# Bank, at-speed capture mode

set clk_core_period 8.695
source constraints/clk_core.sdc

# Select the test paths and hold the scan enable low for capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rch_bank_drive.sdc
source constraints/rch_bank_ports.sdc
source constraints/rch_bank_scan.sdc

# Reset from the top's rst_n port through the bypass muxes. It arrives no
# earlier than 0.5 ns before the bank's clock pin, since the top delays it to
# that. The figure dates from budgets that gave the registered inputs 2.1 ns
# of hold debt, where recovery and removal at the bank's registers left no
# window for it; the inputs take 0.7 ns now.
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min -0.5 [get_ports rst_n]
