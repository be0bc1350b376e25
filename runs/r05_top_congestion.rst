R05 Congestion of the top band
==============================

The trial global route of R04 overflowed by 40,591. Three trial routes
(``make top-trial-route``, 6 threads) on the placed top found the cause and
its fix. The first ran at commit ``31d11d2``, the second on a placement
seeded as in commit ``63fe894``, the third at commit ``cc1c3a2``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Overflow
     - Wire
   * - 1
     - stock start at the die centre, stores turned
     - 44,940
     - 3.57 m
   * - 2
     - units seeded in their parts of the band, stores turned
     - 20,723
     - 2.33 m
   * - 3
     - units seeded, stores flat along the south edge, Metal3 adjustment 0.4
     - 0
     - 2.08 m

Cause
-----

The congestion report of trial 1 put 24,000 of the overflow over the south
row of banks, where the banks' abstract leaves no capacity at all (each
report line there reads ``capacity:0``). The band itself had about 6,000,
most of it beside the east store. Two faults drove wires there.

The placer starts every cell at the die centre, which lies over the banks,
and spread each unit along the whole band. The tracking loop ran from
x = 319 um to 2,008 um (10th to 90th percentile), the register file from 504
to 1,918 um, and the mixer, which takes the converter's samples, sat at the
far west end. Half-perimeter wire was 1.67 m, 300 mm of it inside the
packet unit alone.

The two sample stores were turned so that their pins faced the converter.
Turned, each one is 416.64 um tall in a band of 438.48 um, and it obstructs
Metal1 to Metal4, so each store walled the band off for every layer but
Metal5. Its pin wiring also had to climb through the 60 um between the store
and the converter's keep-out.

.. code-block:: text

   trial 1   Metal2  100216  81239  81.06%   2 /  7 / 22050
             Metal3  188771 134829  71.42%  15 /  1 / 16064
   trial 3   Metal2  100620  40564  40.31%   0 /  0 /  0
             Metal3  227466  89577  39.38%   0 /  0 /  0

Fix
---

``flow/rch_top/seed_place.tcl`` now scatters each unit over its part of the
band before global placement, which then runs with ``-skip_initial_place``.
The packet unit and the code generator start in the west, the sample path
over the converter and the stores, and the tracking unit in the east with
the mixer and carrier NCO that feed it. Seeding alone cut half-perimeter
wire to 1.12 m. OpenROAD's placement regions were tried first, and the
placer diverged (GPL-0305), because it gave every region a negative free
area.

The stores now lie flat along the south edge, 40 um beside the converter,
mirrored so that their pins face north into the band, and a Metal5 macro
grid crosses their upright Metal4 supply bars. The band keeps its height.
The channel between the bank rows holds cells only within 150 um of the
central channel, for the bank buses' repeaters.

Not done: the bank's Metal5 remains closed to the top, since the via stacks
from its rails to its TopMetal1 straps land on Metal5 at every row. With
the band routing cleanly this is not needed now.
