include = ["signoff/rch_top.limits.toml", "signoff/rch_top_power.toml", "signoff/rch_top_setup.toml"]
design = "design.json"
patience = 3

# Release 1.4's top after the timing ECO, built at layout revision 3
[vars]
flow = "build/flow"
variant = "eco"
bank_variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/rch_top/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.gds"
