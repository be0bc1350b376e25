# Charlock-RCH

Charlock-RCH is the ranging channel of a near-Earth and lunar spread-spectrum
transponder, implemented in IHP SG13G2 at 115 MHz. It takes 8-bit IF samples
from the converter macro, removes the carrier, stores two complex 4-bit samples
per chip, and searches 1,920 code phases of each stored block in four identical
search banks. A tracking unit then follows the code and the carrier, and a
downlink regenerator sends the tracked code back out through the converter's
10-bit DAC. The top level `rch_top` holds the five top units, two 512x32 sample
stores and the converter macro. The search bank `rch_bank` (48 lanes, a 256x16
replica store and a 512x32 energy store) is hardened once and placed four
times, in one row over the band that holds the top's units.

![Routed top level, Metal2 to Metal5 (release run R15)](runs/rch_top_routed.png)

## Release 1.1

**Release 1.1 is the commit that records run R15**, which ran `make signoff`
once on a clean checkout of commit `7dab66e` with an empty `build/`, and
ended with every step passed. Its record is `runs/r15_release.rst`, and
`runs/signoff.csv` holds the figures that it recorded.

**Both levels are signed off in R15**: `signoff run` gives SIGNOFF PASS at
`rch_bank` (28 checks) and at `rch_top` (31 checks, LVS, DRC and the level
check included), and the project's scripts all pass: the scan shift through
every chain, the four-state reset simulation of the RTL and of the final
netlists, flat timing on extracted parasitics in three modes at both
corners, the clock report, utilization, channel widths, VDDA current
density and the routed bank bus lengths. `signoff/pending` is empty.
`make handoff` on the same build found no problem in the views.

Release 1.0 (run R10) was not signed off. The runs between them, R11 to
R14, each record what they fixed: the bank's reset repair and minimum-area
faults (R11), the top's timing at its causes (R12), the ECO's slew repair,
the routed bank bus check, the top's DRC in signoff 1.6d and the clock
tree's start (R13), and a first release attempt on a clean checkout, whose
top missed setup by 0.151 ns and one memory load limit from the ECO
stage's estimates, fixed by a second ECO round (R14).

## Targets and results

