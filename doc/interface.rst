Charlock-RCH interface
======================

This is what you see at the ports and in the registers of ``rch_top`` and
``rch_bank``, with the cycle of every effect. The function behind it is in
the specification. Edges are rising edges of ``clk_core``, numbered as the
specification's timing conventions describe.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Function
   * - ``clk_core``
     - input
     - south
     - the only clock, 115 MHz, 25 MHz in scan shift
   * - ``rst_n``
     - input
     - west
     - asynchronous reset, active low
   * - ``pkt_in_valid``, ``pkt_in_data[7:0]``
     - input
     - west
     - command stream
   * - ``pkt_in_ready``
     - output
     - west
     - command stream ready
   * - ``pkt_out_valid``, ``pkt_out_data[7:0]``
     - output
     - west
     - status stream
   * - ``pkt_out_ready``
     - input
     - west
     - status stream ready
   * - ``tlm_phase[39:0]``
     - output
     - east
     - code-phase timestamp, chip count in bits 39:22 and code NCO phase bits 31:10 in bits 21:0
   * - ``tlm_epoch``
     - output
     - east
     - one-cycle strobe at each code epoch
   * - ``scan_en``, ``test_mode``
     - input
     - west
     - test controls, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - input, output
     - west
     - scan chains (outputs tied low before scan insertion)
   * - ``ana_if_p``, ``ana_if_n``
     - input
     - south
     - analog IF input, straight to the converter
   * - ``ana_dac_p``, ``ana_dac_n``
     - output
     - south
     - analog DAC output, straight from the converter

Streams
-------

Both streams are 8-bit valid/ready streams. A byte moves at an edge where
valid and ready are both high. The sender holds valid and the byte until
then. Within a status packet ``pkt_out_valid`` stays high from the first
byte to the last.

``pkt_in_ready`` is low while ``rst_n`` is low and until every part of the
design has left reset. It rises at the sixth rising edge after ``rst_n``
rises (``test_mode`` 0). It is also low from the edge that accepts the last
byte of a read until the edge at which the response's first byte is offered
on the status stream, and is high again from that edge. It is high at every
other time, so a command processor that sends no read
can send a byte every cycle. On an idle status stream the response's first
byte is offered within 4 edges of the read's last byte.

Command packets
  .. list-table::
     :header-rows: 1

     * - Packet
       - Bytes
       - Effect
     * - Write
       - ``0x01``, address, data bits 7:0, 15:8, 23:16, 31:24
       - writes the register, no response
     * - Read
       - ``0x02``, address
       - one read response
     * - Any other first byte
       - that byte alone
       - dropped, ``STATUS.BAD_OPCODE`` set

Status packets
  .. list-table::
     :header-rows: 1

     * - Packet
       - Bytes
     * - Read response
       - ``0x82``, address, data bits 7:0, 15:8, 23:16, 31:24
     * - Search result
       - ``0xA0``, then the 103 bytes below

  The search result carries, in order, the window start chip (3 bytes, least
  significant first, 18 bits), the fill start of the first dwell's block (3
  bytes, chip count in bits 17:0 and the half-chip bit in bit 23), the dwell
  count (1 byte), then for bank 0 to 3 and, within a bank, for entry 0 (the
  highest energy) to 3, the energy (4 bytes, least significant first) and the
  phase index (2 bytes, 11 bits). That makes 104 bytes in all.

  A search done at edge D (where ``RESULT_WAITING`` rises) offers its
  result's first byte from edge D + 1 when the status stream is free.

Order on the status stream
  Packets never interleave. A read response and a search result that both
  become ready in one cycle go out response first. Otherwise each packet
  waits for the one being sent. A packet that waits is offered at the edge
  after the last byte of the packet before it. Read responses keep the order
  of their reads.

Register effects
----------------

