R16 Flat timing against sign-off, and the views at each corner's capacitance
============================================================================

Release 1.1's top was signed off with its worst setup path
``u_frontend/u_mix/dump_i[2]`` to ``u_tracking/u_correlators/sum[188]`` at
+0.196 ns, while flat timing of the same databases found nothing under
+0.541 ns at the slow corner. Its worst hold path, ``u_regen/dac_data[3]``
to ``u_conv/dac_data[3]``, read +0.056 ns in sign-off and +0.074 ns flat.
This run found the causes on release 1.1's databases (run R15), fixed them,
and then built the whole design again from a clean checkout.

Causes
------

Sign-off extracts with the kit's rules, which are nominal only, and scales
their capacitance by 1.12 at the slow corner and by 0.88 at the fast one
(its note: "max and min RC are its capacitance times 1.12 and 0.88"). The
ECO stage already read its SPEFs that way. Three other places read the
nominal extraction at every corner:

- the flat timing sessions, which read ``6_final.spef`` of both levels as
  it is;
- the bank's timing views, which the top is built and signed off on;
- the hand-off's SPEFs and the top's own timing views.

With the flat sessions reading the corner capacitance, flat timing of
R15's databases gives the same worst setup path as sign-off, +0.196 ns, and
at the fast corner a worst hold of +0.051 ns
(``u_frontend/u_fill/g_byte[1].byte_value[4]`` to the sample store's
``A_DIN[12]``).

The bank's views written on the nominal extraction differ from views
written at the corner's capacitance (R15's bank, ``write_timing_model`` in
both cases): at the slow corner setup times up to 0.183 ns shorter
(``scan_en``) and clock-to-output up to 0.136 ns earlier (``scan_out[3]``),
and at the fast corner clock-to-output up to 0.056 ns later
(``scan_out[3]``) and hold times up to 0.042 ns shorter. The late fast
clock-to-output hides hold misses at the top. The views' clock pin
capacitance was nominal too, so at the fast corner sign-off loaded the
top's clock nets into each bank by 12.8 fF more than the bank has, and at
the slow corner by 25.6 fF less.

Fix
---

``flow/corner_spef.tcl`` writes a corner's SPEF from the nominal one with
sign-off's capacitance factor. The ECO stage, the bank's view writer
(``flow/rch_bank/abstract.tcl``), the hand-off view writer
(``flow/rch_top/views.tcl``) and the flat sessions all use it, and each
flat session prints the SHA-256 of the netlists and corner SPEFs that it
read (commit ``51eb93d``).

Rebuild
-------

``make signoff RECORD=1`` ran on a clean clone of commit ``94443f9`` (the
same flow content as ``51eb93d``, with ``make signoff`` comparing the
record) with an empty ``build/``, from 2026-12-24T22:25:27Z to
2026-12-25T00:02:46Z, with exit status 0 and ``signoff: 0 steps failed``.
Its figures are the record in ``runs/signoff.csv`` (commit ``2fa5265``).

The bank came out exactly as in R15, since its views do not feed its own
build. The top was built on the new views:

.. list-table::
   :header-rows: 1

   * - Top
     - R15
     - R16
   * - Tree
     - 10 delay buffers out on 5 branches, 288 delay cells
     - 10 delay buffers out on 5 branches, 300 delay cells
   * - Global route, clock slack (flow's estimate)
     - -0.373 ns
     - -0.376 ns
   * - ECO round 1, setup at the slow corner, routed
     - -0.143 ns
     - -0.080 ns (26 cells added, 84 resized, 298 nets rerouted)
   * - ECO round 2, setup at the slow corner, routed
     - +0.196 ns
     - +0.273 ns (2 cells added, 35 resized, 141 nets rerouted)
   * - Sign-off setup, hold
     - +0.196 ns, +0.056 ns
     - +0.273 ns, +0.051 ns
   * - Cell area, wire length, power
     - 359,754 um2, 1,788,830 um, 75.74 mW
     - 359,282 um2, 1,786,860 um, 75.78 mW
   * - Latest top register, flat clock report (slow)
     - 2.905 ns
     - 2.927 ns

.. code-block:: text

   SIGNOFF PASS rch_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rch_top: 31 passed; not applicable: frozen, faults, record
   figures: ... cell_area_um2=3.5928e+05 wire_length_um=1.7869e+06 power_mw=75.777 period_ns=8.695 setup_slack_ns=0.27292 hold_slack_ns=0.050663 ...

Every top figure lies within 2% of release 1.1's record (a slack within
2% of the period), so the record check would have passed against it too.
Flat timing in this run (the sessions of ``51eb93d``) read a worst setup
of +0.273 ns and a worst hold of +0.051 ns, the same as sign-off.

The ECO stage's new counts show where the wires of changed nets go. In
the top's second round all 141 changed nets had no wire once the repair
had run, so the stage destroyed none itself; in its first round it
destroyed 272 of 298.

What is left
------------

The path-by-path comparison of 20 setup and 20 hold endpoints, and of
every converter pin, is in the release run's record (R17), on its build.
On R15's databases it showed that, with both sides at the corner
capacitance and the bank's views written the same way, the only
differences left are clock arrivals on the top's clock nets that also feed
a bank's clock pin: the view gives that pin as one capacitance, where the
flat session sees the bank's input wire and buffer as an RC network. At
the same total load (269.0 fF on ``clkbuf_leaf_2_clk_core``) the driver's
slew reads 0.0324 ns with the lumped pin and 0.0313 ns with the network at
the fast corner, and 0.2163 against 0.2010 ns at the slow corner on
``clkbuf_leaf_1_clk_core``.
