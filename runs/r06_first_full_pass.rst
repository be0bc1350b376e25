R06 First full pass
===================

Both levels ran from their sources through scan insertion, the clock tree,
routing, fill and GDS, and ``signoff run`` ran whole on each (8 threads for
the flow). The bank is from commit ``c5552fc``. The top is from the same
commit, with the GDS streaming settings of commit ``9138461``, on the bank of
an earlier run of the same day whose outline and pins are the same. These
databases are the ones under ``build/flow`` of that session.

Bank
----

The bank routed with no router violation and no DRC marker, and sign-off
passed every check but timing. Its figures:

.. code-block:: text

   placed_cells=25621 utilisation_pct=62.66 wire_length_um=873198 drc_violations=0
   setup_slack_ns=-0.284 hold_slack_ns=-0.116 clock_latency_ns=1.824 clock_skew_ns=0.139
   power_mw=8.72 ir_drop_pct=0.046
   setup/func/slow  -0.28447 ns  rep_wr_data[5] to in_rep_data[5]$_DFF_P_/D; 7 of 4614 endpoints
   hold/func/fast   -0.11561 ns  scan_in[0] to u_dump/square[21]$_DFF_P_/SCD; 13 of 4614 endpoints
   recovery/capture/slow  -0.025 ns  rst_n to u_lanes/g_lane[2].next_q[1]/RESET_B
   removal/capture/fast   -0.004 ns  rst_n to u_taps/base[3]/RESET_B

A hold margin of 0.2 ns in this run put so many delay cells on the inputs,
which take 2.1 ns of hold debt, that seven of them missed setup. The margin
went back to 0.05 ns, and the flow's own constraints give the reset 0.2 ns
more hold debt than sign-off does, which is where the margin was needed.

The bank's gate-level simulation in the run before this one failed three
tests: after power-up, ``TRK_PROMPT`` read ``5c`` where 0 was expected. The
failure was in the top's RTL around the bank. A reset that is low from time
zero gives no falling edge, so registers behind a closed clock gate kept
their random start. The top's gates now open during reset, as the bank's
always did, and all 16 gate-level runs pass (8 tests on the synthesized and on the final netlist).

Top
---

The first detailed route of the top stopped with ``Design has unrouted
nets``: the analog ports lay half outside the die on the converter's pins.
They are now special wires over the pins. The second route finished with no
router violation. Sign-off then found:

.. code-block:: text

   setup/func/slow  -2.9834 ns  u_codegen/u_window/rep_wr_addr[1]$_DFFE_PN0P_/Q to u_bank1/rep_wr_addr[1]; 165 of 5505
   capacitance      1221 fF (at most 300) at u_codegen/u_window/rep_wr_addr[1]$_DFFE_PN0P_/Q; 47 pins over
   hold/func/fast   -0.27719 ns  bank_res_data_q[8]$_DFF_P_/Q to bank_res_data_q[9]$_DFF_P_/SCD
   recovery/capture/slow  -0.22939 ns  rst_n to u_tracking/u_correlators/prompt[17]/RESET_B
   clock slew       968 ps (at most 150) at bank_res_data_q[20]$_DFF_P_/CLK; 27 pins over
   parasitics       ana_dac_n, ana_dac_p, ana_if_n, ana_if_p have no parasitics
   drc              3072 of '3.1 metal1_pin_Offgrid' at (2182.34, 1919.46) in rch_top and 3071 more

The DRC run alone took 4,711 s. The three markers it names lie inside ``u_bank3``, which is
mirrored, and have not been explained yet. The bank's own GDS passes the
same rules.

The flat timing and clock scripts on the same databases gave:

.. code-block:: text

   top        2606 registers: earliest  2.738 ns, latest  3.464 ns, mean  2.957 ns, limit 3.0 ns
   u_bank0    2271 registers: earliest  3.081 ns, latest  3.217 ns, mean  3.171 ns, limit 5.1 ns
   FAIL u_frontend/u_store0/u_macro: its clock arrives 0.133 ns after its earliest capture register's
   broadcast: every bank takes each sample 3 cycles after its read (limit 4)
   code epoch: the DAC pins show the epoch 5 cycles after the NCO, on every path, as tlm_epoch does (limit 6)

Causes and fixes, all in commit ``9138461``:

- The top's tree balanced its registers with the latency inside the banks
  and put 1.3 ns of delay buffers ahead of them. It now balances with the
  banks' clock pins (``-no_insertion_delay``), as the floorplan's budgets
  assume.
- Each memory was clocked up to 0.13 ns after its capture registers. The
  hook after the tree now moves each memory's clock pin two buffers up.
- The bank buses to the north banks left placement under the capacitance
  limit and routed at up to 1.2 pF. Nets over 800 um are now buffered.
- Registers in the channel between the bank rows sat on clock leaves with
  up to 0.97 ns of slew. The channel now holds no cells.
- ``scan_out`` had the west edge's 4.3 ns outside shift, which its path from
  a north bank's last flop cannot meet, and which nothing samples. It now
  has the whole period there.

Not fixed: the analog nets' missing parasitics, and 33 registers of the
window generator that sign-off's RTL comparison cannot match by name (they
are merged into a ROM's read port by synthesis, and come out as
``u_codegen.u_window._2105_`` and the like). Both are listed in
``signoff/pending``.
