R27 Release run 1.5: OVERRUNS cleared at a + 1 and scan_en timed in shift
==========================================================================

``make signoff RECORD=1`` ran once on a clean clone of commit ``e2d10e0``
with an empty ``build/``, the committed thread counts and
``SIGNOFF_JOBS=8``. It started at 2026-12-26T02:49:43Z, built both levels
at layout revision 5 with spare cells through the timing ECO stage, and ran
the sign-off of the bank and then of the top beside the project's scripts.
It ended at 2026-12-26T04:44:43Z (1 h 55 min, beside a trial build on the
same machine) with exit status 0 and ``signoff: 0 steps
failed``. It wrote ``runs/signoff.csv``, which this commit carries.

What changed since R26
----------------------

Two faults, each mended in one layout with every mask new, at layout
revision 5 (``ID`` = ``0x52434805``; revision 4 stays with the metal-only
trial on release 1.4).

- **OVERRUNS cleared at a + 2.** The register file registered the clearing
  write's pulse, and the fill unit applied it, so a write whose last byte
  was accepted at edge a cleared ``OVERRUNS`` at a + 2. A dropped block is
  counted at E + 3, so a clear whose register change was due at the counting
  edge (a = E + 2) wiped the overrun counted there and read 0 where 1 is
  expected. The clear is now taken from the write in the same cycle as the
  other register writes (``rtl/rch_regfile.sv``). The other registered
  pulses start actions, which the interface description places at a + 2
  (front end start, search start, tracking arm, live carrier word); none
  of them changes a stored register.
- **scan_en timed in no mode.** Both levels' shift constraints held
  ``scan_en`` at 1 by case analysis, and both flow constraints took hold
  from it as a false path. Shift now holds ``test_mode`` alone, so the paths
  from ``scan_en`` to every scan flip-flop's scan enable and every clock
  gate's test enable are timed for setup and hold at both corners, as a
  path group of their own so that sign-off's reports list them. The flow
  repairs their hold, and the views carry their hold arcs.

The bank's flow, now repairing ``scan_en``'s hold, moved its port
registers' offset from the bank's mean, and the abstract's check stopped
the trial build at 0.05 ns from the budgets. The budgets were derived again
from that trial (inputs -0.72 to 2.98 ns, outputs -0.68 to 4.32 ns). In
R27 the port registers come 0.067 ns (inputs) and 0.070 ns (outputs) before
the bank's mean, which the check accepts, since the budgets it derives lie
within 0.05 ns of those written.

The test of the first fault is a phase of the generated case ``code_end``:
three dropped blocks, each followed by a clearing write whose register
change falls one edge before, at and after the counting edge, and a read
400 edges later, which must give 1, 1 and 0. On the register file of
release 1.4 the bench fails at the second of them::

   BENCH FAIL edge 458068: expect.txt line 9465: packet ending at edge 458068, byte 2 is 00, expected 01

The test of the second is ``make scan-enable-check``, which times
``scan_en`` in shift on the hand-off's netlists and parasitics at both
levels and corners and looks for its setup and hold arcs in the views;
``make scan-enable-check-bad`` holds ``scan_en`` at 1, as the constraints
of release 1.4 did, and must fail.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rch_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.5056e+05 power_mw=5.7675 setup_slack_ns=0.16952 hold_slack_ns=0.005661 ...
   SIGNOFF PASS rch_top: 31 passed; not applicable: frozen, faults, record
   figures: ... synth_cells=16449 cell_area_um2=3.5613e+05 power_mw=53.765 setup_slack_ns=0.32257 hold_slack_ns=0.050504 ...

The record check is not applicable in a run that writes the record. The
power goals pass at both levels. Every project script passed: the reset
simulations of the RTL and of the final netlists, the scan shift through
every chain of both levels, the layout checks (utilization, channels, VDDA
current density, bank buses: 0 of 228 bank nets over 1.3 times their pins'
half perimeter, worst 1.12 times), the spare check, flat timing with its
comparison, and the clock report.

The scan enable in shift
------------------------

