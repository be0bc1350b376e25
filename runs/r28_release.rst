R28 Release run 1.6: antenna diodes beside block inputs, TopMetal2 pairs 5.0 um apart
=====================================================================================

``make signoff RECORD=1`` ran once on a clean clone of commit ``3323b6b``
with an empty ``build/``, the committed thread counts and
``SIGNOFF_JOBS=8``. It started at 2026-12-26T19:48:26Z, built both levels
at layout revision 6 with spare cells and antenna diodes through the timing
ECO stage, and ran the sign-off of the bank and then of the top beside the
project's scripts and layout checks. It ended at 2026-12-26T21:45:38Z
(1 h 57 min, beside a trial build on the same machine) with exit status 0
and ``signoff: 0 steps failed``. It wrote ``runs/signoff.csv``, which this
commit carries.

At 2026-12-26T20:27:15Z, while the top was being built, the clone was
fast-forwarded to commit ``53e7414``, which makes the two new check scripts
(``scripts/antenna_strict.py``, ``scripts/drc_tables.py``) take their paths
as absolute and changes one document; the build reads none of these files,
and the sign-off steps, the project scripts and the layout checks ran from
``53e7414``. Without it the two checks fail on a relative report path, as a
trial of CI showed.

Earlier starts
--------------

Four starts came before this one, none recorded as R28:

- from ``40384f9`` (18:35Z), stopped in the bank's clock tree stage to set
  layout revision 6, since the diodes change every mask and a new set of
  masks takes a revision that no earlier layout has used;
- from ``a218501`` (18:42Z), stopped in the bank's ECO stage, which left
  two port gates 16.5 and 17.5 um from their diodes on free sites alone
  (mended in ``6a6a2cc``);
- from ``6a6a2cc``, stopped at once, when a trial of the top's floorplan
  stopped on connecting a diode to the converter's untouchable analog net
  ``ana_if_n`` (mended in ``7598c5e``);
- from ``7598c5e``, run to its end as a trial: SIGNOFF PASS at both
  levels, but each post-clock-tree round added a diode for ``clk_core``,
  four in all, about 210 um from the pin on the clock's root net, and
  ``diode-check`` failed on that port (mended in ``3323b6b``: a port's
  radius starts at the nearest open row); the two new checks failed on
  the relative paths.

What changed since R27
----------------------

Two faults of release 1.5's layout that the sign-off command does not
check, mended in one layout with every mask new, at layout revision 6
(``ID`` = ``0x52434806``).

- **Antenna ratios across the hierarchy.** The flow's antenna repair reads
  the views, which state neither the metal nor the gates inside a bank or
  a memory. On the finished GDS,
  with a diode or driver counted only where the metal joins it at the layer
  judged, six bank inputs broke the technology LEF's limit of 200. Both
  levels now put an antenna diode beside every input port, every gate on a
  port's net and every input pin of a placed block (``flow/antenna_diodes.tcl``):
  the ports' and blocks' diodes fixed after the tap cells, the gates' and
  the clock pins' after the clock tree, and each diode that a repair's
  buffer took off its pin's net put back on it, after placement, after the
  clock tree and in each round of the ECO stage.
- **TopMetal2 spacing.** The top's TopMetal2 strap pairs, 6.0 um wide,
  stood 4.0 um apart; the kit's recommended rule TM2.bR wants 5.0 um
  beside a line wider than 5.0 um over a run of more than 50 um. The pairs
  stand 5.0 um apart now (``flow/rch_top/pdn.tcl``).

New checks, in ``make signoff`` and with their failing cases in CI:
``make diode-check`` (``scripts/check_diodes.tcl``), ``make antenna-check``
(``scripts/antenna_strict.py``: the kit's antenna deck, copied into the
build folder at run time with three changes, so that a diode or driver
counts only where the metal joins it, limit 200 for metal) and ``make
drc-tables`` (``scripts/drc_tables.py``: the kit's TopMetal2 table through
its ``run_drc.py`` with the recommended rules, and TM2.bR again without
shielding).

The faults reproduced on release 1.5
------------------------------------

