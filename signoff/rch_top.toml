include = ["signoff/rch_top.limits.toml", "signoff/rch_top_power.toml", "signoff/rch_top_setup.toml"]
design = "design.json"
patience = 3

# The top after the metal-only change, at the RTL's own layout revision, on
# the base that signoff/rch_top_base.toml signs off
[vars]
flow = "build/flow"
variant = "meco"
base_variant = "eco"
bank_variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/rch_top/$variant/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.gds"

# Only metal and vias may change against the base
[frozen]
start = "$flow/results/ihp-sg13g2/rch_top/$base_variant/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "the layout revision is raised on spare cells in metal and vias alone"
