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

![Routed top level, Metal2 to Metal5 (run R07)](runs/rch_top_routed.png)

The design is **not signed off**. Both levels have been taken from their
sources through scan insertion, clock trees, routing, fill and GDS, and
`signoff run` has run on each in every mode at every corner. The figures
below are from runs R07 (top at commit `e19070b`) and R08 (bank, from commit
`497155c`) as each row names. Run R08's top, built on changed bank abstracts,
is recorded but not used: it had 4 shorts with the banks' wiring, and the
flow stands again as it built R07's top. Every miss stands in `signoff/pending` with
its figure.

**RTL freeze** is declared at commit `c5552fc`. From then on a change to
`rtl/` needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Each row names its run in `runs/` (table in `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL (8 runs) | pass | pass | R07 |
| Gate-level bench, bank's synthesized and final netlists | pass | 16 of 16 runs pass | R07 |
| Line and branch coverage (in CI) | 90% | 99.6% of lines, 97.9% of branches | R07 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% in control | R07 |
| Dwell length (`bench_dwell_cycles`) | at most 24,000 cycles | 21,714 cycles | R07 |
| Lanes per bank | 48 to 80 | 48 | R01 |
| Bank cells (estimate) | about 17,000 | 21,723 after synthesis, 24,461 placed | R08 |
| Top cells (estimate) | about 14,000 | 16,944 after synthesis, banks as black boxes | R06 |
| Bank outline | about 1.5:1, 53% start | 1,113.12 x 759.78 um, 59.9% at the end | R08 |
| Die | from the bank outlines | 2,306.40 x 2,018.10 um | R07 |
| Plain channels | at most 40 um | 39.84 and 39.90 um between banks; 40.16 um beside the converter | R07 |
| Setup, hold, recovery and removal, bank, every mode and corner | met | setup +0.050 ns; hold -0.167 ns at the fast corner on 15 inputs; every other sign-off check of the bank passes | R08 |
| Setup and hold, top, every mode and corner | met | setup -1.168 ns, hold -0.023 ns | R07 |
| Flat timing on extracted parasitics | met | setup -1.747 ns (func), -1.993 ns (capture), hold -0.806 ns | R07 |
| Converter interface in flat timing | met | `adc_data` setup +1.595 ns, `dac_data` setup +0.956 ns, hold +0.155 ns or more | R07 |
| Broadcast latency from the SRAM read | at most 4 cycles, equal in all banks | 3 cycles in every bank | R07 |
| Code epoch to the DAC pins | at most 6 cycles, fixed | 5 cycles on every path | R07 |
| Insertion delay | 3.0 ns at top registers, 5.1 ns in banks | 2.943 ns and 3.821 ns (slow) | R07 |
| Memories clocked before their capture registers | every memory | all ten | R07 |
| Boundary skew | 0 to 2.3 ns (budgets) | 0.50 to 2.17 ns (slow) | R07 |
| Static IR drop | 1.0% per level | bank 0.034% from its pins (R08), top 0.117% from the die edges (R06) | R06, R08 |
| VDDA and VSSA current density | within the technology LEF's DC limits | 1.167 mA/um against 16 mA/um on TopMetal2, by the bound of 14 mA through the narrowest strap, since the drop analysis carries no current on this short feed | R07 |
| DRC and LVS | clean | bank clean; top 3,072 markers in R06, R07 not finished | R06, R07 |
| Scan shift, every chain | pass | 4 bank chains of 567 to 568 and 16 top chains of 729 to 731 flops | R07 |
| Four-state reset, RTL and final netlists | no control unknown | 97 of 97 known | R07 |

## What is closed and what is open

Closed: the specification, the interface description and the design review
table; the full RTL at 48 lanes, frozen; the reference model and its cases;
the top-level bench, which passes in sign-off with coverage and mutants, and
on the bank's netlists; the converter views; the constraints for the three
modes at both levels; the flow of both levels to GDS, with the floorplan,
pins, memory placement, power grid, scan stitching and clock tree written as
scripts; the project's own scripts (scan shift, four-state reset, flat
timing, clock report, utilization, channel widths, VDDA current density);
`make signoff` and the hand-off views; CI, with coverage.

The top's congestion of run R04 is gone (run R05): the units are seeded in
their parts of the band, and the sample stores lie flat along the south
edge. The bank's outputs are now loaded with the wire down the central
channel, and the top's tree is balanced at the banks' clock pins, which
brought the top's insertion delay to 2.943 ns.

Open, each listed in `signoff/pending`:

- Timing at both levels and in flat timing. The largest misses come from
  bank buses that the router took around the banks' edges, inside their
  outlines but outside their obstructed cores (run R07). Closing those
  margins overflowed the central channel, and opening only the pin-edge
  margin shorted top wires to the banks' own wiring (run R08), so the
  channel needs fewer bank pins or another route for the north banks'
  buses. The top's reset windows are narrow in capture mode.
- No ECO stage on the routed databases yet.
- The top's DRC (3,072 off-grid pin markers inside a mirrored bank in R06),
  and its LVS, which waits for the bank's own sign-off to pass.
- The analog nets have no extracted parasitics, 33 window-generator
  registers cannot be paired with the RTL by name, and the scan chains
  rewire the banks' scan inputs, which equivalence reads as changed macro
  inputs.
- The bank stays about 28% above its cell estimate at the lowest accepted
  lane count (run R01). No function was cut to meet the estimate.

## Using the repository

The tools it needs are on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout, and Python 3 with numpy. The IHP SG13G2
kit is read from `$PDK_ROOT`, and nothing of it is copied into the
repository. Make `build/` a link to a folder outside the checkout if you want
its results kept apart.

| Command | What it does |
|---|---|
| `make ci` | the test command: every check of a landing (`.ci/run` calls it) |
| `make bench` | builds the bench in Verilator and runs the eight tests |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bank-place`, `make top-place` | runs each level through placement in `build/flow` |
| `make bank-final`, `make top-final` | runs each level through clock tree, routing, fill and GDS |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff run` at each level and the project's own scripts |
| `make handoff` | copies GDS, LEF, Liberty, netlist, SPEF, DEF and SDC of both levels to `build/handoff` |
| `make reset-sim`, `make reset-sim-gate` | four-state reset simulation of the RTL, or of the final netlists |
| `make scan-sim` | shifts patterns through every scan chain of both final netlists |
| `make -f flow.mk flat-timing`, `clock-report` | flat timing across both levels, insertion delay and boundary skew |
| `make -f flow.mk layout-checks` | utilization, channel widths and VDDA current density |
| `make floorplan-check` | holds the placed databases to the floorplan and scan targets |

`signoff run signoff/rch_top.toml --only lock,design,bench` runs the bench as
sign-off does, and `-D flow=DIR` points sign-off at another flow folder. Each
check that the project writes has a `-bad` target that runs it on a wrong
input and passes only if the check fails. The documents are in `doc/`: the
specification, the interface, the floorplan and budgets, the converter
views, verification and the design review.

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