A rebuild of commit ``bea74e3`` (release 1.5's layout) on this machine,
``make -f flow.mk top-eco``, gave the top's GDS on which the new checks
were run from commits ``0a07c3e`` and ``760c117``. The strict antenna
check marks two gates (the n and p transistor) of each of six bank inputs,
with these cumulative metal ratios against 200 (one of each pair shown)::

   rch_top: gate at (413.49, 499.76) fails Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2; cumulative metal ratio 246; layer ratios m1 4, v1 0, m2 1, v2 0, m3 7, v3 0, m4 234, v4 0
   rch_top: gate at (537.80, 424.16) fails Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2; cumulative metal ratio 1058; layer ratios m1 4, v1 0, m2 17, v2 0, m3 1035, v3 0, m4 2, v4 0
   rch_top: gate at (2691.09, 439.28) fails Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2; cumulative metal ratio 1340; layer ratios m1 4, v1 0, m2 67, v2 0, m3 1262, v3 0, m4 7, v4 0
   rch_top: gate at (2762.12, 435.71) fails Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2; cumulative metal ratio 1364; layer ratios m1 4, v1 0, m2 75, v2 0, m3 1280, v3 0, m4 5, v4 0
   rch_top: gate at (2795.24, 499.76) fails Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2; cumulative metal ratio 219; layer ratios m1 4, v1 0, m2 1, v2 0, m3 7, v3 0, m4 207, v4 0
   rch_top: gate at (2877.32, 424.16) fails Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2; cumulative metal ratio 1519; layer ratios m1 4, v1 0, m2 24, v2 0, m3 1490, v3 0, m4 1, v4 0

These lie in ``u_bank0`` (two) and ``u_bank3`` (four). Their ratios lie
within 6 of those reported for ``u_bank0/bcast_sample[3]`` (248),
``u_bank0/rep_wr_data[11]`` (1,064), ``u_bank3/scan_in[0]`` (1,343),
``u_bank3/res_sel[1]`` (1,367), ``u_bank3/bcast_sample[3]`` (221) and
``u_bank3/rep_wr_data[15]`` (1,522); the gates were matched to those nets
by bank and ratio, not traced through the layout. On the
same GDS ``drc-tables`` gives::

   rch_top: rule own/TM2.bR_unshielded: 62 markers at 31 places: (692.08, 24.78), (692.08, 84.78), ...

31 places, each marked from both sides, among them the three reported
coordinates (692.08, 24.78), (2484.16, 24.78) and (692.08, 84.78). The kit's TopMetal2
table, run here through ``run_drc.py``, marks none of them: it measures
with KLayout's shielding, under which each wide line's own copy hides it,
so two wide lines 4.0 um apart pass, and a wide line beside a narrow one
fails (``make drc-tables-bad`` shows both).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rch_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.5146e+05 power_mw=5.7917 setup_slack_ns=0.10632 hold_slack_ns=0.016884 ...
   SIGNOFF PASS rch_top: 31 passed; not applicable: frozen, faults, record
   figures: ... synth_cells=16448 cell_area_um2=3.6286e+05 power_mw=53.866 setup_slack_ns=0.28641 hold_slack_ns=0.051226 ...

The record check is not applicable in a run that writes the record. Every
project script passed: the reset simulations of the RTL and of the final
netlists, the scan shift through every chain of both levels, the layout
checks (utilization, 14 channels within 40 um, VDDA current density, bank
buses: 0 of 283 bank nets over 1.3 times their pins' half perimeter, worst
of 50 um and more 1.15 times), the spare check, flat timing with its
comparison, and the clock report. The layout checks:

.. code-block:: text

   check_diodes: rch_bank (.../rch_bank/eco/6_final.odb): 370 antenna cells
   rch_bank: 53 port targets, farthest served diode 20.17 um
   rch_bank: 60 gate targets, farthest served diode 15.82 um
   rch_bank: 246 block targets, farthest served diode 30.58 um
   rch_bank: 0 targets without a diode within their radius
   check_diodes: rch_top (.../rch_top/eco/6_final.odb): 627 antenna cells
   rch_top: 30 port targets, farthest served diode 210.23 um
   rch_top: 32 gate targets, farthest served diode 12.01 um
   rch_top: 535 block targets, farthest served diode 29.58 um
   rch_top: 0 targets without a diode within their radius
   drc_tables: PASS, no marker of the tables topmetal2 or own/TM2.bR_unshielded on rch_bank
   drc_tables: PASS, no marker of the tables topmetal2 or own/TM2.bR_unshielded on rch_top
   antenna_strict: PASS, no marker on rch_bank (build/flow/results/ihp-sg13g2/rch_bank/eco/6_final.gds)
   antenna_strict: PASS, no marker on rch_top (build/flow/results/ihp-sg13g2/rch_top/eco/6_final.gds)

The antenna cells counted include the flow's own repair diodes. The
farthest port diode at the top is ``clk_core``'s, on the nearest row that
the converter's and a sample store's keep-outs leave open; every other
port's lies within 4.20 um. In the bank's first ECO round two diodes took
their sites from placed cells, and the three cells under them moved; no
other round added a diode.

Figures against R27
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R27 bank
     - R28 bank
     - R27 top
     - R28 top
   * - setup slack, slow
     - +0.170 ns
     - +0.106 ns
     - +0.323 ns
     - +0.286 ns
   * - hold slack, fast
     - +0.006 ns
     - +0.017 ns
     - +0.051 ns
     - +0.051 ns
   * - ``scan_en`` in shift, hold at the fast corner
     - +0.072 ns
     - +0.093 ns
     - +0.324 ns
     - +0.179 ns
   * - ``power_mw``
     - 5.767 mW
     - 5.792 mW
     - 53.765 mW
     - 53.866 mW
   * - clock slew, typical (limit 150 ps)
     - 113.9 ps
     - 121.5 ps
     - 92.5 ps
     - 77.0 ps
   * - port skew (sign-off, limit 0.5 ns)
     - 0.195 ns
     - 0.146 ns
     - 0.204 ns
     - 0.190 ns
   * - IR drop (limit 1.0%)
     - 0.016%
     - 0.013%
     - 0.113%
     - 0.077%
   * - cell area
     - 350,557 um2
     - 351,457 um2
     - 356,132 um2
     - 362,864 um2
   * - placed cells
     - 24,867
     - 25,156
     - 20,444
     - 21,226
   * - spare cells
     - 390, 1.61%, 125.0 um
     - 380, 1.57%, 133.0 um
     - 370, 1.87%, 136.2 um
     - 370, 1.85%, 140.8 um

The bank's hold slack of +0.017 ns is on ``scan_out[0]``, a chain end's
output to the top, at the fast corner in shift. The top's worst setup path
runs from the tracking loop's ``apply`` register into ``code_live[31]``.
The top's synthesis counts 16,448 cells, one fewer than R27's, with the
revision's constant in ``ID``.

Clock and flat timing
---------------------

At the slow corner the top's registers are clocked 2.259 to 2.649 ns after
the ``clk_core`` pin and the banks' 2.316 to 2.752 ns (limits 3.0 and
5.1 ns). Every register pair at a bank port is within -0.267 to +0.411 ns
(limit 0.5 ns). Every memory is clocked ahead of the registers that
capture its read data, with leads of 0.115 to 0.428 ns at the slow corner
and 0.042 to 0.188 ns at the fast one. Flat timing passes in the three
modes at both corners: setup +0.286 ns (slow), hold +0.051 ns (fast);
converter ``adc_data`` setup +0.802 ns and hold +0.389 ns, ``dac_data``
setup +0.473 ns and hold +0.051 ns. Of the 80 worst paths and 72 converter
paths, 129 read the same within 1 ps flat and hierarchically; 9 setup
paths from ``pkt_in_valid`` and ``pkt_out_ready`` read 2 ps less flat, and
14 hold paths from the fill registers into the stores 10 ps less, in their
launch clock; none reads better flat. The global route counts 118 nets
with pins west and east of the converter, 17% of the neck's 714 tracks.

