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

![Routed top level, cells shaded by unit, macros outlined and named (release run R17)](runs/rch_top_routed.png)

## Release 1.2

**Release 1.2 is the commit that records run R17**, which ran `make signoff`
once on a clean checkout of commit `2fa5265` with an empty `build/`,
compared its figures with the committed record, and ended with every step
passed. Its record is `runs/r17_release.rst`.

**Both levels are signed off in R17 with the record check applied**:
`signoff run` gives SIGNOFF PASS at `rch_bank` (29 checks) and at
`rch_top` (32 checks, LVS, DRC and the level check included), and the
release bars (`--release`) pass at both levels on the same build. Every
figure equals run R16's, which wrote the record. The project's scripts all
pass: the scan shift through every chain, the four-state reset simulation
of the RTL and of the final netlists, flat timing in three modes at both
corners, its comparison with the hierarchical timing, the clock report,
utilization, channel widths, VDDA current density and the routed bank bus
lengths. `make handoff` on the same build carries the views, stand-alone
constraints for each level, mode and corner, and the flat timing reports,
and its check passes. `signoff/pending` is empty.

What changed since release 1.1 (run R15):

- The bank's timing views, the hand-off's SPEFs and flat timing now read
  the parasitics at each corner's capacitance, as sign-off does (1.12 at
  the slow corner, 0.88 at the fast). The top was built again on the new
  bank views (R16): setup +0.273 ns (was +0.196), hold +0.051 ns (was
  +0.056). Flat timing now reads the same worst paths as sign-off.
- Flat timing is compared path by path with the hierarchical timing, and
  the converter interface is accepted on the lower of the two readings.
- `make signoff` compares the figures with `runs/signoff.csv`, and writes
  them only with `RECORD=1`.
- The hand-off's constraints stand alone, with the reference clock arrival
  as a number; they time every port within 0.1 ps of the flow's.
- The layout pictures show the units, the macros and a scale.

## Targets and results

