R25 Release run 1.4: both levels signed off, power a quarter and more down
=========================================================================

``make signoff RECORD=1`` ran once on a clean clone of commit ``67e7c29``
with an empty ``build/``, the committed thread counts and
``SIGNOFF_JOBS=8``. It started at 2026-12-25T16:32:43Z, built both levels
at layout revision 3 with spare cells through the timing ECO stage, and ran
the sign-off of the bank and then of the top beside the project's scripts.
It ended at 2026-12-25T17:39:38Z (1 h 7 min) with exit status 2 and
``signoff: 1 steps failed``: the layout checks, whose bank bus check failed
on one net (below). It wrote ``runs/signoff.csv``, which this commit carries.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rch_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.4744e+05 power_mw=5.7625 setup_slack_ns=0.13152 hold_slack_ns=0.008082 ...
   SIGNOFF PASS rch_top: 31 passed; not applicable: frozen, faults, record
   figures: ... synth_cells=16413 cell_area_um2=3.5739e+05 power_mw=54.026 setup_slack_ns=0.2933 hold_slack_ns=0.054333 ...

The record check is not applicable in a run that writes the record. The
goals (``power_mw`` at most 7.3 mW in the bank, at most 61.807 mW at the top
with the converter and the banks) pass at both levels.

Power against release 1.3
-------------------------

The power record of this run is ``runs/r25_power.rst`` (written by
``make power-table`` with R21's figures beside each power column).

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R25
     - Target
   * - bank ``power_mw``
     - 9.793 mW
     - 5.762 mW (-41%)
     - at most 7.3 mW, met
   * - bank clock, registers, logic
     - 5.219, 3.227, 1.343 mW
     - 1.620, 2.798, 1.342 mW
     -
   * - top's own power (``power_mw`` less the converter's 16.837 mW and four banks)
     - 19.704 mW
     - 14.139 mW (-28%)
     - at most 15.763 mW, met
   * - top's clock, registers, logic
     - 10.138, 7.806, 1.591 mW
     - 6.629, 5.769, 1.573 mW
     -
   * - top ``power_mw`` with converter and banks
     - 75.718 mW
     - 54.026 mW (-29%)
     - at most 61.807 mW, met

While tracking, with no dwell in progress, a bank now draws 0.98 mW, of
which 0.66 mW is clock (R21: 3.14 and 2.22 mW), and the top's own logic
draws 15.26 mW during the search and 13.96 mW while tracking (R21: 20.89 and
19.67 mW), from sign-off's power check on windows of the workload.

No cell was resized for power, so no path was touched by such resizing.
The clock tree's buffers were chosen smaller when the tree was built.

Held figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 bank
     - R25 bank
     - R21 top
     - R25 top
   * - setup slack, slow (recorded, not held)
     - +0.028 ns
     - +0.132 ns
     - +0.048 ns
     - +0.293 ns
   * - hold slack, fast (recorded, not held)
     - +0.049 ns
     - +0.008 ns
     - +0.029 ns
     - +0.054 ns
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
     - 65.3 ps
   * - port skew (sign-off, limit 0.5 ns)
     - 0.141 ns
     - 0.201 ns
     - 0.276 ns
     - 0.214 ns
   * - IR drop (limit 1.0%)
     - 0.041%
     - 0.016%
     - 0.104%
     - 0.084%
   * - cell area
     - 374,790 um2
     - 347,438 um2
     - 367,728 um2
     - 357,393 um2
   * - spare cells
     - 370, 1.50%, 116.3 um
     - 390, 1.62%, 125.0 um
     - 330, 1.61%, 133.1 um
     - 370, 1.86%, 144.2 um

The bank's hold slack fell from +0.049 to +0.008 ns: its clock tree of
``sg13g2_buf_2`` leaves has 0.2 ns more spread, and the hold repair of the
flow keeps a margin of 0.05 ns on its own estimate only.

Mutants that survive, with the test that would catch them (the bench is
locked in this release):

- bank, ``rtl/rch_bank.sv``: ``dump_odd`` loses its reset. The dump sets it
  at the start of every dump, so no output differs; a four-state check that
  every bank register is known after reset would catch it.
- bank, ``rtl/rch_bank.sv``: ``prime_start`` stuck at 0 as the condition of
  the replay count. The count then stays at 0 and the bank primes once more
  after the last replay of a dwell, reading its replica store with no output
  changed; a test that counts the replica store's reads in each dwell, or
  that the bank's control gate closes after a dwell, would catch it.
- top (as in R21), ``rtl/rch_bank_replica.sv``: ``prime_count[2]`` stuck at 1
  in ``prime_count >= 3``; a test that checks the replica taps during
  priming would catch it.

Clock and flat timing
---------------------

