include = ["signoff/rch_top.limits.toml", "signoff/rch_top_power.toml", "signoff/rch_top_setup.toml"]
design = "designs/rch_top_rev4.json"
patience = 3

# Trial of the metal-only stage on release 1.4's final layout, raising the
# layout revision from 3 to 4; not a released design
[vars]
flow = "build/flow"
variant = "meco"
base_variant = "eco"
bank_variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/rch_top/$variant/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.gds"

# Only metal and vias may change against release 1.4's final database
[frozen]
start = "$flow/results/ihp-sg13g2/rch_top/$base_variant/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "the trial raises the layout revision on spare cells in metal and vias alone"
