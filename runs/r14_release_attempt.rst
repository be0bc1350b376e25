R14 Release run on a clean checkout (top not signed off)
========================================================

``make signoff`` ran once on a clean clone of the repository with an empty
``build/`` (a link to an empty folder under ``/var/cache``), with the
committed thread counts (8 for the bank, 7 for the top) and
``SIGNOFF_JOBS=8``. It started at 2026-12-24T15:54:27Z on commit
``1b654d7`` (the flow of commit ``d2b409c``, ``signoff/pending`` empty)
and ended at 2026-12-24T17:33:00Z, 1 h 39 min, with one of its eight steps
failed: the top's sign-off.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rch_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: bench_dwell_cycles=21715 synth_cells=21723 ... cell_area_um2=3.647e+05 wire_length_um=8.4703e+05 power_mw=9.7747 period_ns=8.695 setup_slack_ns=0.080884 hold_slack_ns=0.05258 timed_endpoints=19335

   FAIL  electrical   22 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frontend/u_store0/u_macro/A_DOUT[5] 73.5 fF (at most 64)
   FAIL  slack        61 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.15146 ns (at least 0), u_tracking/u_loop/car_freq_live[1]$_DFFE_PN0P_/Q to u_tracking/u_loop/doppler_base[31]$_DFF_PN0_/D; 2 of 5443 endpoints miss, by 0.2336 ns in all
   PASS  lvs          11 of 11 items passed, 460 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL rch_top (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, faults, record
   figures: ... synth_cells=16920 die_area_um2=4.8904e+06 cell_area_um2=3.5949e+05 wire_length_um=1.7885e+06 power_mw=75.738 setup_slack_ns=-0.15146 hold_slack_ns=0.0092 timed_endpoints=23068

The bank is signed off in this run, and with it the top's LVS and level
checks ran for the first time and passed. The top's DRC passed with the
bank taken from its own passed sign-off.

The project's scripts all passed: the four-state reset simulation of the
RTL and of the final netlists (97 of 97 controls known), the scan shift
through the 4 bank chains and the 16 top chains (727 to 729 flip-flops),
utilization, channels of at most 40 um, VDDA current density, the bank
buses on routed wires, flat timing in three modes at both corners (setup
+0.200 ns, hold +0.104 ns; ``dac_data`` setup +0.336 ns) and the clock
report (top registers 2.522 to 2.907 ns, bank registers 2.429 to
3.020 ns, boundary skew -0.299 to +0.208 ns at the slow corner).

Causes of the two misses
------------------------

The bank built here differs from the one of R09 that R13 used (its ECO
saw -0.040 ns of setup before repair where R13's bank saw +0.122 ns), and
the top built on its views came out of its tree at +0.388 ns and out of
global route with 91 setup misses (-0.730 ns) on sign-off's corner
factors. The ECO stage repaired them to +0.314 ns on estimated wires, and
routing took them to -0.151 ns: the path starts at
``car_freq_live[1]``, whose output drives 205.8 fF, then 151.8 fF through
``fanout2090`` and 247.3 fF through ``fanout3703``, both ``sg13g2_buf_2``
cells sized on estimates, which take 2.3 ns of the path. The memory output
``A_DOUT[5]`` drives a buffer that repair_design put 262 um from it; the
stage estimated that net under its 64 fF limit and did not buffer the pin,
and the routed net is 73.5 fF at the slow corner.

Fixes
-----

Commit ``5d310f9`` runs the ECO stage in two rounds, the second from the
first round's routed and extracted database, and commit ``7dab66e``
buffers a memory output at its pin from 80% of its load limit at the top,
reading loads and limits from ``report_check_types -max_capacitance
-verbose`` (a per-net query had printed nothing for a pin within its
limit). On this run's bank the second round passes the database through
unchanged. Release run R15 repeats ``make signoff`` on these commits.

Trial of the fixes on this run's databases
------------------------------------------

A copy of this run's build (working folder ``build/flow7d``) went through
the ECO stage of commit ``7dab66e`` at 6 threads. The bank's second round
passed its database through unchanged. At the top the first round
buffered 8 read data pins of one sample store at their pins and 2 slew
nets at their drivers, and came out of routing at -0.143 ns of setup with
no electrical miss; the second round read that result, resized 27 cells,
added 1 delay cell and came out at:

.. code-block:: text

   setup WNS slow (ns)          -0.143      0.368      0.196
   hold WNS fast (ns)            0.009      0.056      0.056
   max capacitance pins              0          0          0

Sign-off's timing, electrical, clock, constraint and routing groups on it:

.. code-block:: text

   PASS  routing, parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc
   figures: wire_length_um=1.7888e+06 period_ns=8.695 setup_slack_ns=0.1961 hold_slack_ns=0.056066 timed_endpoints=23068

The second round reported 0 rerouted nets although it resized 27 cells,
as the bank's rounds have since run R12. The stage counts only the nets
whose wires it destroys itself; the likely reason is that the resizer had
already taken the wires off the nets it changed. This is inferred from the
counts and was not traced in the code, and is listed as a weakness; the
routing check above and the LVS of the release run are what show the
result connected.
