# Sign-off settings of the top that the release and the metal-only trial share

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Converter macro, views written from its figures
[[macro]]
name = "rch_conv"
lef = "views/rch_conv.lef"
lib = { slow = "views/rch_conv_slow.lib", typical = "views/rch_conv_typ.lib", fast = "views/rch_conv_fast.lib" }
model = ["tb/rch_conv_model.sv"]

# Converter views, which the build writes again from their generator
[[rebuilt]]
committed = "views/rch_conv*.lib"
built = "$flow/views/rch_conv*.lib"

[[rebuilt]]
committed = "views/rch_conv.lef"
built = "$flow/views/rch_conv.lef"

# Hardened search bank, placed four times
[[macro]]
name = "rch_bank"
lef = "$flow/results/ihp-sg13g2/rch_bank/$bank_variant/rch_bank.lef"
gds = "$flow/results/ihp-sg13g2/rch_bank/$bank_variant/6_final.gds"
lib = { slow = "$flow/results/ihp-sg13g2/rch_bank/$bank_variant/rch_bank_slow.lib", typical = "$flow/results/ihp-sg13g2/rch_bank/$bank_variant/rch_bank_typ.lib", fast = "$flow/results/ihp-sg13g2/rch_bank/$bank_variant/rch_bank_fast.lib" }

# Scan flops and chains come in at the floorplan and after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"

# The reset is asynchronous in functional mode only; the test modes time it
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted at once and released through rch_reset_sync"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rch_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rch_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rch_top_shift.sdc"]

# Analog pins go straight to the converter
[[timing.analog_port]]
name = ["ana_if_p", "ana_if_n", "ana_dac_p", "ana_dac_n"]
reason = "analog IF input and DAC output, wired straight to the converter's own pins"

# Chain ends outside shift: scan_in 1 ns after the edge, since with scan_en
# held low it reaches only each chain's first scan input, which no capture
# reads, and scan_out with all but 1 ns of the period, since it is sampled
# only in shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Reset from the tester through the bypass multiplexers in capture
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15
