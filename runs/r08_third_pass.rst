R08 Third pass
==============

The bank ran again from its placement with the hold cells after the tree
widened to reset pins and to a margin of 0.15 ns (commit ``497155c``), and
the top ran on it with the stores 39 um from the converter and the bank's
abstract changed twice (commits ``4e074db`` to ``70c1e1e``). These are the
databases under ``build/flow5`` of that session. Sign-off ran whole on the
bank, and on the top without DRC, which had not finished when the session
ended its runs.

Bank
----

The bank passes every sign-off check but one hold group:

.. code-block:: text

   setup_slack_ns=0.0497 hold_slack_ns=-0.1669 clock_latency_ns=1.778 clock_skew_ns=0.196
   placed_cells=24461 utilisation_pct=59.86 drc_violations=0 router_violations=0 ir_drop_pct=0.034
   hold/func/fast  -0.1669 ns  bcast_sample[2] to in_sample[2]$_DFF_P_/D; 15 of 4614 endpoints miss

The reset's removal (-0.478 ns in R07) and recovery (-0.058 ns) misses and
the memory output's load (65.17 fF) are gone. The 15 inputs left take the
2.1 ns of hold debt of their budget, and their setup slack at the slow
corner is below the 1 ns that the hold cells after the tree require, so no
cell was put there.

Top
---

R07 showed bank buses routed through the banks' open margins. Closing the
whole bank outline on Metal1 to Metal4 made global route overflow by 1,803
in and beside the central channel, and by 319 with more of Metal2 to Metal5
given to the router. Opening the margin along the banks' pin edge again
removed the overflow, but the routed top then had 4 shorts and 45 wires
touching the bank's own Metal2 in that margin, which holds the bank's
wiring to its pins:

.. code-block:: text

   shorts: 4 shorts: bcast_sample[3] [u_bank0/bcast_sample[3] (576.72, 818.37)] with net226 ...
   macro/rch_bank: 45 faults at the macro's edge: a wire touches its inner Metal2 at (1131.36, 471.85) ...
   setup/capture/slow  -0.812 ns  rst_n to u_bank3/rst_n
   top 2606 registers: latest 3.707 ns; u_bank2 latest 5.131 ns (limits 3.0 and 5.1)

The pin-edge opening and the layer adjustments were taken back out of the
flow, which stands again as it ran the top of R07 with the bank of this run.
The top that this flow now builds has not been routed. The figures of the
top in the README are those of R07. The next pass must close the banks'
margins and find the central channel's capacity elsewhere: fewer bank pins
(a narrower result bus, or the scan and test pins moved to another edge),
or the north banks' buses taken on Metal5 over the south banks.
