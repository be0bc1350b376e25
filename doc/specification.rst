Charlock-RCH specification
==========================

Charlock-RCH is the ranging channel of a near-Earth and lunar spread-spectrum
transponder. It takes 8-bit IF samples from the converter macro at 115 Msps,
removes the carrier, stores two complex 4-bit samples per chip, and searches
1,920 code phases of each stored block in four identical search banks. A
tracking unit then follows the code and the carrier, and a downlink
regenerator sends the tracked code back out through the converter's 10-bit
DAC. The command processor configures the channel and collects its results
over two 8-bit valid/ready streams.

This document gives the function of every unit, the numbers that set the
schedule, and the floorplan and clocking. What you see at the ports and in
the registers, with the cycle of every effect, is in the interface
description. The converter views and the figures they rest on are in the
converter description. The bit-exact reference model in ``model/`` follows
this document.

Design at a glance
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Process
     - IHP SG13G2, slow corner 1.08 V and 125 C for setup
   * - Clock
     - ``clk_core``, 115.0 MHz (8.695 ns), the only clock
   * - Top level
     - ``rch_top``, about 14,000 cells as first estimated (16,895 after synthesis in run R10, banks as black boxes), two 512x32 sample stores, converter macro ``u_conv``
   * - Partition
     - ``rch_bank``, 21,723 cells after synthesis at 48 lanes (run R08, first estimate 17,000), one 256x16 replica store and one 512x32 energy store, placed four times (``u_bank0`` to ``u_bank3``)
   * - Lanes per bank
     - ``LANES`` = 48, set from the cell count of the first synthesis
   * - Code
     - Gold-type, 261,888 chips, about 3.081 Mcps (37.33 cycles a chip)
   * - Block
     - 2,048 complex 4-bit samples at half-chip spacing, 1,024 chips
   * - Phases per dwell
     - 1,920 at 48 lanes

Schedule numbers
----------------

The chip rate follows from the code length and its 85.0 ms period, 261,888
chips / 85.0 ms = 3,081,035 chips/s. At 115 MHz a chip lasts 37.33 cycles and
a half chip 18.67 cycles, so the nominal code rate word is
round(3,081,035 / 115e6 x 2^32) = 115,069,094 (``0x06DBD0A6``). A block of
2,048 half chips takes 38,221 cycles to fill.

Each bank replays the stored block once for each group of ``LANES`` phases.
The lane count was set at the first synthesis of the bank. At 64 lanes the
bank came to 25,735 cells (run R01), of which the lane array took 20,612,
about 322 cells a lane. The lowest accepted count, 48 lanes, is the nearest
to the planned 17,000 cells that the accepted range allows. At 48 lanes the
synthesized bank has 21,723 cells (run R08), and this specification takes
that figure in place of the first estimate of 17,000. The floorplan is
sized from the synthesized bank, and the locked cell ceiling of the bank's
sign-off limits is unchanged.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - At 48 lanes
   * - Replays per dwell ``REPLAYS``
     - floor(512 / LANES)
     - 10
   * - Phases per dwell
     - 4 x LANES x REPLAYS
     - 1,920
   * - Replay length (cycles)
     - 2,048 + 2 x LANES + 14
     - 2,158
   * - Dwell length (cycles)
     - 135 + REPLAYS x (2,048 + 2 x LANES + 14)
     - 21,715

A dwell starts with 135 cycles from the swap to the first replay: one to
take the swap, one to register the generator's load, one to load the
generator, 128 window writes, and the wait that puts ``ctl_dwell_start`` 8
edges ahead of the first sample in the banks. The plan's estimate was 128
cycles. The load is registered because the swap, which comes from the front
end in the neck, reached the generator's registers 0.47 ns after the clock
period in run R11.

