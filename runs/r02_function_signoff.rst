R02 Function sign-off at 48 lanes
=================================

``signoff run signoff/rch_top.toml --only lock,design,bench,coverage,mutants``
ran on commit ``5a60570`` (48 lanes), and again in CI's trial run on a clean
clone of ``bbfda2d`` with the same figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        11 of 11 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 239 s
           note: survivor 25 (all): rtl/rch_bank_replica.sv:51: u_bank2.u_taps.prime_count[2]
           stuck at 1 in 'prime_count >= 3'd3', in the logic of u_bank2.u_taps.word_shift
   figures: bench_dwell_cycles=21714

The first mutation run, at 64 lanes on commit ``f984f60``, left three
survivors. Two were real gaps in the cases and got new case lines (commit
``ad8a07a``). ``STATUS.RESULT_WAITING`` inverted while a result is held is
now caught by a ``STATUS`` read in ``result_hold``, and ``overruns_clear``
stuck at 1 is now caught by the ``OVERRUNS`` reads after a dropped block in
``code_end``. Each was seen to fail its run on a copy of the register file
with the mutant planted.

The third survivor stays, listed as a weakness of the bench. From reading
``rch_bank_replica.sv``, the stuck bit makes the replica shift register
shift three extra words at the start of priming, before the first word
arrives from the store, and the priming reads that follow appear to push
the correct words through the whole register before ``bcast_first``. If so,
no lane sees the extra words at 48 lanes and no port can show the mutant.
That reasoning was not proved by a tool, and the proof in the mutation check
did not settle it in its time, so it counts as a survivor. The check's bar
allows it.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Bench
     - Coverage
     - Mutants
     - Survivors
     - ``dwell_cycles``
   * - first (``f984f60``)
     - 64
     - pass, 25 s
     - pass
     - pass
     - 3
     - 17,654
   * - after the new cases (``5a60570``)
     - 48
     - pass, 33 s
     - pass
     - pass
     - 1
     - 21,714