A write whose last byte is accepted at edge a changes the register at edge
a + 1, and every action that it starts (a front end start, a search start, a
tracking arm, a change of a live NCO word) takes effect at edge a + 2. A read
whose last byte is accepted at edge a returns the register's value after
edge a + 2. Writes to read-only addresses and to unused addresses are
ignored. Reads of unused addresses and of write-only registers return 0.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x52434806``
     - bits 31:8 ``0x524348``, bits 7:0 layout revision (see below)
   * - ``0x01``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``, bit 1 ``TRACK``
   * - ``0x02``
     - ``STATUS``
     - RO, W1C
     - 0
     - see below
   * - ``0x03``
     - ``CAR_FREQ``
     - RW
     - 0
     - carrier frequency word; a read gives the live word
   * - ``0x04``
     - ``IF_WORD``
     - RW
     - 0
     - carrier word of the IF without Doppler
   * - ``0x05``
     - ``CODE_RATE``
     - RW
     - ``0x06DBD0A6``
     - nominal code rate word
   * - ``0x06``
     - ``FE_SHIFT``
     - RW
     - 3
     - bits 3:0, quantizer shift
   * - ``0x07``
     - ``SRCH_CHIP``
     - RW
     - 0
     - bits 17:0, window start chip of the next search
   * - ``0x08``
     - ``SRCH_G1``
     - RW
     - ``0x3FFFF``
     - bits 17:0, first generator's state at the window start
   * - ``0x09``
     - ``SRCH_G2``
     - RW
     - ``0x155D3``
     - bits 17:0, second generator's state at the window start
   * - ``0x0A``
     - ``SRCH_START``
     - WO
     - 
     - bits 3:0, dwell count; a write starts a search
   * - ``0x0B``
     - ``TRK_AT``
     - RW
     - 0
     - bits 17:0, chip count at which the tracking load fires
   * - ``0x0C``
     - ``TRK_CHIP``
     - RW
     - 0
     - bits 17:0, chip count that the load sets
   * - ``0x0D``
     - ``TRK_G1``
     - RW
     - ``0x3FFFF``
     - bits 17:0, first generator's state that the load sets
   * - ``0x0E``
     - ``TRK_G2``
     - RW
     - ``0x155D3``
     - bits 17:0, second generator's state that the load sets
   * - ``0x0F``
     - ``TRK_PHASE``
     - RW
     - 0
     - code NCO phase that the load sets
   * - ``0x10``
     - ``TRK_ARM``
     - WO
     - 
     - a write arms the tracking load
   * - ``0x11``
     - ``TRK_CFG``
     - RW
     - ``0x08C60400``
     - bits 15:0 ``INTERVAL`` (dumps, 16 or more; smaller values are stored, and the loop is then undefined), 19:16 ``K1``, 23:20 ``K2``, 27:24 ``K3``. Each dump is counted against ``INTERVAL`` as it stands after edge E + 2, where E is the edge at which the code NCO leaves the dump's half chip, and an interval that then holds that many dumps or more ends with that dump.
   * - ``0x12``
     - ``AID_RATIO``
     - RW
     - 0
     - bits 15:0, signed carrier aid ratio, scaled by 2^20
   * - ``0x13``
     - ``CODE_NOW``
     - RO
     - 0
     - bits 17:0 code NCO chip count, bit 18 half-chip bit
   * - ``0x14``
     - ``CODE_LIVE``
     - RO
     - ``0x06DBD0A6``
     - live code rate word
   * - ``0x15``
     - ``TRK_PROMPT``
     - RO
     - 0
     - bits 15:0 IP and 31:16 QP of the last interval, each saturated to 16 bits
   * - ``0x16``
     - ``OVERRUNS``
     - RO, write clears
     - 0
     - bits 15:0, blocks dropped, saturating
   * - ``0x17``
     - ``DAC_AMP``
     - RW
     - 400
     - bits 8:0, DAC amplitude A
   * - ``0x18``
     - ``DWELL_CYCLES``
     - RO
     - 0
     - bits 15:0, cycles of the last dwell, from its swap edge to the edge at which the sequencer saw every bank idle after the last replay, wrapping above 65,535

Register bits outside the fields read as 0 and are ignored on write.

``ID`` layout revision
  Bits 7:0 of ``ID`` give the layout revision, so that software can tell
  one set of masks from another, a metal-only change from the layers that
  it was made on included. The revision is fixed when the design is built,
  by the Verilog define ``RCH_LAYOUT_REVISION``, and is 6 when the define
  is not given. The reset value in the table is that of the RTL, which is
  release 1.6's. A new set of masks takes a revision that no earlier
  layout has used.

  .. list-table::
     :header-rows: 1

     * - Layers
       - Revision
       - ``ID``
     * - Base layers of release 1.3, and every earlier release
       - 1
       - ``0x52434801``
     * - Release 1.3 after its metal-only change
       - 2
       - ``0x52434802``
     * - Release 1.4, every mask new
       - 3
       - ``0x52434803``
     * - Trial of the metal-only stage on release 1.4, not released
       - 4
       - ``0x52434804``
     * - Release 1.5, every mask new
       - 5
       - ``0x52434805``
     * - Release 1.6, every mask new (release 1.5 with antenna diodes and TopMetal2 spacing)
       - 6
       - ``0x52434806``

``STATUS`` bits
  .. list-table::
     :header-rows: 1

     * - Bit
       - Name
       - Meaning
     * - 0
       - ``SEARCHING``
       - a search runs, from the edge after its first dwell's swap edge until the search is done
     * - 1
       - ``START_WAITING``
       - a start has been taken, until the edge after its first dwell's swap edge
     * - 2
       - ``RESULT_WAITING``
       - a search is done and its result packet has not been sent to its last byte
     * - 3
       - ``CHIP_REJECTED``
       - sticky, a chip value above 261,887 was written and ignored
     * - 4
       - ``START_IGNORED``
       - sticky, a search start with a dwell count of 0, or a start while one was already waiting, was ignored
     * - 5
       - ``BAD_OPCODE``
       - sticky, a command packet began with an unknown byte, set at the edge after the edge that accepts the byte
     * - 6
       - ``TRK_ARMED``
       - the tracking load is armed

  Writing 1 to a sticky bit clears it. A sticky bit that is set by an event
  at the same edge as the clearing write stays set.