A dwell must end well inside the fill of the other buffer, so that normal
operation never drops a block. The bound is 24,000 cycles, which is the
slowest accepted lane count (48 lanes, 21,715 cycles) plus 10%. The
register ``DWELL_CYCLES`` reports the measured length of the last dwell, and
the testbench's workload run prints it as ``FIGURE dwell_cycles N``.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Front end
     - ``rch_frontend``
     - ADC capture, carrier NCO and mixer, integrate and dump, quantizer, sample store fill and swap, replay reader and sample broadcast
   * - Code generator
     - ``rch_codegen``
     - search sequencer, window generator, replica load broadcast, search result header
   * - Tracking unit
     - ``rch_tracking``
     - code NCO, real-time code replica, early, prompt and late correlators, carrier loop, carrier-aided delay-lock loop, tracking load
   * - Downlink regenerator
     - ``rch_regen``
     - DAC sample shaping, DAC output register, code-phase timestamp and epoch strobe
   * - Packets
     - ``rch_packet``
     - command and status streams, register file, result packet assembly from the banks

Shared wrappers, each in its own module, are ``rch_sram_512x32``,
``rch_sram_256x16``, ``rch_clock_gate`` (around ``sg13g2_slgcp_1``) and
``rch_reset_sync``. Only the wrappers name kit cells.

Timing conventions
------------------

Every register of the design changes only at a rising edge of ``clk_core``.
Edges are numbered, and a register's value "after edge e" is the value it
holds in the cycle that follows edge e. A stream transfer happens at the edge
where valid and ready are both high. Where this document says that something
happens at edge e, the register holds the new value after edge e.

Code
----

The code is the XOR of two 18-stage maximal-length sequences ``a1`` and
``a2``, both restarted from fixed seeds at chip 0.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Polynomial
     - Recurrence
     - Seed (state at chip 0)
   * - ``a1``
     - x^18 + x^7 + 1
     - a1[k+18] = a1[k] xor a1[k+7]
     - ``0x3FFFF``
   * - ``a2``
     - x^18 + x^10 + x^7 + x^5 + 1
     - a2[k+18] = a2[k] xor a2[k+5] xor a2[k+7] xor a2[k+10]
     - ``0x155D3``

The state of a generator at chip k is the 18-bit value whose bit i is
a[k+i]. Its chip is bit 0. One step shifts the state right by one and puts
the recurrence's new bit in bit 17. The code chip is c[k] = a1[k] xor a2[k],
and chip value 0 stands for +1 and 1 for -1.

The code has 261,888 chips (chip counts 0 to 261,887). The chip after chip
261,887 is chip 0, and both generators then restart from their seeds, not
from a step. Every chip counter of the design wraps in the same way: a count
of 261,887 is followed by 0, and a counter is never loaded with a value above
261,887 (the register file rejects such writes).

Front end
---------

ADC capture and carrier removal
  The converter launches a new ADC sample at every rising edge of its
  ``clk`` pin. The front end captures it in a register beside the converter
  at the next edge. Sample x[t], the sample launched at edge t, is an 8-bit
  two's complement value.

  The carrier NCO is a 32-bit phase accumulator. Its phase advances by the
  live carrier frequency word each cycle. Sample x[t] is mixed with the
  carrier phase held after edge t+1, theta, using a 16-entry table indexed by
  p = theta[31:28].

  .. list-table::
     :header-rows: 1

     * - p
       - 0
       - 1
       - 2
       - 3
       - 4
       - 5
       - 6
       - 7
       - 8
       - 9
       - 10
       - 11
       - 12
       - 13
       - 14
       - 15
     * - COS[p]
       - 7
       - 6
       - 5
       - 3
       - 0
       - -3
       - -5
       - -6
       - -7
       - -6
       - -5
       - -3
       - 0
       - 3
       - 5
       - 6

  SIN[p] = COS[(p - 4) mod 16]. The mixed products are I = x[t] x COS[p] and
  Q = -x[t] x SIN[p], each an 11-bit signed value.

Integrate and dump
  The code NCO (in the tracking unit) gives every sample a half-chip index
  h = 2 x count + phase[31], taken from the code NCO state after edge t+1.
  The front end sums the I and Q products of all consecutive samples that
  share one half-chip index, in 18-bit two's complement accumulators that
  wrap. When a sample's index differs from the previous sample's, the sum of
  the previous index is dumped and the new sample starts the next sum. Each
  dump is one complex value D = (DI, DQ) and belongs to the half chip h of
  its samples.

  The dumps go unquantized to the tracking unit's correlators. For the sample
  stores each part is shifted right arithmetically by ``FE_SHIFT`` bits and
  saturated to the range -7 to +7 (the code -8 is never produced).