In shift the top spends 12.682 ns (slow) on ``scan_in``, ``scan_en`` and
``test_mode`` and 12.277 ns on ``rst_n``, counted from the bank's mean,
against the bank's budgets of 3.0 and 11.7 ns; flat timing meets those
paths with more than 21 ns to spare.

After the run
-------------

These steps ran on R28's build from the same clone, at commit ``53e7414``,
from 21:47 UTC:

.. code-block:: text

   SIGNOFF PASS rch_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS rch_top: 32 passed; not applicable: frozen, faults                       (--release)

- ``make handoff HANDOFF_RUN=R28``: the views of both levels and the
  converter, stand-alone constraints and flat timing reports; its check
  (0 problems), ``handoff-bad``, ``handoff-sdc-check`` (18 sets within
  1 ps) and ``handoff-sdc-bad`` pass.
- ``make scan-enable-check`` on R28's hand-off passes: at the top 2,603
  endpoints from ``scan_en``, hold +0.657 ns (slow) and +0.177 ns (fast);
  in the bank 2,275 endpoints, hold +1.532 ns and +0.093 ns; both levels'
  slow and fast views carry ``scan_en`` setup and hold arcs.
  ``make scan-enable-check-bad`` fails at both levels, as it must.
- ``make power-windows`` and ``make power-table`` wrote
  ``runs/r28_power.rst`` with both targets met: a bank 5.79 mW (at most
  7.3 mW), the top's own power 13.86 mW (at most 15.763 mW); R27 drew
  5.77 and 13.85 mW.
