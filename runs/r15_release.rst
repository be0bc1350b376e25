R15 Release run: SIGNOFF PASS at both levels
=============================================

``make signoff`` ran once on a clean clone of the repository with an empty
``build/`` (a link to an empty folder under ``/var/cache``), with the
committed thread counts (8 for the bank, 7 for the top) and
``SIGNOFF_JOBS=8``. It started at 2026-12-24T17:37:39Z on commit
``7dab66e`` and ended at 2026-12-24T19:25:52Z (1 h 48 min) with exit
status 0 and ``signoff: 0 steps failed``. Nothing in the clone was changed
during the run; ``signoff/pending`` was empty. ``runs/signoff.csv`` holds
the figures that the run's ``--record`` wrote. Release 1.1 is the commit
that records this run.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Synthesis
     - 21,723 cells
     - 16,920 cells, banks as black boxes
   * - Tree
     - as before
     - 10 delay buffers taken out on 5 branches (``RCH_TREE_ADVANCE = 2``)
   * - Global route
     - no overflow
     - no overflow; 159 nets across the neck (22% of its 714 tracks); 18 of 211 bank nets of 50 um or more over 1.3 times in the router's gcells
   * - ECO round 1, setup WNS at the slow corner (stage's own timing)
     - 8 hold delay cells
     - -0.730 ns before, -0.143 ns routed; 8 memory outputs and 2 slew nets buffered
   * - ECO round 2
     - database passed through unchanged
     - -0.143 ns before, +0.196 ns routed; 27 cells resized, 1 delay cell
   * - Final
     - 24,580 cells, 61.0% of the core
     - 20,629 cells, die 3,176.16 x 1,539.72 um

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rch_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: bench_dwell_cycles=21715 synth_cells=21723 die_area_um2=8.4087e+05 core_area_um2=7.741e+05 cell_area_um2=3.647e+05 wire_length_um=8.4703e+05 power_mw=9.7747 period_ns=8.695 setup_slack_ns=0.080884 hold_slack_ns=0.05258 timed_endpoints=19335 exceptions=6 excepted_endpoints=0

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          11 of 11 items passed, 492 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS rch_top: 31 passed; not applicable: frozen, faults, record
   figures: bench_dwell_cycles=21715 synth_cells=16920 die_area_um2=4.8904e+06 core_area_um2=4.8744e+06 cell_area_um2=3.5975e+05 wire_length_um=1.7888e+06 power_mw=75.739 period_ns=8.695 setup_slack_ns=0.1961 hold_slack_ns=0.056066 timed_endpoints=23068 exceptions=8 excepted_endpoints=6 max_delays_ns=2

From the run's reports: the bank's coverage is 99.6% of lines and 97.9%
of branches with 100% of mutants caught (95% in control), the top's 99.9%
and 99.3% with 96.7% (100% in control); static IR drop 0.038% in the bank
and 0.104% at the top; clock slew 55.2 ps in the bank and 74.4 ps at the
top, port skew 0.139 ns and 0.276 ns. The record check is not applicable
in a run that writes the record.

The project's scripts
---------------------

.. code-block:: text

   RESET SIM PASS (RTL), RESET SIM PASS (final netlists): 97 passed, 0 failed
   scan_shift: rch_bank PASS (4 chains of 567 to 568); scan_shift: rch_top PASS (16 chains of 727 to 729, each through its bank chain first)
   PASS utilization: rch_bank 56.4%, rch_top 37.9% (limit 70.0%)
   PASS channels: 14 plain channels at most 40.0 um
   PASS vdda_em: VDDA and VSSA within the technology LEF's DC current limits (0.864 mA/um against 16.00, by a bound)
   bank nets of 50 um and more: 211, over 1.3 times: 0 (worst net2402, 692.3 um of pins, 821.9 um routed, 1.19); check_bank_buses: PASS
   flat-timing: PASS timing, 7 steps
   flat-timing: PASS clock, 3 steps
   signoff: 0 steps failed

Flat timing on the extracted parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - func
     - 0.541
     - 0.165
     - 1.462
     - 0.064
   * - capture
     - 0.514
     - 0.165
     - 1.847
     - 0.064
   * - shift
     - 24.319
     - 0.165
     - 27.474
     - 0.064

The converter interface: ``adc_data`` setup +1.219 ns and hold +0.071 ns,
``dac_data`` setup +0.541 ns and hold +0.074 ns at their worst corners.
Every bank takes each sample 3 cycles after its read (limit 4), and the
DAC pins show the code epoch 5 cycles after the NCO on every path
(limit 6). Port budgets are referred to the top's own mean clock arrival
(2.804 ns at the slow corner; the chip's is 2.792 ns).

The clock report at the slow corner:

.. code-block:: text

   top        2575 registers: earliest  2.522 ns, latest  2.905 ns, mean  2.804 ns, limit 3.0 ns
   u_bank0    2271 registers: earliest  2.812 ns, latest  3.020 ns, mean  2.949 ns, limit 5.1 ns
   u_bank3    2271 registers: earliest  2.430 ns, latest  2.638 ns, mean  2.566 ns, limit 5.1 ns
   u_bank0  clock pin  1.251 ns, bank tree  1.698 ns;  u_bank3  clock pin  0.890 ns, bank tree  1.676 ns
   boundary skew -0.297 to +0.209 ns (limit 0.5 ns)
   every memory clocked at least 0.100 ns before its capture registers (sample stores 0.128 and 0.611 ns)

At the fast corner the top's registers are at 1.150 to 1.322 ns and the
banks' at 1.219 to 1.444 ns.

Hand-off
--------

``make handoff`` on the same build wrote the views of both levels and the
converter and checked them: ``handoff-check: 0 problems``. The port table
of the integration notes was written again from this run's final DEF.

Weaknesses and items not run
----------------------------

- The ECO stage reports 0 rerouted nets in rounds that only resize cells
  and add delay cells (the bank's round 1 and the top's round 2 here); the
  likely reason is that the resizer takes the wires off the nets it
  changes before the stage counts them. This was not traced in the code;
  the routing, LVS and DRC checks of this run pass on the result.
- Flat timing's worst setup slack (+0.541 ns in func at the slow corner)
  is above the top's sign-off worst (+0.196 ns), which times the banks by
  their Liberty views; the two were not compared path by path in this
  run.
- The global route's count of bank nets over 1.3 times their pins' half
  perimeter is in the router's 7.2 um gcells (18 of 211); the routed
  wires are all within 1.19 times.
- The ECO thread count is pinned with the levels' (8 and 7); a trial at
  6 threads (R14's record) gave the same top figures to the picosecond,
  but repeatability at other counts was not checked.
