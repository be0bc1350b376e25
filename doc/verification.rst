Verification
============

Charlock-RCH is verified at its ports by one self-checking testbench,
``tb/rch_tb.sv``, written from the specification and the interface
description independently of the RTL. It drives the command stream, the
status stream's ready and the converter's ADC samples, and checks the status
packets, ``tlm_phase``, ``tlm_epoch`` and the samples on the converter's
``dac_data`` pins. The converter is replaced by a behavioural model
(``tb/rch_conv_model.sv``) that takes its ADC samples from, and reports its
DAC samples to, the package ``rch_conv_pkg``. The bank is tested where it
stands, inside the top, as ``dut.u_bank0`` for the bank's own sign-off.

Reference model and cases
-------------------------

The reference model (``model/rch_model.py``) is bit-exact and cycle-exact
wherever the bench compares. ``model/gen_cases.py`` plays the command
processor against the model and writes each case into ``tests/cases``: the
ADC samples, the commands with the edge at which each must be accepted, and
the expected packets, telemetry, DAC samples and epochs. The model keeps a
window around every edge that the documents leave to the implementation (a
swap, the end of a dwell, the last byte of a result) and refuses to write a
case that compares a value inside one. ``model/README.rst`` lists those
windows and ``tests/cases/README.rst`` the content of each case.

You can regenerate the cases with ``make cases`` and confirm that the
committed files equal a fresh run with ``make check-cases``, which CI runs
at every landing.

Layout revision
---------------

The bench expects ``ID`` at its own layout revision, which the define
``RCH_LAYOUT_REVISION`` sets as it does for the RTL, 2 when it is not given.
The RTL's own default is 6, release 1.6's revision, so the bench must be
built with the define wherever it runs. Every design file sets it for the
RTL and the bench together: ``design.json`` and the bank's
``designs/rch_bank.json`` (whose bench runs the whole top) at 6, and
``designs/rch_top_rev4.json`` at 4 for the trial of the metal-only stage on
release 1.4, which runs at commit ``6233f16``.
Every read of ``ID`` that the bench compares is checked against that value,
which for a read in a case takes the place of the bytes in ``expect.txt``.
The cases are written at the RTL's revision 6, so the same cases serve a
build at any revision, and a bench built at the design's revision passes. A
bench that expects another revision fails on each read with a line that
names the value read and the value expected::

  BENCH FAIL edge 17: after power-up, read of ID: ID reads 0x52434803 (layout revision 3), expected 0x52434804 (layout revision 4)

The interface description lists the revisions of each release.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Data
     - What it checks
   * - ``workload``
     - model
     - acquisition of a signal with Doppler and noise by a 3-dwell search, hand-over to tracking at a commanded chip count, tracking with carrier aid, a code epoch at the DAC pins, and ``FIGURE dwell_cycles``; its activity gives the power figure
   * - ``replays``
     - model
     - register reset values and fields, back-to-back dwells and replays (a 2-dwell search, then a waiting 1-dwell search), every best-four entry
   * - ``code_end``
     - model
     - 16 one-dwell searches whose windows cross the code end at every position within a replica word, chip-value rejection, blocks dropped at a raised code rate with ``OVERRUNS`` read, cleared and read again, and clearing writes that change ``OVERRUNS`` one edge before, at and after the edge that counts a dropped block
   * - ``doppler``
     - model
     - tracking from a direct load at chip 261,887 with negative carrier aid, 32 loop updates, a ``DAC_AMP`` change, ``TRACK`` cleared
   * - ``result_hold``
     - model
     - a result held behind a stalled status stream while a second search waits and a third is ignored, ``STATUS`` read while the result waits
   * - ``reset``
     - bench only
     - reset in mid-packet on both streams and during a search, reset of the minimum length from a random state, every register back at its reset value, a command in the first cycle of ``pkt_in_ready``
   * - ``backpressure``
     - bench only
     - random gaps and stalls on both streams against a register scoreboard, the read rule of ``pkt_in_ready``, packets never interleaved
   * - ``chip_limit``
     - bench only
     - chip values of 261,887 accepted and 261,888 and above rejected, a tracking load near the code end and the epoch that follows, an unknown opcode

In every run a monitor checks that ``tlm_epoch`` comes with a chip count of
0 on ``tlm_phase`` and that the DAC samples follow the regenerator's table.

Running the bench
-----------------

