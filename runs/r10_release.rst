R10 Release run
===============

``make signoff`` ran once on a clean clone of the repository with an empty
``build/`` (a link to an empty folder under ``/var/cache``), with
``NUM_CORES=8`` and ``SIGNOFF_JOBS=8``. It started at 2026-12-24T05:15:34Z
on commit ``99f606d``. Before its sign-off step the clone was brought to
commit ``3e840a2``, which changes only documents, run records and
``signoff/pending`` (two rows of the bank taken out); the flow, constraints
and sign-off configurations are those of ``99f606d``. It ended at
2026-12-24T07:55:51Z, with three of its steps failed (both sign-off runs and flat timing). Release 1.0 is the commit that records this run.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank
     - Top
   * - Synthesis
     - 21,723 cells
     - 16,895 cells, banks as black boxes
   * - Placement
     - core 718.56 x 1,077.30 um at 53%
     - two parts from a seed; 13,104 cells west of the converter, 3,603 east
   * - Global route
     - no overflow
     - no overflow; 151 nets across the neck (21% of 714 tracks); 5 of 211 bank nets of 50 um or more over 1.3 times
   * - ECO, setup WNS at the slow corner (flow's own timing)
     - +0.109 ns before, +0.100 ns after
     - -1.331 ns before, -1.217 ns after
   * - Final
     - 24,588 cells, 61.1% of the core
     - 20,543 cells, die 3,176.16 x 1,539.72 um

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL rch_bank (not signed off): 25 passed; failed: routing, drc, slack
   fail recovery/capture/slow_1p08V_125C: -0.056696 ns, rst_n to u_lanes/g_lane[35].next_i[15]$_DFF_PN0_/RESET_B; 5 of 1810 endpoints miss
   fail rules/Min_Area/Metal2: 9111   fail rules/Min_Area/Metal3: 726
   fail rule/M2.d: 19680 of 'Min. Metal2 area'   fail rule/M3.d: 1697 of 'Min. Metal3 area'
   figures: setup_slack_ns=-0.056696 hold_slack_ns=0.032241 ir_drop_pct=0.038 power_mw=9.775

.. code-block:: text

   SIGNOFF FAIL rch_top (not signed off): 20 passed; failed: equiv, rtl, routing, parasitics; open: drc, lvs, slack, clocks, electrical, levels
   equiv, rtl, parasitics: every item passes; each fails only on a pending row left from revision 1
   fail setup/capture/slow_1p08V_125C: -1.3668 ns, rst_n to u_bank3/rst_n
   fail setup/func/slow_1p08V_125C: -0.93727 ns, u_frontend/u_mix/dump_q[0] to u_tracking/u_correlators/prompt[27]
   fail recovery/capture/slow_1p08V_125C: -0.24208 ns; fail hold/func/fast: -0.04141 ns, u_regen/dac_data[5] to u_conv/dac_data[5]
   fail capacitance: u_frontend/u_store1/u_macro/A_DOUT[24] 75.97 fF (at most 64); fail clock slew 170.85 ps (typical) on 7 pins
   fail rule/M2.d 94166, M3.d 8708, M4.d 626 (minimum area, from the ECO); rule/metal1_pin_Offgrid 3072; rule/M2.b 1
   open lvs: the bank's sign-off of the same run failed

The 3,072 off-grid markers are not from a mirrored bank, as R06's record
supposed: every bank is R0 here. They lie inside the kit's memories in the
banks, whose layouts hold 512 (512x32) and 256 (256x16) Metal1 pin points
off the 5 nm grid, 768 a bank; the bank's sign-off takes those memories as
black boxes, the top's sign-off only where they are placed at the top.

Both levels' minimum-area faults and the bank's recovery miss come from the
ECO stage. It wrote the database after extracting parasitics, and
extraction drops the router's minimum-area patches (sign-off says so in a
note). It also put delay cells ahead of reset pins for hold, which cost the
lane reset pins their recovery margin in capture at sign-off's derated slow
corner. The bank's base database before the ECO passed every one of these
checks (run R09). Commit ``924457a`` writes the database before the
extraction and keeps the delay cells off reset pins; run R11 shows the
effect.

