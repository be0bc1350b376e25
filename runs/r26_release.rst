R26 Release run 1.4: both levels signed off with every project script passing
==============================================================================

``make signoff RECORD=1`` ran once on a clean clone of commit ``79652fa``
with an empty ``build/``, the committed thread counts and
``SIGNOFF_JOBS=8``. It started at 2026-12-25T18:57:36Z, built both levels
at layout revision 3 with spare cells through the timing ECO stage, and ran
the sign-off of the bank and then of the top beside the project's scripts.
It ended at 2026-12-25T19:58:59Z (1 h 1 min) with exit status 0 and
``signoff: 0 steps failed``. It wrote ``runs/signoff.csv``, which this
commit carries.

What changed since R25
----------------------

R25 (``runs/r25_release.rst``) failed one project script: the bank bus
check found ``net2366``, the scan enable's fanout from one buffer to seven
of the top's clock gates and ``u_bank0/scan_en``, routed 1.35 times its
pins' half perimeter (limit 1.3), and ``net2364``, the same for
``u_bank1``, at 1.29 times. At global placement the scan enable's port
buffer drove the four banks' ``scan_en`` pins and the top's 22 clock gates
on one net, and the flow's fanout repair split it into clusters by
location, each bank pin on the banks' row with gates 170 to 300 um south of
it.

Commit ``79652fa`` gives the bank pins of each net that reaches them and 8
or more other loads a buffer of their own, placed at the middle of those
pins south of the banks' row (``flow/bank_branch.tcl``, after the scan
stitching). It takes two nets, the scan enable and the test mode:

.. code-block:: text

   bank branch: net645, 4 bank pins and 22 other loads, buffer bank_branch_0731 at 1533.6 395.1 um
   bank branch: net662, 4 bank pins and 10 other loads, buffer bank_branch_1732 at 1535.5 395.1 um

The length repair then puts each pair of banks on a net along the row, as
it does for the broadcast bus (801 to 813 um of half perimeter). Before the
run, the change was tried on a copy of R25's build from the top's global
placement on: its routed top passed the bank bus check, the other layout
checks and the spare check, and sign-off's timing gave setup +0.054 ns and
hold +0.061 ns, the figures that R26 then repeated exactly from its clean
checkout. The bank is built from the same inputs as in R25, and its
figures equal R25's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rch_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.4744e+05 power_mw=5.7625 setup_slack_ns=0.13152 hold_slack_ns=0.008082 ...
   SIGNOFF PASS rch_top: 31 passed; not applicable: frozen, faults, record
   figures: ... synth_cells=16413 cell_area_um2=3.5735e+05 power_mw=54.006 setup_slack_ns=0.054384 hold_slack_ns=0.061485 ...

The record check is not applicable in a run that writes the record. The
goals (``power_mw`` at most 7.3 mW in the bank, at most 61.807 mW at the top
with the converter and the banks) pass at both levels.

Every project script passed: the reset simulations of the RTL and of the
final netlists, the scan shift through every chain of both levels, the
layout checks (utilization, channels, VDDA current density, bank buses),
the spare check, flat timing with its comparison, and the clock report.
The bank bus check:

.. code-block:: text

   bank nets: 225, over 1.3 times their pins' half perimeter: 0
   bank nets of 50 um and more: 210, over 1.3 times: 0
     bank_res_data\[6\]                          128.3 um    154.9 um  1.21
   check_bank_buses: PASS

Power against release 1.3
-------------------------

The power record of this run is ``runs/r26_power.rst`` (written by
``make power-table`` with R21's figures beside each power column).

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R26
     - Target
   * - bank ``power_mw``
     - 9.793 mW
     - 5.762 mW (-41%)
     - at most 7.3 mW, met
   * - bank clock, registers, logic
     - 5.219, 3.227, 1.343 mW
     - 1.620, 2.798, 1.342 mW
     -
   * - top's own power (``power_mw`` less the converter's 16.836 mW and four banks)
     - 19.704 mW
     - 14.121 mW (-28%)
     - at most 15.763 mW, met
   * - top's clock, registers, logic
     - 10.138, 7.806, 1.591 mW
     - 6.610, 5.765, 1.577 mW
     -
   * - top ``power_mw`` with converter and banks
     - 75.718 mW
     - 54.006 mW (-29%)
     - at most 61.807 mW, met