Dump numbering and blocks
  Writing ``CTRL.RUN`` from 0 to 1 starts the front end. The first sample
  after the start is the first sample of dump 0, and dumps are numbered
  from there. Block k holds dumps 2,048k to 2,048k + 2,047. The half-chip
  index of a block's first dump is its fill start, kept with the block as an
  18-bit chip count and a parity bit (the half-chip bit).

Sample stores
  The two 512x32 stores hold one block each. Four samples make one word, and
  dump j of a block goes to address (j mod 2,048) / 4, bits 8s+7 to 8s with
  s = j mod 4. The I part is the upper nibble and the Q part the lower, both
  two's complement.

  One store fills while the other is replayed. At the end of each fill the
  front end swaps the stores unless the sequencer is inside a dwell, which
  holds the other store. On a swap, the block just filled becomes the search
  block and the other store fills next. Without a swap, the block just
  filled is dropped, ``OVERRUNS`` counts it, and the same store fills again
  with the next block. Let E be the edge at which the code NCO leaves the
  block's last half chip. The stores swap, or ``OVERRUNS`` counts the
  dropped block, at edge E + 3, the swap edge from which ``DWELL_CYCLES``
  counts. A waiting search takes that swap if its start took effect (a + 2,
  for a last byte accepted at edge a) at E + 3 or earlier and the previous
  result's last byte was accepted at E + 2 or earlier. A block whose last
  dump has been made, which needs x[E - 1] kept, is swapped or counted even
  if ``RUN`` is cleared before E + 3. The front end never stalls. While no
  search runs, every fill ends in a swap. After reset store 0 fills first. Writing
  ``RUN`` to 0 stops the fill at once and abandons the block being filled;
  writing it to 1 again starts dump numbering afresh in the store that was
  to fill next.

Replay and broadcast
  For each replay the replay reader reads the search block's store once for
  each sample, 2,048 reads on consecutive cycles, so every word is read four
  times. This fixes each sample's latency from its own read.

  .. list-table::
     :header-rows: 1

     * - Cycle after the read
       - Stage
     * - 0
       - SRAM read (address and enables sampled)
     * - 1
       - SRAM output captured in a register beside the SRAM
     * - 2
       - sample selected into the broadcast register, in the neck above the converter
     * - 3
       - bank input register, in all four banks

  Each sample therefore reaches all four banks in the same cycle, three
  cycles after its read, within the bound of four. The broadcast carries
  ``bcast_valid``, ``bcast_first`` (sample 0), ``bcast_last`` (sample 2,047)
  and ``bcast_sample`` (I in bits 7:4, Q in bits 3:0).

Code generator and search sequence
----------------------------------

Window generator
  A window is 2,048 consecutive code chips from a window start chip W. The
  generator holds a chip count and both code generator states, and steps 16
  chips a cycle. Word k of the window (k = 0 to 127) holds chips W + 16k to
  W + 16k + 15, the first chip in bit 0. The generator restarts both states
  from their seeds at the exact chip that follows chip 261,887, wherever
  that falls inside a word, and its count advances modulo 261,888. Each word
  is broadcast to all four replica stores at address k (``rep_wr_en``,
  ``rep_wr_addr``, ``rep_wr_data``), one word a cycle, so a window load takes
  128 cycles.

  The generator keeps a snapshot of its count and states at chip 1,024 of
  the window (the start of word 64). The next dwell's window starts there,
  exactly one block later.

Search
  Writing ``SRCH_START`` with a dwell count N (1 to 15) starts a search
  with window start chip ``SRCH_CHIP`` and generator states ``SRCH_G1`` and
  ``SRCH_G2``, which the command processor computes for that chip. The
  sequencer copies the three values at the start, so later writes affect only
  the next search.

  Dwell d (0 to N-1) runs on the block of the d-th swap after the start, and
  on the window that starts at W + 1,024d (modulo 261,888). Because a dwell
  ends within a fill, the dwells of one search use consecutive blocks. Each
  dwell loads its window, then runs ``REPLAYS`` replays. Between replays the
  sequencer waits, after its last read, until no bank reports ``res_busy``,
  so that the next replay never starts during a dump. The search is done
  after the same wait at the end of the last dwell.

  The first dwell writes each phase's energy into the energy stores, and
  later dwells add to it. During the last dwell each bank also keeps its best
  four. A one-dwell search is both first and last.

