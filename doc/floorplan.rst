Floorplan and partition budgets
===============================

The design is built in two levels. The search bank ``rch_bank`` is hardened
once and placed four times in the top level ``rch_top``, which reads it
through an abstract LEF and a Liberty view written for each corner. The
floorplan scripts in ``flow/`` find every object by query and derive each
size from the synthesized netlist or the bank's abstract, so that you never
edit a coordinate by hand.

This page follows revision 2 of the plan's floorplan. The four banks stand
in one row, all R0, along the north side of a band that holds the top's
units, and every bank's signal and clock pins lie on its south edge, facing
the band. The broadcast, replica and control buses run east-west along the
top of the band and turn north into each bank's pins, and each bank's
results return the same way, so no bank's wiring passes another bank.

Revision 1 placed the banks in a 2 by 2 array with their pins on the edge
that faced a central channel (runs R06 to R08). That array cannot route. The
banks obstruct Metal1 to Metal4 and Metal5 runs east-west, so the north
banks' buses had to run north-south in the channel on Metal2 and Metal4,
which give about 166 tracks in 40 um. Two banks' 74 pins put about 148 wires
through one channel's mouth, 89% of its tracks before the clock. In run R07
the router detoured ``rep_wr_data[14]``, whose pins lie 160 um apart, over
3.7 mm through the banks' margins. The top read 935.6 fF and 6.655 ns of
slew on that net, and its worst setup slack was -1.168 ns.

Bank
----

Outline
~~~~~~~

``flow/rch_bank/outline.tcl`` reads the synthesized netlist and sizes the
core for a starting utilization of 53% at 1:1.5, with the long side
north-south. It adds up the standard cells without the buffers that
synthesis inserts (the floorplan step removes them), adds the growth of every
flip-flop to its scan twin (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1`` and so
on), and adds both memories. The core width is the square root of the area
over 1.5, rounded up to the site (0.48 um), and the height is the area over
that width, rounded up to the row (3.78 um). The outline adds a margin of 37
sites (17.76 um) on the west and east and five rows (18.90 um) on the south
and north.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells without synthesis buffers
     - 269,462 um2 (synthesis of run R07)
   * - Scan growth over the flip-flops
     - 32,964 um2 over 2,271 flip-flops (run R07)
   * - Memories (512x32 and 256x16)
     - 107,847 um2
   * - Core at 53%
     - 718.56 x 1,077.30 um (285 rows)
   * - Outline
     - 754.08 x 1,115.10 um

These areas give the core and outline in the table, and the outline step of
run R09 wrote the same figures. They are rewritten at every synthesis into
``outline.mk`` beside the flow's results, which the bank's configuration
reads.

The synthesized bank has 21,723 cells at 48 lanes (run R08). The plan's
first estimate of 17,000 cells is corrected to this measured figure, and the
outline is sized from the synthesized area. The locked cell ceiling of the
bank's sign-off limits (34,000 cells) is unchanged.

Pins
~~~~

``flow/rch_bank/pins.tcl`` puts all 74 signal and clock pins on the south
edge, centred on it, one every 1.92 um (four Metal2 tracks). The pins take
Metal2 and Metal4 in turn, so that each layer's pins lie eight tracks
(3.84 um) apart. In run R09 they run from x = 307.20 um to 447.36 um of the
bank's 754.08 um. They are grouped by interface from west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Count
   * - scan
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``
     - 10
   * - results
     - ``res_busy``, ``res_data[15:0]``, ``res_sel[3:0]``
     - 21
   * - clock and reset
     - ``clk_core``, ``rst_n``
     - 2
   * - control
     - ``ctl_*``
     - 5
   * - broadcast
     - ``bcast_*``
     - 11
   * - replica load
     - ``rep_*``
     - 25

``clk_core`` lies near the middle of the group, so that the bank's tree
starts from the centre of the south edge. The input registers sit behind
the pins.

Memories
~~~~~~~~

``flow/rch_bank/macros.tcl`` places the energy store (512x32) at the
north-west corner of the core and the replica store (256x16) at the
north-east corner, both R0, so that their pin edges face south toward the
dump and the replica shift register in the middle of the core. The script
tries R0 and then MX, and keeps the orientation that puts the pins south. A
placement blockage keeps cells 10 um from each store's west and east sides
and 20 um from its pin edge. In run R09 the energy store lies at
(17.76, 903.42) um and the replica store at (499.20, 975.24) um.

Power grid
~~~~~~~~~~

The grid is the Metal1 rails, Metal5 straps and TopMetal1 straps, and the
TopMetal1 straps are the bank's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Joined to
   * - Metal1 rails
     - 0.44 um
     - every row
     - TopMetal1 by via stacks
   * - Metal5 straps
     - 1.0 um
     - 37.8 um (ten rows)
     - TopMetal1
   * - TopMetal1 straps (pins)
     - 4.0 um
     - 50.16 um
     - the top's TopMetal2 straps

Metal1 and Metal5 both run east-west, so neither joins the other. The Metal5
straps lie in the middle of a row, clear of the rails' via stacks. With
straps 2.0 um wide the grid generator could not join every rail (PDN-0179),
so they are 1.0 um wide. In R0 the stores' Metal4 supply bars (``VDD!``,
``VDDARRAY!`` and ``VSS!``) run north-south. A macro grid over each store
crosses them with Metal5 stripes at the same width and pitch, joined to the
bars below and to the TopMetal1 straps above.

Abstract
~~~~~~~~

``flow/rch_bank/abstract.tcl`` writes the bank's LEF and its Liberty view at
each corner, one corner a session, from the routed bank on extracted
parasitics (or from the placed bank with ``ABSTRACT_STAGE=3_place``). The
abstract obstructs the whole outline, margins included, on Metal1 to Metal4
and TopMetal1, so that no top wire enters the bank's margins as
``rep_wr_data[14]`` did in run R07. On Metal5 it obstructs only the bank's
own straps and via pads, each grown by 0.5 um, because the bank's signals
stop at Metal4. The top's east-west Metal5 wires can therefore cross the
banks between the bank's straps.

The Liberty view gives the bank's clock insertion delay as a
``max_clock_tree_path`` arc on ``clk_core``, which the top's tree builder
reads (see `Clock across the bank boundary`_).

