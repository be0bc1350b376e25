R17 Release run 1.2: SIGNOFF PASS at both levels with the record check
=======================================================================

``make signoff`` ran once on a clean clone of commit ``2fa5265`` with an
empty ``build/`` (a link to an empty folder under ``/var/cache``), with the
committed thread counts and ``SIGNOFF_JOBS=8``, comparing its figures with
the committed record (run R16's). It started at 2026-12-24T23:53:40Z and
ended at 2026-12-25T01:37:01Z (1 h 43 min) with exit status 0 and
``signoff: 0 steps failed``. The clone was not changed by the run (``git
status`` clean afterwards). Release 1.2 is the commit that records this
run.

Sign-off
--------

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rch_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   figures: ... cell_area_um2=3.647e+05 wire_length_um=8.4703e+05 power_mw=9.7747 period_ns=8.695 setup_slack_ns=0.080884 hold_slack_ns=0.05258 ...

   PASS  lvs          11 of 11 items passed, 489 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rch_top: 32 passed; not applicable: frozen, faults
   figures: ... cell_area_um2=3.5928e+05 wire_length_um=1.7869e+06 power_mw=75.777 period_ns=8.695 setup_slack_ns=0.27292 hold_slack_ns=0.050663 ...

Every figure equals run R16's, so the layout of R16 reproduces exactly from
a clean checkout. Against release 1.1's record (R15) the top's setup slack
moved by +0.077 ns and its hold slack by -0.005 ns, within the record
check's 2% of the period; the rest moved by under 0.2%. The reports give
IR drop of 0.038% (bank) and 0.104% (top), clock slew at the typical corner
of 55.2 ps and 77.8 ps, port skew of 0.139 ns and 0.186 ns, and the same
coverage and mutant figures as R15.

The release bars (``signoff run ... --release``, each with its own
``--out``, on this build) pass at both levels:

.. code-block:: text

   SIGNOFF PASS rch_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rch_top: 32 passed; not applicable: frozen, faults

Both print "note: the kit's extra rules were not run: this is a release of
over 10,000 cells", which is sign-off's own choice for a design of this
size.

Project scripts
---------------

.. code-block:: text

   reset-sim        RESET SIM PASS, 97 of 97 controls (RTL)
   reset-sim-gate   RESET SIM PASS, 97 of 97 controls (final netlists of both levels)
   scan-sim         rch_bank PASS, 4 chains of 567 to 568; rch_top PASS, 16 chains of 727 to 729
   layout-checks    PASS: utilization 56.4% (bank) and 37.9% (top) of the free rows; channels of 39.84 um
                    at most; VDDA and VSSA 0.864 mA/um against 16 mA/um; bank buses: 231 nets, none over
                    1.3 times their pins' half perimeter (worst 1.20, net2403)
   flat-timing      PASS timing, 16 steps
   clock-report     PASS at both corners

Flat timing now reads each level's parasitics at the corner's capacitance
and prints the SHA-256 of what it read. Its worst figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
     - ``adc_data`` setup and hold
     - ``dac_data`` setup and hold
   * - func
     - +0.273 ns
     - +0.051 ns
     - +1.598 ns (slow), +0.125 ns (fast)
     - +0.370 ns (slow), +0.101 ns (fast)
   * - capture
     - +0.273 ns
     - +0.051 ns
     - the same
     - the same
   * - shift
     - +24.149 ns
     - +0.051 ns
     - +32.903 ns, +0.125 ns
     - +31.675 ns, +0.101 ns

Every bank takes each sample 3 cycles after its read (limit 4), and the DAC
pins show the code epoch 5 cycles after the NCO on every path (limit 6), in
every session. The excerpts, with the worst paths in full, are in
``runs/r17_flat_excerpts.rst``, written by ``scripts/flat_excerpts.py``;
the budget table is in the floorplan document under Bank port budgets.

The clock report at the slow corner: top registers 2.637 to 2.927 ns
(limit 3.0), bank registers 2.559 to 3.064 ns (limit 5.1), boundary skew
-0.202 to +0.188 ns (limit 0.5), every memory clocked 0.103 to 0.395 ns
before its capture registers, ADC capture registers 0.013 to 0.043 ns and
DAC launch registers 0.003 to 0.019 ns after the converter's clock pin.

Hierarchical against flat timing
--------------------------------

``scripts/compare_timing.tcl`` took the 20 worst setup endpoints (slow) and
the 20 worst hold endpoints (fast) of the top in func and capture, timed
with the banks as their views as sign-off times them, and the worst path at
each of the 18 converter pins, and timed the same paths flat. The
hierarchical session's worst paths equal sign-off's: +0.2730 ns setup
(``u_frontend/u_mix/dump_i[2]`` to ``u_tracking/u_correlators/sum[61]``) and
+0.0507 ns hold (``u_frontend/u_fill/write_address[1]`` to the second
sample store's ``A_ADDR[1]``); the flat session reads the same on both.
The table, with each difference split into its parts, is
``runs/r17_compare_timing.rst``.

- Of the 80 worst-endpoint paths, 46 agree within 1 ps. The other 34 differ
  by -34 to +10 ps. Each difference lies in the clock arrival at the
  launching or capturing register, on clock nets that also feed a bank's
  clock pin (chiefly the converter's branch); the data part differs by
  2 ps at most.
- The 72 converter paths differ by -34 to +37 ps, in the same way.
- The cause is the bank's timing view, which gives its clock pin as one
  capacitance, where the flat session sees the bank's input wire and
  buffer as an RC network. With both at the corner's capacitance (R16)
  the loads are equal and the drivers' slews differ. This is the model's
  limit and stays as a stated difference.

Since flat timing reads up to 37 ps better than sign-off on some converter
paths, its acceptance of the converter interface takes the lower of the two
readings at each pin: +0.0904 ns, the hold of ``u_conv/dac_data[3]`` in the
hierarchical session (flat +0.1007 ns), against a least slack of 0.

After the run, ``make -f flow.mk flat-timing-bad`` on this build ended
``PASS timing-bad, 8 steps``: each wrong input failed with its own message,
the comparison's among them ("converter pin u_conv/dac_data[3] reads
0.0904 ns, under 1.0000 ns" for a least slack of 1.0 ns). The layout
pictures in ``runs/`` were drawn from this build's ECO databases by ``make
-f flow.mk top-image bank-image``, and ``doc/integration_ports.rst`` was
written from its top DEF by ``scripts/pin_table.py``.

The two generated files of this run in ``runs/`` are copies from its
build: ``r17_flat_excerpts.rst`` (``scripts/flat_excerpts.py``) and
``r17_compare_timing.rst`` (``scripts/compare_timing.py``).

Hand-off
--------

``make handoff HANDOFF_RUN=R17`` on this build wrote the views at three
corners (the SPEFs at each corner's capacitance), the 18 stand-alone SDCs
and the flat timing reports, and its check passed:

.. code-block:: text

   handoff-check: 0 problems

``make handoff-bad`` fails the check on a copy, as it must:

.. code-block:: text

   handoff-check: missing rch_top/rch_top_typ.lib
   handoff-check: empty rch_bank/rch_bank.def
   handoff-check: constraints/rch_top_func_slow.sdc sources /opt/signoff/sdc.tcl from outside the folder
   handoff-check: timing/flat_func_slow.rpt was written from another top parasitics than rch_top/rch_top_slow.spef
   handoff-check: 4 problems

The stand-alone SDCs give the mean clock arrival of each level's registers
and macros as a number: 2.8558 ns (slow) and 1.2587 ns (fast) for
``rch_top``, 1.8532 ns and 0.8179 ns for ``rch_bank``. ``make
handoff-sdc-check`` timed every port of both levels under the flow's SDCs
and under the stand-alone ones, in an empty folder without the sign-off
procedures, in every mode at three corners:

.. code-block:: text

   summary: rch_top func slow: 101 rows, ... largest difference +0.031 ps (pkt_out_data[3] setup), within 1.0 ps: PASS
   summary: rch_top func fast: 101 rows, ... largest difference +0.016 ps (scan_in[12] setup), within 1.0 ps: PASS
   summary: rch_top shift typ: 101 rows, ... largest difference +0.048 ps (tlm_phase[15] setup), within 1.0 ps: PASS
   summary: rch_bank func slow: 74 rows, ... largest difference -0.054 ps (bcast_first setup), within 1.0 ps: PASS
   summary: rch_bank shift slow: 74 rows, ... largest difference -0.057 ps (rep_wr_data[10] setup), within 1.0 ps: PASS
   standalone-sdc: PASS, 18 sets time the same within 1 ps

``make handoff-sdc-bad`` moved one file's figure by 5 ps, and the
comparison failed on 93 of ``rch_top``'s 101 port rows in func at the slow
corner (largest -5.281 ps), as it must.
