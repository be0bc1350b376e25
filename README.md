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

![Routed top level of release 1.6, cells shaded by unit, macros outlined and named, spare groups marked (release run R28)](runs/rch_top_routed.png)

## Release 1.6

**Release 1.6 is the commit that records run R28**, which ran `make signoff
RECORD=1` once on a clean checkout of commit `3323b6b` with an empty
`build/` (record `runs/r28_release.rst`), and ended with `signoff: 0 steps
failed`. During the top's build the checkout was fast-forwarded to commit
`53e7414`, which changes two check scripts and a document and nothing that
the build reads, so the checks ran from `53e7414`. Release 1.6 is release
1.5's design with two layout faults mended, in one layout with every mask
new, at layout revision 6 (`ID` = `0x52434806`).

- **Antenna ratios across the hierarchy.** On release 1.5's top, six bank
  inputs broke the kit's antenna limit of 200 once the metal and gates
  inside the banks are counted and a diode or driver counts only where the
  metal joins it: cumulative metal ratios of 219 to 1,519. Both levels now
  put an antenna diode beside every input port, every gate on a port's net
  and every input pin of a placed block (the memories in the bank; the
  banks, the sample stores and the converter at the top), and put each one
  back on its pin's net after a repair moves it (`flow/antenna_diodes.tcl`).
  In R28 the strict antenna check (`make antenna-check`) finds no marker on
  either level's GDS, and `make diode-check` finds every target served: the
  bank's 359 (53 ports, 60 gates, 246 memory pins) and the top's 597 (30
  ports, 32 gates, 535 block pins).
- **TopMetal2 spacing.** The top's TopMetal2 strap pairs, 6.0 um wide,
  stood 4.0 um apart, against the 5.0 um that the kit's recommended rule
  TM2.bR wants beside a line wider than 5.0 um over a run of more than
  50 um (31 places). They stand 5.0 um apart now, and `make drc-tables`
  finds no marker of the kit's TopMetal2 table or of TM2.bR measured
  without shielding.
- **Sign-off**: SIGNOFF PASS at `rch_bank` (29 checks) and at `rch_top`
  (31 checks, LVS, DRC and the level check included), with the power goals
  met and every project script and layout check passing. Setup +0.106 ns
  in the bank and +0.286 ns at the top, hold +0.017 and +0.051 ns;
  `scan_en` in shift at the fast corner has +0.093 ns of hold in the bank
  and +0.179 ns at the top.
- **The checks reproduce the faults**: on a rebuild of release 1.5 (commit
  `bea74e3`) the strict antenna check marks the six bank inputs, with
  cumulative metal ratios of 246, 1,058, 1,340, 1,364, 219 and 1,519, and
  TM2.bR without shielding marks the 31 places. The kit's TopMetal2 table,
  as run here, marks none of them, since it measures with shielding, under
  which each wide line hides its own copy; `own/TM2.bR_unshielded` stands
  in for it.
- **After the run**, on R28's build from the same clone (commit
  `53e7414`): `make handoff`, its check (0 problems), `handoff-bad`,
  `handoff-sdc-check` (18 sets within 1 ps) and `handoff-sdc-bad` pass;
  `make scan-enable-check` passes and its bad case fails; the power table
  gives a bank 5.79 mW and the top's own logic 13.86 mW, within release
  1.4's targets; `make latency-sim` passes (every sample at most 3 cycles
  after its read); every `-bad` target sees its check fail, among them
  `diode-check-bad`, `antenna-check-bad` and `drc-tables-bad`, and
  `clock-report-bad`, which failed to run from `53e7414` and passes from
  `692a63f`, whose early-clock copy reads the hand-off netlist with the
  diodes; the release bars pass at both levels (30 and 32 checks).

## Release 1.5

