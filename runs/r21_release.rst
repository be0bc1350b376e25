R21 Release run 1.3: the base with spare cells and the metal-only change
========================================================================

``make signoff RECORD=1`` ran once on a clean clone of commit ``a1d03e8``
with an empty ``build/`` (a link to an empty folder under ``/var/cache``),
with the committed thread counts and ``SIGNOFF_JOBS=8``. It started at
2026-12-25T09:30:03Z, built both levels with spare cells through the timing
ECO stage, which gives the base layers, resynthesised the top at layout
revision 2, wired the patch into the base's spares, and then ran the three
sign-off runs one after the other beside the project's scripts on the bank
and on both tops. It ended at 2026-12-25T11:13:09Z (1 h 43 min) with exit
status 0 and ``signoff: 0 steps failed``. It wrote ``runs/signoff.csv``, which the
commit of release 1.3 carries.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rch_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=3.7479e+05 wire_length_um=8.5334e+05 power_mw=9.7926 period_ns=8.695 setup_slack_ns=0.028078 hold_slack_ns=0.048799 ...

   PASS  lvs          11 of 11 items passed, 418 s
   PASS  drc          3 of 3 items passed, 1039 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rch_top_base: 31 passed; not applicable: frozen, faults, record
   figures: ... synth_cells=16920 cell_area_um2=3.6773e+05 wire_length_um=1.8094e+06 power_mw=75.718 setup_slack_ns=0.047556 hold_slack_ns=0.029236 ...

   PASS  frozen       4 of 4 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          6 of 6 items passed, 520 s
   PASS  lvs          11 of 11 items passed, 520 s
   PASS  drc          3 of 3 items passed, 1173 s
   SIGNOFF PASS rch_top: 32 passed; not applicable: faults, record
   figures: ... synth_cells=16919 cell_area_um2=3.6773e+05 wire_length_um=1.8097e+06 power_mw=75.718 setup_slack_ns=0.047818 hold_slack_ns=0.028863 ...

