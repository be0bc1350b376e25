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

![Routed top level, Metal2 to Metal5 (release run R10)](runs/rch_top_routed.png)

## Release 1.0

**Release 1.0 is the commit that records run R10**, which ran `make signoff`
once on a clean checkout with an empty `build/`: the flow from commit
`99f606d` and the sign-off configuration from commit `3e840a2` (the two differ
only in documents, run records and `signoff/pending`). Its record is
`runs/r10_release.rst`, and `runs/signoff.csv` holds its figures.

The design is **not signed off**. `signoff run` gives SIGNOFF FAIL at both
levels in R10. Every open item stands in `signoff/pending` with its figure.
Three faults that R10 found in the flow were fixed after it, in commits
`924457a` and `df6180c`, and the figures of those commits come from run R11,
a rerun of the changed stages in a working build (not a clean checkout):
the bank then passes every sign-off check but the comparison with R10's
recorded figures, and the top's worst setup slack goes from -1.367 ns to
-0.472 ns. Run R12, in a working build on commit `f79dcda`, met the top's
setup and hold in every mode and corner (+0.102 ns, +0.029 ns) with the
clock slew met. Run R13, in working builds (`runs/r13_clock_tree.rst`),
fixed the last slew miss in the ECO stage (commit `3e55496`), measured the
bank buses on their routed wires (all within 1.20 times their pins' half
perimeter), passed the top's DRC in signoff 1.6d, and found two clock
report misses on R12's top (top registers up to 3.062 ns against 3.0 ns;
a sample store clocked 0.066 ns after a capture register). After commit
`d2b409c`, which starts the top's side of the tree two delay stages
earlier, the rebuilt top passed sign-off's timing groups (setup +0.042 ns,
hold +0.026 ns), flat timing, the clock report and the layout checks.
A release run on a clean checkout of the commits after `d2b409c` (R14)
decides the rest.

## Targets and results