Result and reference
  The search result holds the commanded window start W, the fill start of
  the first dwell's block, the dwell count, and the best four of every bank.
  A phase index p in the result counts half chips from the commanded window
  start. The received code's half-chip position 2W + p lies at the local
  half-chip index of the first dwell's fill start, so the received code is
  offset from the local code NCO by 2W + p - h0 half chips, where h0 is the
  fill start as a half-chip index.

  A start copies ``SRCH_CHIP``, ``SRCH_G1``, ``SRCH_G2`` and the dwell
  count when it takes effect, into a single waiting slot. The waiting search
  begins its first dwell at the first swap after that, once no search runs
  and no result waits. A result is held until its packet has been sent to
  the last byte, so a start made while a search runs, or while a result
  waits, begins at the first swap after that result has been sent. A start
  that takes effect while the slot is full is ignored and flagged in
  ``STATUS``.

Search bank
-----------

Bank b, replay r, lane l tests phase p = b x LANES x REPLAYS + r x LANES + l
in half chips from the window start. The bank's ``ctl_bank_id`` is tied at
the top, so the four instances are identical.

Correlation
  For stored sample n (0 to 2,047) with parts sI[n] and sQ[n], lane l uses
  the window chip c = floor((n + p) / 2), taken from word floor(c / 16) of
  the replica store, bit c mod 16, as a sign s = +1 for chip 0 and -1 for
  chip 1. Its accumulators end the replay at
  AI = sum of s x sI[n] and AQ = sum of s x sQ[n], over n. Both fit in 16
  bits, since a magnitude never exceeds 7 x 2,048 = 14,336.

Energy
  The dwell's energy of phase p is e = AI^2 + AQ^2, at most 411,041,792, 29
  bits. The energy store holds one 32-bit word for each phase of the bank, at
  address r x LANES + l. The first dwell writes e, and later dwells write the
  stored value plus e, saturating at 2^32 - 1.

Best four
  At the start of the last dwell each bank clears its list to four entries of
  energy 0 and phase 0. Each energy that the last dwell writes, in the order
  replay 0 to REPLAYS-1 and lane 0 to LANES-1, is inserted into the list,
  which is kept in decreasing energy. A new entry goes below every entry of
  equal or greater energy, and the fifth entry falls off. An energy of 0 is
  therefore never inserted, and of equal energies the lower phase comes
  first. The list stays unchanged until the next last dwell begins.

Bank pipeline
  The bank registers every input and output at its boundary. The replica
  store is read one word per 32 samples into a shift register with a tap per
  lane. Each lane has a 16-bit I and a 16-bit Q accumulator, which add or
  subtract the sample by its replica chip. After ``bcast_last`` the
  accumulators shift out one lane every two cycles. For each lane the bank
  reads the energy word, adds the new energy, and writes it back, so the
  single-port energy store is read and written on alternate cycles. The
  replica store is written only during a window load and read only during
  replays, and the energy store is used only during the dump, so no two
  accesses ever meet on one store.

  A bank raises ``res_busy`` when it takes ``bcast_first`` and lowers it
  after the replay's last energy write and best-four insertion. The
  sequencer starts the next replay only after it has seen every bank's
  ``res_busy`` low after its last read.

Tracking unit
-------------

Code NCO
  The code NCO has a 32-bit phase and an 18-bit chip count. Each cycle the
  phase advances by the live code rate word, and a carry out of bit 31
  advances the count and steps the tracking code generators, with the wrap
  and restart rules of the code. Bit 31 of the phase is the half-chip bit.
  The live code rate is ``CODE_RATE`` + aid + dll, where aid and dll are zero
  until the first loop update with ``CTRL.TRACK`` set, and return to zero
  when ``TRACK`` is cleared.

  Starting the front end resets the code NCO to phase 0, count 0 and both
  generators to their seeds and the carrier NCO's phase to 0, and clears the
  correlators' sums and the interval's dump count. These are
  also the reset values. While ``RUN`` is 0 both NCOs hold their state.

  A live frequency or rate word that changes at edge e is first used by the
  advance at edge e + 1, since every advance adds the word held before its
  edge.