Sign-off's shift reports now hold a path group ``scan_en`` beside
``clk_core`` and ``asynchronous``, with its five worst paths for setup and
for hold at each corner. The worst of each:

.. code-block:: text

   rch_bank shift slow setup: scan_en to u_gate_lanes/u_cell (SCE), slack 31.699 ns
   rch_bank shift slow hold:  scan_en to u_taps/chain[55]$_DFF_P_ (SCE), slack 1.415 ns
   rch_bank shift fast setup: scan_en to u_gate_lanes/u_cell (SCE), slack 34.835 ns
   rch_bank shift fast hold:  scan_en to u_lanes/g_lane[46].next_i[12]$_DFF_PN0_ (SCE), slack 0.072 ns
   rch_top  shift slow setup: scan_en to u_bank3 (scan_en pin), slack 21.729 ns
   rch_top  shift slow hold:  scan_en to u_tracking/u_loop/code_live[10]$_DFF_PN0_ (SCE), slack 1.043 ns
   rch_top  shift fast setup: scan_en to u_bank3 (scan_en pin), slack 26.675 ns
   rch_top  shift fast hold:  scan_en to u_tracking/u_correlators/sum[160]$_DFF_PN0_ (SCE), slack 0.324 ns

The top meets the integration notes' budget of 10.0 ns and 0.0 ns on
``scan_en``, counted from the mean clock arrival at its registers, so no
other minimum is stated. The bank meets its own budget of 3.0 ns and
-0.7 ns from its mean.

Figures against R26
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R26 bank
     - R27 bank
     - R26 top
     - R27 top
   * - setup slack, slow
     - +0.132 ns
     - +0.170 ns
     - +0.054 ns
     - +0.323 ns
   * - hold slack, fast
     - +0.008 ns
     - +0.006 ns
     - +0.061 ns
     - +0.051 ns
   * - ``power_mw``
     - 5.762 mW
     - 5.767 mW
     - 54.006 mW
     - 53.765 mW
   * - coverage, lines and branches (bars 90%)
     - 99.6%, 97.9%
     - 99.6%, 97.9%
     - 99.9%, 99.4%
     - 99.9%, 99.4%
   * - mutants, all and control (bars 85%, 70%)
     - 96.7%, 95%
     - 96.7%, 95%
     - 96.7%, 100%
     - 96.7%, 100%
   * - clock slew, typical (limit 150 ps)
     - 116.8 ps
     - 113.9 ps
     - 66.0 ps
     - 92.5 ps
   * - port skew (sign-off, limit 0.5 ns)
     - 0.201 ns
     - 0.195 ns
     - 0.218 ns
     - 0.204 ns
   * - IR drop (limit 1.0%)
     - 0.016%
     - 0.016%
     - 0.075%
     - 0.113%
   * - cell area
     - 347,438 um2
     - 350,557 um2
     - 357,346 um2
     - 356,132 um2
   * - placed cells
     - 24,673
     - 24,867
     - 20,546
     - 20,444
   * - spare cells
     - 390, 1.62%, 125.0 um
     - 390, 1.61%, 125.0 um
     - 370, 1.86%, 144.2 um
     - 370, 1.87%, 136.2 um

The bank's hold slack of +0.006 ns is on ``scan_out[3]``, a chain end's
output to the top, at the fast corner. The top's worst setup path now
runs from the command address into ``OVERRUNS`` (+0.323 ns), the path that
the clear taken in the write's own cycle adds.

Mutants that survive are those of R26 (bank: ``dump_odd``'s reset, and
``prime_start`` stuck at 0 in the replay count; top: ``prime_count[2]``
stuck at 1), with the tests that would catch them in R26's record. The
bench is locked.

Clock and flat timing
---------------------