The clock report (slow corner) puts the top's registers at 2.218 to
2.594 ns (R21: 2.430 to 2.904) and the banks' at 2.197 to 2.660 ns (limits
3.0 and 5.1 ns), every register pair at a bank port within -0.221 to
+0.323 ns (limit 0.5 ns), and every memory ahead of its capture registers
at both corners. Flat timing passes in the three modes at both corners:
setup +0.180 ns (slow), hold +0.042 ns (fast); converter ``adc_data`` setup
+0.791 ns and hold +0.195 ns, ``dac_data`` setup +0.349 ns and hold
+0.095 ns. The broadcast's register depth is 3 from each store to every
bank and the code epoch reaches the DAC pins after 5 cycles on every path.
``make latency-sim`` counts every replayed sample's age from its read: 3
cycles at most.

What failed
-----------

The bank bus check (``make -f flow.mk layout-checks``) failed on one net:

.. code-block:: text

   net2366                                     778.3 um   1049.0 um  1.35
   check_bank_buses: FAIL: 1 bank nets of 50 um and more route over 1.3 times, worst net2366 at 1.35

``net2366`` is the scan enable's fanout from one buffer to the test pins of
the top's seven clock gates and to ``u_bank0/scan_en``, nine pins in all;
the check takes every net that touches a bank pin. Its routed length is
1.35 times its pins' half perimeter, over the limit of 1.3. It is no bank
bus, but the check fails and is listed as a miss. In R23 four nets failed
(a scan net and three result bits whose capture registers had moved south);
in R25 every bus net is within 1.29 times.

The reset simulations of the RTL and the netlists, the scan shift through
every chain, the spare check, utilization, channels and the VDDA current
density passed.

After the run
-------------

These steps ran on R25's build from the same clone, from 17:40 to
18:15 UTC:

.. code-block:: text

   SIGNOFF PASS rch_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS rch_top: 32 passed; not applicable: frozen, faults                       (--release)
   SIGNOFF PASS rch_top_meco_trial: 32 passed; not applicable: faults, record            (make meco-trial)

- ``make handoff HANDOFF_RUN=R25``: the views of both levels and the
  converter, stand-alone constraints and flat timing reports; its check,
  ``handoff-bad``, ``handoff-sdc-check`` and ``handoff-sdc-bad`` pass. The
  hand-off netlists list every placed cell, the antenna diodes included.
- ``make power-windows`` and ``make power-table`` wrote
  ``runs/r25_power.rst`` with both targets met.
- ``make port-table`` from the top's DEF: the signal and supply pins equal
  R17's and R21's.
- Every failing case passes, that is, sees its check fail:
  ``clock-report-bad``, ``flat-timing-bad``, ``bank-abstract-bad``,
  ``spares-check-bad``, ``layout-checks-bad``, ``netlist-cells-bad``,
  ``reset-sim-bad``, ``scan-sim-bad``, ``latency-sim-bad``,
  ``power-table-bad``, ``gds-compare-bad``, ``meco-bad`` and
  ``bench-base-revision-bad``; ``make latency-sim`` passes.
- The layout pictures (``runs/rch_top_routed.png``, ``runs/rch_bank_routed.png``)
  first stopped on the new clock split buffers, which the picture script
  then put with the clock tree (commit after ``67e7c29``); they are drawn
  from R25's databases.

Trial of the metal-only stage to revision 4
-------------------------------------------

``make meco-trial`` raised the layout revision from 3 to 4 on R25's final
top, as a trial of the stage and not as a released design. The patch
script found one changed module, the register file, with three bits of the
``ID`` read changed, and mended them by tying three pins high and moving
one to a spare XOR2 (``spare_g03_xor2``, 52.2 um from its target), proved
equal to the resynthesised netlist by Yosys. The stage rerouted the six
changed nets with no routing or antenna violation, and setup and hold
stayed as on the base (+0.264 and +0.054 ns in the flow's report).

.. list-table::
   :header-rows: 1

   * - Figure
     - R21's change (release 1.3)
     - R25's trial
   * - nets changed by the patch
     - 6
     - 6
   * - nets whose wiring differs from the base (``make -f flow.mk meco-nets``)
     - 33
     - 37 (31 beside the changed ones)
   * - ``frozen``: nets rerouted
     - 46
     - 38
   * - ``frozen``: cells added, removed, resized, moved
     - 1, 0, 0, 0
     - 1, 0, 0, 0
   * - layers that differ (``make gds-compare``)
     - 9, metal and via
     - 9, metal and via (Metal1 to Metal5, Via1 to Via4), no base layer

The router keeps to the changed nets only where it must: its full route
moved 31 neighbours, most of them clock nets whose wires pass the moved
pins. A route with every other net held fixed was tried on R21's base and
left six Metal2 shorts at the moved pins before the router crashed, so the
stage keeps the full route and reports both counts. The cell counted as
added is the group's tie-high cell, listed without a connection in the base
netlist (``runs/r21_frozen_cell.rst``).

``make bench-base-revision`` runs the bench built for revision 4 on R25's
netlists and fails where it must:

.. code-block:: text

   BENCH FAIL edge 17: after power-up, read of ID: ID reads 0x52434803 (layout revision 3), expected 0x52434804 (layout revision 4)

The picture of the change is ``runs/rch_top_meco_change.png``.
