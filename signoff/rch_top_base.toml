include = ["signoff/rch_top.limits.toml", "signoff/rch_top_power.toml", "signoff/rch_top_setup.toml"]
design = "designs/rch_top_base.json"
patience = 3

# The base layers of the top, built at layout revision 1 with the spare
# cells, before any metal-only change
[vars]
flow = "build/flow"
variant = "eco"
bank_variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/rch_top/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.gds"
