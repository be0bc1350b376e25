R18 Trial of both levels with spare cells
=========================================

Spare cells are the base of a later metal-only change: gates in the base
layers that a fix can wire up in metal and vias alone. This trial took both
levels through the whole flow and sign-off with spare groups inserted after
global placement (``flow/spare_cells.tcl``, as the floorplan document's
Spare cells section describes). The run's commit inserted spares always,
as ``RCH_SPARES=1`` does now. It is not a release and wrote no record into
the repository.

``make signoff RECORD=1`` ran on a clean clone of commit ``523718c`` from
2026-12-24T23:43:13Z. It stopped at the top's ECO stage, which refused the
top's SPEF with "leaves 475 of 20771 nets unannotated": the spare cells'
open outputs were counted as drivers without parasitics. With that count
fixed (commit ``b270ac0``, open outputs left out, as flat timing already
did) the run was resumed in the same build from the ECO stage and ended at
2026-12-25T01:37:06Z with three steps failed. This is not a clean run: only
the ECO stage and what follows ran on the fix.

Insertion
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares (tie cells)
     - Share of the final cells
     - Farthest cell from a group, final
   * - ``rch_bank``
     - 34, mean spacing 137.9 um
     - 340 (170)
     - 1.40% of 24,215
     - 114.7 um
   * - ``rch_top``
     - 32, mean spacing 172.1 um
     - 320 (160)
     - 1.55% of 20,607
     - 317.0 um (``delaybuf_82_clk_core``, at the die's south edge)

Each group holds two ``sg13g2_sdfrbpq_1``, and one each of ``inv_2``,
``buf_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``
and ``mux2_1``, with every input tied low and every output open.

Results
-------

.. code-block:: text

   SIGNOFF PASS rch_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   FAIL  slack        61 of 63 items passed, 100 s
           fail setup/func/slow_1p08V_125C: -0.094721 ns (at least 0), u_frontend/u_mix/dump_i[1]$_DFFE_PN0P_/Q to u_tracking/u_correlators/sum[184]$_DFF_PN0_/D; 1 of 5443 endpoints miss, by 0.09472 ns in all
   FAIL  lvs          10 of 11 items passed, 505 s
           fail shorts: 1 shorts: u_codegen/u_window/_0670_ [u_codegen/u_window/_1188_/Y (219.60, 289.17)] with u_codegen/u_window/_0671_ [u_codegen/u_window/_1189_/Y (204.48, 338.31)]
   SIGNOFF FAIL rch_top (not signed off): 29 passed; failed: lvs, slack; not applicable: frozen, faults, record

The bank passes with spares: setup +0.102 ns, hold +0.047 ns. The reset
simulation of both netlists, the scan shift (the spare flip-flops on no
chain), the layout checks and the clock report pass. The top fails in
three places:

- setup: the ECO's second round ended at -0.095 ns at the slow corner on
  the correlator's adder, the same path that closes at +0.273 ns without
  spares;
- LVS: one short between two nets of the window generator, which the
  router's own check did not report;
- the spare check: a clock buffer placed after the spares at the south
  edge lies 317 um from the nearest group, where the target is 150 um.

None of these is fixed here. The next trial needs the top's timing closed
with spares in place, the short traced, and the groups placed with the
clock tree's and the repairs' cells counted.