While tracking, with no dwell in progress, a bank draws 0.98 mW, of which
0.66 mW is clock (R21: 3.14 and 2.22 mW), and the top's own logic draws
15.24 mW during the search and 13.95 mW while tracking (R21: 20.89 and
19.67 mW), from sign-off's power check on windows of the workload.

No cell was resized for power, so no path was touched by such resizing.

Held figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 bank
     - R26 bank
     - R21 top
     - R26 top
   * - setup slack, slow (recorded, not held)
     - +0.028 ns
     - +0.132 ns
     - +0.048 ns
     - +0.054 ns
   * - hold slack, fast (recorded, not held)
     - +0.049 ns
     - +0.008 ns
     - +0.029 ns
     - +0.061 ns
   * - coverage, lines and branches (bars 90%)
     - 99.6%, 97.9%
     - 99.6%, 97.9%
     - 99.9%, 99.3%
     - 99.9%, 99.4%
   * - mutants, all and control (bars 85%, 70%)
     - 100%, 95%
     - 96.7%, 95%
     - 96.7%, 100%
     - 96.7%, 100%
   * - clock slew, typical (limit 150 ps)
     - 53.3 ps
     - 116.8 ps
     - 98.0 ps
     - 66.0 ps
   * - port skew (sign-off, limit 0.5 ns)
     - 0.141 ns
     - 0.201 ns
     - 0.276 ns
     - 0.218 ns
   * - IR drop (limit 1.0%)
     - 0.041%
     - 0.016%
     - 0.104%
     - 0.075%
   * - cell area
     - 374,790 um2
     - 347,438 um2
     - 367,728 um2
     - 357,346 um2
   * - spare cells
     - 370, 1.50%, 116.3 um
     - 390, 1.62%, 125.0 um
     - 330, 1.61%, 133.1 um
     - 370, 1.86%, 144.2 um

The top's setup slack is +0.054 ns (R25: +0.293 ns) on
``u_tracking/u_nco/count[0]`` to ``u_tracking/u_nco/g2[2]``, whose start
register drives 155 fF at 0.51 ns of slew at the slow corner. The two new
buffers do not lie on it; the placement after them differs, and the path
lost its margin there. The timing ECO stage repairs only failing paths, so
it left the path as it was. The bank's hold slack stays at +0.008 ns, as
in R25.

Mutants that survive are those of R25, with the tests that would catch them
(the bench is locked in this release):

- bank, ``rtl/rch_bank.sv``: ``dump_odd`` loses its reset. The dump sets it
  at the start of every dump, so no output differs; a four-state check that
  every bank register is known after reset would catch it.
- bank, ``rtl/rch_bank.sv``: ``prime_start`` stuck at 0 as the condition of
  the replay count. The count then stays at 0 and the bank primes once more
  after the last replay of a dwell, reading its replica store with no output
  changed; a test that counts the replica store's reads in each dwell, or
  that the bank's control gate closes after a dwell, would catch it.
- top, ``rtl/rch_bank_replica.sv``: ``prime_count[2]`` stuck at 1 in
  ``prime_count >= 3``; a test that checks the replica taps during priming
  would catch it.

Clock and flat timing
---------------------

The clock report (slow corner) puts the top's registers at 2.205 to
2.580 ns (mean 2.442 ns; R21: 2.430 to 2.904) and the banks' at 2.191 to
2.659 ns (limits 3.0 and 5.1 ns); at the fast corner the top's registers
come at 0.917 to 1.154 ns. The banks' clock pins are fed 0.799 to 1.004 ns
after the port. Every register pair at a bank port is within -0.200 to
+0.322 ns (limit 0.5 ns), and every memory is clocked ahead of its capture
registers at both corners (leads of 0.098 to 0.304 ns at the slow corner).
Flat timing passes in the three modes at both corners: setup +0.054 ns
(slow), hold +0.053 ns (fast); converter ``adc_data`` setup +0.819 ns and
hold +0.201 ns, ``dac_data`` setup +0.313 ns and hold +0.092 ns. The
broadcast's register depth is 3 from each store to every bank and the code
epoch reaches the DAC pins after 5 cycles on every path. The global route
counts 178 nets with pins west and east of the converter, 25% of the
neck's 714 tracks.

