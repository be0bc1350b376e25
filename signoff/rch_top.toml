include = "signoff/rch_top.limits.toml"
design = "design.json"
patience = 3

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
