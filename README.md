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

![Routed top level after the metal-only change, cells shaded by unit, macros outlined and named, spare groups marked (release run R21)](runs/rch_top_routed.png)

## Release 1.4, in progress

Release 1.4 takes power out of the clocks that run while there is nothing
to clock, and builds the layout at layout revision 3 (`ID` = `0x52434803`).
It is not released yet. The first release try, run R23 (`make signoff
RECORD=1` on a clean checkout of commit `c84326e`, record
`runs/r23_release_try.rst`), met both power targets: a bank draws 5.78 mW
(release 1.3: 9.79 mW) and the top's own logic 14.21 mW (19.70 mW), and
`rch_bank` got SIGNOFF PASS. The top missed setup by 0.130 ns on the
register file's tracking mode bit, one capacitance and one clock fanout
limit, and the clock report at the fast corner and the bank bus check
failed. Commits `aba6547` to `da89e1a` fix all but the bank bus check.
Run R24 on `da89e1a` stopped at the top's placement on the spare cells'
distance (`runs/r24_release_try.rst`), which commit `67e7c29` fixes, and run
R25 on `67e7c29` was started. At this landing R25 had given SIGNOFF PASS
at `rch_bank`, and flat timing and the clock report passed at both
corners, while the top's sign-off was still running; the bank bus check
failed on one net, the scan enable's fanout to the top's clock gates and
bank 0 (9 pins, 1.35 times its pins' half perimeter, limit 1.3). R25's
figures are not in this commit.
What has landed:

- The power table of release 1.3 (`runs/r21_power.rst`, written by
  `scripts/power_table.py`): in run R21 the clock trees took 5.22 of the
  bank's 9.79 mW and 10.14 of the top's own 19.70 mW, built of
  `sg13g2_buf_16` alone, and a bank drew 3.14 mW while tracking with
  nothing to do.
- The plan, in the specification's "Power" section, and its measures: a
  gate for the bank's free-running control registers, group gates in the
  top's packet sender, window generator and search sequencer, and clock
  trees of smaller buffers at both levels. Targets: a bank at most 7.3 mW,
  the top's own power at most 15.763 mW (`[[goal]]` entries in the
  sign-off configurations and the power table).
- Trial R22 (`runs/r22_power_trial.rst`): the bank's sign-off gives 5.78 mW
  (clock 1.63 mW), setup +0.107 ns and hold +0.014 ns, with every check
  but the record, which the release run writes, passing.
- The broadcast latency counted per sample from its store read
  (`make latency-sim`, failing on a reader that holds each word for four
  samples), the boundary skew judged on the register pairs at each bank
  port (`make -f flow.mk clock-report-bad`), the bank's port budgets
  derived from its port registers' own latency, hand-off netlists with
  their antenna diodes, and review findings P1 to P5 in
  `doc/design_review.rst`.

## Release 1.3

**Release 1.3 is the commit that records run R21**, which ran `make signoff
RECORD=1` once on a clean checkout of commit `a1d03e8` with an empty
`build/`. Its record is `runs/r21_release.rst`. Release 1.3 puts spare
cells into the base layers of both levels and raises the layout revision in
the `ID` register from 1 to 2 as a metal-only change of the top, made and
checked by a scripted stage.

- **The base** (both levels with spare cells, through the timing ECO
  stage): SIGNOFF PASS at `rch_bank` (28 checks) and at the top's base
  `rch_top_base` (31 checks, LVS, DRC and the level check included), with
  `ID` at revision 1. The bank holds 37 spare groups (370 spare gates,
  1.50% of its cells, farthest cell 116.3 um from a group) and the top 33
  (330, 1.61%, 133.1 um). Against release 1.2 the bank's setup slack is
  +0.028 ns (was +0.081) and the top's +0.048 ns (was +0.273).
- **The metal-only change** (`make -f flow.mk top-meco`): the patch script
  finds the changed register file, mends it by tying one gate pin high and
  moving another to a spare XOR2, and proves the result equal to the
  resynthesised netlist. The changed top `rch_top` gets SIGNOFF PASS (32
  checks) with `frozen` against the base's final database (base layers,
  ports, pins and outline unchanged; 1 cell counted as added, 0 removed,
  resized or moved, 46 nets rerouted), `equiv` against the resynthesised
  netlist and `rtl` against the new RTL. Setup +0.048 ns, hold +0.029 ns,
  as on the base.
