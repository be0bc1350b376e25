Floorplan and partition budgets
===============================

The design is built in two levels. The search bank ``rch_bank`` is hardened
once and placed four times in the top level ``rch_top``, which reads it
through an abstract LEF and a Liberty view written for each corner. The
floorplan scripts in ``flow/`` find every object by query and derive each
size from the synthesized netlist, so that you never edit a coordinate by
hand. This page gives the derivations, the port budgets of the bank and the
way to run and check the floorplan.

Bank
----

Outline
~~~~~~~

``flow/rch_bank/outline.tcl`` reads the synthesized netlist and sizes the
core for a starting utilization of 53% at an aspect ratio of 1.5:1. It adds
up the standard cells without the buffers that synthesis inserts (the
floorplan step removes them), adds the growth of every flip-flop to its scan
twin (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1`` and so on), and adds both
memories. The core is snapped to the site (0.48 um) and the row (3.78 um), and
the outline adds a margin of 37 sites (17.76 um) on the west and east and five
rows (18.90 um) on the south and north.

.. list-table::
   :header-rows: 1

   * - Item
     - First synthesis
     - Synthesis of run R07
   * - Cells without synthesis buffers
     - 268,949 um2
     - 269,462 um2
   * - Scan growth over the flip-flops
     - 32,950 um2 (2,270)
     - 32,964 um2 (2,271)
   * - Memories (512x32 and 256x16)
     - 107,847 um2
     - 107,847 um2
   * - Core at 53%
     - 1,077.12 x 718.20 um
     - 1,077.60 x 721.98 um
   * - Outline
     - 1,112.64 x 756.00 um
     - 1,113.12 x 759.78 um

The figures are rewritten at every synthesis into ``outline.mk`` beside the
flow's results, which the bank's configuration reads.

Pins and memories
~~~~~~~~~~~~~~~~~

All 74 signal and clock pins lie on the east edge on Metal3 tracks, four
tracks (1.68 um) apart, from 20 um above the core's south edge. They are
grouped by interface from the south: ``clk_core``, ``rst_n``, ``bcast_*``,
``ctl_*``, ``rep_*``, ``res_*`` and the scan ports. The bank is placed R0 in
the west column of the top and MY in the east column, so that these pins face
the central channel near each bank's south corner.

The energy store (512x32) and the replica store (256x16) sit on the west
edge, flush with the core, the energy store at the south. The memories'
pins lie on their LEF's bottom edge, so each is turned R90 and its pins face
east toward the lanes. The script turns a store the other way if its pins
do not then face east. A placement blockage keeps cells 10 um from each store
and 20 um from its pin edge.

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
so they are 1.0 um wide. Once turned, the stores' Metal4 supply bars
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) also run east-west, parallel to
Metal5. The TopMetal1 straps cross them and reach them through via stacks in
a macro grid.

Top level
---------

Outline
~~~~~~~

``flow/rch_top/outline.tcl`` reads the bank's size from its abstract. The
banks lie in a 2 by 2 array north of the band, with a 39.84 um channel
between the columns and a 39.90 um channel between the rows, both within
the specification's 40 um, and a 20.16 um margin on the west,
east and north edges for the straps. These figures lie on the 0.48 um and
0.42 um track grids, so that the banks' pins stay on tracks in both
orientations. The band is 438.48 um tall (116 rows). It was first sized to
hold a turned sample store, and it stays at that height for the top's cells
and wiring now that the stores lie flat along the south edge.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Run R07
   * - Die width
     - 2 x 1,113.12 + 2 x 20.16 + 39.84
     - 2,306.40 um
   * - Die height
     - 438.48 + 2 x 759.78 + 39.90 + 20.16
     - 2,018.10 um

The core fills the die. The floorplan hook puts placement blockages over the
strap margins beside and above the banks, and the row cutting drops every
piece of row narrower than 41 um. The central channel and the side margins
then hold no cells, rails or rail via stacks, which leaves their tracks to the
bank buses and the straps. Repeaters for the bank buses sit in the band at
the channel's mouth. The channel between the two rows of banks holds no
cells, because registers placed there, near the north banks' pins, hung on
clock leaves with up to 0.97 ns of slew in the first routed top.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - ``u_bank0``, ``u_bank2``
     - west column, south and north row
     - R0, pins east
   * - ``u_bank1``, ``u_bank3``
     - east column, south and north row
     - MY, pins west
   * - ``u_conv``
     - south edge centre, abutting the die edge
     - R0
   * - ``u_frontend/u_store0``
     - west of the converter, 40 um clear of it, 10 um above the die edge
     - MX, pins north
   * - ``u_frontend/u_store1``
     - east of the converter, 40 um clear of it, 10 um above the die edge
     - MX, pins north