**Release 1.5 is the commit that records run R27**, which ran `make signoff
RECORD=1` once on a clean checkout of commit `e2d10e0` with an empty
`build/` (record `runs/r27_release.rst`), and ended with `signoff: 0 steps
failed`. It mends two faults in one layout with every mask new, at layout
revision 5 (`ID` = `0x52434805`).

- **OVERRUNS**: a clearing write now changes the register at a + 1, as
  every register write does, so a clear that lands on the edge that counts
  a dropped block (E + 3) leaves the count at 1. The generated case
  `code_end` clears it one edge before, at and after that edge, and fails
  on release 1.4's register file.
- **scan_en in shift**: both levels' shift constraints hold only
  `test_mode`, so the paths from `scan_en` to every scan enable and clock
  gate test enable are timed for setup and hold at the slow and fast
  corners, in a path group of their own that sign-off's reports list. The
  flow repairs their hold, and the Liberty views carry `scan_en`'s hold
  arcs. `make scan-enable-check` times them on the hand-off's views and
  fails with `scan_en` held (`scan-enable-check-bad`).
- **Sign-off**: SIGNOFF PASS at `rch_bank` (29 checks) and at `rch_top`
  (31 checks, LVS, DRC and the level check included), with the power goals
  met and every project script passing. Setup +0.170 ns in the bank and
  +0.323 ns at the top, hold +0.006 and +0.051 ns; `scan_en` in shift at
  the fast corner has +0.072 ns of hold in the bank and +0.324 ns at the
  top.
- **Documents**: the specification, the interface description, the
  integration notes and the model's description correct five statements
  that were false of the design and give the edges that a reader needs to
  check the ports.
- The bank's port budgets were derived again from its port registers'
  latency (inputs -0.72 to 2.98 ns, outputs -0.68 to 4.32 ns).
- **After the run**: the release bars pass at both levels (30 and 32
  checks); `make handoff`, its checks and `make scan-enable-check` pass on
  R27's build; the power table gives a bank 5.77 mW and the top's own
  logic 13.85 mW, within release 1.4's targets; every `-bad` target sees
  its check fail.

Commits after `e2d10e0` change documents, comments, the record and the
scan enable check, and no setting of the build. The metal-only trial of release 1.4 and its checks (`make meco-trial`,
`make bench-base-revision`, the patch steps) stay in the tree, outside the
build and CI, and run at commit `6233f16`, which builds release 1.4's base.

## Release 1.4

**Release 1.4 is the commit that records run R26**, which ran `make signoff
RECORD=1` once on a clean checkout of commit `79652fa` with an empty
`build/` (record `runs/r26_release.rst`), and ended with `signoff: 0 steps
failed`. It takes power out of the clocks that ran while there was nothing
to clock, and builds the layout at layout revision 3 (`ID` = `0x52434803`).

- **Sign-off**: SIGNOFF PASS at `rch_bank` (29 checks) and at `rch_top`
  (31 checks, LVS, DRC and the level check included), with the power goals
  met, and every project script passing.
- **Power against release 1.3 (R21)**: a bank draws 5.76 mW (9.79 mW,
  target at most 7.3 mW); the top with the converter and the four banks
  54.01 mW (75.72 mW, goal at most 61.81 mW); the top's own power, its
  `power_mw` less the converter and the four banks, 14.12 mW (19.70 mW,
  target at most 15.763 mW).
- **The measures** (specification, "Power"): a gate for the bank's 120
  free-running control registers beside its three gates; group gates in the
  top's packet sender, window generator and search sequencer (469
  registers); clock trees of smaller buffers (bank `sg13g2_buf_2` leaves on
  an `sg13g2_buf_8` trunk, top `sg13g2_buf_8` leaves, no dummy loads); the
  tracking mode register on the free clock. The bank's clock power fell
  from 5.22 to 1.62 mW and the top's from 10.14 to 6.61 mW.