- **The layer comparison** passes: 9 layers differ, all of them metal or
  via (Metal1 to Metal5, Via1 to Via4), and every base layer is equal
  (`make gds-compare`; picture of the change in `runs/rch_top_meco_change.png`).
- **Every project script passes** on the bank and on both tops, in the same
  run: reset simulation, scan shift, layout checks, the spare check, flat
  timing with its comparison and the clock report.
- **The bench** passes with `ID` at `0x52434802` in every sign-off run, and
  its reset test, built for revision 2, fails on the base's netlists at
  `ID reads 0x52434801 (layout revision 1), expected 0x52434802 (layout
  revision 2)` (`make bench-base-revision`).

The runs R19 and R20 were earlier tries of this release. R19 left the
top's base 0.535 ns short of setup on a correlator net that the router had
taken round a detour, which led to drive buffers in the timing ECO stage
and a third ECO round; R20 stopped in that stage on an escaped name
(`runs/r19_release_try.rst`, `runs/r20_release_try.rst`).

## Release 1.2 (before the spare cells)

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

Each row names its run (table in `runs/runs.rst`). Figures of R21 come from
commit `a1d03e8`, and those of R17 from commit `2fa5265` (release 1.2,
without spare cells).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL (8 runs) | pass | pass, in all three sign-off runs (the base's at layout revision 1) | R21 |
| Gate-level bench, final netlists | pass | passes from four start states in all three sign-off runs | R21 |
| Line and branch coverage | 90% | bank 99.6% of lines, 97.9% of branches; top 99.9%, 99.3% | R21 |
| Mutants caught | 85%, 70% in control | bank 100%, 95% in control; top 96.7%, 100% in control | R21 |
| Dwell length (`bench_dwell_cycles`) | at most 24,000 cycles | 21,715 cycles | R17 |
| Lanes per bank | 48 to 80 | 48 | R01 |
| Bank cells | 21,723 after synthesis at 48 lanes (first estimate 17,000) | 21,723 after synthesis, 25,194 placed with 370 spares and 185 tie cells (24,580 in R17, no spares) | R21 |
| Top cells | about 14,000 (estimate) | 16,920 after synthesis, banks as black boxes; 21,149 placed with 330 spares and 165 tie cells (20,591 in R17) | R21 |
| Bank outline | 1:1.5, long side north-south, 53% start | 754.08 x 1,115.10 um, 53% at the start, 61.0% at the end | R17 |
| Die | at most 4.90 mm2 | 3,176.16 x 1,539.72 um, 4.890 mm2 (sign-off's die figures, both tops) | R21 |
| Channels between macros | at most 40 um | 39.84 um between banks, 38.88 and 39.20 um beside the converter; 14 plain channels, all within the limit, on both tops | R21 |
| Nets across the neck over the converter | at most about half its tracks | 159 nets, 22% of 714 tracks | R17 |
| Bank buses | within 1.3 times their pins' half perimeter, no overflow | no overflow; on the routed wires all 231 bank nets within 1.20 times; at global route, in the router's 7.2 um gcells, 17 of 211 nets of 50 um or more over 1.3 times | R17 |
| Setup and hold, bank, every mode and corner | met | setup +0.028 ns, hold +0.049 ns (R17: +0.081, +0.053) | R21 |
| DRC and LVS, bank | clean | clean | R21 |
| Setup and hold, top, every mode and corner | met | base setup +0.048 ns, hold +0.029 ns; after the change the same (R17: +0.273, +0.051) | R21 |
| DRC, LVS and level check, top | clean | clean at the base and after the change, the bank taken from its own passed sign-off | R21 |
| Top equivalence and RTL comparison | pass | pass at the base (revision 1) and after the change, against the resynthesised netlist and the new RTL | R21 |
| Electrical limits, both levels | met | met | R21 |
| Sign-off record and release bars | figures within 2% of the record; release bars pass | R21 wrote the record of all three sign-off runs; the release bars were not run on R21 (R17: pass at both levels) | R21 |
| Flat timing on extracted parasitics | met | base and changed top: setup +0.032 ns (slow), hold +0.025 ns (fast), at each corner's capacitance | R21 |
| Flat against hierarchical timing, 80 worst paths and 72 converter paths | as pessimistic as sign-off where both time | 46 of 80 within 1 ps; the rest -34 to +37 ps in clock arrival on nets that feed a bank clock pin (stated below) | R17 |
| Converter interface in flat timing | met | `adc_data` setup +0.917 ns, hold +0.145 ns; `dac_data` setup +0.054 ns, hold +0.051 ns; lower of flat and hierarchical +0.046 ns (`dac_data[7]` hold) | R21 |
| Broadcast latency from the SRAM read | at most 4 cycles, equal in all banks | 3 cycles from either store to every bank, in flat timing of both tops | R21 |
| Code epoch to the DAC pins | at most 6 cycles, fixed | 5 cycles on every path, as `tlm_epoch`, in flat timing of both tops | R21 |
| Insertion delay (slow) | 3.0 ns at top registers, 5.1 ns in banks | top 2.430 to 2.904 ns, banks 2.400 to 2.948 ns | R21 |
| Boundary skew (slow) | at most 0.5 ns | -0.340 to +0.178 ns | R21 |
| Clock slew (typical) | at most 150 ps | bank 53.3 ps, top 98.0 ps; port skew 0.141 ns and 0.276 ns | R21 |
| Memories clocked before their capture registers | every memory | all ten, by 0.123 to 0.376 ns | R21 |
| Scan shift, every chain | pass | pass on both tops, spare flip-flops on no chain | R21 |
| Four-state reset, RTL and final netlists | no control unknown | pass on the RTL and on both tops | R21 |
| Static IR drop | 1.0% per level | bank 0.041%, top 0.104% | R21 |
| Power (sign-off's workload) | estimate | bank 9.79 mW, top 75.72 mW with the banks | R21 |
| Spare cells | 1% to 2% of each level, no cell over about 150 um from a group | bank 37 groups, 1.50%, farthest cell 116.3 um; top 33 groups, 1.61%, 133.1 um | R21 |
| Metal-only change of `ID` to revision 2 | base layers, ports, pins and outline frozen; only metal and vias differ | `frozen` passes; 9 metal and via layers differ, no base layer; 1 spare XOR2 and 1 tie cell wired, 2 pins moved | R21 |
| `ID` test on the base netlists, expecting revision 2 | fails | fails at edge 17 on the read of `ID` | R21 |
| VDDA and VSSA current density | technology LEF's DC limits | 0.864 mA/um against 16 mA/um on TopMetal2, by a bound (14 mA over 16.2 um), on both tops | R21 |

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
R17 (release 1.2, commit `d4876a2`). Since then: spare cells in the base
layers of both levels, the layout revision in `ID`, the metal-only ECO
stage with its patch proof, the spare check of wired spares, the layer
comparison and the picture of the change, the bench on netlists, drive
buffers and a third round in the timing ECO stage, and sign-off of the
bank, the top's base and the changed top in the release run R21
(release 1.3).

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
- The figures in the table of targets below, and the three open items
  above, are release 1.2's (R17) where a row names R17. Run R21 measured
  the base and the change of release 1.3; its record gives its figures
  against R17's, and the rows that R21 changed name it.
- The top's setup margin in the base is +0.048 ns (R21), where release 1.2
  had +0.273 ns. The spare groups and the rows blocked for them change the
  placement of the later repairs, and a metal-only fix on a correlator path
  has little slack to spend.
- The metal-only stage maps combinational changes ahead of existing
  registers only: it wires no spare flip-flop, and cannot repair timing,
  slew or antennas (integration notes, Metal-only changes). The bank has no
  such stage.
- Sign-off's `frozen` counts one cell added in the changed top (R19, R21)
  where `base_layers` finds no change. Its netlists list the group's
  tie-high cell with no connection in the base and driving a pin after the
  change, which is the likely cell of that count.
- After the run, `make handoff HANDOFF_RUN=R21` on R21's build wrote the
  hand-off of the changed top and the bank, and its check found 0
  problems; the port table was written again from the changed top's DEF
  and equals R17's but for the run's name. The release bars (`--release`)
  pass at `rch_bank` on R21's build (29 checks); those of both tops were
  still running at this landing and are not claimed.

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