Chip values
  A write whose bits 17:0 hold a value above 261,887 to ``SRCH_CHIP``,
  ``TRK_AT`` or ``TRK_CHIP`` leaves the register unchanged and sets
  ``STATUS.CHIP_REJECTED``. A write of exactly 261,887 is accepted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A search parameter (``SRCH_CHIP``, ``SRCH_G1``, ``SRCH_G2``) is written during a search
     - The running search is unaffected, since the sequencer copied the values at its start. The next start uses the new values.
   * - ``SRCH_START`` while a search runs or a result waits
     - The start waits (``START_WAITING``) and begins at the first swap after the result packet has been sent.
   * - ``SRCH_START`` while a start is already waiting, including a start on an idle sequencer that waits for its first swap
     - Ignored, ``START_IGNORED`` set.
   * - The status stream is stalled when a search ends
     - The result and its reference stay unchanged until the packet has been sent. No later search starts its first dwell before then.
   * - A read response and a search result ready in one cycle
     - The response goes first.
   * - ``TRK_ARM`` while armed
     - Stays armed, with the register values held before the firing edge. A ``TRK_ARM`` that takes effect at the firing edge takes no part in that firing and leaves the load armed after it.
   * - A tracking load register is written while armed
     - The load takes the register values held before the firing edge, so a register that a write changes at the firing edge (a + 1) keeps its old value for that load.
   * - ``CAR_FREQ`` written while a loop update is in its pipeline
     - A write that takes effect from E + 5 to E + 15 is overwritten at E + 16 by the loop's value. A write that takes effect at E + 16 wins, and the aid still uses the loop's new frequency. The carrier phase step applies in both cases. A write that takes effect at E + 4 or earlier is the live frequency that the update adds to.
   * - ``CTRL.TRACK`` cleared while a loop update is in its pipeline
     - ``TRACK`` is read after edge E + 15. If it is clear there, the whole update is dropped.
   * - ``CTRL.TRACK`` cleared
     - aid and dll return to zero at edge a + 2. The live carrier frequency keeps its value.
   * - ``CTRL.RUN`` written 1 while already 1
     - No effect. Only a change from 0 to 1 starts the front end.
   * - ``CTRL.RUN`` cleared while the front end runs
     - Samples up to x[a] are kept, and the half chip in progress is dropped without a dump. Dumps already finished are still processed. A loop update already in its pipeline still changes the frequency, aid and dll, but its phase step is skipped while the NCOs hold. A start at the edge at which an update applies (E + 16) sets the carrier phase to 0 without the step. The frequency, aid and dll still change.
   * - ``CTRL.RUN`` cleared during a search
     - Fills stop. The sequencer finishes a dwell in progress and then waits for the next swap, which comes after ``RUN`` is set again.
   * - A fill ends during a dwell
     - The block is dropped and counted in ``OVERRUNS``, and the same store fills again.
   * - Replica store write and read
     - Never meet. Writes come only during a window load, reads only during replays, and the sequencer never overlaps them.
   * - Energy store read and write
     - Alternate cycles of the dump, one read and one write for each lane.
   * - A command byte during reset
     - Not accepted, since ``pkt_in_ready`` is low. A packet cut by reset is abandoned on both streams.
   * - ``OVERRUNS`` written at the edge that counts an overrun
     - The count becomes 1.

Telemetry and DAC
-----------------

``tlm_phase``, ``tlm_epoch`` and the converter's ``dac_data`` show the code
NCO state after edge e at edge e + 5, as the specification's downlink
regenerator section states. The east-edge outputs are registered and change
only at rising edges.

Bank ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk_core``, ``rst_n``
     - input
     - clock and reset (the top's registered copy)
   * - ``bcast_valid``, ``bcast_first``, ``bcast_last``, ``bcast_sample[7:0]``
     - input
     - sample broadcast, one sample a cycle during a replay
   * - ``rep_wr_en``, ``rep_wr_addr[7:0]``, ``rep_wr_data[15:0]``
     - input
     - replica store write during a window load
   * - ``ctl_bank_id[1:0]``
     - input
     - bank number, tied at the top
   * - ``ctl_dwell_start``
     - input
     - one-cycle pulse after a window load and before the dwell's first replay
   * - ``ctl_dwell_first``, ``ctl_dwell_last``
     - input
     - levels, valid with ``ctl_dwell_start`` and held through the dwell
   * - ``res_sel[3:0]``
     - input
     - result word select
   * - ``res_busy``
     - output
     - high from the bank's taking ``bcast_first`` to the replay's last energy write and best-four insertion
   * - ``res_data[15:0]``
     - output
     - result word
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - test controls and scan chains

Every bank input and output is registered at the bank boundary. The
sequencer pulses ``ctl_dwell_start`` at least 8 cycles before the dwell's
first ``bcast_first``, and after the window load's last write. On
``ctl_dwell_start`` the bank restarts its replay count at 0, and with
``ctl_dwell_last`` it clears its best four.

``res_data`` shows, two edges after ``res_sel`` changes at the bank's port,
the word that ``res_sel`` selects. Bits 3:2 give the entry (0 is the highest
energy) and bits 1:0 the part: 0 energy bits 15:0, 1 energy bits 31:16, 2 the
phase index in bits 10:0, and 3 zero.
