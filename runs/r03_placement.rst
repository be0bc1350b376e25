R03 Both levels through placement
=================================

The flow took the bank and then the top through synthesis, floorplan, power
grid, scan flop replacement, global and detailed placement and a setup
repair after placement, with 8 threads, on commit ``e2913a5``. The top read
the bank's abstract and its timing view written from the placed bank.
``scripts/report_placed_modes.tcl`` then timed each mode on its own
constraints at the slow corner, with placement parasitics, scan flops,
clock gates, 5% derates and 0.26 ns of uncertainty, and ideal clocks.

.. code-block:: text

   placed rch_bank func slow: setup WNS 0.873 ns, TNS 0.000 ns
   placed rch_bank capture slow: setup WNS -0.011 ns, TNS -0.199 ns
   placed rch_bank shift slow: setup WNS 25.594 ns, TNS 0.000 ns
   placed rch_top func slow: setup WNS -0.020 ns, TNS -0.040 ns
   placed rch_top capture slow: setup WNS -0.399 ns, TNS -12.848 ns
   placed rch_top shift slow: setup WNS 25.206 ns, TNS 0.000 ns

Cause and fix
-------------

The first placement of the top, on commit ``667d1f3``, missed setup by 1.374 ns in func. The worst path ran from the
carrier loop's frequency shift setting through a 32-bit barrel shift and a
32-bit add into ``u_tracking/u_loop/doppler``, and timing repair had strung
about 40 ``rebuffer`` cells along it:

.. code-block:: text

   0.378 0.378 v u_tracking/u_loop/shift_freq[0]$_DFF_PN0_/Q
   0.155 1.899 ^ u_tracking/u_loop/rebuffer2366/X
   0.165 3.121 ^ u_tracking/u_loop/rebuffer2479/X
   ...
   0.103 7.026 ^ u_tracking/u_loop/rebuffer2447/X
   -1.374   slack (VIOLATED)

A trial without buffering in the repair (``unbuffer,sizeup,swap``) made the
top worse, -1.513 ns in func and -2.098 ns in capture, so the repair kept its
buffering. The path was fixed in the RTL instead (commit ``e2913a5``): the
shifted discriminator is registered with the loop's other settings one edge
after the latch, so the add starts from registers, and the update still
applies at edge E+16. The bench passed all eight runs on the change.

The remaining capture-mode figure is the reset from the ``rst_n`` port
through the test-mode bypass multiplexers to the bank reset pins, against
the bank's capture budget of 6.0 ns (-0.399 ns at ``u_bank0/rst_n``). The
reset tree is built only with the clock tree, so this is left to the first
full pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - WNS before (ns)
     - WNS after (ns)
   * - rch_top
     - func
     - -1.374
     - -0.020
   * - rch_top
     - capture
     - -1.374
     - -0.399
   * - rch_bank
     - func
     - 0.873
     - 0.873
   * - rch_bank
     - capture
     - -0.011
     - -0.011

Other figures of the run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rch_bank
     - rch_top
   * - Cells after synthesis
     - 21,670
     - 17,100 (banks as black boxes)
   * - Placed cells (buffers)
     - 22,711 (1,812)
     - 18,574 (1,715)
   * - Scan flops
     - 2,270
     - 2,606
   * - Outline
     - 1,112.64 x 756.00 um
     - 2,305.92 x 2,010.96 um
   * - Utilization
     - 55% of the core
     - 85% of the core, banks included
   * - Hold WNS at the fast corner (not yet repaired)
     - -2.015 ns
     - -0.117 ns

The placed-database check (``scripts/check_placed.tcl``) and the floorplan
check passed on both levels. The placed-database check was seen to fail
twice before: on the first CI trial, where 3,624 supply pins of repair cells
had no net (fixed in ``667d1f3``), and on a copy of an earlier placed bank
with both stores moved onto one another. The early sign-off runs passed on the
placed bank and on the top's synthesized netlist. Hold is repaired only
after the clock tree, so the hold figures are not judged here. Global
routing, clock trees and detailed routing were not run.
