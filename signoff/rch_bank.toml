include = "signoff/rch_bank.limits.toml"
design = "designs/rch_bank.json"
patience = 3

[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/rch_bank/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/rch_bank/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/rch_bank/$variant/6_final.gds"

# Scan flops and chains come in at the floorplan and after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Converter model for the top-level bench that tests the bank in place
[[macro]]
name = "rch_conv"
model = ["tb/rch_conv_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rch_bank_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rch_bank_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rch_bank_shift.sdc"]

# Inputs from the top. The boundary skew of at most 0.5 ns and a margin of
# 0.2 ns are hold debt, and the wire along the band takes up to 3.0 ns, from
# the input registers' own clock edge. Each figure adds their offset from
# the bank's mean at the slow corner (-0.019 ns; -0.067 ns on release 1.5's
# routed bank, whose port registers stay on the free clock beside its gates), since
# sign-off counts from the mean (floorplan description, bank port budgets).
[[timing.port]]
name = "bcast_*"
modes = ["func", "capture", "shift"]
input_ns = [-0.72, 2.98]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rep_*"
modes = ["func", "capture", "shift"]
input_ns = [-0.72, 2.98]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ctl_*"
modes = ["func", "capture", "shift"]
input_ns = [-0.72, 2.98]
driver = "sg13g2_buf_4"
load_ff = 15

# Results to the top's capture registers under the bank's pins, with the
# same skew and margin as hold debt at the top, from the output registers'
# own clock edge less their offset from the mean (-0.020 ns; -0.070 ns on
# release 1.5's routed bank). res_sel is an input like those above.
[[timing.port]]
name = "res_*"
modes = ["func", "capture", "shift"]
input_ns = [-0.72, 2.98]
output_ns = [-0.68, 4.32]
driver = "sg13g2_buf_4"
load_ff = 50

# Registered reset copy from the top
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.5, 1.5]
driver = "sg13g2_buf_4"
load_ff = 15

# Reset from the top's rst_n port through the bypass muxes in the test modes
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [-0.5, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.5, 11.7]
driver = "sg13g2_buf_4"
load_ff = 15

# Chain ends, which feed the top's own registers
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "shift"]
input_ns = [-0.7, 3.0]
output_ns = [-0.7, 4.3]
driver = "sg13g2_buf_4"
load_ff = 50

# Drive and load of every other port
[[timing.port]]
name = "*"
modes = ["func", "capture"]
driver = "sg13g2_buf_4"
load_ff = 15

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 15

# Release 1.4's power target, a quarter below release 1.3's 9.79 mW (run R21)
[[goal]]
figure = "power_mw"
max = 7.3
