# Bank power during the workload's search
include = "signoff/rch_bank.toml"

# From the first dwell's buffer swap (edge 38,623) to the end of the third
# dwell (edge 136,780); edge n of the bench lies at 73.908 + 8.695 n ns
[power]
from_ns = 335900.893
to_ns = 1189376.008