``make bench`` builds the bench in Verilator and runs the eight tests, and
ends with a line of the form ``8 passed, 0 failed``. Three variables change
the build. ``RCH_DEFINES`` gives defines to the RTL and the bench together,
and takes the bench's defines in ``design.json`` when it is not set.
``RCH_RTL_DEFINES`` gives them to the RTL alone, and ``BENCH_BUILD``
replaces the build folder ``build/bench``. For example,
``RCH_DEFINES="-DRCH_LAYOUT_REVISION=4" make bench`` tests the trial's
revision, and ``RCH_RTL_DEFINES="-DRCH_LAYOUT_REVISION=4" make bench`` runs
the bench that expects revision 6 on the RTL at revision 4, where
``replays``, ``reset``, ``backpressure`` and ``chip_limit`` must fail on
``ID`` and the other four pass. Sign-off runs the same
bench with ``signoff run signoff/rch_top.toml --only lock,design,bench``,
and also measures line and branch coverage and the mutation score (``--only
coverage,mutants``). CI runs all of these at every landing. The figures of
each run are in ``runs/``.

Limits of the bench
-------------------

Individual energies are seen only through the best four of each bank,
because no port reads the energy store. Energy saturation at 2^32 - 1 needs
eleven or more full-scale dwells and is reached only by the bank author's
unit bench, which is not part of the project. Clearing and setting ``RUN``
again during a search is not in any case. The order rule for a read response
and a result that become ready in the same cycle is not reached by a case.

Broadcast latency
-----------------

The specification bounds the broadcast latency at 4 cycles, so every bank's
input register must take a sample at most 4 edges after the store read that
supplies it. ``make latency-sim`` (``scripts/latency_sim.sh``) counts this
for every sample in the RTL. It builds the bench in Verilator with a
monitor, ``tests/latency/rch_latency_monitor.sv``, as a second top module
beside ``rch_tb``, so that the bench is not changed, and runs ``replays``
and ``workload`` (``LATENCY_TESTS`` names other runs). The C++ is compiled without
optimisation, and the build and both runs take about 35 s.

The monitor reads the stores' macro pins and the registers of the broadcast
path by their hierarchical names, and tags each sample with the edge of the
store read behind it as the sample moves:

.. list-table::
   :header-rows: 1

   * - Stage
     - Signals read
     - Takes a new tag
   * - Store output
     - ``A_MEN``, ``A_REN``, ``A_ADDR`` and ``A_DOUT`` of ``u_store0`` and
       ``u_store1``
     - at each read, because the output holds the last read's data
   * - Register beside the store
     - ``word0`` and ``word1`` of ``u_replay``
     - at every edge, from the store output
   * - Broadcast register
     - ``bcast_valid``, ``bcast_first`` and ``bcast_sample`` of the top
     - at each edge after which ``bcast_valid`` is high, from the store read last
   * - Bank input register
     - ``in_valid`` and ``in_sample`` of ``u_bank0`` to ``u_bank3``
     - at every edge, from the broadcast register

At each edge after which the banks' ``in_valid`` is high, the sample's age is
that edge less the edge of its read, and it must be at most 4
(``LATENCY_MAX`` or the plusarg ``+latency_max`` change the limit). The
monitor also checks every register against the data that its tag names: the
register beside the store against the store output before the edge, and the
broadcast and bank samples against byte k mod 4 of word k / 4, where sample
k is counted from ``bcast_first``. It checks that the four banks take every
sample in the same cycle. A value that differs means that the design moves
samples in a way that the monitor does not follow, and the run fails, as it
does when no bank takes a sample. Each run prints the number of bank
captures, the largest age by bank and by store, the count of each age, and a
``LATENCY PASS`` or ``LATENCY FAIL`` line. The script passes when the bench
and the monitor pass in every run and the runs replay both stores.

``make latency-sim-bad`` runs the same check with
``tests/latency/bad/rch_replay_reader_held.sv`` in place of the replay
reader. That reader reads each word once, at its first sample, and lets the
store output hold the word for the other three samples, which saves three
reads in four. Sample 3 of each word then reaches the banks 6 cycles after
its read. The banks see the same samples in the same cycles, so the bench
passes on it, and the registers from the store outputs to the banks are
those of the design, so the register depth that flat timing counts would
still be 3 (flat timing was not run on this reader, which has no netlist).
The target passes only if every run fails on samples 6 cycles late and on
nothing else. CI runs both targets.

