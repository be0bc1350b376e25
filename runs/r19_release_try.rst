R19 First release try of 1.3: the top misses setup by 0.535 ns
===============================================================

``make signoff RECORD=1`` ran on a clean clone of commit ``ab65bfa`` with an
empty ``build/`` from 2026-12-25T07:16:10Z. It built both levels with spare
cells, the timing ECO stage in two rounds, and the top's metal-only change.
It was stopped after the three sign-off runs and the first project scripts,
once the top's setup miss was known, and it wrote no record into the
repository.

Results
-------

.. code-block:: text

   SIGNOFF PASS rch_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   FAIL  slack        61 of 63 items passed, 70 s
           fail setup/func/slow_1p08V_125C: -0.53488 ns (at least 0), u_frontend/u_mix/dump_i[1]$_DFFE_PN0P_/Q to u_tracking/u_correlators/sum[188]$_DFF_PN0_/D; 8 of 5443 endpoints miss, by 2.644 ns in all
   SIGNOFF FAIL rch_top_base (not signed off): 30 passed; failed: slack; not applicable: frozen, faults, record
   SIGNOFF FAIL rch_top (not signed off): 31 passed; failed: slack; not applicable: faults, record

The bank signs off with setup +0.028 ns and hold +0.049 ns, 25,194 placed
cells and 9.79 mW. Both tops pass every check but slack: LVS, DRC, the
level check, equivalence, the RTL comparison and the gate-level bench
included. The changed top also passes ``frozen`` against the base (base
layers, ports, pins and outline with 0 changes), and the patch was the one
of the development build: pin ``_3386_/A`` of the register file tied high,
and pin ``_3307_/B`` moved to an XOR2 of its own net and net ``_0811_``, on
``spare_g09_xor2``, with the proof passed.

Cause
-----

The top's eight misses run through the correlator adder, where
``u_tracking/u_correlators/_3831_`` (``sg13g2_nand3_1``) drives a net of
two loads 157 um away. The router took that net round a detour, to 100 fF,
and the cell took 1.11 ns with a slew of 1.36 ns. The library has no
stronger NAND3, and the top's ECO stage buffers nothing (its repair leaves
the buffer move out since run R10), so both ECO rounds repaired the path on
estimated wires to +0.207 ns and found it at -0.535 ns again once routed.
The development build before this run had the same placement of these
cells and routed the net to 41 fF, at +0.096 ns.

Fix
---

``flow/eco.tcl`` now puts an ``sg13g2_buf_8`` beside each combinational
driver of more than 60 fF on a failing setup path (``RCH_ECO_DRIVE_CAP`` in
the top's configuration), and the stage runs a third round, which passes
the database through when nothing misses. One round of the new script on
this run's routed top, in a variant of its own, buffered the net
``_1430_`` alone and routed to:

.. list-table::
   :header-rows: 1

   * - Figure (flow's ECO report, slow corner)
     - R19 top after two rounds
     - one more round with the fix
   * - setup WNS
     - -0.535 ns
     - +0.169 ns
   * - setup TNS
     - -2.644 ns
     - 0
   * - hold WNS (fast corner)
     - +0.064 ns
     - +0.065 ns
   * - cells added, resized
     - 34 and 2 added, 101 and 52 resized in its two rounds
     - 1, 12
   * - routing violations
     - 0
     - 0

That round was not signed off. The release run R20 rebuilds from the
commit with the fix.