The stores lie flat along the south edge with their pins facing the band, and
a placement blockage keeps cells 10 um from their sides and 20 um from their
pin edge. The first placements turned them with their pins toward the
converter. Turned, each store walled off 416 um of the band's 438 um on
Metal1 to Metal4, and its pin wiring crowded the gap beside the converter,
so a trial global route overflowed by 44,940 (run R05). The converter has a placement blockage that reaches 15 um beyond its
west, east and north edges, and a routing obstruction on every layer from
Metal1 to TopMetal2 over its whole area except a clearance around each of its
pins (1.5 um on Metal2 to Metal4, 3 um on TopMetal2). The analog ports
``ana_*`` sit on the converter's Metal4 pins at the die edge and are left
unbuffered. ``clk_core`` enters on Metal4 on the south edge, 30 um west of
the converter. The packet, reset and scan ports lie on the west edge of the
band and the telemetry ports on its east edge, on Metal3.

Routing over the banks
~~~~~~~~~~~~~~~~~~~~~~

The bank's abstract obstructs Metal1 to Metal4 and TopMetal1 over its whole
area. On Metal5 it obstructs only the bank's own straps and via pads, each
grown by 0.5 um, because the bank's signals stop at Metal4. The top's
horizontal Metal5 wires can therefore cross the banks between the bank's
straps. ``flow/rch_bank/abstract.tcl`` writes the abstract from the placed
bank and replaces its Metal5 obstruction with these shapes.

Power grid
~~~~~~~~~~

The top's grid is the Metal1 rails, TopMetal1 straps (4.0 um at 50.16 um)
over the band, one TopMetal1 pair the full height of the die in each side
margin and in the central channel, and TopMetal2 straps (6.0 um at 60 um)
over the whole die. All straps run to the die edge, where they become the
supply pins that feed the grid from all four sides. The banks' abstract
obstructs TopMetal1, so the band's straps stop at the banks, and a macro
grid joins each bank's TopMetal1 pins to the TopMetal2 straps above them.
The converter's obstruction keeps every digital strap off it. The sample
stores' Metal4 bars run north and south, as the TopMetal1 straps do, so a
macro grid crosses them with Metal5 stripes (2.0 um at 25.2 um) that join
the TopMetal1 straps above.

``VDDA`` and ``VSSA`` are nets of their own. Each is a TopMetal2 strap and
pin of 40 by 12 um from the south die edge onto the converter's pin, and
neither is joined to ``VDD`` or ``VSS``.

Bank port budgets
-----------------

The top's tree delivers each bank's clock pin at about the latency of the
top's registers, and the bank's own tree (target 2.0 ns) follows, so the
bank's registers are clocked later than the top's registers that launch or
capture the bank's ports. That offset is the boundary skew. The budgets in
``constraints/rch_bank_ports.sdc`` count from the mean clock arrival at the
bank's registers.

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - Value
     - Source
   * - Boundary skew
     - 0 to 2.3 ns
     - bank tree up to 2.0 ns, plus up to 0.3 ns between the bank's clock pin and the top's registers
   * - Launch at the top
     - 0.45 ns
     - clock-to-output of ``sg13g2_sdfrbp_1`` into a repeater
   * - Wire to the farthest bank
     - about 0.9 ns
     - about 870 um up the central channel to ``u_bank2`` and ``u_bank3``, with repeaters
   * - Wire from a bank to the packet unit
     - about 1.7 ns
     - about 2.1 mm, up to the channel's mouth and along the band to its west end
   * - Fastest launch, nearest bank
     - 0.2 ns
     - clock-to-output at the fast corner and a short wire to ``u_bank0`` or ``u_bank1``

.. list-table::
   :header-rows: 1

   * - Ports
     - Maximum
     - Minimum
     - Derivation
   * - ``bcast_*``, ``rep_*``, ``ctl_*``, ``res_sel``, ``scan_in``, ``scan_en``, ``test_mode``
     - 1.5 ns
     - -2.1 ns
     - 0.45 + 0.9, rounded up, with no credit for the skew; 0.2 - 2.3 for hold
   * - ``rst_n`` in func
     - 1.5 ns
     - -0.5 ns
     - a registered copy from the top, placed at the channel's mouth
   * - ``rst_n`` in capture
     - 5.0 ns
     - -0.5 ns
     - the top's ``rst_n`` budget of 4.3 ns, with the top's delay on the reset set so that it arrives within this window
   * - ``rst_n`` in shift
     - 11.7 ns
     - -0.5 ns
     - the top's shift budget of 10 ns plus 1.7 ns of wire
   * - ``res_busy``, ``res_data``, ``scan_out`` outside shift
     - 4.3 ns
     - 0.0 ns
     - 2.3 skew + 1.7 wire + 0.3 setup; no hold credit taken
   * - ``scan_out`` in shift
     - 14.0 ns
     - 0.0 ns
     - the top's shift budget of 10 ns plus 1.7 wire and 2.3 skew