The record check is not applicable in a run that writes the record. The
base's sign-off (``signoff/rch_top_base.toml``) reads the design at layout
revision 1, the bench included, and judges the top's final database of the
timing ECO stage. The changed top's sign-off reads the RTL at its own
revision 2, takes the resynthesised netlist (16,919 cells, one fewer than
the base's synthesis) for ``equiv``, and holds the layout to the base with
``frozen``: base layers, ports, pin shapes and outline with 0 changes. Its
figures are cells added 1, removed 0, resized 0, moved 0, and nets
rerouted 46. The netlists that ``frozen`` writes list the group's tie-high cell with no
connection in the base and driving a pin after the change, which is the
cell of that count (traced in ``runs/r21_frozen_cell.rst``); no cell was placed. Coverage (99.9% of lines, 99.3% of branches at
the top), mutants (96.7%, 100% in control) and the gate-level bench (every
run from four start states) pass at all three.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares (tie cells)
     - Share of the final cells
     - Farthest cell from a group, final
     - Free rows blocked
   * - ``rch_bank``
     - 37
     - 370 (185)
     - 1.50% of 24,620
     - 116.3 um (``u_lanes/_23785_``)
     - none
   * - ``rch_top`` base
     - 33
     - 330 (165)
     - 1.61% of 20,560
     - 133.1 um (``u_packet/u_sender/byte_index[6]``)
     - 119 boxes, 2.53% of the free rows, no placed cell moved

Base against release 1.2
------------------------

Release 1.2 is run R17, without spare cells. Insertion delay and boundary
skew are the clock report's, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 bank
     - R21 bank
     - R17 top
     - R21 top base
   * - Placed cells
     - 24,580
     - 25,194
     - 20,591
     - 21,149
   * - Cell area
     - 364,700 um2
     - 374,790 um2
     - 359,282 um2
     - 367,728 um2
   * - Setup slack, slow
     - +0.081 ns
     - +0.028 ns
     - +0.273 ns
     - +0.048 ns
   * - Hold slack, fast
     - +0.053 ns
     - +0.049 ns
     - +0.051 ns
     - +0.029 ns
   * - Power, sign-off's workload
     - 9.77 mW
     - 9.79 mW
     - 75.78 mW with the banks
     - 75.72 mW with the banks
   * - Insertion delay, registers
     - 2.559 to 3.064 ns (banks in the top)
     - 2.400 to 2.948 ns (banks in the top)
     - 2.637 to 2.927 ns
     - 2.430 to 2.904 ns
   * - Boundary skew
     - see the top
     - see the top
     - -0.202 to +0.188 ns
     - -0.340 to +0.178 ns
   * - Clock slew, typical
     - 55.2 ps
     - 53.3 ps
     - 77.8 ps
     - 98.0 ps
   * - IR drop
     - 0.038%
     - 0.041%
     - 0.104%
     - 0.104%

The bank's setup slack fell from +0.081 to +0.028 ns and its cells rose by
614, the spares and their ties among them. The top's timing ECO took three
rounds: the first buffered eight heavy nets on failing paths (the fix of
run R19) and added 42 cells in all, and the second and third found nothing
to repair and passed the database through.

The metal-only change
---------------------

The patch script found one changed module, ``u_packet/u_registers``, with
the next state of ``read_data[0]`` and ``read_data[1]`` changed, and mended
both by moving two pins of the base:

.. code-block:: text

   meco_patch: rch_regfile$rch_top.u_packet.u_registers: _3386_/A (sg13g2_nand2_1) takes const const1 in place of _1086_ (0 gates)
   meco_patch: rch_regfile$rch_top.u_packet.u_registers: _3307_/B (sg13g2_nand2_1) takes xor _0811_ in place of _1582_ (1 gates)
   meco_patch: rch_regfile$rch_top.u_packet.u_registers: the patched base equals the new netlist at every output and every register and submodule input (yosys equiv_simple, ...)

``flow/meco.tcl`` wired the XOR2 of group ``g09`` (54.3 um from the centre
of its pins) and the group's tie-high cell, left no gate dead, rerouted the
six changed nets with no routing or antenna violation, and added, moved
and resized no cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the change
   * - setup WNS, slow (flow's report)
     - +0.047 ns
     - +0.048 ns
   * - hold WNS, fast (flow's report)
     - +0.029 ns
     - +0.029 ns
   * - spare cells wired
     - none
     - 1 (``spare_g09_xor2``), and the tie-high cell ``spare_g09_tiehi``
   * - pins moved
     - none
     - 2
   * - gates left dead
     - none
     - 0
   * - nets rerouted by the stage
     - none
     - 6
   * - flat timing, setup (slow) and hold (fast)
     - +0.032 ns, +0.025 ns
     - +0.032 ns, +0.025 ns

``make gds-compare`` found 9 layers that differ, all metal or via (Metal1
to Metal5 and Via1 to Via4, 470 areas in all), and no difference on any
base layer: Activ, GatPoly, Cont, the implants and wells are equal. The
picture below
(``make -f flow.mk meco-image``) shows every routing shape that differs,
coloured by layer. The router also moved wires of nets near the changed
ones, which is why the differences spread beyond the register file.

.. image:: rch_top_meco_change.png

The bench's reset test, built to expect revision 2, fails on the base's
netlists in ``make bench-base-revision``, at the first read of ``ID``:

.. code-block:: text

   BENCH FAIL edge 17: after power-up, read of ID: ID reads 0x52434801 (layout revision 1), expected 0x52434802 (layout revision 2)

Project scripts
---------------

Both tops and the bank pass every project script (``signoff: 0 steps
failed`` in the scripts' log):

.. code-block:: text

   reset-sim        RESET SIM PASS (RTL); reset-sim-gate PASS on the bank with each top
   scan-sim         rch_bank PASS (74 spare flip-flops on no chain), rch_top PASS, for both tops
   layout-checks    PASS: utilization 58.0% (bank) and 39.8% (top) of the free rows, channels at most 39.84 um,
                    VDDA and VSSA 0.864 mA/um against 16 mA/um, bank buses PASS
   spares-check     bank 370 spares, 1.50%, 116.3 um; top base 330, 1.61%, 133.1 um;
                    changed top the same, with spare_g09_xor2 and spare_g09_tiehi checked as wired
   flat-timing      PASS timing, 16 steps, for both tops; base setup +0.032 ns (slow), hold +0.025 ns (fast)
   clock-report     PASS: top registers 2.430 to 2.904 ns, bank registers 2.400 to 2.948 ns,
                    boundary skew -0.340 to +0.178 ns (base)
   gds-compare      PASS gds layers: 9 layers differ, all metal, via or fill
   bench-base-revision  PASS, the read of ID fails on the base netlists


After the run
-------------

After the run, ``make handoff HANDOFF_RUN=R21`` on this build wrote the
hand-off (the changed top with the bank after its timing ECO), and its
check ended ``handoff-check: 0 problems``. ``scripts/pin_table.py`` wrote
the port table again from the changed top's DEF; it equals release 1.2's
(R17) but for the run's name. The release bars (``signoff run ...
--release``, each with its own ``--out``) give ``SIGNOFF PASS rch_bank: 29
passed``; those of both tops had not finished when this record was
written.
``make gds-compare-bad`` on this build ended ``gds-compare-bad: PASS, the
moved 1/0 shape fails the comparison and the moved Metal2 shape passes``.
The other ``-bad`` targets of the new checks were run during development,
not on this build: the spoiled patch fails its proof (``meco-bad``, which
CI also runs), the spare check fails on the changed top without its list
of wired spares, and the base-revision check fails on a top at revision 2
(``bench-base-revision-bad``).