At the slow corner the top's registers are clocked 2.253 to 2.632 ns
(mean 2.455 ns) after the ``clk_core`` pin and the banks' 2.292 to
2.771 ns (limits 3.0 and 5.1 ns); at the fast corner the top's come at
1.002 to 1.162 ns. Every register pair at a bank port is within -0.089
to +0.403 ns (limit 0.5 ns). Flat timing passes in the three modes at both
corners: setup +0.323 ns (slow), hold +0.051 ns (fast); converter
``adc_data`` setup +1.254 ns and hold +0.242 ns, ``dac_data`` setup
+0.330 ns and hold +0.088 ns. Of the 80 worst paths and 72 converter
paths, 150 read the same within 1 ps flat and hierarchically, and two (the
fill registers into the west store, hold at the fast corner) read 13 ps
less flat, in their launch clock; none reads better flat. The global route
counts 155 nets with pins west and east of the converter, 22% of the
neck's 714 tracks.

In shift the top spends 13.041 ns (slow) on ``scan_in``, ``scan_en`` and
``test_mode`` and 12.150 ns on ``rst_n``, counted from the bank's mean,
against the bank's budgets of 3.0 and 11.7 ns; flat timing meets those
paths with more than 21 ns to spare (``scan_en`` to ``u_bank3``'s clock
gate, +26.604 ns at the fast corner).

After the run
-------------

These steps ran on R27's build from the same clone, from 04:46 to
05:31 UTC, and the scan enable check from this commit's checkout on the
same build:

.. code-block:: text

   SIGNOFF PASS rch_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS rch_top: 32 passed; not applicable: frozen, faults                       (--release)

- ``make handoff HANDOFF_RUN=R27``: the views of both levels and the
  converter, stand-alone constraints and flat timing reports; its check
  (0 problems), ``handoff-bad``, ``handoff-sdc-check`` (18 sets within
  1 ps) and ``handoff-sdc-bad`` pass.
- ``make scan-enable-check`` on R27's hand-off passes: at the top 2,603
  endpoints from ``scan_en`` (2,599 scan enables and clock gate test
  enables, and the four banks' pins), hold +1.041 ns (slow) and +0.322 ns
  (fast); in the bank 2,275 endpoints, hold +1.414 ns and +0.071 ns; both
  levels' slow and fast views carry ``scan_en`` setup and hold arcs.
  ``make scan-enable-check-bad`` fails at both levels with ``scan_en`` held
  at 1 (no path from ``scan_en``) and with the views read without hold
  arcs, as it must.
- ``make power-windows`` and ``make power-table`` wrote
  ``runs/r27_power.rst`` with both targets met: a bank 5.767 mW (at most
  7.3 mW), the top's own power 13.846 mW (at most 15.763 mW); R26 drew
  5.762 and 14.121 mW.
- ``make port-table`` from the top's DEF: the signal and supply pins equal
  R26's, and so R17's (101 signal and 4 supply pins).
- Every failing case passes, that is, sees its check fail:
  ``clock-report-bad``, ``flat-timing-bad``, ``bank-abstract-bad``,
  ``spares-check-bad``, ``layout-checks-bad``, ``netlist-cells-bad``,
  ``floorplan-check-bad``, ``eco-bad``, ``reset-sim-bad``,
  ``scan-sim-bad``, ``latency-sim-bad``, ``power-table-bad`` and
  ``scan-enable-check-bad``; ``make latency-sim`` passes.
- Every memory is clocked ahead of the registers that capture its read
  data, at both corners (leads of 0.071 to 0.430 ns at the slow corner).
- The layout pictures (``runs/rch_top_routed.png``,
  ``runs/rch_bank_routed.png``) are drawn from R27's databases.

Not run on R27: the metal-only trial and its checks (``make meco-trial``,
``gds-compare-bad``, ``meco-bad``, ``meco-nets-bad``,
``bench-base-revision-bad``), which belong to release 1.4 and run at
commit ``6233f16``. ``runs/signoff.csv`` keeps R26's rows of that trial.

Still open
----------

- The bank's hold slack is +0.006 ns, on a chain end's output; it passes.
- The surviving mutants above; the shift-mode budgets of the bank's test
  inputs, which the top overspends; repeatability only at the pinned
  thread counts.
- The metal-only trial and its checks belong to release 1.4 and run at
  commit ``6233f16``; none was run on R27's layout.
