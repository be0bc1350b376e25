# Bank power during the workload's second dwell
include = "signoff/rch_bank.toml"

# From its buffer swap (edge 76,844) to the end of its last replay (edge
# 98,559, 21,715 cycles later); edge n of the bench lies at 73.908 + 8.695 n ns
[power]
from_ns = 668232.488
to_ns = 857044.413