- ``make port-table`` from the top's DEF: the signal pins equal R27's (101
  signal and 4 supply pins); the ``VDD`` TopMetal2 straps' pins lie 1.0 um
  further north, 27.78 to 1,533.78 um, with the pairs 5.0 um apart.
- ``make latency-sim`` passes: every bank takes every sample at most 3
  cycles after its read.
- Every failing case passes, that is, sees its check fail:
  ``flat-timing-bad``, ``bank-abstract-bad``, ``spares-check-bad``,
  ``layout-checks-bad``, ``netlist-cells-bad``, ``floorplan-check-bad``,
  ``eco-bad``, ``reset-sim-bad``, ``scan-sim-bad``, ``latency-sim-bad``,
  ``power-table-bad``, ``scan-enable-check-bad``, ``diode-check-bad``,
  ``antenna-check-bad`` and ``drc-tables-bad``. ``clock-report-bad`` could
  not run from ``53e7414``: it built its early-clock copy of the bank from
  the flow's ``6_final.v``, which leaves out the antenna diodes that the
  SPEF annotates, and 126 drivers lacked parasitics. From ``692a63f``, which
  builds the copy from the hand-off netlist, it fails on the register pairs
  alone, as it must (run from a checkout of that commit on R28's build).
- The layout pictures (``runs/rch_top_routed.png``,
  ``runs/rch_bank_routed.png``) are drawn from R28's databases with
  ``flow/layout_image.py`` of ``a66dc30``; from ``53e7414`` the top's picture
  stopped on ``eco_slew_buffer_03779``, a name that no group matched.

Not run on R28: the metal-only trial and its checks (``make meco-trial``,
``gds-compare-bad``, ``meco-bad``, ``meco-nets-bad``,
``bench-base-revision-bad``), which belong to release 1.4 and run at
commit ``6233f16``. ``runs/signoff.csv`` keeps R26's rows of that trial.

Still open
----------

- The kit's TopMetal2 table, as run here, passes two wide lines closer
  than 5.0 um; the project's unshielded copy of TM2.bR stands in.
- The radii within which a diode counts as beside its pin are the
  project's own, and ``clk_core``'s diode stands 210 um off; where the
  router joins a diode is measured only by the strict antenna check.
- The bank's hold slack is +0.017 ns, on a chain end's output; it passes.
- The surviving mutants of R26; the shift-mode budgets of the bank's test
  inputs, which the top overspends; repeatability only at the pinned
  thread counts.
- The metal-only trial and its checks belong to release 1.4 and run at
  commit ``6233f16``; none was run on R28's layout.