The top's capture-mode miss on ``rst_n`` into ``u_bank3/rst_n`` (-1.367 ns)
is a budget conflict: the top's port gave the tester 4.3 ns, as for the
packet ports, and the banks take ``rst_n`` at their pins up to 5.0 ns after
their clock, which left the top 0.7 ns for 2.8 mm. The worst functional
path, ``u_mix/dump_q`` into the correlators (-0.937 ns), ran through a
chain of up to 50 ``sg13g2_buf_1`` cells that setup repair's buffer move
had strung on a side branch after the tree. Commit ``df6180c`` gives the
tester 2.5 ns for ``rst_n`` in capture and repairs setup without inserting
buffers.

The project's scripts
---------------------

.. code-block:: text

   reset-sim        RESET SIM PASS (RTL, 97 controls)
   reset-sim-gate   RESET SIM PASS (final netlists of both levels)
   scan-sim         rch_bank PASS, 4 chains of 567 to 568; rch_top PASS, 16 chains of 727 to 729, each from scan_in through its bank chain first
   layout-checks    PASS
   flat-timing      FAIL, 5 of 7 steps (below)
   clock-report     PASS at both corners

Flat timing (``make -f flow.mk flat-timing``; only these lines of its
reports were kept with this record):

.. code-block:: text

   func slow     setup -0.622 ns  scan_in[15] -> u_bank3/u_lanes/g_lane[17].next_i[5]$_DFF_PN0_/SCD
   func slow     setup -0.543 ns  u_frontend/u_mix/dump_q[0] -> u_tracking/u_correlators/prompt[27]
   func fast     hold  -0.019 ns  u_regen/dac_data[5] -> u_conv/dac_data[5]
   shift slow    PASS
   u_conv adc_data setup +1.330 ns, hold +0.215 ns; dac_data setup +0.254 ns, hold -0.019 ns
   broadcast: every bank takes each sample 3 cycles after its read (limit 4)
   code epoch: the DAC pins show the epoch 5 cycles after the NCO, on every path (limit 6)

The ``scan_in`` paths are timed in func and capture because the banks'
timing views carry the scan flops' setup arcs without the scan enable's
case; only scan shift uses them, and shift passes. Port paths of the top
agree between flat timing and the top's sign-off: the top's port reference
is the mean clock arrival at its own registers in both.

Clock report (``make -f flow.mk clock-report``), slow corner:

.. code-block:: text

   top        2573 registers: earliest  2.556 ns, latest  2.915 ns, mean  2.763 ns, limit 3.0 ns
   u_bank0    2271 registers: earliest  2.368 ns, latest  2.576 ns, mean  2.505 ns, limit 5.1 ns
   u_bank1    2271 registers: earliest  2.585 ns, latest  2.793 ns, mean  2.721 ns, limit 5.1 ns
   u_bank0  clock pin  0.759 ns, register mean  2.505 ns, bank tree  1.746 ns
   u_bank0 into     43 top registers: skew -0.405 to -0.269 ns, limit 0.5 ns
   u_bank1 out of   21 top registers: skew -0.194 to  0.080 ns, limit 0.5 ns
   u_frontend/u_store0/u_macro  clock  2.593 ns, 32 capture registers from 2.669 ns, lead 0.076 ns
   PASS clock report slow

Layout checks (``make -f flow.mk layout-checks``):

.. code-block:: text

   PASS utilization: rch_bank cells over free rows 56.4%, limit 70.0%
   PASS utilization: rch_top cells over free rows 37.6%, limit 70.0%
   PASS channels: u_bank0 to u_bank1 (east) 39.84 um, plain, limit 40.00 um
   PASS channels: u_conv to u_frontend/u_store1/u_macro (east) 39.20 um, plain, limit 40.00 um
   PASS vdda_em: VDDA TopMetal2 14.00 mA over 16.20 um wide, 0.864 mA/um, limit 16.00 (bound)

After it, ``make handoff`` ran in the same clone and built every view, checked, with 43 files listed in ``build/handoff/manifest.txt`` (exit 0).

Not done in this run: the typical-corner views are written but no check
holds them, and the converter's views stay estimates from the
specification's figures.