Tracking load
  The command processor hands a search result to tracking by a load that
  takes effect at a commanded chip count. Writing ``TRK_ARM`` arms it. The
  load fires at the first edge where the count would advance to ``TRK_AT``.
  At that edge, instead of advancing, the count takes ``TRK_CHIP``, the phase
  takes ``TRK_PHASE``, and the generators take ``TRK_G1`` and ``TRK_G2``.
  The load then disarms. Only its firing and a reset disarm the load.

Correlators
  The tracking unit correlates every unquantized dump with three replica
  chips at half-chip spacing. For the dump of half chip h = 2k + j (chip k,
  half j), the prompt chip is chip k, the early chip is chip k + 1 for j = 1
  and chip k for j = 0, and the late chip is chip k - 1 for j = 0 and chip k
  for j = 1. Here chip k + 1 means the chip that the generators produce after
  their next step (the seed chip after chip 261,887), and chip k - 1 the chip
  they produced before their last change (a step, a restart at the code end,
  a tracking load or a start), the regenerator's c'. When a tracking load
  leaves the half-chip index unchanged, the dump takes the early, prompt and
  late chips of the state of its last sample. Each correlator adds s x DI and
  s x DQ into 32-bit accumulators (IE, QE, IP, QP, IL, QL), with s = +1 for
  chip 0 and -1 for chip 1.

  An interval is ``TRK_CFG.INTERVAL`` consecutive dumps, counted from dump 0.
  At the end of each interval the accumulators are latched (``TRK_PROMPT``
  shows IP and QP) and cleared.

Loop update
  At the end of each interval the tracking unit computes,
  in 32-bit two's complement arithmetic that wraps:

  .. list-table::
     :header-rows: 1

     * - Quantity
       - Value
     * - Carrier discriminator dc
       - QP if IP >= 0, else -QP
     * - Delay-lock discriminator dd
       - (\|IE\| + \|QE\|) - (\|IL\| + \|QL\|)
     * - New carrier frequency
       - live frequency + (dc >>> K2)
     * - Carrier phase step
       - dc << K1, added once to the carrier phase
     * - aid
       - ((new carrier frequency - ``IF_WORD``) x ``AID_RATIO``) >>> 20, from the 48-bit signed product
     * - dll
       - dd >>> K3

  The right shifts are arithmetic. The phase step shifts left, because the
  discriminator counts in sample units while the phase counts in 2^-32 of a
  cycle, so a right shift would leave the loop almost without a phase term.
  The absolute values and sums are formed in 34
  bits and truncated to 32 after the shift. The carrier aid uses only the
  Doppler part of the carrier word, because ``IF_WORD`` is taken off first.
  Let E be the edge at which the code NCO enters the half chip after the
  interval's last dump. At edge E + 16 the live carrier frequency, aid and
  dll take their new values and the carrier phase takes the step, in
  addition to its usual advance. The update applies only if ``TRACK`` is set
  after edge E + 15, and is otherwise dropped whole. The 16 cycles are the
  pipeline of the update, and they are fixed so that the reference model
  can follow the loop exactly.

Downlink regenerator
--------------------

The regenerator shapes the tracked code for the 10-bit offset-binary DAC.
From the code NCO state after edge e it takes the current chip c, the chip
before it c', and the phase bits k = phase[31:29]. The chip c' is the chip
that the generators produced before their last change, which is a step, a
restart at the code end, a tracking load or a start of the front end.
After reset c' is chip value 0, the chip of the seeds. With A = ``DAC_AMP`` and
s = +1 for chip 0 and -1 for chip 1, the DAC sample is 512 + s(c) x A when
c equals c', and 512 + s(c) x floor(A x R[k] / 256) when they differ, with
R = (0, 181, 256, 256, 256, 256, 256, 256).