Each row names its run (table in `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL (8 runs) | pass | pass | R10 |
| Gate-level bench, bank's netlists | pass | 16 of 16 runs pass | R10 |
| Line and branch coverage | 90% | 99.6% of lines, 97.9% of branches | R10 |
| Mutants caught | 85%, 70% in control | 100%, 95% in control | R10 |
| Dwell length (`bench_dwell_cycles`) | at most 24,000 cycles | 21,714 cycles in R10; 21,715 in R13, since the window load is registered (commit `6c566e3`) | R10, R13 |
| Lanes per bank | 48 to 80 | 48 | R01 |
| Bank cells | 21,723 after synthesis at 48 lanes (first estimate 17,000) | 21,723 after synthesis, 24,588 placed | R10 |
| Top cells | about 14,000 (estimate) | 16,895 after synthesis, banks as black boxes | R10 |
| Bank outline | 1:1.5, long side north-south, 53% start | 754.08 x 1,115.10 um, 53% at the start, 61.1% at the end | R10 |
| Die | at most 4.90 mm2 | 3,176.16 x 1,539.72 um, 4.890 mm2 | R10 |
| Channels between macros | at most 40 um | 39.84 um between banks, 39.20 um beside the converter | R10 |
| Nets across the neck over the converter | at most about half its tracks | 151 nets, 21% of 714 tracks (R12 trial: 145, 20%) | R10, R12 |
| Bank buses at global route | within 1.3 times their pins' half perimeter, no overflow | no overflow; 5 of 211 nets of 50 um or more over 1.3 times, worst 1.49 (R12 trial: 16, short nets of 50 to 125 um) | R10, R12 |
| Setup and hold, bank, every mode and corner | met | R10: recovery -0.057 ns in capture on 5 reset pins, hold +0.032 ns; R11: setup +0.132 ns, hold +0.019 ns; R12: setup +0.131 ns, hold +0.047 ns | R10, R11, R12 |
| DRC and LVS, bank | clean | R10: LVS clean, 21,377 minimum-area faults from the ECO; R11 and R12: both clean | R10, R11, R12 |
| Setup and hold, top, every mode and corner | met | R10: setup -1.367 ns, hold -0.041 ns; R11: setup -0.472 ns, hold -0.022 ns; R12: setup +0.102 ns, hold +0.029 ns (met) | R10, R11, R12 |
| Top equivalence and RTL comparison | pass | pass | R10 |
| Top electrical limits | met | R12: one memory address pin at 0.6071 ns of slew (limit 0.5952 ns); memory outputs buffered (75.97 fF in R10, 66.08 fF in R11) | R10, R11, R12 |
| Flat timing on extracted parasitics | met | setup -0.622 ns (func, slow), hold -0.019 ns (fast) | R10 |
| Converter interface in flat timing | met | `adc_data` setup +1.330 ns, hold +0.215 ns; `dac_data` setup +0.254 ns, hold -0.019 ns | R10 |
| Broadcast latency from the SRAM read | at most 4 cycles, equal in all banks | 3 cycles in every bank | R10 |
| Code epoch to the DAC pins | at most 6 cycles, fixed | 5 cycles on every path | R10 |
| Insertion delay (slow) | 3.0 ns at top registers, 5.1 ns in banks | 2.556 to 2.915 ns, banks 2.368 to 2.793 ns | R10 |
| Boundary skew (slow) | at most 0.5 ns | -0.409 to +0.080 ns | R10 |
| Clock slew (typical) | at most 150 ps | 170.85 ps in R10; 72.96 ps in the R12 trial, with port skew 0.232 ns | R10, R12 |
| Memories clocked before their capture registers | every memory | all ten | R10 |
| DRC, top | clean | 103,500 minimum-area markers from the ECO (fixed in `924457a`), 3,072 off-grid pin points inside the kit's memories (a 'tool:' row), 1 Metal2 spacing | R10 |
| Scan shift, every chain | pass | 4 bank chains of 567 to 568, 16 top chains of 727 to 729 flops, bank chain first | R10 |
| Four-state reset, RTL and final netlists | no control unknown | pass | R10 |
| Static IR drop | 1.0% per level | bank 0.038% | R10 |
| VDDA and VSSA current density | technology LEF's DC limits | 0.864 mA/um against 16 mA/um on TopMetal2, by a bound | R10 |

## What is closed and what is open

Closed: the specification, the interface description, the floorplan and
budgets, the converter views, verification, the integration notes and the
design review table with DR1 to DR18 and R1 to R3; the full RTL at 48 lanes,
frozen at commit `c5552fc`; the reference model and its cases; the bench,
which passes in sign-off with coverage and mutants; the constraints of the
three modes at both levels; the flow of both levels to GDS in floorplan
revision 2, with the ECO stage; the project's own scripts; `make signoff`,
`make handoff` and CI.

Floorplan revision 2 removed the misses of revision 1 that came from the
floorplan (runs R09 and R10). The top routes with no overflow, the bank
buses no longer detour through the banks' margins (the 935.6 fF of R07 is
gone), the boundary skew is within 0.5 ns, the top's equivalence and RTL
comparison pass with the scan chains running through the banks first and
the window generator's registers keeping their names, the analog nets are
routed and extracted, and every channel is at most 40 um.

Open: `signoff/pending` is empty since commit `1b654d7`, ahead of the
release run R14, because each of its rows waited only for a run in which
the bank's sign-off passes (R13 passed every bank check, and on the top
the electrical limits, flat timing and DRC, in working builds). Until R14
ends, these stand:

- The top's LVS, level, function, power and grid checks have not run on
  the rebuilt top of commit `d2b409c`, nor the scan and reset simulations.
- Release 1.0's figures (R10) are not signed off: both levels gave
  SIGNOFF FAIL there.
- The bank buses' global-route figure still counts 16 short nets over 1.3
  times their pins' half perimeter, in the router's 7.2 um gcells; on the
  routed wires all are within 1.20 times (`scripts/check_bank_buses.py`).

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
| `make -f flow.mk bank-eco`, `top-eco` | the ECO stage on each routed level, written as the `eco` variant that sign-off reads |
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
