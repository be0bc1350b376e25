R11 Fixes after the release run
===============================

The faults that run R10 found in the flow were fixed in commits ``924457a``
(the ECO stage) and ``df6180c`` (the top's ``rst_n`` budget in capture and
its setup repair), and the changed stages ran again in this session's
working build (``build/flow6``), not on a clean checkout. The bank is the
routed bank of run R09 with the fixed ECO stage. The top was synthesized and
placed again on the bank's views written on extracted parasitics, and ran
from the clock tree with the new settings, then through the fixed ECO.

Bank
----

With delay cells kept off reset pins the ECO found no data endpoint that
needed one, and copied the routed bank through. ``signoff run`` on it:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  record       fail hold_slack_ns: 0.01881, recorded as -0.1669; fail power_mw: 9.794, recorded as 8.5691
   SIGNOFF FAIL rch_bank (not signed off): 28 passed; failed: record

The record check compared with the figures of R08 that ``runs/signoff.csv``
held when this ran; that file now holds the release run's figures, against
which setup (+0.132 ns against -0.057 ns) also differs. No other check of
the bank fails.

Top
---

Sign-off ran without DRC, LVS, the bench, coverage, mutants, gate-level
simulation and power (``--only``), so its verdict is partial:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.47184 ns, u_frontend/u_fill/swap$_DFF_PN0_/Q to u_codegen/u_window/mask[10]$_SDFFCE_PN0P_/D; 141 of 5440 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.022245 ns, u_regen/dac_data[5]$_DFF_PN0_/Q to u_conv/dac_data[5]
   fail capacitance/func/slow_1p08V_125C: u_frontend/u_store0/u_macro/A_DOUT[13] 66.08 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 157.46 ps (at most 150), u_tracking/u_correlators/latch_il[0]$_DFF_PN0_/CLK; 3 of 2573 pins over
   PASS  routing, equiv, rtl, parasitics, crossings, grid, ir, sdc, constrained, macros

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - worst setup, any mode (ns)
     - -1.367 (capture, ``rst_n``)
     - -0.472
   * - worst functional setup (ns)
     - -0.937
     - -0.472
   * - recovery in capture (ns)
     - -0.242
     - met, +1.57 in the flow's own timing
   * - hold (ns)
     - -0.041
     - -0.022
   * - routing faults after the ECO
     - 9,897
     - 0
   * - clock slew over 150 ps (pins)
     - 7
     - 3

The ECO stage's repairs on the top were small in both runs (R11: 2 cells
added, 32 resized, 21 setup endpoints left in its own timing at -0.441 ns).
The remaining functional misses lie in the packet and code units and the
NCO, which the next pass must take at their cause.
