R07 Second full pass
====================

The fixes of R06 ran through both levels again: the bank from commit
``ec12808`` (its output load, the clock tree balanced with its memories'
latency, the memories' clocks moved earlier, the hold cells after the
tree), and the top from commit ``e19070b`` on that bank (root buffers 200 um
apart, balance at the banks' clock pins, nets over 800 um buffered, no cells
in the channel between the bank rows, 39.90 um between the rows). These are
the databases under ``build/flow4`` of that session. ``signoff run`` ran
whole on the bank; on the top its DRC had not finished when this record was
written, and ``signoff/pending`` says which figures come from where.

Bank
----

Every check passes except timing. Setup misses are down to recovery on the
reset, and the hold misses are at the fast corner.

.. code-block:: text

   placed_cells=24398 utilisation_pct=59.73 wire_length_um=842000 drc_violations=0 router_violations=0
   clock_latency_ns=1.787 clock_skew_ns=0.194 port_skew_ns=0.165 power_mw=8.57 ir_drop_pct=0.034
   removal/func/fast      -0.47819 ns  rst_n to u_reset/stage$_DFF_PN0_/RESET_B; 1 of 1810
   hold/func/fast         -0.17297 ns  bcast_sample[2] to in_sample[2]$_DFF_P_/D; 18 of 4614
   recovery/capture/slow  -0.057908 ns rst_n to u_lanes/g_lane[22].next_i[6]$_DFF_PN0_/RESET_B; 33 of 1810
   capacitance            65.17 fF (at most 64) at u_energy/u_macro/A_DOUT[27]

The delay cells after the tree left out reset pins, so the reset stage's
removal was not repaired. The estimate after the tree also read the inputs'
hold up to 0.17 ns better than sign-off's extraction.

Top
---

.. code-block:: text

   setup/func/slow        -1.1677 ns   u_bank3/res_data[8] to bank_res_data_q[8]$_DFF_P_/D; 94 of 5505
   hold/func/fast         -0.02337 ns  u_frontend/u_mix/dump_i[2]$_DFFE_PN0P_/Q to u_tracking/u_correlators/latch_il[2]$_DFF_PN0_/D
   recovery/capture/slow  -0.14425 ns  rst_n to u_tracking/u_correlators/dump_count[4]$_DFFE_PN0P_/RESET_B; 3 of 2178
   capacitance            935.6 fF (at most 300) at u_codegen/u_window/rep_wr_data[14]$_DFFE_PN0P_/Q; 7 pins over
   slew                   6.655 ns (at most 2.507) at wire3152/A; 98 pins over
   port_skew              0.8616 ns (at most 0.5) at u_tracking/u_correlators/latch_il[21]$_DFF_PN0_/CLK

The clock report passes at both corners:

.. code-block:: text

   top        2606 registers: earliest  1.521 ns, latest  2.943 ns, mean  2.023 ns, limit 3.0 ns
   u_bank2    2271 registers: earliest  3.633 ns, latest  3.821 ns, mean  3.795 ns, limit 5.1 ns
   u_bank2 into     47 top registers: skew  1.996 to  2.152 ns
   ADC capture    8 registers from  1.646 to  1.712 ns, offset from u_conv/clk -0.050 to  0.016 ns
   PASS clock report slow; PASS clock report fast

Flat timing fails in func and capture at the slow corner (setup -1.747 ns
and -1.993 ns) and on hold at both corners. The converter interface meets
(``adc_data`` setup +1.595 ns, ``dac_data`` setup +0.956 ns, hold +0.155 ns
or more), the broadcast takes 3 cycles in every bank and the code epoch 5
cycles on every path.

Cause of the largest misses
---------------------------

The net ``rep_wr_data[14]`` has its pins within 160 um of each other, at
the mouth of the central channel, yet it was routed with 1.44 mm of Metal2,
1.38 mm of Metal3 and 0.89 mm of Metal5 (0.82 pF in the flow's SPEF). Its
route runs up the top's west strap margin and east along y = 1183 um, which
lies inside ``u_bank0``'s outline but above its core. The bank's abstract
obstructs only its core on Metal1 to Metal4, so the router used the banks'
margins as channels around the crowded mouth. The driver then sees the
whole detour, and both the bank buses' setup (-1.75 ns flat) and the
results' setup (-1.17 ns) follow from it. The next pass obstructs the whole
bank outline in the abstract and spreads the bank pins along more of the
edge.

The flat sessions measure port budgets from the mean clock arrival over all
registers of the chip, banks included, which lies over 1 ns later than the
top's own mean (2.02 ns). Port paths therefore read worse there than in the
top's sign-off: ``pkt_out_data[0]`` misses hold by 0.806 ns flat and meets it
at the top. This reading of the difference has not been checked path by
path.
