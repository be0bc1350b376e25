R09 Floorplan revision 2
========================

The plan's floorplan changed to revision 2: the bank is hardened tall with
every pin on its south edge, and the four banks stand R0 in one row over a
band that holds the top's units. These runs built the new bank once and
judged the top at placement and global route before any detailed route.
They ran under ``build/flow6`` and ``build/flow6t`` of this session, from
commits ``36379a1`` (bank) to ``99f606d`` (top). The routed top of this
revision is recorded in R10.

Bank
----

The bank ran from synthesis to GDS once (commit ``36379a1``): core
718.56 x 1,077.30 um at 53%, outline 754.08 x 1,115.10 um, 74 pins in the
middle of the south edge on Metal2 and Metal4, both stores R0 on the north
core edge. Its port budgets take the plan's 0.5 ns of boundary skew and a
0.2 ns margin as hold debt, in place of revision 1's 2.1 ns. The first
bank run with the old budgets was stopped after the clock tree, where
hold repair on ``in_rep_data[11]`` stood at -1.568 ns. On the new budgets
``signoff run`` passed every check of the bank but two:

.. code-block:: text

   PASS  slack        setup_slack_ns=0.13247 hold_slack_ns=0.01881
   PASS  drc, lvs, ir, electrical, crossings, bench, gatesim, macros, routing
   FAIL  sdc          output_delay/shift: scan_out[0] ... [0, 14] ns (min at most -0.7)
   FAIL  record       hold_slack_ns: 0.01881, recorded as -0.1669; power_mw: 9.794, recorded as 8.5691

The shift-mode SDC still had revision 1's minimum on ``scan_out``, fixed in
``constraints/rch_bank_shift_ports.sdc``. The record check compares with the
figures of R08 in ``runs/signoff.csv`` and passes once the release run
records its own. The bank's timing views were written without wire
parasitics in this run and in R06 to R08: extraction alone leaves the
timer's nets unannotated. With the extracted SPEF read back the view's clock
latency is 1.66 ns at the slow corner, against 1.43 ns before
(``flow/rch_bank/abstract.tcl``, commit ``e2fe21f``).

Top at global route
-------------------

Each trial reads the placed top and reports, from ``flow/route_figures.tcl``,
the bank nets' routed length against their pins' half perimeter and the
nets with pins both west and east of the converter, which must cross the
neck over it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Global route
     - Overflow
     - Neck
   * - A
     - band 95 rows, stock placement from the die centre
     - Metal3 at 0.4
     - 6,004
     - -
   * - B
     - placement regions for the west units
     - -
     - placer diverged (GPL-0307)
     - -
   * - C
     - band 104 rows, one placement from a seed by unit
     - Metal3 at 0.4
     - 8,188
     - 215 nets (33%)
   * - C2
     - as C
     - Metal3 at 0.15
     - 14
     - 215 nets (33%)
   * - D1
     - as C, routing above the band obstructed
     - Metal3 at 0.15
     - 17,965 at iteration 25, stopped
     - 520 nets across the neck's centre line
   * - D2
     - two placements behind blockages, west first
     - Metal3 at 0.15
     - 115
     - -
   * - D3
     - as D2, band 107 rows
     - Metal3 and Metal5 at 0 in the neck
     - 6, then 0
     - 150 nets (21% of 714 tracks)

Trial A placed every unit from the die centre, so the west units spread
along the whole band; some bank nets ran 5 to 6 mm. The stock global
placement script always passes ``-force_center_initial_place``, so a seed
alone does nothing there: the flow now runs it without iterations and
places again from the seed in its own hook.

Trial B tried the placer's regions. For any region it reported the same
fixed area (GPL-0017: 550,278 um2 in a region of 226,138 to 527,960 um2) and
a negative utilization, and the placement diverged, so regions were left
out.

Trial C overflowed on Metal3. About 20 nets ran straight over the converter,
where every layer is obstructed, one gcell row each. With Metal3 adjusted
by 0.15 in place of 0.4 the same placement overflowed by 14 (C2), but 61 of
237 bank nets ran over 1.3 times their half perimeter. The worst,
``bank_res_data[41]`` (pins 649 um apart), was routed 5.1 mm: up the channel
between ``u_bank0`` and ``u_bank1`` on Metal4, east along the north margin
on Metal5 and down the channel between ``u_bank2`` and ``u_bank3``. The
channels and margins are meant for straps only, so every routing layer is
now obstructed above the band except at the banks' pins.

With those obstructions the one seeded placement overflowed by thousands
(D1). The units had drifted across the converter (the packet unit spread
from x = 400 to 2,800 um), and 520 nets crossed the neck's centre line,
about as many as the neck has tracks. Placing the west of the band first,
with the rest held on free row sites behind a blockage, and then the rest
with the west held, kept the packet unit, code generator and tracking unit
west of the converter and the front end and regenerator east of it (D2).
Held cells must not overlap each other, or the placer diverges
(GPL-0305); the rest is held on a grid of free row sites, and each part is
legalized before it is held. The 115 overflows of D2 lay at the neck's west
mouth; the band was raised from 104 to 107 rows (die 4.890 mm2, goal at
most 4.90) and the neck given every Metal3 and Metal5 track (D3). The first
global route of D3 left 6 overflows, which the flow then stopped on
(GRT-0116); the top now leaves such a remainder to the detailed router, and
the next run of the same placement routed with none.

.. code-block:: text

   Total           846017        239333           28.29%             0 /  0 /  0
   bank nets: 235 (0 local), routed within 1.3 times their pins' Manhattan distance: 209, over: 26
   neck over the converter: 150.3 um, 714 Metal3 and Metal5 tracks
   nets with pins west and east of the converter: 150, 21% of the neck's tracks

The 26 bank nets over 1.3 times are all shorter than 50 um (the worst:
5.6 um of pins, 14.4 um routed), where the router's 7.2 um gcells set the
length; the script now counts nets of 50 um and more apart. In D3 the
repair at global route ran its incremental reroute for over 15 minutes on
the congested neck without finishing, so the top now skips that repair
(``SKIP_INCREMENTAL_REPAIR``) and the ECO stage repairs the routed top.

Not done in these runs: D3 placed the registers that face one bank with a
seed that missed most of them (8 cells a bank, since the clock net tied
every register to all four banks); the fixed seed (25 a bank) ran only in a
trial, which counted 142 crossing nets, and is what the release run uses.
