# Charlock-RCH

Charlock-RCH is the ranging channel of a near-Earth and lunar spread-spectrum
transponder, implemented in IHP SG13G2 at 115 MHz. It takes 8-bit IF samples
from the converter macro, removes the carrier, stores two complex 4-bit samples
per chip, and searches 1,920 code phases of each stored block in four identical
search banks. A tracking unit then follows the code and the carrier, and a
downlink regenerator sends the tracked code back out through the converter's
10-bit DAC. The top level `rch_top` holds the five top units, two 512x32 sample
stores and the converter macro. The search bank `rch_bank` (48 lanes, a 256x16
replica store and a 512x32 energy store) is hardened once and placed four times.

![Placed top level](runs/rch_top_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed on the designed floorplan. Clock trees, routing, GDS and the sign-off
runs of the layout have not been done yet.

## Targets and results

The function figures are from commit `5a60570` and the placement figures from
commit `e2913a5`. Each row names its run in `runs/` (table in `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL (8 runs) | pass | pass, 33 s | R02 |
| Line and branch coverage | 90% | pass | R02 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass, 1 survivor of 50 | R02 |
| Dwell length (`bench_dwell_cycles`) | at most 24,000 cycles | 21,714 cycles | R02 |
| Lanes per bank | 48 to 80 | 48 | R01 |
| Bank cells (estimate) | about 17,000 | 21,670 after synthesis | R01 |
| Top cells (estimate) | about 14,000 | 17,100 after synthesis, banks as black boxes | R03 |
| Bank utilization at placement | 53% start | 55% of a 1,077 x 718 um core, outline 1,112.64 x 756.00 um | R03 |
| Placed worst setup slack, slow corner, bank | -0.43 ns or better | -0.011 ns (capture), +0.873 ns (func) | R03 |
| Placed worst setup slack, slow corner, top | -0.43 ns or better | -0.399 ns (capture), -0.020 ns (func) | R03 |
| Early sign-off (constraints), bank and top | PARTIAL, no failure | PARTIAL on the placed bank and the top's netlist | R03 |
| Broadcast latency from SRAM read | at most 4 cycles, equal in all banks | 3 cycles by construction, not yet timed flat | - |
| Code epoch to DAC pins | at most 6 cycles, fixed | 5 cycles in every bench run | R02 |
| Setup and hold in every mode, both corners, extracted | met | not run | - |
| Insertion delay, top and bank | 3.0 ns and 5.1 ns | not run | - |
| Static IR drop, VDD and VDDA | 1.0% per level | not run | - |
| DRC and LVS | clean | not run | - |

## What is closed and what is open

Closed: the specification, the interface description and the design review
table; the full RTL at 48 lanes; the reference model and its cases; the
top-level bench, which passes in sign-off with coverage and mutants; the
converter views; the constraints for the three modes at both levels; the flow of
both levels through placement, with the floorplan, pin and memory placement and
power grid written as scripts; CI.

The bank came out of synthesis at 21,670 cells at 48 lanes, the lowest lane
count that the architecture accepts, so it stays about 27% above its estimate
of 17,000 (run R01). No function was cut to meet the estimate.

A trial global route of the placed top overflows by 40,591 (run R04), while
the bank routes globally with no overflow, so the top's congestion is the
first item of the next pass.

Open: clock trees, routing, the GDS of both levels, the whole sign-off runs, the
flat timing, scan shift, four-state reset, insertion delay, channel width and
VDDA current density scripts, and the hand-off views. `signoff/pending` lists
every known miss with its figure.

## Using the repository

The tools it needs are on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
KLayout, and Python 3 with numpy. The IHP SG13G2 kit is read from `$PDK_ROOT`,
and nothing of it is copied into the repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing (`.ci/run` calls it) |
| `make bench` | builds the bench in Verilator and runs the eight tests |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bank-place`, `make top-place` | runs each level through placement in `build/flow` |
| `make floorplan-check` | holds the placed databases to the floorplan and scan targets |

`signoff run signoff/rch_top.toml --only lock,design,bench` runs the bench as
sign-off does. The documents are in `doc/`: the specification, the interface,
the floorplan and budgets, the converter views, verification and the design
review.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the converter's behavioural model |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench cases |
| `views/` | converter macro views and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and hooks for both levels |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs and the record of each run |
| `scripts/` | bench runner, CI and the project's own checks |
