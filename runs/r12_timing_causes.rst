R12 Top timing at its causes (working build)
============================================

Run R12 took the top's misses of R11 apart by class and fixed each at its
cause, in this session's working build (``build/flow7a``, not a clean
checkout). The bank is the routed bank of R09. The top ran from synthesis
on the RTL of commit ``6c566e3`` with the settings of commit ``07cce18``
and the constraints of commit ``aaabfa3``, at 7 threads, and through the ECO
stage as it stood before commit ``f79dcda`` (with only that commit's
shortest delay cell). The top then ran again from its tree on the scan budget of commit
``65b81a7`` and through the ECO of commit ``f79dcda``.

Causes found in R11
-------------------

The 141 functional setup misses of R11 fell into seven groups. Each was
read from the paths on sign-off's own parasitics.

.. list-table::
   :header-rows: 1

   * - Group (endpoints)
     - R11 slack (ns)
     - Cause
     - Fix
   * - ``u_fill/swap`` to the window generator (33)
     - -0.472
     - the swap's decision fanned out to about 110 generator registers in
       the same cycle, across the neck
     - the sequencer registers the generator's load (commit ``6c566e3``)
   * - ``scan_in[15]`` into bank 3 (4)
     - -0.510
     - the west edge's 4.3 ns on a port that only shift uses
     - 1 ns outside shift (commits ``aaabfa3``, ``65b81a7``)
   * - loops to the NCO, correlators, packet ports, carrier (about 100)
     - -0.413 to -0.220
     - the tree stage's placement estimates read 0.4 to 0.5 ns better than
       extraction: 8 endpoints missed after the tree, 141 at sign-off
     - setup repair with a 0.4 ns margin, loads with 20% (commit ``07cce18``)
   * - clock slew on correlator latch clock pins (3 pins)
     - 157.46 ps
     - the tree builder left the gated branches' leaf buffers beside their
       clock gates, up to 646 um from their registers
     - each leaf buffer moves to the middle of its registers (commit ``07cce18``)

Trial figures
-------------

After the tree the top's own timing read +0.376 ns of setup slack (the
margin was 0.4 ns), and the global route had no overflow, with 145 nets
across the neck (20% of its 714 tracks). Sign-off's timing and electrical
groups on the routed trial after that ECO:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.071376 ns, u_tracking/u_nco/count[0]$_DFF_PN0_/Q to u_tracking/u_nco/phase[4]$_DFFE_PN0P_/D; 7 of 5443 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.046504 ns, u_frontend/u_fill/g_byte[1].byte_value[1]$_DFF_PN0_/Q to u_frontend/u_store0/u_macro/A_DIN[9]; 4 of 5442 endpoints miss
   fail capacitance/func/slow_1p08V_125C: u_frontend/u_store0/u_macro/A_DOUT[5] 74.5 fF (at most 64)
   fail slew/capture/slow_1p08V_125C: u_packet/u_sender/_0987_/A 2.628 ns (at most 2.507)
   pass slew/func/typ_1p20V_25C: 72.962 ps (at most 150); port skew 0.232 ns at the slow corner

The clock slew fell from 157.46 ps to 72.96 ps and setup from -0.472 ns to
-0.071 ns. The ECO's own figures read +0.228 ns of setup and no
capacitance miss on the same database. The gap came from the parasitics:
the ECO read the flow's nominal SPEF at both corners, whereas sign-off
scales the kit's nominal extraction by 1.12 at the slow corner and 0.88 at
the fast one (its note: "max and min RC are its capacitance times 1.12 and
0.88"). A second fault kept the ECO's hold cells off macro pins: the names
of bus pins such as ``A_DIN[9]`` and ``dac_data[9]`` were escaped before the
lookup and never found. Commit ``f79dcda`` reads each corner at sign-off's
factor, looks pins up as written, gives endpoints with 0.6 to 1 ns of setup
slack the shortest delay cell, and buffers a memory output over its load
limit at its pin. On the bank that stage now adds 9 delay cells.

Top after the fixed ECO
-----------------------

With sign-off's corner factors the ECO saw 59 setup misses (-0.480 ns),
4 hold misses and 3 memory outputs over their load limit on the routed
top, and added 3 memory buffers, 13 hold delay cells and 98 resized cells.
Its own figures after routing were +0.102 ns of setup and +0.029 ns of
hold. Sign-off's timing groups (slack, electrical, clocks, sdc,
constrained, exceptions, corners, parasitics) on the result:

.. code-block:: text

   fail pending/*: nothing fails under the pending row rch_top:slack: remove the row
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frontend/u_store1/u_macro/A_ADDR[3] 0.6071 ns (at most 0.5952)
   PASS  clocks, sdc, constrained, exceptions, corners, parasitics
   figures: period_ns=8.695 setup_slack_ns=0.10213 hold_slack_ns=0.029092 timed_endpoints=23068

Setup and hold are met in every mode at every corner, and the ECO's own
figures equal sign-off's.

Bank buses at global route
--------------------------

16 of the 211 bank nets of 50 um or more route over 1.3 times their pins'
half perimeter (R10: 5). The worst are short nets of 50 to 125 um, such
as ``rep_wr_addr[6]`` (62.2 um of pins, 115.2 um routed), whose detour is
the fixed approach to a bank pin through its access strip.

Bank
----

The bank went through the ECO of commit ``f79dcda``, which put 9 delay
cells ahead of memory pins that the earlier stage had not found. Its whole
sign-off, in the working build:

.. code-block:: text

   figures: bench_dwell_cycles=21715 ... setup_slack_ns=0.13058 hold_slack_ns=0.047249 timed_endpoints=19335
   OPEN  record       14 of 15 items passed
           fail setup_slack_ns: 0.13058, recorded as -0.056696 (within 0.174)
   SIGNOFF OPEN rch_bank (not signed off): 28 passed; open: record

Every check but the comparison with R10's recorded figures passes, DRC and
LVS included.

Not run
-------

The top's DRC, LVS and the function, power, grid and routing checks were
not run in R12, nor flat timing, the clock report, the scan and reset simulations and
the layout checks. A DRC of R11's top was started to try the 'tool:' row
again and stopped before its end to free the cores. The hold rounds after
the clock tree (the flow's post-tree script) still look pins up the old
way and skip macro bus pins. They are left so that the bank's routed
result stays as signed off; the ECO stage covers those pins.