Each corner's view is written in a session of its own, with only that
corner's Liberty files loaded. With several corners loaded, every view
takes the slow corner's clock-to-output, which hides hold misses at the top.
The views of the release run R21 are written this way, and ``res_data[0]``
leaves the bank 3.655 ns after the clock edge at the slow corner, 2.287 ns
at the typical corner and 1.549 ns at the fast corner (rising, at the
table's smallest load).

A port's arcs in the view are timed to the clock pin of the register at
that port, so they carry that register's own clock latency. The same
session measures that latency and writes it into the view's ``comment``
line and, one row a register, into ``rch_bank_CORNER_port_registers.tsv``
beside the view, with the bank's mean over all its registers. The figures
leave out the clock port's driving cell, as the view does. On the routed
bank of run R21 they read as follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input registers (45)
     - Output registers (17)
     - Mean of all 2,271 registers
   * - slow
     - 1.580 to 1.602 ns, mean 1.588 ns
     - 1.589 to 1.603 ns, mean 1.594 ns
     - 1.592 ns
   * - typical
     - 1.018 to 1.034 ns, mean 1.024 ns
     - 1.022 to 1.032 ns, mean 1.027 ns
     - 1.042 ns
   * - fast
     - 0.721 to 0.733 ns, mean 0.725 ns
     - 0.722 to 0.730 ns, mean 0.727 ns
     - 0.733 ns

The input registers are those that an input of ``bcast_*``, ``rep_*``,
``ctl_*`` or ``res_sel`` reaches, including the three whose port the top
ties (``ctl_bank_id`` and ``rep_wr_addr[7]``), and the output registers
those that drive ``res_busy`` and ``res_data``. At the slow corner the
session also checks the port budgets against this latency (see `Bank port
budgets`_).

Top level
---------

Outline
~~~~~~~

``flow/rch_top/outline.tcl`` reads the bank's size from its abstract and
writes the die, the band, the channel width and the margins into
``outline.mk``. The channels between banks are 39.84 um (83 sites), within
the specification's 40 um, and the west, east and north margins are
20.16 um for the straps. These figures lie on the 0.48 um and 0.42 um track
grids, so that the banks' pins stay on tracks.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Run R09
   * - Die width
     - 4 x 754.08 + 3 x 39.84 + 2 x 20.16
     - 3,176.16 um
   * - Die height
     - 404.46 (band) + 1,115.10 + 20.16
     - 1,539.72 um
   * - Die area
     -
     - 4.890 mm2, against the goal of at most 4.90 mm2

The core fills the die but for its lowest row, so that no rail lies on the
south edge, where the straps' vias to it stood 0.63 um outside the die.
Every routing layer is obstructed above the band, except a strip 2 um deep
at each bank's pin group, so that the channels and margins carry only
straps. Left open, they took bank buses up one channel, along the north
margin and down another (run R09). Placement blockages cover each channel and the west
and east margins from the band to the north edge, and the north margin, and
the row cutting drops every piece of row narrower than 41 um. The channels
and margins then hold no cells, rails or rail via stacks, and carry only the
top's TopMetal1 strap pairs.

Band and neck
~~~~~~~~~~~~~

The band is 107 rows (404.46 um) tall. The converter blocks every layer, so
each net between the band's west and east parts passes through the neck
between the converter's top (254.2 um) and the banks' south edge. The neck is
150.26 um tall, about 714 tracks on Metal3 and Metal5 at 0.42 um pitch, and
global route gives the crossing nets every track there (no layer
adjustment over the neck). The plan set the band at 330 to 360 um. At 104
rows the neck overflowed at its west mouth (run R09, trial D2), so the band
is raised to 107 rows, the most that the die goal allows (4.890 of
4.90 mm2). ``flow/route_figures.tcl`` counts the nets with pins on both
sides of the converter, the neck's tracks and the bank buses' detours at
each global route of the top (the flow's and ``top-trial-route``).

The units are arranged so that the least traffic crosses the neck. The
packet unit with its register file, the code generator and the tracking
unit are seeded west of the converter. The front end, the replay reader,
the converter's interface registers and the regenerator are seeded in the
neck, directly north of the converter's pins, and spread east from it,
since the neck holds only about 50,000 um2 of the 70,000 um2 that they
take. The telemetry output registers are seeded east, and each register
that one bank's pins drive or load under that bank's pins.

``flow/rch_top/seed_place.tcl`` places the band in two parts. The stock
global placement starts every cell at the die centre, so the flow runs it
without iterations and the hook places from the seed. The cells west of the
converter's keep-out are placed first, behind a blockage over the rest of
the band, while the other cells are held on a grid of free row sites; then
those are placed behind a blockage over the west, while the west is held.
Each part is legalized before it is held, since held cells that overlap
stop the placer. Placed in one pass, the units drifted across the converter
and about 520 nets crossed the neck's centre line (run R09, trial D1).

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - ``u_bank0`` to ``u_bank3``
     - one row on the band, x = 20.16 + b x 793.92 um, y = 404.46 um
     - R0, pins south
   * - ``u_conv``
     - south edge centre, x = 1,388.16 um, y = 4.2 um
     - R0
   * - ``u_frontend/u_store0``
     - west of the converter, 39 um clear of it, 10 um above the die edge
     - pins north
   * - ``u_frontend/u_store1``
     - east of the converter, 39 um clear of it, 10 um above the die edge
     - pins north

``flow/rch_top/footprint.tcl`` places the converter 4.2 um above the die
edge. The analog ports ``ana_*`` lie on Metal4 at the die edge directly under
the converter's analog pins, so that the router draws each analog net from
its port to the pin and extraction annotates it. With the converter on the
edge and each port on its pin, the router left the nets without a wire. A
placement blockage reaches from the die edge to 15 um above the converter
and 15 um beyond its west and east sides. A routing obstruction covers the
converter on every layer from Metal1 to TopMetal2, except a clearance around
each of its pins (1.5 um on Metal2 to Metal4, 3 um on TopMetal2). The
analog ports are left unbuffered.

``flow/rch_top/macros.tcl`` places the banks and the stores. The stores lie
flat along the south edge with their pins facing north into the band, and a
placement blockage keeps cells 10 um from their sides and 20 um above their
pin edge. Turned with their pins toward the converter, as in run R05, they
walled off the band on Metal1 to Metal4. The 39 um gap leaves a placeable
strip about 14 um wide between the converter's keep-out and each store's
blockage, which takes the clock's root buffers.

``clk_core`` enters on Metal4 on the south edge, 30 um west of the
converter. The packet, reset and scan ports lie on the west edge of the band
and the telemetry ports on its east edge, on Metal3, four tracks apart.

Placement from a seed
~~~~~~~~~~~~~~~~~~~~~

The flow's own global placement starts every cell at the die centre, a flag
that its stock script sets and that the configuration cannot remove. From
the centre it spread the west units along the whole band, and the trial
global route overflowed by 6,004 (run R09, trial A). The flow's global
placement therefore runs without iterations, and
``flow/rch_top/seed_place.tcl``, the hook after it, scatters each cell over
its unit's part of the band with a fixed seed. It then places the whole
design again from there, routability-driven, with the flow's density and
padding, stitches the scan chains and, unless ``RCH_SPARES=0``, adds the spare
cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area
   * - west
     - ``u_packet``, ``u_codegen``, ``u_tracking``
     - from 10 um past the west margin to 60 um short of the converter, over the band's height
   * - neck
     - every cell not named in another part
     - from 40 um west to 40 um east of the converter, from 20 um above it to the banks
   * - east
     - the telemetry registers (``*tlm_*``)
     - from 60 um east of the converter to 10 um short of the east margin, over the band's height
   * - under bank b
     - ``u_bank_reset`` b, bank b's bits of ``bank_res_data_q`` and ``bank_busy_q``
     - 160 um wide, centred on the bank, 5 to 40 um below its south edge
   * - port
     - each port's buffer
     - on its port

Power grid
~~~~~~~~~~

The top's grid is the Metal1 rails, TopMetal1 straps (4.0 um at 50.16 um)
over the band, one TopMetal1 pair the full height of the die in each side
margin and in each of the three channels, and TopMetal2 straps (6.0 um at
60 um, the ``VDD`` and ``VSS`` strap of a pair 5.0 um apart) over the whole
die. The kit's recommended rule TM2.bR wants 5.0 um of space beside a
TopMetal2 line wider than 5.0 um over a run of more than 50 um, and every
pair runs the die's width. All straps run to the die edge, where they become
the supply pins that feed the grid from all four sides. The banks' abstract
obstructs TopMetal1, so the band's straps stop at the banks, and a macro
grid joins each bank's TopMetal1 pins to the TopMetal2 straps above them.
The converter's obstruction keeps every digital strap off it. The sample
stores' Metal4 bars run north-south, as the TopMetal1 straps do, so a macro
grid crosses them with Metal5 stripes (2.0 um at 25.2 um) that join the
TopMetal1 straps above.

``VDDA`` and ``VSSA`` are nets of their own. Each is a TopMetal2 strap and
pin, 40 um wide, from the south die edge onto the converter's supply pin,
16.2 um long with the 4.2 um lift, and neither is joined to ``VDD`` or
``VSS``.

Antenna diodes
--------------

The flow's antenna repair judges each net from the areas that the views
give, and sees neither the metal nor the gates inside a hardened block or a
memory. The kit's ratio on the finished layout counts both, and a driver or
a diode protects a gate only from the metal that joins the two at the layer
being judged, with the layers below it. Both levels therefore put an
antenna cell (``sg13g2_antennanp``, named ``rch_diode_N``) beside:

- each input port of the level, since the level is itself a hardened block
  to whoever places it, and each gate that the port's net drives;
- each input pin of a block that the level places: the memories in the
  bank, and the banks, the sample stores and the converter at the top. A
  memory's own wire takes part of the ratio that its view does not state.

``flow/antenna_diodes.tcl`` lists these targets. After the tap cells
(``flow/place_diodes.tcl``) each port and block pin gets its diode on the
free site nearest to the pin, fixed there before any other cell is placed.
The ports sit on the die edge, a core margin away from the first row, and a
memory's pins face a 20 um keep-out, so those diodes stand just beyond the
margin or the keep-out. The clock's source net and the blocks' clock pins
wait for the clock tree, which moves the pins onto nets of its own and
cannot trace a clock net through a diode.

A buffer that a repair puts ahead of a port's loads takes the port's diode
onto its own output net, and one put ahead of a block pin leaves the pin's
diode behind on its input net. At the end of ``flow/post_cts.tcl`` each
such diode goes back to the net of the pin beside which it stands, up to
eight buffer stages away, and every target still without a diode gets one
on the nearest site, fixed, with the placed cells moved off it; since that
placement moves a gate now and then off its new diode, up to three more
rounds follow with those gates held. The timing ECO stage does the same
after its repair, on free sites alone. A target counts as served by any
antenna cell on its net within 16 um of its pin (four rows), within 16 um
beyond the nearest row that no block or placement blockage covers for a
port, and within 40 um for a block pin. The top's ``clk_core`` pin lies
between the converter's keep-out and a sample store's, where no row is open
for about 200 um, so its diode stands that far off. The
flow's own antenna repair adds its diodes on top of these.

``make diode-check`` holds both final databases to those radii, and
``make antenna-check`` runs the kit's antenna deck on both final GDS files
in a strict form (``scripts/antenna_strict.py``): a diode or driver
counts for a layer only where that layer and the ones below it join it to
the gate. The top's GDS holds the banks and the memories, so their metal
and gates count there.

Clock across the bank boundary
------------------------------

The clock tree takes clusters of at most eight sinks, because the cells'
fanout limit is eight, balances the gated branches by level, and spaces the
root's buffers up to 200 um apart. The top's tree reaches the converter's
clock pin and its interface registers from one leaf branch. Bank 3's clock
pin lies about 1,410 um east and 404 um north of the clock port, about
1.8 mm of tree.

The tree builder reads each bank's internal insertion delay from the bank's
Liberty view (``max_clock_tree_path``, 1.66 ns rising at the slow corner
in the bank view of run R09, written on the bank's extracted parasitics) and feeds the bank's clock pin that much earlier than
the top's registers. The bank's registers are then clocked close to the
top's registers that launch and capture the bank's ports. Revision 1 passed
``-no_insertion_delay`` and fed the bank pins at the top registers'
latency, which in run R07 left 1.996 to 2.152 ns of boundary skew. Every bank
input paid that skew as hold debt and every bank output lost it in setup.

.. list-table::
   :header-rows: 1

   * - Target at the slow corner
     - Value
   * - Insertion delay at the top's registers
     - at most 3.0 ns
   * - Insertion delay at the banks' registers
     - at most 5.1 ns
   * - Boundary skew
     - at most 0.5 ns either way

The boundary skew is judged on the register pairs that meet at a bank
port. For every port, the top register on the other side (the one that
launches an input or captures an output) is paired with the bank register
at that port, and the pair's skew is the bank register's clock arrival less
the top register's. Every pair must lie within 0.5 ns either way at the
slow corner. Ports with no register on one side (the test controls and
``scan_in``, which come from the top's ports, and the ports that the top
ties) form no pair.

Up to release 1.3 the skew was the mean clock arrival over all a bank's
registers less the arrival at each of those top registers. The clock
report still gives that figure, for information only. It stops measuring
the boundary once the port registers and the rest of the bank are clocked
apart, for example by a gate at the root of the bank's tree with the port
registers outside it. The mean then follows the gated registers, and a port
register can lie more than 0.5 ns from its partner while the mean passes.

``make -f flow.mk clock-report`` measures the three figures. For each bank
and direction it gives the range of the pairs' skew with the worst pair's
registers, the mean-based range, and the registers at the bank's ports
against the bank's mean, and it also gives the time at which the tree
delivers each bank's clock pin. Run on the final netlists and parasitics
of the release run R21, it reads as follows at the slow corner.

.. list-table::
   :header-rows: 1

   * - Bank
     - Into the bank, 43 pairs
     - Out of the bank, 21 pairs
     - Into, mean-based
     - Out of, mean-based
   * - ``u_bank0``
     - -0.218 to -0.098 ns
     - -0.193 to +0.153 ns
     - -0.223 to -0.112 ns
     - -0.205 to +0.137 ns
   * - ``u_bank1``
     - -0.250 to -0.131 ns
     - -0.223 to +0.182 ns
     - -0.252 to -0.141 ns
     - -0.233 to +0.176 ns
   * - ``u_bank2``
     - -0.011 to +0.109 ns
     - +0.018 to +0.126 ns
     - -0.008 to +0.103 ns
     - +0.010 to +0.116 ns
   * - ``u_bank3``
     - -0.334 to -0.215 ns
     - -0.261 to -0.183 ns
     - -0.340 to -0.229 ns
     - -0.266 to -0.215 ns

The worst pair is ``rep_wr_addr[3]`` into ``u_bank3``, whose input
register is clocked 0.334 ns before the code generator's register that
launches it. The registers at each bank's ports lie 0.006 to 0.014 ns after
the bank's mean, so the two figures differ by little while no gate sits at
the root of the bank's tree.

``make -f flow.mk clock-report-bad`` runs the report with wrong limits, and
then on a copy of the bank whose port registers are clocked early.
``scripts/clock_bad_copy.tcl`` writes that copy of the bank's final
netlist and SPEF into ``build/clock-bad``. It moves the clock pin of every
register that a signal port (``bcast_*``, ``rep_*``, ``ctl_*``, ``res_*``)
reaches up the bank's tree, through buffers only, onto the nearest net
whose driver is clocked at least 0.65 ns before the register, and lists the
moves in ``moved.tsv``. In the SPEF the pin's node on its old net becomes
an inner node of that net, so that the old wire stays whole, and the pin
joins its new net's driver through 50 ohm. On the bank of run R21 the 61
registers all move onto the net of the register tree's root buffer, whose
driver is clocked at 0.898 ns against 1.568 to 1.588 ns at the registers
(the bank alone on its nominal SPEF, slow corner). The report then fails on
every bank in both directions while every mean-based figure stays within
0.5 ns.

.. list-table::
   :header-rows: 1

   * - Bank
     - Pairs into the bank
     - Pairs out of the bank
     - Into, mean-based
     - Out of, mean-based
   * - ``u_bank0``
     - -0.843 to -0.118 ns, 42 over
     - -0.825 to +0.238 ns, 17 over
     - -0.235 to -0.124 ns
     - -0.217 to +0.124 ns
   * - ``u_bank1``
     - -0.875 to -0.134 ns, 42 over
     - -0.857 to +0.182 ns, 17 over
     - -0.264 to -0.153 ns
     - -0.246 to +0.163 ns
   * - ``u_bank2``
     - -0.636 to +0.093 ns, 42 over
     - -0.618 to +0.197 ns, 17 over
     - -0.020 to +0.091 ns
     - -0.003 to +0.104 ns
   * - ``u_bank3``
     - -0.959 to -0.160 ns, 42 over
     - -0.882 to -0.155 ns, 17 over
     - -0.352 to -0.241 ns
     - -0.279 to -0.227 ns

The target passes only if the copy fails on register pairs and nothing
else, and every mean-based figure stays within its limit.

``flow/post_cts.tcl`` then moves each memory's clock pin two buffers toward
the root, so that every memory is clocked before the registers that capture
its read data. It repairs setup and hold on the propagated clocks, and puts
a delay cell ahead of each data endpoint that the repair leaves within
0.15 ns of a hold miss and that has 1 ns of setup to spare, round by round.

Bank port budgets
-----------------

The budgets of the signal ports are derived from the clock edge of the
bank's own register at each port, since the boundary skew is judged on the
register pairs that meet there. They take the plan's skew target of 0.5 ns
and a margin of 0.2 ns. The margin covers the difference between the
flow's hold estimate after the tree and sign-off's extraction, which read
the bank's inputs up to 0.17 ns apart in run R07.

Sign-off times every budget from the mean clock arrival at the bank's
registers, so the figures in ``constraints/rch_bank_ports.sdc`` and in the
bank's sign-off configuration move each budget by the port registers'
offset from that mean. With an offset of d at the input registers and e at
the output registers (each register group's mean latency less the bank's
mean, at the slow corner), an input's figures are its budget plus d and an
output's its budget less e, to 0.01 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - From the port register's edge
     - From the bank's mean, as written
   * - ``bcast_*``, ``rep_*``, ``ctl_*``, ``res_sel``
     - -0.7 ns to 3.0 ns
     - -0.7 + d to 3.0 + d
   * - ``res_busy``, ``res_data``
     - -0.7 ns to 4.3 ns
     - -0.7 - e to 4.3 - e

The bank's control registers sit behind a gate and the port registers stay
on the free clock. The figures as written take d as -0.019 ns and e as
-0.020 ns, so the inputs take -0.72 to 2.98 ns and the outputs -0.68 to
4.32 ns from the mean. On the routed bank of the release run R28, d is
-0.067 ns and e -0.070 ns, within the check's 0.05 ns. At the slow corner ``flow/rch_bank/abstract.tcl``
reads the figures of a sample input (``bcast_first``) and output
(``res_data[0]``) from the constraints, derives them again from the
measured offsets, and stops without writing the view if any of the four
differs by more than 0.05 ns, so a bank whose port registers have moved
cannot hand its views to the top on budgets derived from the old latency.
``make -f flow.mk bank-abstract-bad`` runs that check with the port
registers taken 0.3 ns later than measured, and passes only if it fails.

The other ports keep budgets that count from the bank's mean, because
the registers behind them lie anywhere in the bank. The test controls and
``scan_in`` feed registers across the bank, ``scan_out`` comes from the
last register of a chain, and ``rst_n`` is timed to the bank's reset pins.
The figures as written, with d and e rounded to 0.0 ns, are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Minimum
     - Maximum
     - Derivation
   * - ``bcast_*``, ``rep_*``, ``ctl_*``, ``res_sel``, ``scan_in``, ``scan_en``, ``test_mode``
     - -0.7 ns
     - 3.0 ns
     - 0.5 ns of skew and 0.2 ns of margin as hold debt, and 3.0 ns for the top's register and the wire along the band
   * - ``res_busy``, ``res_data``, ``scan_out``
     - -0.7 ns
     - 4.3 ns
     - the same hold debt at the top's capture registers, and 4.3 ns for the skew, the wire and the capture register's setup
   * - ``scan_out`` in shift
     - -0.7 ns
     - 14.0 ns
     - the same hold debt, and 14.0 ns of the 40 ns shift period outside the bank
   * - ``rst_n`` in func
     - -0.5 ns
     - 1.5 ns
     - a registered copy from the top under the bank's pins, its clock-to-output, a short wire and the skew
   * - ``rst_n`` in capture
     - -0.5 ns
     - 5.0 ns
     - the top's ``rst_n`` budget of 2.5 ns plus up to 2.5 ns for its path from the west edge to the bank
   * - ``rst_n`` in shift
     - -0.5 ns
     - 11.7 ns
     - the top's shift budget of 10 ns plus 1.7 ns of wire

An input's maximum of 3.0 ns is what the top may spend after the input
register's clock edge: the launching register's clock-to-output, the
repeated wire along the top of the band, which is longest from the code
generator in the west part to bank 3's pins, and up to 0.5 ns by which the
top's register may be clocked later than the bank's. The bank keeps
8.695 - 3.0 - 0.26 = 5.4 ns for the path from its pin to its input
register. The minimum of -0.7 ns lets the data change 0.7 ns before the
input register's clock edge, since that register may be clocked 0.5 ns
after the top's launching register, and takes no credit for the top's
clock-to-output or wire.

An output's minimum of -0.7 ns holds the bank's output steady until 0.7 ns
after the output register's clock edge, since the top's capture register
may be clocked up to 0.5 ns later. The maximum of 4.3 ns is kept from
revision 1, where it also paid for the wire to the packet unit. With the capture
registers under the bank's pins it now covers the skew, their setup and a
short wire with room to spare, and the bank keeps 8.695 - 4.3 - 0.26 =
4.1 ns for its output register and the path to its pin. Each output is
loaded with 50 fF for that wire, and each input is driven by
``sg13g2_buf_4``, as the top's repeaters drive it.

In func ``rst_n`` comes from the top's registered copy. In capture and
shift it reaches every reset pin from the top's port through the bypass
multiplexers, timed by recovery and removal. The bank's capture maximum
and the top's port budget must leave the top's path room between them.
With the packet ports' 4.3 ns at the top's port, the top had 0.7 ns for the
2.8 mm from its west edge to bank 3, and the release run R10 read -1.367 ns
there. The top's budget for ``rst_n`` in capture is therefore 2.5 ns
(commit ``df6180c``), which gives the top 2.5 ns less the boundary skew for
that path, and every reset pin of the top met recovery with 1.57 ns to
spare in run R11. In every mode its minimum of
-0.5 ns is the skew alone, because the bank's own flow constraints
(``constraints/rch_bank_flow.sdc``) repair removal against -0.7 ns.

Flat timing measures, for each port group, the time that the top's side of
the worst bank's paths takes, counted from the bank's mean clock arrival as
the budget is. For an input it is the arrival at the first cell inside the
bank, and for an output what the top's path from the bank's output driver
leaves of the period (maximum) or of the hold window (minimum), so the wire
inside the bank between its pin and that cell counts as outside. The table
below is written by ``scripts/flat_excerpts.py`` from the release run R17
(``boundary.rst`` in the flat timing folder and the hand-off, in ns, with
the bank that gives each figure).

=======================================  =======  ================  ================  ===============  ===============  ==================  ===================
Ports                                    Mode     Setup, slow       Setup, fast       Hold, slow       Hold, fast       Longest wire, slow  Shortest wire, fast
=======================================  =======  ================  ================  ===============  ===============  ==================  ===================
``bcast_*``                              func     3.831 (u_bank0)   6.540 (u_bank0)   2.885 (u_bank2)  1.121 (u_bank2)  0.655 (u_bank0)     0.072 (u_bank2)
``bcast_*``                              capture  3.831 (u_bank0)   6.540 (u_bank0)   2.885 (u_bank2)  1.121 (u_bank2)  0.655 (u_bank0)     0.072 (u_bank2)
``bcast_*``                              shift    35.136 (u_bank0)  37.845 (u_bank0)  2.885 (u_bank2)  1.121 (u_bank2)  0.655 (u_bank0)     0.072 (u_bank2)
``rep_*``                                func     3.236 (u_bank3)   6.316 (u_bank3)   2.186 (u_bank0)  0.836 (u_bank0)  1.134 (u_bank3)     0.001 (u_bank0)
``rep_*``                                capture  3.236 (u_bank3)   6.316 (u_bank3)   2.186 (u_bank0)  0.836 (u_bank0)  1.134 (u_bank3)     0.001 (u_bank0)
``rep_*``                                shift    34.541 (u_bank3)  37.621 (u_bank3)  2.187 (u_bank0)  0.836 (u_bank0)  1.134 (u_bank3)     0.001 (u_bank0)
``ctl_*``                                func     3.624 (u_bank3)   6.575 (u_bank3)   2.924 (u_bank1)  1.095 (u_bank1)  0.691 (u_bank3)     0.100 (u_bank1)
``ctl_*``                                capture  3.624 (u_bank3)   6.575 (u_bank3)   2.924 (u_bank1)  1.095 (u_bank1)  0.691 (u_bank3)     0.100 (u_bank1)
``ctl_*``                                shift    34.929 (u_bank3)  37.880 (u_bank3)  2.924 (u_bank1)  1.095 (u_bank1)  0.691 (u_bank3)     0.100 (u_bank1)
``res_sel``                              func     3.321 (u_bank3)   6.479 (u_bank3)   2.729 (u_bank1)  1.087 (u_bank1)  0.663 (u_bank3)     0.008 (u_bank1)
``res_sel``                              capture  3.321 (u_bank3)   6.479 (u_bank3)   2.729 (u_bank1)  1.087 (u_bank1)  0.663 (u_bank3)     0.008 (u_bank1)
``res_sel``                              shift    34.627 (u_bank3)  37.784 (u_bank3)  2.729 (u_bank1)  1.087 (u_bank1)  0.663 (u_bank3)     0.008 (u_bank1)
``res_busy``, ``res_data``               func     4.025 (u_bank0)   6.705 (u_bank0)   1.769 (u_bank3)  0.716 (u_bank3)  0.630 (u_bank0)     0.001 (u_bank3)
``res_busy``, ``res_data``               capture  4.025 (u_bank0)   6.705 (u_bank0)   1.769 (u_bank3)  0.716 (u_bank3)  0.630 (u_bank0)     0.001 (u_bank3)
``res_busy``, ``res_data``               shift    35.330 (u_bank0)  38.010 (u_bank0)  1.769 (u_bank3)  0.716 (u_bank3)  0.630 (u_bank0)     0.001 (u_bank3)
``rst_n``                                func     5.207 (u_bank3)   7.138 (u_bank1)   2.133 (u_bank0)  0.823 (u_bank0)  0.296 (u_bank1)     0.065 (u_bank3)
``rst_n``                                capture  0.344 (u_bank0)   3.796 (u_bank2)   3.356 (u_bank1)  1.169 (u_bank0)  2.263 (u_bank0)     0.738 (u_bank3)
``rst_n``                                shift    24.149 (u_bank0)  27.601 (u_bank2)  3.356 (u_bank1)  1.169 (u_bank0)  2.263 (u_bank0)     0.738 (u_bank3)
``scan_in``, ``scan_en``, ``test_mode``  func     2.263 (u_bank2)   5.406 (u_bank3)   2.712 (u_bank0)  0.956 (u_bank0)  1.560 (u_bank2)     0.123 (u_bank0)
``scan_in``, ``scan_en``, ``test_mode``  capture  2.263 (u_bank2)   5.406 (u_bank3)   2.712 (u_bank0)  0.956 (u_bank0)  1.560 (u_bank2)     0.123 (u_bank0)
``scan_in``, ``scan_en``, ``test_mode``  shift    24.568 (u_bank2)  27.711 (u_bank3)  2.712 (u_bank0)  0.956 (u_bank0)  1.560 (u_bank2)     0.123 (u_bank0)
``scan_out``                             func     4.112 (u_bank2)   6.708 (u_bank2)   1.999 (u_bank3)  0.769 (u_bank3)  0.670 (u_bank2)     0.004 (u_bank0)
``scan_out``                             capture  4.112 (u_bank2)   6.708 (u_bank2)   1.999 (u_bank3)  0.769 (u_bank3)  0.670 (u_bank2)     0.004 (u_bank0)
``scan_out``                             shift    35.417 (u_bank2)  38.013 (u_bank2)  1.999 (u_bank3)  0.769 (u_bank3)  0.670 (u_bank2)     0.004 (u_bank0)
=======================================  =======  ================  ================  ===============  ===============  ==================  ===================

Every functional and capture figure lies inside its budget. In shift the
top spends 11.8 ns on ``scan_in``, ``scan_en`` and ``test_mode`` and
12.3 ns on ``rst_n``, over the bank's 3.0 and 11.7 ns, since the top's
own shift budget for its ports is 10 ns and the bank's shift constraints
keep its functional budget for those inputs. Those paths meet with over
24 ns to spare in flat timing, and the budgets are left as they are in this
release. The same folder holds each bank's slack and wire delay for every
group, mode and corner, and the clock report gives the boundary skew.

Scan chains
-----------

Scan is inserted in two steps. The floorplan hook swaps every flip-flop for
its scan twin, and ``flow/scan_stitch.tcl`` stitches the chains after global
placement. It keeps the flip-flops of each clock branch together, orders
them along columns 40 um wide that snake up and down, and cuts the path into
equal segments from west to east. No segment ends on a synchronizer's first
stage.

A bank has four chains of 567 or 568 flip-flops (run R07), each from its
``scan_in`` port through a buffer to its ``scan_out`` port. At the top, chain 4b + c
runs from ``scan_in[4b+c]`` through chain c of bank b first, and then
through a segment of the top's own flip-flops to ``scan_out[4b+c]``. The RTL
already joins ``scan_in`` to each bank's ``scan_in`` and each bank's
``scan_out`` to ``scan_out``. Stitching inserts the top's segment between the
bank's ``scan_out`` pin and the port's output buffer, and gives the west
segments to the chains whose bank pins lie furthest west. It rewires only
the top's own flip-flops and the ``scan_out`` ports' buffers, never a bank's
``scan_in`` pin. The top's 2,573 scan flip-flops (run R09) give segments of
160 or 161, and chains of about 730 flip-flops.

The scan enable and the test mode reach every bank's pins and, at the top,
22 clock gates' test enables and the bank reset synchronizers' bypass cells.
After stitching, ``flow/bank_branch.tcl`` gives the bank pins of each net
that reaches them and 8 or more other loads one ``sg13g2_buf_4`` of their
own (``bank_branch_*``), placed at the middle of those pins just south of
the banks' row. The fanout repair that follows otherwise splits the port's
net by location: in run R25 it grouped ``u_bank0/scan_en`` with seven clock
gates 170 to 300 um south of it, a net of nine pins that routed 1.35 times
its pins' half perimeter and failed the bank bus check. With the branch,
the length repair leaves each pair of banks on a net along the row, as the
broadcast bus is built. No bus net has more than 5 loads besides its bank
pins, so the rule takes only these two nets.

Synthesis of the top maps the window generator's two restart tables to
multiplexers in a read hook (``flow/rch_top/canonicalize.tcl``). As tables,
Yosys merged the chip count's low bits into a ROM read port and added 33
registers of its own, which equivalence with the RTL could not pair. The top
has those 33 flip-flops fewer.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a
functional fix found after the base layers are frozen changes only metal and
vias. ``flow/spare_cells.tcl`` inserts them after global placement, and the
flow's repair and detailed placement then legalize them with the rest of
the level. The hook after global placement, ``flow/post_global_place.tcl``,
stitches the scan chains first and then adds the spares. The chains
therefore never take a spare flip-flop, because stitching takes every
``sg13g2_sdf*`` flip-flop that it finds. The bank runs that hook as the
flow's ``POST_GLOBAL_PLACE_TCL``, and the top runs it at the end of its
seeded placement.

Insertion is on by default, and the base layers of release 1.3 hold the
spares at both levels. ``RCH_SPARES=0`` on the make command line or in the
environment leaves them out, so that the hook stitches the chains and
nothing else and each level is placed as it was in release 1.2.

.. code-block:: console

   $ make -f flow.mk bank-place RCH_SPARES=0

Every spare is named ``spare_<group>_<kind>``, for example
``spare_g07_nand2``, so that you can find each group and each kind by name.

Group contents
~~~~~~~~~~~~~~

A group holds the ten gates that the usual small fixes need, and the tie
cells that hold their inputs.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register with asynchronous reset, or both stages of a synchronizer
   * - ``inv``
     - ``sg13g2_inv_2``
     - 1
     - an inversion, or a small repeater
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - a buffer for a new load or a long new net
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - gating and decoding
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term in one stage, such as a condition with its override
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - a controlled inversion, a compare or a parity bit
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a choice between an old and a new value, or a register's hold path
   * - ``tielo0`` to ``tielo3``
     - ``sg13g2_tielo``
     - 4
     - the low level on every spare input
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - a high level for a fix, its output left open

The flip-flops are the scan twin with reset, since every register of the
design is a scan flip-flop. A register that a fix adds can then join a scan
chain in metal, or serve as a plain register with its scan enable held low.
The script checks every cell against the kit's LEF and Liberty and against
the flow's ``DONT_USE_CELLS``, and stops if one is missing or barred.

Ties and outputs
~~~~~~~~~~~~~~~~

Every input of a spare is tied low, the clock and reset of the flip-flops
included, and every output is left open. A spare flip-flop is therefore held
in reset with its clock low, and its output is a steady 0. The four
``sg13g2_tielo`` cells of a group are shared among whole spares, each with
at most eight inputs, the fanout limit of the cells' Liberty views.

.. list-table::
   :header-rows: 1

   * - Tie cell
     - Loads
     - Inputs
   * - ``tielo0``
     - ``flop0``, ``inv``, ``buf``
     - 7
   * - ``tielo1``
     - ``flop1``, ``nand2``
     - 7
   * - ``tielo2``
     - ``nor2``, ``aoi21``, ``oai21``
     - 8
   * - ``tielo3``
     - ``xor2``, ``mux2``
     - 5

The combinational spares carry ``dont_touch``, so that the repairs of the
later stages neither resize nor remove them. A fix that uses one clears its
``dont_touch`` first. The flip-flops and the tie cells carry none, because
the tree builder stops with ODB-0370 on a ``dont_touch`` flip-flop.

With its clock tied low, a spare flip-flop is no clock sink. The tree
builder leaves it alone, and OpenSTA lists its clock pin as unclocked (68
pins in the bank). The project's scripts allow for both:

- ``scripts/scan_shift.py`` leaves the ``spare_*`` flip-flops out of its
  rule that every scan flip-flop lies on a chain, and prints how many it
  skipped.
- Flat timing's mean clock arrival of each bank, the clock report and the
  stand-alone constraints average only the clock pins that have an arrival,
  and print how many they left out.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The script finds the standard-cell area from the rows, less every macro with
its halo and every placement blockage, and reads the place of every
standard cell from global placement. It then places the groups in three
steps.

#. It covers the area with the fewest tiles whose half diagonal is at most
   140 um, so that a group in the middle of a tile reaches its corners with
   10 um left for legalization and the repairs that follow. Every tile that
   holds cells gets one group, at the centre of its cells, moved to the
   nearest free row.
#. It splits the tile with the most cells in two, across its longer side at
   its median cell, until the groups reach 1.5% of the level's cells. The
   groups then follow the cell density. A group whose tile holds less than
   half the cells that a group serves on average stands there only to keep
   the distance, and does not count toward the 1.5%.
#. While any cell lies more than 140 um from every group, it splits that
   cell's tile too, up to 2% of the level's cells.
#. It samples the free rows every 20 um and adds a group on the farthest
   sample while one lies more than 140 um from every group, within the same
   2%. The clock tree and the repairs add their cells after this point, and
   these cells must find a group near them as well.
#. It blocks every stretch of free row that still lies more than 140 um
   from every group, and every pocket too short for one line of a group
   (21.12 um) that lies so far, so that no later cell is placed where no
   group can follow. Detailed placement moves any cell that global placement
   left there. If a cell still lies more than 150 um from the nearest placed
   group, the script stops with an error.

In the trial run R18, which had no such blockages, a clock buffer placed
after the spares in a 13.88 um gap between a sample store and the converter
came out 317 um from the nearest group.

Each group is laid out in three short lines on free rows next to its point,
every tie cell beside its loads. The distance is measured in a straight line
from the centre of each standard cell to the centre of the nearest group's
cells. The ``RCH_SPARE_DISTANCE`` variable sets the 150 um target.

Checks and picture
~~~~~~~~~~~~~~~~~~

``scripts/check_spares.tcl`` reads a placed or final database and counts the
``spare_*`` cells by kind and group. It checks that every group holds the
same cells and every kind above, that every spare input is driven by a tie
cell alone and every spare output is open, that no tie cell drives more than
eight inputs or anything but spares, that ``dont_touch`` is set on the
combinational spares and not on the flip-flops, that the spares are 1% to
2% of the level's other cells, and that no standard cell lies more than
150 um from the nearest group. It prints one line for each check and exits
with 1 if any fails.

.. code-block:: console

   $ CHECK_ODB=build/flow/results/ihp-sg13g2/rch_bank/base/3_place.odb \
       openroad -no_init -exit scripts/check_spares.tcl

``make -f flow.mk spares-check`` runs it on the final database of both
levels, and ``make signoff`` runs that target with the other project
scripts, on the bank, the top's base and the changed top. With
``RCH_SPARES=0``, ``make signoff`` leaves the target out. ``make -f flow.mk
spares-check-bad`` asks for groups within 50 um, and passes only if both
levels fail, on the distance where a level holds spares and on their
absence where it holds none. The floorplan check checks the share and the
farthest cell of each placed level as well. The layout picture marks each
group with a black square, and its legend gives the number of groups and
spare cells and the distance of the farthest cell.

A level without ``spare_*`` cells is accepted only while ``RCH_SPARES`` is 0.
The spare check, the floorplan check and the layout picture then print
``spare cells: none, insertion off (RCH_SPARES=0)`` and go on without the
spare targets, and the picture has no squares. With ``RCH_SPARES=1`` each of
them fails on such a level.

Figures
~~~~~~~

The figures below were measured in a trial on copies of the placed databases
of the release run R15, after global placement. The script was sourced
inside a procedure, as the flow sources a hook, and each level was then
legalized with ``detailed_placement`` and checked with ``check_placement``.
They are not sign-off results.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rch_bank``
     - ``rch_top``
   * - Standard-cell area free of macros and blockages
     - 0.647 mm2 within 718.56 x 1,077.30 um
     - 0.948 mm2 within 3,176.16 x 396.90 um
   * - Tiles for 140 um
     - 4 x 6 of 179.64 x 179.55 um, 22 with cells
     - 17 x 2 of 186.83 x 198.45 um, 25 with cells
   * - Groups
     - 34 (one added for distance)
     - 32
   * - Cells of the level at global placement
     - 21,002
     - 16,756
   * - Spare gates
     - 340 (1.62%)
     - 320 (1.91%)
   * - Tie cells
     - 170
     - 160
   * - Cells of the level in a group's tile
     - 96 to 1,065, median 572
     - 1 to 1,026, median 594
   * - Largest distance after legalization
     - 115.5 um (157.9 um Manhattan)
     - 132.0 um (186.2 um Manhattan)
   * - Spares moved by legalization
     - mean 3.86 um, at most 11.88 um
     - mean 3.35 um, at most 13.38 um
   * - ``check_placement`` after legalization
     - no violation
     - no violation
   * - Run time of the script
     - 1.1 s
     - 0.7 s

At the top, 16 groups serve 560 to 605 cells each and five serve 850 to
1,026. The east end holds little beside the telemetry registers, and its
five groups, with 1 to 101 cells in their tiles, stand there for the
distance alone.

The bank was also taken through the flow's placement with the hook in
place. Its placed database holds the same 34 groups, and after the repairs
the 340 spare gates are 1.47% of the bank's 23,144 other cells, with the
farthest cell 114.6 um from a group. The share falls further at the later
stages, which add buffers while the number of spares stays fixed.

Run R18 took both levels through the whole flow and sign-off with spares.
On the final databases the spares are 1.40% of the bank's cells and 1.55%
of the top's, and the bank's farthest cell is 114.7 um from a group. At the
top a clock buffer that the tree builder placed at the south edge lies
317 um from the nearest group, so the top misses the 150 um target there
(``runs/r18_spare_cells_trial.rst``).

The release run R21 builds the base layers of release 1.3 with the free
rows covered and blocked as described above. The bank takes three more
groups for its free rows (37 in all), none of its rows lie beyond the plan,
and its final 370 spares are 1.50% of its 24,620 other cells, with the
farthest cell 116.3 um from a group. The top keeps its 33 groups, since
the share's bound of 2% stops a 34th. Its free rows reach 173.2 um from the
nearest group at global placement, so 119 stretches of row, 2.53% of the
free area and holding no placed cell, are blocked, and the farthest final
cell lies 133.1 um from a group.

Running the flow
----------------

The flow targets are in ``flow.mk``. Each runs the flow's stages up to its
name and keeps every stage's database, so you can rerun one stage with the
flow's own ``do-STAGE`` target. ``FLOW_WORK`` sets the flow's folder
(``build/flow`` by default).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``bank-synth``, ``bank-floorplan``, ``bank-place``
     - the bank up to detailed placement
   * - ``bank-route``, ``bank-final``
     - the bank through the clock tree and routing, then fill, the final netlist, SPEF and GDS
   * - ``bank-abstract``
     - the bank's LEF and its Liberty view at each corner
   * - ``top-synth``, ``top-floorplan``, ``top-place``, ``top-route``, ``top-final``
     - the top level on the bank's views, up to the same stages
   * - ``bank-trial-route``, ``top-trial-route``
     - a global route of the placed level with overflow allowed and its congestion report, and at the top ``route_figures.txt`` with the bank nets' detours and the nets across the neck
   * - ``top-power-sources``
     - ``signoff/rch_top_power.toml``, sign-off's feed points at the four die edges
   * - ``bank-report``, ``top-report``
     - utilization, cell counts, and setup and hold slack at each corner
   * - ``floorplan-check``, ``floorplan-check-bad``
     - the floorplan and scan check on both placed databases, and the same check against deliberately wrong targets, which must fail
   * - ``layout-checks``, ``layout-checks-bad``
     - utilization, channel widths and VDDA current density on the final databases, and each against a wrong database
   * - ``spares-check``, ``spares-check-bad``
     - the spare check on both final databases, and the same check with a 50 um distance target, which must fail
   * - ``top-meco``, ``meco-patch``, ``meco-bad``
     - the top's metal-only change to layout revision 4 on release 1.4's layout, run as a trial by ``make meco-trial`` (Metal-only changes in the integration notes), the patch alone, and the patch spoiled on purpose, whose proof must fail
   * - ``gds-compare``, ``gds-compare-bad``
     - the trial's GDS against release 1.4's, layer by layer, and copies with an Activ shape moved, which must fail, and with a Metal2 shape moved, which must pass
   * - ``flat-timing``, ``clock-report``
     - flat timing of the whole chip on extracted parasitics, and insertion delay and boundary skew
   * - ``clock-report-bad``
     - the clock report with wrong limits, and on a copy of the bank with its port registers clocked early, each of which must fail
   * - ``bank-abstract-bad``
     - the abstract's check of the port budgets with the port registers taken 0.3 ns late, which must fail

The flow uses 8 threads (``NUM_CORES``). Synthesis maps with the area script
of ABC and removes its buffers.

The trial global route's ``route_figures.txt`` counts the bank nets routed
longer than 1.3 times their pins' half perimeter and lists the worst ten. It
also gives the neck's height and tracks, and the number of crossing nets
with their share of those tracks. It fails on a bank net longer than 50 um
that has no global route.

After detailed placement, ``flow/repair_placed.tcl`` repairs setup at both
corners and legalizes again. At the top it first buffers every net longer
than 800 um, since the bank buses of revision 1 left placement below the
capacitance limit and came out of routing at up to 1.2 pF. Hold is left to
the stages after the clock tree, since before it the clocks are ideal.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets. It prints one line for each
check and exits with 1 if any fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
   * - both
     - every flip-flop is a scan flip-flop (the chains are stitched later), the spare gates 1% to 2% of the level's other cells, no standard cell more than 150 um from a spare group (not applicable to a level without spares while ``RCH_SPARES`` is 0)
   * - ``rch_bank``
     - utilization within 7 points of 53%, core between 1:1.4 and 1:1.6 with the long side north-south, every signal pin on the south edge, the pins' span centred within a tenth of the edge, signal pins on Metal2 and Metal4, each store with its pins south, its top within 4 um of the core's north edge and no cell within 5 um, ``MAX_ROUTING_LAYER`` Metal4, supply pins on TopMetal1
   * - ``rch_top``
     - die equal to the derivation above, at most 4.9 mm2, every bank R0 on the band with its pins south, each channel between banks at most 40 um, ``u_conv`` R0 at the south edge centre (within 1 um of the centre and 5 um of the edge) with no cell within 15 um and routing obstructed on all seven layers, the stores beside the converter with their pins north and no cell within 5 um, a neck of at least 80 um, a strip of at least 10 um for the root buffers between the keep-out and a store's blockage, ``pkt_*`` west, ``tlm_*`` east, ``clk_core`` and ``ana_*`` south, ``MAX_ROUTING_LAYER`` Metal5, no signal pin above Metal5, ``VDDA`` and ``VSSA`` pins on TopMetal2

``make -f flow.mk floorplan-check-bad`` expects the bank's pins on the west
edge at 80% utilization, and the top's packet ports on the east edge with
``u_bank0`` mirrored and a die goal of 4.5 mm2. At a level with spares it
wants every cell within 50 um of a group. It passes only if the check fails
on both levels.