Each row names its run (table in `runs/runs.rst`). Figures of R17 come from
commit `2fa5265`; R16 gave the same figures from commit `94443f9`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL (8 runs) | pass | pass, at both levels' sign-off | R17 |
| Gate-level bench, final netlists | pass | 16 of 16 runs pass | R17 |
| Line and branch coverage | 90% | bank 99.6% of lines, 97.9% of branches; top 99.9%, 99.3% | R17 |
| Mutants caught | 85%, 70% in control | bank 100%, 95% in control; top 96.7%, 100% in control | R17 |
| Dwell length (`bench_dwell_cycles`) | at most 24,000 cycles | 21,715 cycles | R17 |
| Lanes per bank | 48 to 80 | 48 | R01 |
| Bank cells | 21,723 after synthesis at 48 lanes (first estimate 17,000) | 21,723 after synthesis, 24,580 placed | R17 |
| Top cells | about 14,000 (estimate) | 16,920 after synthesis, banks as black boxes; 20,591 placed | R17 |
| Bank outline | 1:1.5, long side north-south, 53% start | 754.08 x 1,115.10 um, 53% at the start, 61.0% at the end | R17 |
| Die | at most 4.90 mm2 | 3,176.16 x 1,539.72 um, 4.890 mm2 | R17 |
| Channels between macros | at most 40 um | 39.84 um between banks, 39.20 um beside the converter | R17 |
| Nets across the neck over the converter | at most about half its tracks | 159 nets, 22% of 714 tracks | R17 |
| Bank buses | within 1.3 times their pins' half perimeter, no overflow | no overflow; on the routed wires all 231 bank nets within 1.20 times; at global route, in the router's 7.2 um gcells, 17 of 211 nets of 50 um or more over 1.3 times | R17 |
| Setup and hold, bank, every mode and corner | met | setup +0.081 ns, hold +0.053 ns | R17 |
| DRC and LVS, bank | clean | clean | R17 |
| Setup and hold, top, every mode and corner | met | setup +0.273 ns, hold +0.051 ns | R17 |
| DRC, LVS and level check, top | clean | clean, the bank taken from its own passed sign-off | R17 |
| Top equivalence and RTL comparison | pass | pass | R17 |
| Electrical limits, both levels | met | met | R17 |
| Sign-off record and release bars | figures within 2% of the record; release bars pass | record check passes at both levels (R16's figures exactly); `--release` passes at both levels | R17 |
| Flat timing on extracted parasitics | met | setup +0.273 ns (slow), hold +0.051 ns (fast), at each corner's capacitance | R17 |
| Flat against hierarchical timing, 80 worst paths and 72 converter paths | as pessimistic as sign-off where both time | 46 of 80 within 1 ps; the rest -34 to +37 ps in clock arrival on nets that feed a bank clock pin (stated below) | R17 |
| Converter interface in flat timing | met | `adc_data` setup +1.598 ns, hold +0.125 ns; `dac_data` setup +0.370 ns, hold +0.101 ns; lower of flat and hierarchical +0.090 ns (`dac_data[3]` hold) | R17 |
| Broadcast latency from the SRAM read | at most 4 cycles, equal in all banks | 3 cycles in every bank | R17 |
| Code epoch to the DAC pins | at most 6 cycles, fixed | 5 cycles on every path | R17 |
| Insertion delay (slow) | 3.0 ns at top registers, 5.1 ns in banks | top 2.637 to 2.927 ns, banks 2.559 to 3.064 ns | R17 |
| Boundary skew (slow) | at most 0.5 ns | -0.202 to +0.188 ns | R17 |
| Clock slew (typical) | at most 150 ps | bank 55.2 ps, top 77.8 ps; port skew 0.139 ns and 0.186 ns | R17 |
| Memories clocked before their capture registers | every memory | all ten, by 0.103 to 0.395 ns | R17 |
| Scan shift, every chain | pass | 4 bank chains of 567 to 568, 16 top chains of 727 to 729 flops, bank chain first | R17 |
| Four-state reset, RTL and final netlists | no control unknown | pass, 97 of 97 controls | R17 |
| Static IR drop | 1.0% per level | bank 0.038%, top 0.104% | R17 |
| Power (sign-off's workload) | estimate | bank 9.77 mW, top 75.78 mW with the banks | R17 |
| VDDA and VSSA current density | technology LEF's DC limits | 0.864 mA/um against 16 mA/um on TopMetal2, by a bound | R17 |

## What is closed and what is open

Closed: the specification, the interface description, the floorplan and
budgets, the converter views, verification, the integration notes and the
design review table with DR1 to DR18 and R1 to R3; the full RTL at 48 lanes;
the reference model and its cases; the bench, which passes in sign-off with
coverage and mutants; the constraints of the three modes at both levels,
and stand-alone constraints for the hand-off; the flow of both levels to
GDS in floorplan revision 2, with the ECO stage in two rounds; the
project's own scripts; `make signoff` with the record check, `make handoff`
and CI; sign-off of both levels, and the release bars, in the release run
R17. Release 1.2 is commit `d4876a2`.

The commits after release 1.2 prepare release 1.3, which is not recorded
yet. The flow now inserts spare cells at both levels by default
(`RCH_SPARES=0` builds release 1.2's layout), the base layers carry layout
revision 1 in the `ID` register, and `make -f flow.mk top-meco` raises the
revision to 2 as a metal-only change on the top's base. `make signoff`
builds the base, applies the change and signs off the bank, the top's base
and the changed top. Until a release run records them, the figures in the
table below are release 1.2's, and `make signoff` without `RECORD=1` fails
its record check on the new layout.

Open: nothing stands in `signoff/pending`. What is known and not closed:

- Flat and hierarchical timing differ by up to 37 ps on paths whose
  launching or capturing register is clocked from a net that also feeds a
  bank's clock pin (34 of the 80 worst paths, and the 72 converter paths,
  in R17). The bank's timing view gives its clock pin as one capacitance,
  where flat timing sees the RC network behind it; the loads are equal and
  the drivers' slews differ. Flat timing accepts the converter interface
  on the lower of the two readings (`runs/r17_compare_timing.rst`).
- In shift mode the top spends more than the bank's budgets allow on
  `scan_in` (11.8 ns against 3.0 ns) and on `rst_n` (12.3 ns against
  11.7 ns), counted from the bank's mean clock arrival (R17's boundary
  table). The bank's shift constraints keep its own functional budgets for
  these inputs, so they do not bound the top's 10 ns shift budget; the
  paths themselves meet with over 24 ns to spare in flat timing.
- The global route's own count of bank nets over 1.3 times their pins'
  half perimeter is in its 7.2 um gcells (17 of 211 in R17). The routed
  wires, which `scripts/check_bank_buses.py` measures, are all within
  1.20 times.
- Runs repeat exactly at the pinned thread counts (R16 and R17 gave the
  same figures); other counts were not checked beyond one ECO trial at 6
  threads in R14's record.
- Release 1.3 (spare cells in the base layers, and the layout revision
  raised in metal and vias only) is built by the flow but not yet recorded
  in a release run. The trial run R18 of spare cells left the top with one
  setup miss of 0.095 ns, one short in LVS and a clock buffer 317 um from
  the nearest group; the spare groups now also cover the free rows, and
  block the rows that no group reaches.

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
| `make signoff` | rebuilds both levels to GDS with spare cells and through the timing ECO stage (the base layers), applies the top's metal-only change, then runs `signoff run` on the bank, the top's base and the changed top, with the figures compared to `runs/signoff.csv`, and the project's own scripts on both tops (`RECORD=1` writes the figures instead) |
| `make -f flow.mk bank-eco`, `top-eco` | the timing ECO stage on each routed level in two rounds, written as the `eco` variant, the base layers |
| `make -f flow.mk top-meco` | the metal-only change of the top on its base: resynthesis, the patch and its proof, spare cells wired and the changed nets rerouted, written as the `meco` variant |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF at three corners, netlist and DEF of both levels, a stand-alone SDC for each level, mode and corner, the converter's views and the flat timing reports, checked and listed in `build/handoff/manifest.txt` |
| `make handoff-sdc-check` | times every port of both levels under the flow's and the stand-alone SDCs, in every mode at three corners, and fails beyond 1 ps |
| `make reset-sim`, `make reset-sim-gate` | four-state reset simulation of the RTL, or of the final netlists |
| `make scan-sim` | shifts patterns through every scan chain of both final netlists |
| `make -f flow.mk flat-timing`, `clock-report` | flat timing across both levels with its comparison to the hierarchical timing, insertion delay and boundary skew |
| `make -f flow.mk layout-checks` | utilization, channel widths, VDDA current density and the bank buses' routed lengths |
| `make -f flow.mk top-trial-route` | global route of the placed top with the bank-bus detours and the nets across the neck |
| `make floorplan-check` | holds the placed databases to the floorplan and scan targets |
| `make -f flow.mk spares-check` | the spare groups of both final databases, their ties, share and distance |
| `make gds-compare` | the changed top's GDS against the base's, layer by layer; only metal, via and fill may differ |
| `make bench-base-revision` | the bench's reset test, expecting layout revision 2, on the base's netlists, which must fail on the read of `ID` |
| `make -f flow.mk top-image bank-image`, `meco-image` | draws each level's final database, cells shaded by unit and macros named, and the area that the metal-only change touches, into `runs/` |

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
