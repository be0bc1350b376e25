R13 Electrical limits, bank buses and the clock tree (working build)
====================================================================

Run R13 took up the items that run R12 left open, in the working builds
``build/flow7a`` (the R12 build, ECO variant ``eco2``) and ``build/flow7c``
(a copy of it whose top ran again from its clock tree). Neither is a clean
checkout; the release run R14 repeats the flow from the sources.

One slew miss left by the ECO
-----------------------------

R12's top kept one slew miss after its ECO: ``u_frontend/u_store1/u_macro/A_ADDR[3]``
at 0.6071 ns against 0.5952 ns at the slow corner. The net
``u_frontend/store_address[3]`` runs 344 um from an ``sg13g2_nand2_2`` at
(1782.4, 288.9) um to the memory pin at (2038.6, 201.2) um; repair_design
left it, and the library has no stronger NAND2. Commit ``3e55496`` makes the
ECO stage put an ``sg13g2_buf_8`` beside the driver of each net still over
its slew limit after repair_design. On the R12 top (``eco2``) the stage's own
figures after routing:

.. code-block:: text

   slew violator u_frontend/u_store1/u_macro/A_ADDR[3]: net u_frontend/store_address[3] buffered beside its driver
   setup WNS slow (ns)          -0.480      0.346      0.096
   hold WNS fast (ns)           -0.052      0.047      0.029
   max slew pins                     3          0          0

The bank's ECO with the same script adds the same 9 delay cells as in R12
and finds no slew miss.

Bank buses on the routed wires
------------------------------

R12's global route counted 16 of 211 bank nets of 50 um or more over 1.3
times their pins' half perimeter. The router measures in its 7.2 um gcells:
``rep_wr_addr[6]`` has 62.2 um of pins, 115.2 um at global route and
72.7 um of detailed-routed wire. ``scripts/check_bank_buses.py`` (commit
``14617b1``) now reads the detailed router's wire of every net on a bank
pin in the final top, and ``make -f flow.mk layout-checks`` runs it. On the
R12 top all 231 bank nets are within 1.20 times (worst ``net2398``, 692.3 um
of pins, 828.2 um of wire); against a ratio of 1.0
(``layout-checks-bad``) it fails on 165 nets, as it must.

Top DRC in signoff 1.6d
-----------------------