The path from the code NCO to the DAC pins is a fixed pipeline of five
stages with no handshake in it. The sample for the state after edge e is on
the converter's ``dac_data`` pins after edge e + 5. Each sample uses
``DAC_AMP`` as it stands after the same edge e as the state, so a write
first shows on ``dac_data`` after edge a + 6. ``tlm_phase[39:0]`` is
the chip count and phase bits 31 to 10 of the same state, and ``tlm_epoch``
is high for one cycle when the chip count changed to 0 at edge e (a code
epoch), both after edge e + 5. The code epoch thus reaches the DAC pins in
five cycles in every run, within the bound of six.

Packets and registers
---------------------

The command stream carries register writes and reads, and the status stream
carries read responses and search results. The packet formats, the register
map and the cycle of each effect are given in the interface description.

``ID`` (address ``0x00``) holds ``0x524348`` in bits 31:8 and the layout
revision in bits 7:0. Release 1.6 changes every mask and reads revision 6,
which is also the RTL's own revision. Revision 1 was the base layers of
release 1.3 and of every earlier release, revision 2 release 1.3 after
its metal-only change, revision 3 release 1.4 and revision 5 release 1.5.
Revision 4 is a trial of the metal-only stage on release 1.4's layout and
is not released. The
interface description lists the values.

Reset
-----

``rst_n`` is asynchronous and active low, and ``clk_core`` is the only
clock, so the design has one reset domain. Asserting ``rst_n`` clears every
control register at once. ``rch_reset_sync`` releases the top's reset on the
second rising edge after ``rst_n`` rises, and a registered copy with one
more stage in each bank releases the banks two edges later. ``pkt_in_ready``
stays low until every part has left reset. While ``rst_n`` is low and
through the sixth rising edge after it rises, ``dac_data`` is 512, and
``tlm_phase`` and ``tlm_epoch`` are 0. The stores' contents are not
cleared, and nothing reads them before it has written them.

``rst_n`` must be low for at least four rising edges of ``clk_core``. That
length covers the two synchronizer stages and the two bank stages, so a reset
of that length clears every pipeline and handshake from any start state. A
reset in the middle of a packet abandons it on both streams. After reset the
registers hold their reset values (interface description), ``RUN`` is 0, no
search is active, and the first command byte can be sent in the first cycle
in which ``pkt_in_ready`` is high.

In test mode each reset stage is bypassed by a multiplexer on ``test_mode``
after it (the synchronizer, the registered bank copy and the bank's own
stage), so every reset pin follows ``rst_n`` and no scanned register drives a
reset during shift.

Clocks, scan and clock gating
-----------------------------

``clk_core`` enters at the south edge beside the converter and also clocks
the converter macro. Scan shift runs at 25 MHz on the same pin. The modes
differ only in the test controls and the period.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core`` period
   * - func
     - 0
     - 0
     - 8.695 ns
   * - capture
     - 1
     - 0
     - 8.695 ns
   * - shift
     - 1
     - 1
     - 40.0 ns

``scan_en`` falls after the last shift edge of each pattern and rises again
before the next shift, so the shift constraints leave it free and time its
paths for setup and hold.

The top's tree reaches the converter's clock pin and its interface registers
from one leaf branch. Insertion delay is at most 3.0 ns at top registers and
5.1 ns at bank registers. The top's tree feeds each bank's clock pin early by
the bank's own insertion delay, which it reads from the bank's Liberty view,
so that the bank's registers are clocked close to the top's registers that
launch and capture the bank's ports. The boundary skew that remains is
taken on each pair of registers that meet at a bank port (the bank's
register at the port less the top register on the other side) and must be
0.5 ns or less at the slow corner. The bank's port registers stay on the
free clock beside its gates, so their arrival can differ from the bank's
mean, and the pairs, not the mean, decide. The bank's port
budgets take that skew and a margin of 0.2 ns as hold debt on both sides of
the boundary, as the floorplan description derives.

