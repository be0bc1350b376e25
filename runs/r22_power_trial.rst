R22 Power trial: release 1.4's measures on one build
===================================================

This was the first of the power attempts of release 1.4. It built both
levels from the integration branch's commit ``32902a0`` (the bank) and
``c84326e`` (the top) in a build folder of its own, with the committed
thread counts, and ran sign-off on the bank. Its purpose was to see the
measures of the specification's "Power" section on a routed layout before
the release run.

Clock tree settings, judged on R21's placement
----------------------------------------------

Before any RTL change, the clock tree was built again on R21's placed bank
and top with other buffer choices, and the power estimated with R21's
workload activity and placement parasitics (``report_power``, typical
corner). The stock tree was built of ``sg13g2_buf_16`` alone.

.. list-table::
   :header-rows: 1

   * - Level, tree
     - Clock power
     - Register clock arrival, slow
   * - bank, stock
     - 5.32 mW
     - 1.84 to 2.08 ns
   * - bank, ``sg13g2_buf_2`` leaves, ``sg13g2_buf_8`` trunk, no dummy loads
     - 2.37 mW
     - 1.79 to 2.08 ns
   * - bank, the same, buffers 200 um apart (chosen)
     - 1.95 mW
     - 1.63 to 1.92 ns
   * - top, stock
     - 10.5 mW
     - 2.75 to 3.40 ns (before the tree advance)
   * - top, ``sg13g2_buf_2`` leaves, ``sg13g2_buf_8`` trunk
     - 5.16 mW
     - 3.50 to 4.35 ns
   * - top, ``sg13g2_buf_4`` leaves, buffers 300 um apart
     - 6.91 mW
     - 2.98 to 3.61 ns
   * - top, ``sg13g2_buf_8`` leaves, ``sg13g2_buf_16`` trunk (chosen)
     - 7.93 mW
     - 2.73 to 3.42 ns

Weaker leaves at the top put its registers later, because its leaf nets are
long, so the top keeps its trunk and takes ``sg13g2_buf_8`` leaves. Sizing
each buffer of the stock tree down to a slew target after the tree was
also tried; it made the insertion delay 0.5 ns longer at both levels and
was left out.

The bank's gate
---------------

The first build put the new gate of the bank's control registers in front
of the lane, replica and dump gates. Two gates in series put the lane
registers 0.44 ns later at the tree stage (2.28 to 2.57 ns), so the three
gates now take the free clock beside the new one, whose enable holds
theirs. The bank's registers then came at 1.61 to 1.87 ns at the tree stage.
Its port registers, on the free clock, came 0.066 ns before the bank's mean
on the routed bank, and the bank's view step stopped on the port budgets,
which were then derived from that latency (inputs -0.77 to 2.93 ns, outputs
-0.63 to 4.37 ns from the mean).

Bank sign-off
-------------

``signoff run signoff/rch_bank.toml`` on the trial's bank:

.. code-block:: text

   FAIL  record       13 of 15 items passed, 0 s
           fail cell_area_um2: 3.486e+05, recorded as 3.7479e+05 (within 7.5e+03)
           fail power_mw: 5.7762, recorded as 9.7926 (within 0.196)
   SIGNOFF FAIL rch_bank (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check but the record passed, and the record fails because the
figures moved on purpose (the release run writes them). The lock check had
no lock to compare in the trial's folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R22
   * - ``power_mw``
     - 9.793 mW
     - 5.776 mW (goal at most 7.3)
   * - clock
     - 5.219 mW
     - 1.634 mW
   * - sequential
     - 3.227 mW
     - 2.797 mW
   * - combinational
     - 1.343 mW
     - 1.342 mW
   * - setup slack, slow
     - +0.028 ns
     - +0.107 ns
   * - hold slack, fast
     - +0.049 ns
     - +0.014 ns
   * - clock latency, slow
     - 1.838 ns
     - 1.707 ns
   * - clock slew, typical
     - 53.3 ps
     - 114.0 ps (limit 150 ps)
   * - cell area
     - 374,790 um2
     - 348,601 um2

The top of this trial was routed and its timing ECO first stopped on a
memory-output load whose name holds brackets, which the stage then looked
up under the database's escaped name (commit ``c84326e``). The release run
R23 was started on that commit while the trial's top was still building.