.. list-table::
   :header-rows: 1

   * - Reader
     - Run
     - Bank captures
     - Ages in cycles
     - Result
   * - design
     - ``replays``
     - 245,760
     - 3 (every capture)
     - PASS
   * - design
     - ``workload``
     - 245,760
     - 3 (every capture)
     - PASS
   * - held word
     - ``replays``
     - 245,760
     - 3, 4, 5 and 6 (61,440 each)
     - FAIL, 122,880 captures late
   * - held word
     - ``workload``
     - 245,760
     - 3, 4, 5 and 6 (61,440 each)
     - FAIL, 122,880 captures late

The figures are from ``make latency-sim`` and ``make latency-sim-bad`` on
the RTL of release 1.3. Each run replays both stores (163,840 captures from
``u_store0`` and 81,920 from ``u_store1``).

Limits of the latency simulation: it runs the RTL only, with the kit's
functional memory models, and not the netlists, where flat timing counts the
register depth. It sees only the replays of the runs that it makes. The
register beside each store is taken to load at every edge, as the
specification requires of a store's output register, and is checked by
value, so a register that held a word while the store read an equal word
again would not be seen. A register renamed in the RTL stops the build, and
the check fails.

Gate level, scan and reset
--------------------------

Sign-off runs the bench on the bank's synthesized and final netlists, each
in place of ``dut.u_bank0`` inside the RTL of the top, and on the top's own
netlists. The project adds three short simulations of its own.

``make bench-netlist`` (``scripts/bench_netlist.sh``) builds the bench in
Verilator on a top netlist and a bank netlist (``TOP_NETLIST`` and
``BANK_NETLIST``, the final netlists unless given) and runs one test,
``reset`` unless ``BENCH_TEST`` names another. ``reset`` reads ``ID`` first
(its response ends at edge 17) and again after each of its resets. The bench
is built at the layout revision ``BENCH_REVISION``, 3 unless given, or with
no define when it is empty. The cell models are written from the kit's Liberty with Yosys, the
clock gate's model is the one in ``tb/cells``, and the memories use the
kit's models. The kit's Verilog cell models are not used, because Verilator
ignores the timing checks whose delayed nets drive their logic. A run takes
about 3 minutes, most of it in the build.

``make bench-base-revision`` runs the same test with the bench at the
metal-only trial's revision 4, on release 1.4's final netlists at revision
3 (``BASE_TOP_NETLIST`` and ``BASE_BANK_NETLIST``), and runs at commit
``6233f16``, which builds them. It passes only when the
run fails, every failing line is a read of ``ID`` that gives ``0x52434803``
where ``0x52434804`` is expected, and at least one such line is seen, and it
prints the first of them. ``make bench-base-revision-bad`` gives that check
the top's RTL at revision 4 with release 1.4's bank netlist, on which it
must fail.

``make reset-sim`` (``scripts/reset_sim.py``) turns the RTL into plain
Verilog with Yosys, starts every register unknown in Icarus Verilog, holds
``rst_n`` low for the specification's four edges, and checks that 97 control
signals are 0 or 1 in each of the 400 cycles after the release: the top's
``pkt_in_ready``, ``pkt_out_valid`` and ``tlm_epoch``, the converter's
``dac_data``, every bank's control inputs and ``res_busy``, each memory's
enables and each clock gate's enable. ``make reset-sim-bad`` runs it with no
reset, which must fail, and CI runs both. ``make reset-sim-gate`` runs the
same test on the final netlists of both levels.

``make scan-sim`` (``scripts/scan_shift.py``) traces every chain in a
level's final netlist from ``scan_in`` through the flip-flops' scan inputs to
``scan_out``, counts its flip-flops, and shifts 128 alternating bits and 128
pseudo-random bits through it in Icarus at 25 MHz with ``test_mode`` and
``scan_en`` high. Each ``scan_out`` must show the pattern delayed by exactly
its chain's length. At the top, chain 4b + c must enter chain c of bank b
straight from ``scan_in[4b+c]``, pass no other bank chain, and end at
``scan_out[4b+c]``. The trace steps through the bank's chain and fails a
chain that enters a bank after any of the top's own flip-flops. CI runs the
simulation on the placed bank, and ``make scan-sim-bad`` runs it with a
wrong chain length, which must fail. No deliberately wrong input tests the
rule on the order of a top chain. The simulation has no delays, so it checks
the chains' connection, scan enables and reset bypass, not their hold
timing.