Scan is inserted by the flow, with chains stitched by location. Each bank
has four chains, and the top has 16. Chain 4b + c runs from
``scan_in[4b+c]`` through bank b's chain c first, and then through the top's
own registers to ``scan_out[4b+c]``, about 730 registers in all. Scan
insertion rewires only the top's own registers and the buffers of the
``scan_out`` ports, never a bank's ``scan_in`` pin, which keeps its
connection from the RTL. The scan ports stand in the RTL at both levels
with their outputs tied low. Clock gates use
``rch_clock_gate`` with ``scan_en`` on its test enable. The gated groups are
the bank lanes (on from the replica priming before ``bcast_first`` to the
last shift of the dump), the bank dump and energy path, the bank's control
registers (replica priming and read pointer, sample staging, replay and
dump counters, open while a window load, a dwell or a dump is in progress), the front end's
packing registers, the tracking correlators and the register file. At the
top the status packet sender also gates its packet bytes, its bank word
requests and each of its four result queue entries, the window generator
its code generators, its snapshot at chip 1,024 and its word count, and the
search sequencer its remembered start and its result reference. Each of these
gates opens only while its group can change. The gates of groups with a reset
also open during reset and in the first cycle after it, so that the reset
clears their registers in simulation too.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Use
   * - ``u_frontend/u_store0``, ``u_store1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - top
     - sample stores
   * - ``u_replica``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - bank (x4)
     - replica store, addresses 0 to 127 used
   * - ``u_energy``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - bank (x4)
     - energy store

The slow-corner read access of the 512x32 store is 6.38 to 6.55 ns. With the
5% derate and 0.26 ns of uncertainty, 8.695 - 0.26 - 6.88 = 1.55 ns remain
for wire and setup, so every store output goes straight into a register
beside its pins, and a store's clock must arrive no later than its capture
registers' clock. ``A_DLY`` is tied to 1 and the BIST pins are tied inactive
in the wrappers.

Converter interface budgets
---------------------------

The converter takes 65% of the period in each direction, referred to its
clock pin.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - ``adc_data`` to the capture register
     - 8.695 - 5.65 x 1.05 - 0.26 = 2.50 ns for wire, setup and tree offset
   * - DAC register to ``dac_data``
     - 2.79 ns for clock-to-output, wire and tree offset, hold 0.4 ns at the fast corner
   * - West ports (packets)
     - 8.695 - 4.3 - 0.26 = 4.1 ns inside the block
   * - East ports (telemetry)
     - 8.695 - 3.9 - 0.26 = 4.5 ns inside the block
   * - Broadcast register to bank input register
     - one cycle, for up to about 1.5 mm of wire along the top of the band and the boundary skew

The converter's interface registers are placed within about 50 um of its
digital pins. Port budgets count from the mean clock arrival at the top's
registers, as sign-off times them. Each port register must be clocked within
0.3 ns of that mean, and the ``pkt_*`` and ``tlm_*`` output registers sit
beside their pins.

Floorplan
---------

The core is laid out from the data flow: converter, front end, stores,
broadcast, banks. This is revision 2 of the floorplan. The four banks stand
in one row, all R0, along the north side of a band that holds the top's
units, separated by plain channels of 39.84 um that carry only power
straps. Every bank's signal and clock pins lie in the middle of its south
edge, facing the band. The broadcast, replica and control buses run
east-west along the top of the band and turn north into each bank's pins,
and the results return the same way, so no bank's wiring passes another
bank.

The converter sits at the south edge centre with its 15 um keep-out, and the
two sample stores lie flat along the south edge on either side of it, with
their pins facing north. Since the converter obstructs every layer, each net
between the band's west and east parts passes through the neck between the
converter and the banks. The units are arranged so that the least traffic
crosses it. The packet unit with its register file, the code generator and
the tracking unit lie west of the converter. The front end, the replay
reader, the converter's interface registers and the regenerator lie in the
neck, and the telemetry registers east. Each bank's result and reset
registers lie under its pins. ``pkt_*``, ``rst_n`` and the scan ports lie
on the west edge of the band, ``tlm_*`` on its east edge, and ``clk_core``
and the analog ports on the south edge. Inside a bank the two stores sit at
the north corners with their pin edges facing south, toward the dump and the
replica shift register.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Bank standard cells
     - 21,723 cells after synthesis at 48 lanes (run R08), against a first estimate of 17,000
   * - Bank macros
     - 107,850 um2 (416.64 x 191.34 plus 236.8 x 118.78)
   * - Bank core at 53%
     - 718.56 by 1,077.30 um, 1:1.5 with the long side north-south (run R09)
   * - Bank outline
     - the core with margins of 17.76 um west and east and 18.90 um south and north, 754.08 by 1,115.10 um
   * - Band
     - 404.46 um (107 rows), which leaves a neck of about 150 um above the converter
   * - Die
     - 4 x 754.08 + 3 x 39.84 + 2 x 20.16 by 404.46 + 1,115.10 + 20.16, which is 3,176.16 by 1,539.72 um (4.890 mm2)