The top's DRC on the R12 layout (``--only drc``, 6 cores) passed in 1,081 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1081 s
           note: black boxes, not checked inside: rch_bank (passed in .../so7a_bank3/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
           note: nothing fails under the pending row rch_top:drc in signoff 1.6d: remove the row if its fault is mended

The command now takes the bank from its own passed sign-off, so the 3,072
off-grid markers inside the kit's memories of the banks are no longer
counted at the top, and the 'tool:' row was removed.

Bank sign-off with its figures recorded
---------------------------------------

The bank's whole sign-off on ``eco2`` with ``--record`` passed every check
and wrote its figures without comparing them; its record check failed only
on the stale ``rch_bank:record`` row, which was then removed:

.. code-block:: text

   fail pending/*: nothing fails under the pending row rch_bank:record: remove the row
   note: 13 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.13058 hold_slack_ns=0.047249 timed_endpoints=19335 ...
   SIGNOFF FAIL rch_bank (not signed off): 28 passed; failed: record

The project's checks on the R12 top
-----------------------------------

On ``flow7a``/``eco2``: flat timing passed in all three modes at both
corners (7 steps; setup +0.263 ns in func at the slow corner, hold +0.053 ns
at the fast corner, ``dac_data`` setup +0.263 ns and hold +0.053 ns), the
scan shift passed at both levels, the gate-level reset simulation passed
(97 of 97 controls known), and the utilization, channel, VDDA and bank bus
checks passed. The clock report failed twice at the slow corner:

.. code-block:: text

   FAIL top: latest clock arrival 3.062 ns at u_tracking/u_loop/disc_carrier[3]$_DFF_PN0_ is above 3.0 ns
   u_frontend/u_store0/u_macro  clock  2.913 ns,  32 capture registers from  2.847 to  3.019 ns, lead -0.066 ns
   FAIL u_frontend/u_store0/u_macro: its clock arrives 0.066 ns after its earliest capture register's

Cause
~~~~~

A walk of the routed tree from ``clk_core`` (flat session, slow corner)
showed how the tree builder balanced it. It feeds each bank's clock pin so
that the bank's own tree (1.63 to 1.69 ns) lands its registers at the top's
registers, and it reaches the top's sinks through chains of ``delaybuf_*``
cells: 15 stages from the root ahead of 1,535 sinks, 5 stages ahead of the
branch that holds banks 0 and 1 and 1,083 sinks, then 7 and 10 more ahead
of those sinks, and 12 and 9 on the branch of banks 2 and 3. Each stage
adds about 0.10 ns at the slow corner. The top's registers came at 2.710
to 3.062 ns against the banks' registers at 2.634 to 2.913 ns on average,
so the top's side of the tree could start earlier without any bank pin
moving. The sample store's clock pin had moved up only two of the seven
delay stages on its own branch.

Fix
~~~

Commit ``d2b409c``: after the tree, ``flow/post_cts.tcl`` takes
``RCH_TREE_ADVANCE`` stages out of the first bank-free delay chain on every
path from the root, so that every top sink moves by the same number of
stages and no bank pin moves, and makes no change if any top sink lies
behind no such chain. Each memory's clock pin moves up
``RCH_MEMORY_CLOCK_LEVELS`` buffers. The top sets 2 and 4; the bank sets
neither, and its flow is unchanged.

Result (``flow7c``)
~~~~~~~~~~~~~~~~~~~

The top ran again from its tree on the placed database of R12:

.. code-block:: text

   post_cts: tree advanced by 2 delay stages on 5 branches, 10 delay buffers removed
   post_cts: 292 delay cells ahead of hold endpoints          (R12: 303)
   worst slack max 0.390, worst slack min -0.015              (R12: 0.376, -0.019)

The ECO stage then saw 81 setup misses (-0.814 ns) and added 15 cells,
resized 91 and put 9 hold delay cells in; its own routed figures were
setup +0.042 ns and hold +0.026 ns, with no slew, capacitance or fanout
miss. Sign-off's timing groups on the result:

.. code-block:: text

   PASS  parasitics, electrical, slack, corners, clocks, constrained, exceptions, sdc
   figures: period_ns=8.695 setup_slack_ns=0.041743 hold_slack_ns=0.025547 timed_endpoints=23068

The clock report passed at both corners:

.. code-block:: text

   top        2575 registers: earliest  2.527 ns, latest  2.879 ns, mean  2.786 ns, limit 3.0 ns
   u_bank0    2271 registers: earliest  2.844 ns, latest  3.038 ns, mean  2.965 ns, limit 5.1 ns
   u_bank3    2271 registers: earliest  2.491 ns, latest  2.685 ns, mean  2.612 ns, limit 5.1 ns
   u_frontend/u_store0/u_macro  clock  2.516 ns,  32 capture registers from  2.669 to  2.854 ns, lead  0.153 ns
   u_frontend/u_store1/u_macro  clock  2.179 ns,  32 capture registers from  2.795 to  2.835 ns, lead  0.615 ns
   boundary skew at the slow corner: -0.253 to +0.263 ns (limit 0.5 ns)
   PASS clock report slow; PASS clock report fast (top registers 1.147 to 1.330 ns)

Flat timing passed in all modes at both corners (setup +0.325 ns in func
at the slow corner, hold +0.064 ns at the fast corner; ``dac_data`` setup
+0.344 ns, hold +0.085 ns; ``adc_data`` hold +0.096 ns), and the layout
checks passed, with the bank nets within 1.18 times their pins' half
perimeter.

Not run in R13
--------------

On ``flow7c``: the top's DRC, LVS, function, power and grid checks, the
scan and reset simulations. These ran in the release run R14.
