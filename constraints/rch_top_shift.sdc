# Top level, scan shift mode

set clk_core_period 40.0
source constraints/clk_core.sdc

# Select the test paths for the whole test session. scan_en stays free:
# it changes after the last shift edge and before the next shift, so its
# paths to every scan enable and clock gate test enable are timed here, for
# setup and hold, with the functional paths that it selects in between.
set_case_analysis 1 [get_ports test_mode]

source constraints/rch_top_drive.sdc
source constraints/rch_top_shift_ports.sdc

# Report the scan enable's paths as a group of their own, so that every
# timing report shows them beside the worst paths of the clock
group_path -name scan_en -from [get_ports scan_en]
