# Bank power while tracking, with no dwell in progress
include = "signoff/rch_bank.toml"

# From the edge after CTRL.TRACK is written (edge 146,200) to the end of the
# case (edge 250,000); edge n of the bench lies at 73.908 + 8.695 n ns
[power]
from_ns = 1271282.908
to_ns = 2173823.908