Each row names its run (table in `runs/runs.rst`). Figures of R15 come from
commit `7dab66e`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL (8 runs) | pass | pass, at both levels' sign-off | R15 |
| Gate-level bench, bank's netlists | pass | 16 of 16 runs pass | R15 |
| Line and branch coverage | 90% | bank 99.6% of lines, 97.9% of branches; top 99.9%, 99.3% | R15 |
| Mutants caught | 85%, 70% in control | bank 100%, 95% in control; top 96.7%, 100% in control | R15 |
| Dwell length (`bench_dwell_cycles`) | at most 24,000 cycles | 21,715 cycles | R15 |
| Lanes per bank | 48 to 80 | 48 | R01 |
| Bank cells | 21,723 after synthesis at 48 lanes (first estimate 17,000) | 21,723 after synthesis, 24,580 placed | R15 |
| Top cells | about 14,000 (estimate) | 16,920 after synthesis, banks as black boxes; 20,629 placed | R15 |
| Bank outline | 1:1.5, long side north-south, 53% start | 754.08 x 1,115.10 um, 53% at the start, 61.0% at the end | R15 |
| Die | at most 4.90 mm2 | 3,176.16 x 1,539.72 um, 4.890 mm2 | R15 |
| Channels between macros | at most 40 um | 39.84 um between banks, 39.20 um beside the converter | R15 |
| Nets across the neck over the converter | at most about half its tracks | 159 nets, 22% of 714 tracks | R15 |
| Bank buses | within 1.3 times their pins' half perimeter, no overflow | no overflow; on the routed wires all 231 bank nets within 1.19 times; at global route, in the router's 7.2 um gcells, 18 of 211 nets of 50 um or more over 1.3 times | R15 |
| Setup and hold, bank, every mode and corner | met | setup +0.081 ns, hold +0.053 ns | R15 |
| DRC and LVS, bank | clean | clean | R15 |
| Setup and hold, top, every mode and corner | met | setup +0.196 ns, hold +0.056 ns | R15 |
| DRC, LVS and level check, top | clean | clean, the bank taken from its own passed sign-off | R15 |
| Top equivalence and RTL comparison | pass | pass | R15 |
| Electrical limits, both levels | met | met | R15 |
| Flat timing on extracted parasitics | met | setup +0.514 ns (capture, slow), hold +0.064 ns (fast) | R15 |
| Converter interface in flat timing | met | `adc_data` setup +1.219 ns, hold +0.071 ns; `dac_data` setup +0.541 ns, hold +0.074 ns | R15 |
| Broadcast latency from the SRAM read | at most 4 cycles, equal in all banks | 3 cycles in every bank | R15 |
| Code epoch to the DAC pins | at most 6 cycles, fixed | 5 cycles on every path | R15 |
| Insertion delay (slow) | 3.0 ns at top registers, 5.1 ns in banks | top 2.522 to 2.905 ns, banks 2.430 to 3.020 ns | R15 |
| Boundary skew (slow) | at most 0.5 ns | -0.297 to +0.209 ns | R15 |
| Clock slew (typical) | at most 150 ps | bank 55.2 ps, top 74.4 ps; port skew 0.139 ns and 0.276 ns | R15 |
| Memories clocked before their capture registers | every memory | all ten, by 0.100 to 0.611 ns | R15 |
| Scan shift, every chain | pass | 4 bank chains of 567 to 568, 16 top chains of 727 to 729 flops, bank chain first | R15 |
| Four-state reset, RTL and final netlists | no control unknown | pass, 97 of 97 controls | R15 |
| Static IR drop | 1.0% per level | bank 0.038%, top 0.104% | R15 |
| Power (sign-off's workload) | estimate | bank 9.77 mW, top 75.74 mW with the banks | R15 |
| VDDA and VSSA current density | technology LEF's DC limits | 0.864 mA/um against 16 mA/um on TopMetal2, by a bound | R15 |

## What is closed and what is open

Closed: the specification, the interface description, the floorplan and
budgets, the converter views, verification, the integration notes and the
design review table with DR1 to DR18 and R1 to R3; the full RTL at 48 lanes;
the reference model and its cases; the bench, which passes in sign-off with
coverage and mutants; the constraints of the three modes at both levels;
the flow of both levels to GDS in floorplan revision 2, with the ECO stage
in two rounds; the project's own scripts; `make signoff`, `make handoff`
and CI; sign-off of both levels in the release run R15.

Open: nothing stands in `signoff/pending`. What is known and not closed:

- The global route's own count of bank nets over 1.3 times their pins'
  half perimeter is in its 7.2 um gcells (18 of 211 in R15). The routed
  wires, which `scripts/check_bank_buses.py` measures, are all within
  1.19 times.
- The ECO stage reports 0 rerouted nets in rounds that only resize cells
  and add delay cells; the likely reason (the resizer takes the wires off
  the nets it changes before the stage counts) was not traced in the code.
  The routing, LVS and DRC checks pass on its results.
- Flat timing's worst setup slack and the top's sign-off worst differ
  (+0.514 and +0.196 ns) and were not compared path by path in R15.
- Runs repeat exactly at the pinned thread counts; other counts were not
  checked beyond one ECO trial at 6 threads in R14's record.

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
| `make signoff` | rebuilds both levels to GDS and through the ECO stage, then runs `signoff run` at each level and the project's own scripts |
| `make -f flow.mk bank-eco`, `top-eco` | the ECO stage on each routed level in two rounds, written as the `eco` variant that sign-off reads |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF at three corners, netlist, DEF and the mode SDC of both levels, and the converter's views, checked and listed in `build/handoff/manifest.txt` |
| `make reset-sim`, `make reset-sim-gate` | four-state reset simulation of the RTL, or of the final netlists |
| `make scan-sim` | shifts patterns through every scan chain of both final netlists |
| `make -f flow.mk flat-timing`, `clock-report` | flat timing across both levels, insertion delay and boundary skew |
| `make -f flow.mk layout-checks` | utilization, channel widths, VDDA current density and the bank buses' routed lengths |
| `make -f flow.mk top-trial-route` | global route of the placed top with the bank-bus detours and the nets across the neck |
| `make floorplan-check` | holds the placed databases to the floorplan and scan targets |

`signoff run signoff/rch_top.toml --only lock,design,bench` runs the bench as
sign-off does, and `-D flow=DIR` points sign-off at another flow folder. Each
check that the project writes has a `-bad` target that runs it on a wrong
input and passes only if the check fails. The documents are in `doc/`: the
specification, the interface, the floorplan and budgets, the converter
views, verification, the integration notes and the design review.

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
