R01 Bank synthesis at 64 lanes and the lane count
=================================================

The first synthesis of ``rch_bank`` ran the flow's Yosys step (hierarchical,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, slow corner) on the full RTL at
the planned 64 lanes, at commit ``f984f60``.

.. code-block:: text

       +----------Count including submodules.
       |        +-Area including submodules.
   25735 4.53E+05 rch_bank
    1872 2.34E+04 rch_bank_best$rch_bank.u_best
    1973    3E+04 rch_bank_dump$rch_bank.u_dump
   20612  2.7E+05 rch_bank_lanes$rch_bank.u_lanes
    1107  1.7E+04 rch_bank_replica$rch_bank.u_taps

The lane array holds almost all of the bank, about 322 cells a lane, of
which 32 are the accumulator flops and most of the rest the two 16-bit
add/subtract paths and the dump shift. The count was 51% above the plan's
17,000. The lane count was therefore set to 48, the lowest that the
architecture accepts, and the same step then gave the figures below
(commit ``5a60570``). No function was cut and nothing was added.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Bank cells
     - Lane array
     - Phases per dwell
     - Dwell (cycles)
   * - 64
     - 25,735
     - 20,612
     - 2,048
     - 17,654
   * - 48
     - 21,670
     - 16,506
     - 1,920
     - 21,714

At 48 lanes the bank is still about 27% above its estimate. This is
recorded in the specification and the README. The dwell figures are the
bench's ``FIGURE dwell_cycles`` at each lane count.
