R21 The cell that frozen counted as added, and the cells of the final netlists
==============================================================================

In the release run R21 the changed top's ``frozen`` check passed with every
base layer unchanged, and yet counted one cell as added. This record traces
that cell in R21's build, which was read and not run again: the check's
items and figures in ``report.json``, the two netlists and cell listings
that the check writes (``start.v``, ``final.v``, ``start.txt``,
``final.txt`` in its folder), and the final netlists and databases of the
base (variant ``eco``) and of the changed top (variant ``meco``).

.. code-block:: text

   frozen  pass  base_layers 0 changes, ports 0 changes, pins 0 changes, outline 0 changes
   figures: cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 46

The added cell
--------------

Both databases hold the same 72,744 instances, each with the same master at
the same place and orientation. The two netlists that ``frozen`` writes name
the same 72,744 instances, and only four of them have other connections
after the change:

.. code-block:: text

   start.v: sg13g2_tiehi spare_g09_tiehi ();
   final.v: sg13g2_tiehi spare_g09_tiehi (.L_HI(spare_g09_tiehi_net));

   spare_g09_xor2               .A, .B tied to spare_g09_low3  ->  .A(u_packet/u_registers/_1582_), .B(_0811_), .X(meco_net_n0)
   u_packet/u_registers/_3307_  .B(_1582_)                     ->  .B(meco_net_n0)
   u_packet/u_registers/_3386_  .A(_1086_)                     ->  .A(spare_g09_tiehi_net)

The cell is ``spare_g09_tiehi``, the tie-high cell of spare group 9 at
(646.08, 249.48) um, which the change uses to tie pin A of ``_3386_`` high.
``flow/spare_cells.tcl`` places one tie-high cell in each group with its
output open, because the groups' spare inputs are tied low and nothing in
the base needs a constant one. With no net on its only signal pin, the
flow's netlist writes it with an empty pin list, as it does the other 32
groups' tie-high cells (33 such cells in the base, 32 after the change).
``frozen`` counts only the cells that a netlist lists with a connection,
fill aside, so it finds 21,123 cells in the base and 21,124 after the
change, and the tie-high cell, connected only after the change, is the one
counted as added. It was
not placed by the change: its place and master are those of the base. The
spare XOR2 that the change uses already had its inputs tied in the base, so
it counts as neither added nor resized.

The cell listings also show 329 clock buffer names, all in the gated trees
of the top's units, whose slashes the changed database keeps without the
escape that the base's has (``clkbuf_0_u_frontend\/u_fill\/byte_clk\[0\]``
against ``clkbuf_0_u_frontend/u_fill/byte_clk\[0\]``). Both netlists write
them as the same Verilog name, and ``base_layers`` finds no change.

The final netlists against the placed cells
-------------------------------------------

``scripts/netlist_cells.py`` compares the placed instances of a final
database with the instances of its netlist, with fill, decap and tap cells,
which have no signal pin, left out of both (``make -f flow.mk
netlist-cells``). On R21's build it finds that the flow's final netlist
leaves out every antenna diode:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Placed cells with a signal pin
     - Cells in the netlist
     - With no connection
     - Placed, not in the netlist
   * - ``rch_top/eco/6_final.v`` (the base)
     - 21,156
     - 21,062
     - 33 (the spare tie-high cells)
     - 94 ``sg13g2_antennanp``
   * - ``rch_top/meco/6_final.v`` (the changed top, handed off)
     - 21,156
     - 21,062
     - 32
     - 94 ``sg13g2_antennanp``
   * - ``rch_bank/eco/6_final.v`` (handed off)
     - 25,196
     - 25,177
     - 37 (the spare tie-high cells)
     - 19 ``sg13g2_antennanp``

.. code-block:: text

   netlist_cells: .../rch_top/eco/6_final.v: 21062 cells, 33 with no connection
   netlist_cells:   placed, not in the netlist: ANTENNA_1 (sg13g2_antennanp)
   netlist_cells: 94 placed cells missing from the netlist, 0 listed cells not placed, 0 with another master
   netlist_cells: FAIL: the netlist and the placed cells differ

The flow writes ``6_final.v`` with every physical-only master removed, and
it counts the antenna cell's type among those, although the diode has a
signal pin on a net. Every other placed cell is listed with its master,
the unconnected tie-high cells included, and the netlist names no cell that
is not placed. The netlist that ``frozen`` writes from the same base
database lists all 21,156 and passes the same comparison. The hand-off of
R21 carries the flow's netlists, so its ``rch_top.v`` and ``rch_bank.v``
lack those 94 and 19 diodes, which its DEF and GDS hold. Sign-off's LVS
writes its own netlist and is not affected.

``make -f flow.mk netlist-cells-bad`` leaves one listed cell out of each
level's netlist and passes only when the check names that cell, which it
did on R21's build (``_109_`` in the bank, ``bank_busy_q[0]$_DFF_PN0_`` at
the top).

Not done
--------

The hand-off's netlists were not written again with the diodes, and the
flow's final step was not changed. The escaped clock buffer names were not
traced to the stage that rewrites them.