- **Held figures**: setup +0.132 ns in the bank and +0.054 ns at the top
  (R21: +0.028, +0.048), hold +0.008 and +0.061 ns (R21: +0.049, +0.029);
  coverage and mutants above sign-off's bars; insertion delay 2.205 to
  2.580 ns at the top's registers; every register pair at a bank port
  within -0.200 to +0.322 ns; flat timing and the converter interface met;
  IR drop 0.016% and 0.075%; spare cells in both levels.
- **After the run**: the release bars pass at both levels; `make handoff`
  and its checks pass; the metal-only stage, run once as a trial to layout
  revision 4 (`make meco-trial`), passes its own sign-off with `frozen`
  (only metal and vias differ) and fails the revision-4 bench on the
  release's netlists, as it must.
- **New checks**: the broadcast latency counted per sample from its store
  read (`make latency-sim`), the boundary skew judged on the register pairs
  at each bank port (`make -f flow.mk clock-report-bad` fails on early port
  registers), the bank's port budgets derived from its port registers'
  latency, hand-off netlists with the antenna diodes, power targets in the
  power table, and review findings P1 to P5 in `doc/design_review.rst`.

Runs R22 (trial), R23, R24 and R25 were earlier attempts: R23 met both
power targets and signed off the bank, and the top missed setup by
0.130 ns on the tracking mode bit behind the register file's gate; R24
stopped at the top's placement on the spare cells' distance; R25 signed
off both levels but failed the bank bus check on the scan enable's net to
`u_bank0` (1.35 times its pins' half perimeter, limit 1.3), which the
fanout repair had grouped with seven clock gates up to 300 um south of the
bank pin. R26 gives the bank pins of the scan enable and the test mode a
buffer of their own on the banks' row (`flow/bank_branch.tcl`)
(`runs/r22_power_trial.rst`, `runs/r23_release_try.rst`,
`runs/r24_release_try.rst`, `runs/r25_release.rst`).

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

Each row names its run (table in `runs/runs.rst`). Figures of R28 come from
commit `3323b6b` (release 1.6, its checks from `53e7414`), those of R27
from commit `e2d10e0` (release 1.5) and those of R26 from commit `79652fa`
(release 1.4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL (8 runs) | pass | pass at both levels at layout revision 6 | R28 |
| Gate-level bench, final netlists | pass | passes from four start states at both levels | R28 |
| Line and branch coverage | 90% | bank 99.6% of lines, 97.9% of branches; top 99.9%, 99.4% | R28 |
| Mutants caught | 85%, 70% in control | bank 96.7%, 95% in control; top 96.7%, 100%; survivors listed in R26's record | R28 |
| Dwell length (`bench_dwell_cycles`) | at most 24,000 cycles | 21,715 cycles | R28 |
| Lanes per bank | 48 to 80 | 48 | R01 |
| Bank cells | 21,723 after synthesis at 48 lanes (first estimate 17,000) | 21,702 after synthesis, 25,156 placed with 380 spares, 190 tie cells and the antenna diodes | R28 |
| Top cells | about 14,000 (estimate) | 16,448 after synthesis, banks as black boxes; 21,226 placed with 370 spares, 185 tie cells and the antenna diodes | R28 |
| Bank outline | 1:1.5, long side north-south, 53% start | 754.08 x 1,115.10 um, 53% at the start, 59.3% at the end (sign-off's utilisation, macros included) | R28 |
| Die | at most 4.90 mm2 | 3,176.16 x 1,539.72 um, 4.890 mm2 (sign-off's die figure) | R28 |
| Channels between macros | at most 40 um | 39.84 um between banks, 38.88 and 39.20 um beside the converter; 14 plain channels, all within the limit | R28 |
| Nets across the neck over the converter | at most about half its tracks | 118 nets, 17% of 714 tracks, at global route | R28 |
| Bank buses | within 1.3 times their pins' half perimeter, no overflow | 0 of 283 bank nets over 1.3 times on the routed wires, worst of 50 um and more 1.15 times | R28 |
| Setup and hold, bank, every mode and corner | met | setup +0.106 ns, hold +0.017 ns | R28 |
| `scan_en` in shift, both levels, slow and fast | setup and hold met at 10.0 ns and 0.0 ns (top) | bank setup +31.442 ns, hold +0.093 ns (fast); top setup +22.030 ns, hold +0.179 ns (fast) | R28 |
| DRC and LVS, bank | clean | clean | R28 |
| Setup and hold, top, every mode and corner | met | setup +0.286 ns, hold +0.051 ns | R28 |
| DRC, LVS and level check, top | clean | clean, the bank taken from its own passed sign-off | R28 |
| Antenna ratios with the blocks' metal and gates, a diode counted only where the metal joins it (`make antenna-check`) | the technology LEF's 200, no marker of the kit's deck | no marker on the bank's GDS or on the top's, which holds the banks and the memories | R28 |
| Antenna diodes beside every input port, gate on a port's net and block input pin (`make diode-check`) | every target | bank: 359 targets, farthest diode 20.17 um from a port, 15.82 um from a gate, 30.58 um from a memory pin; top: 597 targets, 12.01 um from a gate, 29.58 um from a block pin, 4.20 um from a port but `clk_core`, whose nearest open row lies about 200 um off (210.23 um) | R28 |
| TopMetal2 rules with TM2.bR (`make drc-tables`) | no marker | no marker of the kit's TopMetal2 table or of TM2.bR without shielding, at either level | R28 |
| Top equivalence and RTL comparison | pass | pass | R28 |
| Electrical limits, both levels | met | met | R28 |
| Sign-off record and release bars | figures within 2% of the record; release bars pass | R28 wrote the record; the release bars pass at `rch_bank` (30 checks) and `rch_top` (32) | R28 |
| Flat timing on extracted parasitics | met | setup +0.286 ns (slow), hold +0.051 ns (fast), at each corner's capacitance | R28 |
| Flat against hierarchical timing, 80 worst paths and 72 converter paths | as pessimistic as sign-off where both time | 129 of 152 within 1 ps; 9 setup paths read 2 ps less slack flat (port inputs) and 14 hold paths 10 ps less (the fill registers into the stores, at the fast corner, by their launch clock); none more than 1 ps better flat | R28 |
| Converter interface in flat timing | met | `adc_data` setup +0.802 ns, hold +0.389 ns; `dac_data` setup +0.473 ns, hold +0.051 ns | R28 |
| Broadcast latency from the SRAM read | at most 4 cycles, equal in all banks | register depth 3 from either store to every bank in flat timing; every replayed sample 3 cycles after its read (`make latency-sim`, RTL) | R28 |
| Code epoch to the DAC pins | at most 6 cycles, fixed | 5 cycles on every path, as `tlm_epoch`, in flat timing | R28 |
| Insertion delay (slow) | 3.0 ns at top registers, 5.1 ns in banks | top 2.259 to 2.649 ns, banks 2.316 to 2.752 ns | R28 |
| Boundary skew (slow) | at most 0.5 ns, on the register pairs at each bank port | -0.267 to +0.411 ns | R28 |
| Clock slew (typical) | at most 150 ps | bank 121.5 ps, top 77.0 ps; port skew 0.146 ns and 0.190 ns | R28 |
| Memories clocked before their capture registers | every memory | all ten, at both corners (leads of 0.115 to 0.428 ns slow, 0.042 to 0.188 ns fast) | R28 |
| Scan shift, every chain | pass | pass, spare flip-flops on no chain | R28 |
| Four-state reset, RTL and final netlists | no control unknown | pass on the RTL and the final netlists | R28 |
| Static IR drop | 1.0% per level | bank 0.013%, top 0.077% | R28 |
| Power (sign-off's workload) | bank at most 7.3 mW, top's own at most 15.763 mW | bank 5.79 mW; top's own 13.86 mW; top 53.87 mW with the converter and the banks (power table `runs/r28_power.rst`) | R28 |
| Spare cells | 1% to 2% of each level, no cell over about 150 um from a group | bank 38 groups, 1.57%, farthest cell 133.0 um; top 37 groups, 1.85%, 140.8 um | R28 |
| Metal-only trial of `ID` to revision 4, on release 1.4 | base layers, ports, pins and outline frozen; only metal and vias differ | `frozen` passes (1 cell counted as added, 67 nets rerouted); 9 metal and via layers differ, no base layer; 6 nets changed, 46 differ from the base by their wires; runs at commit `6233f16` | R26 |
| VDDA and VSSA current density | technology LEF's DC limits | 0.864 mA/um against 16 mA/um on TopMetal2, by a bound (14 mA over 16.2 um) | R28 |

## What is closed and what is open

Closed: the specification with its "Power" section, the interface
description, the floorplan and budgets, the converter views, verification,
the integration notes and the design review table with DR1 to DR18, R1 to
R3 and P1 to P5; the full RTL at 48 lanes with the power gates of release
1.4, the `OVERRUNS` clear at a + 1 of release 1.5 and layout revision 6;
the reference model and its cases, with the counting edge of a dropped
block fixed at E + 3; the bench, locked for this release, which passes in
sign-off with coverage and mutants; the constraints of the three modes at
both levels, with `scan_en` timed in shift, the bank's port budgets derived
from its port registers' latency, and stand-alone constraints for the
hand-off; the flow of both levels to GDS with spare cells, antenna diodes
beside every input port, port gate and block input pin, TopMetal2 strap
pairs 5.0 um apart, and the timing ECO stage; the project's own scripts,
`make scan-enable-check`, `make diode-check`, `make antenna-check` and
`make drc-tables` among them; `make signoff` with the record check, `make
handoff` and CI; sign-off of both levels with every project script and
layout check passing in the release run R28 (release 1.6).

Known layout issues: none of those found on release 1.5 remains in R28.
The strict antenna check (`antenna-check`) finds no marker on either level,
and TM2.bR, with and without shielding (`drc-tables`), finds none at the
top; `signoff/pending` holds no row for them, since the sign-off command
does not check them.

Open, and known:

- The kit's TopMetal2 table, as run here, measures TM2.bR with shielding,
  under which two wide lines closer than 5.0 um pass; it marked none of the
  31 places on release 1.5's top. `drc-tables` therefore runs the rule
  without shielding too, and that copy is the project's own, not the kit's.
- A diode counts as beside its pin within radii that the project set: 16 um
  for a gate, 16 um beyond the nearest open row for a port, 40 um for a
  block pin, whose keep-out is 20 um. The top's `clk_core` diode stands
  210.23 um from its pin, on the nearest row that the converter's and a
  store's keep-outs leave open. Where the router joins a diode to its pin
  is the router's choice; only the strict antenna check measures the
  result.
- The bank's hold slack is +0.017 ns, on `scan_out[0]`, a chain end's
  output to the top, at the fast corner. It passes.
- The bank's port budgets were derived from a trial bank whose port
  registers came 0.019 ns before its mean; in R28 they come 0.067 ns
  (inputs) and 0.070 ns (outputs) before it, which the abstract's check
  accepts at its 0.05 ns limit. A later build whose registers move further
  stops at the abstract until the budgets are derived again.
- Mutants that survive in R28 (those of R26: the bank's `dump_odd` reset
  and `prime_start` stuck at 0, the top's `prime_count[2]` stuck at 1),
  with the tests that would catch them, are listed in R26's record; the
  bench is locked in this release, so those tests are not added.
- In shift mode the top spends more than the bank's budgets allow on
  `scan_in`, `scan_en`, `test_mode` and `rst_n`, counted from the bank's
  mean (12.682 and 12.277 ns against 3.0 and 11.7 ns in R28); flat timing
  meets those paths with more than 21 ns to spare.
- Flat and hierarchical timing differ on 23 of 152 compared paths in R28,
  all less slack flat: 9 setup paths from ports by 2 ps, and 14 hold paths
  from the fill registers into the stores by 10 ps, in their launch clock.
- The metal-only stage is tried only on release 1.4 (R26's trial, at commit
  `6233f16`): its full route moves neighbours of the changed nets, it
  wires no spare flip-flop and cannot repair timing, slew or antennas, and
  the bank has no such stage.
- Runs repeat exactly at the pinned thread counts (R16 and R17; R26's top
  repeated a trial from R25's build to the picosecond).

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
| `make signoff` | rebuilds both levels to GDS with spare cells and through the timing ECO stage at layout revision 6, then runs `signoff run` on the bank and the top beside the project's scripts and layout checks; compares the figures with `runs/signoff.csv` (`RECORD=1` writes them) |
| `make -f flow.mk bank-eco`, `top-eco` | the timing ECO stage on each routed level in two rounds, written as the `eco` variant, the base layers |
| `make meco-trial` | release 1.4's trial, run at commit `6233f16` after `make signoff`: the metal-only stage to layout revision 4 on the top (`make -f flow.mk top-meco`), its own sign-off (`signoff/rch_top_meco_trial.toml`, `frozen` against the release), `gds-compare` and `bench-base-revision`; not a release |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF at three corners, netlist and DEF of both levels, a stand-alone SDC for each level, mode and corner, the converter's views and the flat timing reports, checked and listed in `build/handoff/manifest.txt` |
| `make handoff-sdc-check` | times every port of both levels under the flow's and the stand-alone SDCs, in every mode at three corners, and fails beyond 1 ps |
| `make scan-enable-check` | after `make handoff`: times `scan_en` in shift for setup and hold at both levels and at the slow and fast corners, and looks for its arcs in the views; `scan-enable-check-bad` must fail |
| `make reset-sim`, `make reset-sim-gate` | four-state reset simulation of the RTL, or of the final netlists |
| `make scan-sim` | shifts patterns through every scan chain of both final netlists |
| `make -f flow.mk flat-timing`, `clock-report` | flat timing across both levels with its comparison to the hierarchical timing, insertion delay and boundary skew |
| `make -f flow.mk layout-checks` | utilization, channel widths, VDDA current density and the bank buses' routed lengths |
| `make -f flow.mk top-trial-route` | global route of the placed top with the bank-bus detours and the nets across the neck |
| `make floorplan-check` | holds the placed databases to the floorplan and scan targets |
| `make -f flow.mk spares-check` | the spare groups of both final databases, their ties, share and distance |
| `make -f flow.mk diode-check` | an antenna cell beside every input port, every gate on a port's net and every input pin of a placed block, on both final databases |
| `make -f flow.mk antenna-check` | the kit's antenna deck in a strict copy, which counts a diode or driver only where the metal joins it to the gate, on both final GDS files; the top's holds the banks and the memories |
| `make -f flow.mk drc-tables` | the kit's TopMetal2 table with its recommended rule TM2.bR, and TM2.bR again without shielding, on both final GDS files |
| `make gds-compare` | the metal-only trial's GDS against the release's, layer by layer; only metal, via and fill may differ (at commit `6233f16`) |
| `make bench-base-revision` | the bench's reset test, expecting the trial's revision 4, on release 1.4's netlists, which must fail on the read of `ID` (at commit `6233f16`) |
| `make latency-sim` | follows every replayed sample from its store read to each bank's input register (RTL); `latency-sim-bad` must fail on a reader that holds each word |
| `make power-table` | the power record of a build with its targets (`POWER_BUILD`, `POWER_RUN`, `POWER_REFERENCE`), after `make power-windows` |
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