The die is sized from the bank outlines, the channels, a margin of 20.16 um
at the west, east and north edges for the top's straps, and the band. Its
goal is at most 4.90 mm2. The floorplan description derives each size and
gives the flow's placement, clock tree and checks. Revision 1 placed the
banks in a 2 by 2 array around a central channel, which could not carry the
buses of two banks (runs R06 to R08).

Power grid
----------

Bank signals use Metal1 to Metal4. A bank's grid is Metal1 rails, Metal5
straps and TopMetal1 straps, with its supply pins on TopMetal1. The top's
signals use Metal1 to Metal5. Its grid is TopMetal1 straps over the band, in
each channel between banks and in the west, east and north margins, and
TopMetal2 straps over the whole die, joined to the banks' TopMetal1 pins.
The north-south TopMetal1 straps outside the band join every TopMetal2
strap, so the band and the banks form one grid. VDD and VSS are fed where
the straps meet the die edge on all four sides. The SRAMs' Metal4 supply
bars are crossed by Metal5 straps joined to the TopMetal1 straps above. No
digital strap crosses the converter. VDDA and VSSA run on TopMetal2 from the
south edge to the converter's pins and are never joined to VDD or VSS.

The 2% static drop is shared out as 1.0% at the top and 1.0% in each bank,
since the drops of the two levels add. VDDA's straps must also stay within
the technology LEF's DC current density.

Power
-----

Power is measured by sign-off on the bench's ``workload`` run, whole, at the
typical corner. The top's own power is the top's ``power_mw`` less the
converter's and the four banks' power from sign-off's instance list, so the
sample stores count in it. Release 1.3 (run R21) drew 9.79 mW in a bank and
19.70 mW in the top's own logic. In both, the clock tree took over half
(5.22 and 10.14 mW), built from ``sg13g2_buf_16`` alone, and the bank drew
3.14 mW while tracking, when it has nothing to do, 2.22 mW of it clock. The
targets of release 1.4 are a bank at most 7.3 mW and the top's own power at
most 15.763 mW, four fifths of release 1.3's.

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving expected from release 1.3's figures
     - Cost
   * - Bank clock tree of ``sg13g2_buf_2`` leaves on an ``sg13g2_buf_8``
       trunk, buffers 200 um apart, no dummy loads
     - 3.3 mW of the bank's 5.3 mW clock power (trial on R21's placement)
     - no area; insertion delay 0.2 ns lower, clock slew up to 0.15 ns at
       the slow corner
   * - Gate for the bank's 120 free-running control registers, open while a
       window load, a dwell or a dump is in progress; the lane, replica and
       dump gates beside it on the free clock
     - up to 1.3 mW, the tree and registers behind it, in the three quarters
       of the workload without a dwell
     - one clock gate and a 9-input OR; the port registers are padded to
       the gated registers' arrival
   * - Top clock tree of ``sg13g2_buf_8`` leaves, ``sg13g2_buf_16`` trunk,
       no dummy loads
     - 2.6 mW of the top's 10.5 mW clock power (trial on R21's placement)
     - no change in insertion delay in the trial
   * - Group gates in the status packet sender, the window generator and the
       search sequencer (469 registers, enables open under 0.2% of the
       workload)
     - about 2.0 mW of register clock power, and the leaf buffers that
       leave the free tree
     - 11 clock gates, three reset markers; multiplexers stay where the
       enable is wider than the load condition

Three candidates were judged and left out. Reading each store word once for
its four samples would save at most three quarters of the stores' read
power (0.17 mW in sign-off's figure, 1.1 mW by the memories' Liberty
energies), but its last sample would reach the banks 6 cycles after its
read, beyond the broadcast bound of 4. Downsizing logic cells on paths with
slack was left out because logic takes 1.3 mW in a bank and 1.6 mW at the
top, and would spend the timing margin. The lane operands and broadcast
registers already load only while a replay runs.