Limits of the reset and scan simulations: a reset shorter than four edges
also passes at RTL, since every control register resets asynchronously, so
the test shows that four edges suffice, not that fewer fail. The cell models
for the scan simulation are made from the kit's Liberty with Yosys, because
the kit's Verilog models lost bits behind a clock tree in Icarus.

Flat timing
-----------

``make -f flow.mk flat-timing`` times the whole chip in OpenSTA, one session
for each mode and corner (func, capture and shift at the slow and fast
corners). Each session reads the top's and the bank's final netlists, the
top's SPEF, and the bank's SPEF once for each of ``u_bank0`` to ``u_bank3``,
and fails if more than 20 drivers lack parasitics. It reads each SPEF at the
corner's capacitance, 1.12 times the nominal extraction at the slow corner
and 0.88 times at the fast one, as sign-off does, and prints the SHA-256 of
every netlist and SPEF that it read, so that the hand-off can tell which
views a report belongs to. It reports setup and hold
with the worst endpoints, the worst path of each group of the top's ports,
the paths across each bank boundary by port group (``bcast_*``, ``rep_*``,
``ctl_*``, ``res_*``, ``rst_n`` and the scan ports) with the wire delay
outside the bank, the slack at every ``adc_data`` and ``dac_data`` pin of the
converter, and the two fixed latencies counted register by register in the
netlist. The broadcast latency is counted there as the register depth from
a sample store's ``A_DOUT`` pins to each bank's input register, which must
be equal in the four banks and at most 4. It does not see a sample held on
the way, and the age of each sample is counted by the latency simulation
above. The code epoch counts edges from the code NCO to the converter's
``dac_data`` pins, and must be one count on every path, at most 6, and the
same as ``tlm_epoch``'s. The boundary rows of every session are written to
one table beside the reports, with each port group's budget from the
bank's constraints beside the time that the top's side of its paths takes.

The same target then compares flat timing with the hierarchical timing that
sign-off does. ``scripts/compare_timing.tcl`` takes the top's 20 worst
setup endpoints at the slow corner and 20 worst hold endpoints at the fast
corner in func and capture, with the banks as their timing views, and the
worst path at each converter pin, and times the same paths flat.
``scripts/compare_timing.py`` splits each difference into launch clock,
data, capture clock, library time and clock reconvergence, and fails when
the lower of the two readings at a converter pin is negative, so that the
converter interface is accepted on the more pessimistic reading.

The top's port budgets count from the mean clock arrival at the top's own
registers, as sign-off times them. Each session therefore holds the banks'
and macros' clock pins off while the constraints pick their reference, and
fails if the reference register lies in a bank or a macro or more than
0.3 ns from the top's mean.

``make -f flow.mk clock-report`` reads the same session in func mode at both
corners and checks the insertion delay (at most 3.0 ns at the top's
registers and 5.1 ns at the banks'), that every memory is clocked no later
than the registers that capture its read data, the converter's clock against
its interface registers, and the skew across each bank boundary. The skew
is taken on each pair of registers that meet at a bank port, the bank's
register at the port less the top register on the other side, and must be
at most 0.5 ns either way at the slow corner; it is reported at the fast
corner. The skew against the bank's mean arrival is printed beside it for
information. The report also gives the time at which the tree delivers each
bank's clock pin and the bank's own tree behind it.

``flat-timing-bad`` runs flat timing with a port reference inside a bank, a
reference window of 0 ns, port groups that leave out the scan ports, a
broadcast bound of 2 cycles, a code epoch bound of 4 cycles, one bank's
SPEF left out, two sessions on different parasitics for the excerpts, and a
least slack of 1.0 ns at the converter pins for the comparison. ``clock-report-bad`` runs the clock report with an insertion
delay limit of 0.2 ns and a skew limit of 0.01 ns, and then on a copy of the
bank (``scripts/clock_bad_copy.tcl``) whose port registers are moved up the
bank's tree to be clocked at least 0.65 ns early, where the register pairs
must fail while every mean-based skew stays within 0.5 ns. Each target
passes only if every one of those runs fails with its own message.

The flow writes its final netlist ``6_final.v`` without the antenna diodes
that its SPEF keeps. Flat timing therefore reads the hand-off netlists
(``make -f flow.mk handoff-netlists``), which are written from each level's
final database with every placed cell that has a signal pin, so that the
diodes' pins in the SPEF find their cells.