In shift mode the top spends 11.911 ns (R25: 11.787 ns) on ``scan_in``,
``scan_en`` and ``test_mode`` against the bank's budget of 3.0 ns, counted
from the bank's mean, and 12.235 ns on ``rst_n`` against 11.7 ns; the paths
meet with more than 24 ns to spare. The bank branch adds its buffer and
repeaters to the scan enable's path.

After the run
-------------

These steps ran on R26's build from the same clone, from 19:59 to
20:32 UTC:

.. code-block:: text

   SIGNOFF PASS rch_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS rch_top: 32 passed; not applicable: frozen, faults                       (--release)
   SIGNOFF PASS rch_top_meco_trial: 32 passed; not applicable: faults, record            (make meco-trial)

- ``make handoff HANDOFF_RUN=R26``: the views of both levels and the
  converter, stand-alone constraints and flat timing reports; its check,
  ``handoff-bad``, ``handoff-sdc-check`` and ``handoff-sdc-bad`` pass.
- ``make power-windows`` and ``make power-table`` wrote
  ``runs/r26_power.rst`` with both targets met.
- ``make port-table`` from the top's DEF: the signal and supply pins equal
  R25's, and so R17's and R21's (101 signal and 4 supply pins).
- Every failing case passes, that is, sees its check fail:
  ``clock-report-bad``, ``flat-timing-bad``, ``bank-abstract-bad``,
  ``spares-check-bad``, ``layout-checks-bad``, ``netlist-cells-bad``,
  ``reset-sim-bad``, ``scan-sim-bad``, ``latency-sim-bad``,
  ``power-table-bad``, ``gds-compare-bad``, ``meco-bad`` and
  ``bench-base-revision-bad``; ``make latency-sim`` passes.
- The layout pictures (``runs/rch_top_routed.png``,
  ``runs/rch_bank_routed.png``) are drawn from R26's databases.

Trial of the metal-only stage to revision 4
-------------------------------------------

``make meco-trial`` raised the layout revision from 3 to 4 on R26's final
top, as a trial of the stage and not as a released design. The patch
script found one changed module, the register file, and mended it by tying
three pins and moving one to a spare XOR2 (``spare_g03_xor2``, 52.2 um from
its target), proved equal to the resynthesised netlist by Yosys. The stage
rerouted the six changed nets with no routing or antenna violation; setup
and hold in the flow's report were +0.059 and +0.061 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - R25's trial
     - R26's trial
   * - nets changed by the patch
     - 6
     - 6
   * - nets whose wiring differs from the base (``make -f flow.mk meco-nets``)
     - 37 (31 beside the changed ones)
     - 46 (40 beside the changed ones)
   * - ``frozen``: nets rerouted
     - 38
     - 67
   * - ``frozen``: cells added, removed, resized, moved
     - 1, 0, 0, 0
     - 1, 0, 0, 0
   * - layers that differ (``make gds-compare``)
     - 9, metal and via
     - 9, metal and via (Metal1 to Metal5, Via1 to Via4), no base layer

``frozen`` passes with 0 changes in the base layers, ports, pins and
outline. The stage keeps the full detailed route, as in R25, so the router
moves neighbours of the changed nets, most of them clock nets whose wires
pass the moved pins; ``frozen`` counts 67 nets rerouted, where the stage's
own comparison of routed wires finds 46 that differ. The cell counted as
added is the group's tie-high cell, listed without a connection in the base
netlist (``runs/r21_frozen_cell.rst``).

``make bench-base-revision`` runs the bench built for revision 4 on R26's
netlists and fails where it must:

.. code-block:: text

   BENCH FAIL edge 17: after power-up, read of ID: ID reads 0x52434803 (layout revision 3), expected 0x52434804 (layout revision 4)

The picture of the change is ``runs/rch_top_meco_change.png``.

Still open
----------

- The bank's hold slack is +0.008 ns and the top's setup slack +0.054 ns:
  both pass, with little margin.
- The metal-only stage's full route moves 40 neighbours of the six changed
  nets in this trial; a route with every other net held fixed crashed the
  router on R21's base.
- The surviving mutants above, and release 1.2's known items: flat against
  hierarchical timing up to 37 ps (R17), the shift-mode budgets, and
  repeatability only at the pinned thread counts.
