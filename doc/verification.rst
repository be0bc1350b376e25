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
     - 16 one-dwell searches whose windows cross the code end at every position within a replica word, chip-value rejection, and blocks dropped at a raised code rate with ``OVERRUNS`` read, cleared and read again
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
ends with a line of the form ``8 passed, 0 failed``. Sign-off runs the same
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
The gate-level runs, the scan shift simulation and the four-state reset
simulation belong to the first full pass of the flow and have not run yet.
