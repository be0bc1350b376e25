include = ["signoff/rch_top.limits.toml", "signoff/rch_top_power.toml", "signoff/rch_top_setup.toml"]
design = "design.json"
patience = 3

# Release 1.6's top after the timing ECO, built at layout revision 6
[vars]
flow = "build/flow"
variant = "eco"
bank_variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/rch_top/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/rch_top/$variant/6_final.gds"

# Release 1.4's power target with the converter and the four banks: the
# converter's 16.844 mW, four banks at their target of 7.3 mW, and the top's
# own power at four fifths of release 1.3's 19.704 mW (run R21). The power
# table holds the top's own share to its 15.763 mW apart.
[[goal]]
figure = "power_mw"
max = 61.807