Inputs take no setup credit, so a bank closes on its own. Their minimum of
-2.1 ns makes the bank's input registers take the whole skew as hold margin
at every corner, which the flow repairs with delay cells at those registers.
The same figures apply in every mode, and flat timing across both levels
checks the real skew.

``rst_n`` cannot take that hold debt in the test modes. There it reaches
every reset pin from the top's port, timed by recovery and removal, and a
window from -2.1 ns to 5.0 ns leaves the bank's reset tree no delay that
meets both. The top therefore delays its reset to the banks so that it
arrives no earlier than 0.5 ns before the bank's clock pin, and the bank
adds the rest at its reset tree. The first clock tree run of the bank, with
-2.1 ns, left removal misses of up to 1.96 ns on the reset pins.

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
     - the bank's LEF and its Liberty view at each corner, one corner a session, from the routed bank on extracted parasitics (``ABSTRACT_STAGE=3_place`` takes the placed bank)
   * - ``top-synth``, ``top-floorplan``, ``top-place``, ``top-route``, ``top-final``
     - the top level on the bank's views, up to the same stages
   * - ``bank-trial-route``, ``top-trial-route``
     - a global route of the placed level with overflow allowed, and its congestion report
   * - ``top-power-sources``
     - ``signoff/rch_top_power.toml``, sign-off's feed points at the four die edges
   * - ``bank-report``, ``top-report``
     - utilization, cell counts, and setup and hold slack at each corner
   * - ``floorplan-check``, ``floorplan-check-bad``
     - the floorplan and scan check on both placed databases, and the same check against deliberately wrong targets, which must fail
   * - ``layout-checks``, ``layout-checks-bad``
     - utilization, channel widths and VDDA current density on the final databases, and each against a wrong database
   * - ``flat-timing``, ``clock-report``
     - flat timing of the whole chip on extracted parasitics, and insertion delay and boundary skew

The flow uses 8 threads (``NUM_CORES``). Synthesis maps with the area script
of ABC and removes its buffers.

Scan is inserted in two steps. The floorplan hook swaps every flip-flop for
its scan twin, and ``flow/scan_stitch.tcl`` stitches the chains after global
placement. It keeps the flip-flops of each clock branch together, orders
them along columns 40 um wide that snake up and down, and cuts the path into
equal chains. A bank has four chains of 567 or 568 flip-flops, each with a
buffer at its ports. The top has sixteen chains of 162 or 163 of its own
flip-flops, each of which feeds one bank chain, about 730 flip-flops in all.
No chain ends on a reset stage.

After detailed placement, ``flow/repair_placed.tcl`` repairs setup at both
corners and legalizes again. At the top it first buffers every net longer
than 800 um, since the bank buses left placement below the capacitance limit
and came out of routing at up to 1.2 pF. Hold is left to the stages after
the clock tree, since before it the clocks are ideal.

The clock tree takes clusters of at most eight sinks, because the cells'
fanout limit is eight, and balances the gated branches by level. At the top
it balances the registers with the banks' clock pins, not with the latency
inside the banks. ``flow/post_cts.tcl`` then moves each memory's clock pin
two buffers toward the root, so that every memory is clocked before the
registers that capture its read data. It repairs setup and hold on the
propagated clocks, and puts a delay cell ahead of each data endpoint that the
repair leaves short of hold, round by round.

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
     - every flip-flop is a scan flip-flop (the chains are stitched later)
   * - ``rch_bank``
     - utilization within 7 points of 53%, outline 1.4:1 to 1.6:1, every pin on the east edge in the south quarter, each store turned with its pins east, flush with the west core edge and with no cell within 5 um, ``MAX_ROUTING_LAYER`` Metal4, signal pins at or below Metal4, supply pins on TopMetal1
   * - ``rch_top``
     - die equal to the derivation above, banks R0 in the west column and MY in the east with their pins toward the channel, ``u_conv`` R0 at the south edge centre with no cell within 15 um and routing obstructed on all seven layers, stores beside the converter with their pins facing north and no cell within 5 um, ``pkt_*`` west, ``tlm_*`` east, ``clk_core`` and ``ana_*`` south, ``MAX_ROUTING_LAYER`` Metal5, no signal pin above Metal5, ``VDDA`` and ``VSSA`` pins on TopMetal2

``make floorplan-check-bad`` expects the bank's pins on the west edge at 80%
utilization and the top's packet ports on the east edge with ``u_bank0``
mirrored, and passes only if the check fails on both levels.
