Runs
====

Each run that decided something has a record beside this table. Slack is
at the slow corner, hold at the fast corner. For a run that stopped at
placement they are the placement estimates; for a run that reached
sign-off or the ECO stage they are the figures of the stage named. A dash
marks a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - R01
     - ``f984f60``, ``5a60570``
     - rch_bank
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 21,670 cells at 48 lanes
   * - R02
     - ``5a60570``
     - rch_top
     - RTL sign-off (bench, coverage, mutants)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R03 (before the fix)
     - ``667d1f3``
     - rch_top
     - detailed placement
     - -1.374 (func and capture)
     - -1.631 (func)
     - -
     - -
     - -
     - -
   * - R03
     - ``e2913a5``
     - rch_bank
     - detailed placement
     - -0.011 (capture), 0.873 (func)
     - -0.199
     - -2.015
     - -
     - -
     - 428,377 um2, 55%
   * - R03
     - ``e2913a5``
     - rch_top
     - detailed placement
     - -0.399 (capture), -0.020 (func)
     - -12.848
     - -0.117
     - -
     - -
     - 18,574 cells
   * - R04
     - ``e2913a5``
     - rch_top
     - trial global route
     - -
     - -
     - -
     - 40,591
     - -
     - -
   * - R05
     - ``31d11d2``, ``63fe894``, ``cc1c3a2``
     - rch_top
     - trial global route
     - -
     - -
     - -
     - 44,940, 20,723, 0
     - -
     - 2.08 m of wire in the last trial
   * - R06
     - ``c5552fc``
     - rch_bank
     - sign-off, whole
     - -0.284
     - -0.880
     - -0.116
     - 0
     - 0
     - 25,621 cells, 62.7%
   * - R06
     - ``c5552fc``
     - rch_top
     - sign-off, whole
     - -2.983
     - -53.68
     - -0.277
     - 0
     - 3,072
     - 1.73 m of wire
   * - R07
     - ``ec12808``
     - rch_bank
     - sign-off, whole
     - -0.058 (recovery)
     - -1.045
     - -0.478 (removal)
     - 0
     - 0
     - 24,398 cells, 59.7%
   * - R07
     - ``e19070b``
     - rch_top
     - sign-off
     - -1.168
     - -29.87
     - -0.023
     - 0
     - see record
     - -
   * - R08
     - ``497155c``
     - rch_bank
     - sign-off, whole
     - 0.050
     - 0
     - -0.167
     - 0
     - 0
     - 24,461 cells, 59.9%
   * - R08
     - ``70c1e1e``
     - rch_top
     - sign-off without DRC
     - -0.812
     - -19.25
     - 0.050
     - 0
     - not finished
     - 4 shorts with the banks' wiring
   * - R09
     - ``36379a1``
     - rch_bank
     - sign-off, whole
     - 0.132
     - 0
     - 0.019
     - 0
     - 0
     - 754.08 x 1,115.10 um
   * - R09
     - ``c9fa755`` to ``99f606d``
     - rch_top
     - global route trials
     - -
     - -
     - -
     - 6,004 to 0
     - -
     - 3,176.16 x 1,539.72 um
   * - R10
     - ``99f606d``, ``3e840a2``
     - rch_bank
     - release, sign-off whole
     - -0.057 (recovery)
     - -0.271
     - 0.032
     - 0
     - 21,377
     - 24,588 cells, 61.1%
   * - R10
     - ``99f606d``, ``3e840a2``
     - rch_top
     - release, sign-off whole
     - -1.367
     - -33.22
     - -0.041
     - 0
     - 106,573
     - 20,543 cells, 4.890 mm2
   * - R11
     - ``df6180c``
     - rch_bank
     - ECO and sign-off
     - 0.132
     - 0
     - 0.019
     - 0
     - 0
     - 24,588 cells
   * - R11
     - ``df6180c``
     - rch_top
     - from the clock tree, ECO, sign-off without DRC and LVS
     - -0.472
     - -
     - -0.022
     - 0
     - not run
     - -
   * - R12
     - ``07cce18``
     - rch_top
     - trial from synthesis, ECO, sign-off's timing and electrical groups only
     - -0.071
     - -0.203
     - -0.047
     - 0
     - not run
     - -
   * - R12
     - ``f79dcda``
     - rch_bank
     - ECO and sign-off, working build
     - 0.131
     - 0
     - 0.047
     - 0
     - 0
     - R11's cells and 9 delay cells
   * - R12
     - ``f79dcda``
     - rch_top
     - from the tree, ECO, sign-off's timing and electrical groups only
     - 0.102
     - 0
     - 0.029
     - 0
     - not run
     - -
   * - R13
     - ``3e55496``
     - rch_bank
     - ECO and whole sign-off with its figures recorded, working build
     - 0.131
     - 0
     - 0.047
     - 0
     - 0
     - as R12
   * - R13
     - ``3e55496``
     - rch_top
     - ECO, DRC, flat timing, clock report (failed), layout, scan and reset checks, working build
     - 0.096
     - 0
     - 0.029
     - 0
     - 0 (DRC of the R12 layout)
     - -
   * - R13
     - ``d2b409c``
     - rch_top
     - from the tree, ECO, sign-off's timing groups, flat timing, clock report, layout checks, working build
     - 0.042
     - 0
     - 0.026
     - 0
     - not run
     - -
   * - R14
     - ``1b654d7`` (flow of ``d2b409c``)
     - rch_bank
     - release attempt on a clean checkout, sign-off whole (SIGNOFF PASS)
     - 0.081
     - 0
     - 0.053
     - 0
     - 0
     - cell area 364,700 um2
   * - R14
     - ``1b654d7`` (flow of ``d2b409c``)
     - rch_top
     - release attempt on a clean checkout, sign-off whole (fails slack and electrical)
     - -0.151
     - -0.234
     - 0.009
     - 0
     - 0
     - cell area 359,490 um2, 4.890 mm2
   * - R15
     - ``7dab66e``
     - rch_bank
     - release, sign-off whole (SIGNOFF PASS)
     - 0.081
     - 0
     - 0.053
     - 0
     - 0
     - 24,580 cells, 61.0%
   * - R15
     - ``7dab66e``
     - rch_top
     - release, sign-off whole (SIGNOFF PASS)
     - 0.196
     - 0
     - 0.056
     - 0
     - 0
     - 20,629 cells, 4.890 mm2
   * - R16
     - ``94443f9`` (flow of ``51eb93d``)
     - rch_bank
     - clean checkout, bank views at each corner's capacitance, sign-off whole (SIGNOFF PASS), record written
     - 0.081
     - 0
     - 0.053
     - 0
     - 0
     - 24,580 cells, 61.0%
   * - R16
     - ``94443f9`` (flow of ``51eb93d``)
     - rch_top
     - clean checkout, top on the new bank views, sign-off whole (SIGNOFF PASS), record written
     - 0.273
     - 0
     - 0.051
     - 0
     - 0
     - 20,591 cells, 4.890 mm2
   * - R17
     - ``2fa5265``
     - rch_bank
     - release 1.2, sign-off whole with the record check and the release bars (SIGNOFF PASS)
     - 0.081
     - 0
     - 0.053
     - 0
     - 0
     - 24,580 cells, 61.0%
   * - R17
     - ``2fa5265``
     - rch_top
     - release 1.2, sign-off whole with the record check and the release bars (SIGNOFF PASS)
     - 0.273
     - 0
     - 0.051
     - 0
     - 0
     - 20,591 cells, 4.890 mm2
   * - R18
     - ``523718c``, ECO stage on ``b270ac0``
     - rch_bank
     - trial with spare cells, sign-off whole (SIGNOFF PASS)
     - 0.102
     - 0
     - 0.047
     - 0
     - 0
     - 24,740 cells, 340 spares
   * - R18
     - ``523718c``, ECO stage on ``b270ac0``
     - rch_top
     - trial with spare cells, sign-off whole (fails slack and LVS)
     - -0.095
     - -0.095
     - 0.049
     - 0
     - 0
     - 21,159 cells, 320 spares
   * - R19
     - ``ab65bfa``
     - rch_bank
     - release try of 1.3 with spares, sign-off whole (SIGNOFF PASS)
     - 0.028
     - 0
     - 0.049
     - 0
     - 0
     - 25,194 cells, 370 spares
   * - R19
     - ``ab65bfa``
     - rch_top
     - base and metal-only change, sign-off whole (both fail slack only)
     - -0.535
     - -2.644
     - 0.064
     - 0
     - 0
     - 21,142 cells, 330 spares
   * - R20
     - ``40b788c``
     - rch_top
     - release try, stopped in the ECO stage's first round
     - -
     - -
     - -
     - -
     - -
     - -
   * - R21
     - ``a1d03e8``
     - rch_bank
     - release 1.3, sign-off whole (SIGNOFF PASS)
     - 0.028
     - 0
     - 0.049
     - 0
     - 0
     - 25,194 cells, 370 spares
   * - R21
     - ``a1d03e8``
     - rch_top
     - release 1.3, base and metal-only change, sign-off whole with ``frozen`` (SIGNOFF PASS at both)
     - 0.048
     - 0
     - 0.029
     - 0
     - 0
     - 21,149 cells, 330 spares, 4.890 mm2
   * - R22
     - ``32902a0``
     - rch_bank
     - power trial, sign-off whole (every check but the record passes)
     - 0.107
     - 0
     - 0.014
     - 0
     - 0
     - 24,747 cells, 5.78 mW
   * - R22
     - ``c84326e``
     - rch_top
     - power trial, stopped while routing, superseded by R23
     - -
     - -
     - -
     - -
     - -
     - -
   * - R23
     - ``c84326e``
     - rch_bank
     - release try of 1.4, sign-off whole (SIGNOFF PASS)
     - 0.174
     - 0
     - 0.020
     - 0
     - 0
     - 5.78 mW
   * - R23
     - ``c84326e``
     - rch_top
     - release try of 1.4, sign-off whole (SIGNOFF FAIL: setup, capacitance, fanout)
     - -0.130
     - -0.130
     - 0.054
     - 0
     - 0
     - 54.14 mW with the banks
   * - R24
     - ``da89e1a``
     - rch_top
     - release try of 1.4, stopped at global placement on the spare distance (152.0 um, target 150 um)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R25
     - ``67e7c29``
     - rch_bank
     - release 1.4, sign-off whole (SIGNOFF PASS)
     - 0.132
     - 0
     - 0.008
     - 0
     - 0
     - 24,673 cells, 5.76 mW
   * - R25
     - ``67e7c29``
     - rch_top
     - release 1.4, sign-off whole (SIGNOFF PASS)
     - 0.293
     - 0
     - 0.054
     - 0
     - 0
     - 20,527 cells, 54.03 mW with the banks
   * - R26
     - ``79652fa``
     - rch_bank
     - release 1.4, sign-off whole (SIGNOFF PASS), every project script passing
     - 0.132
     - 0
     - 0.008
     - 0
     - 0
     - 24,673 cells, 5.76 mW
   * - R26
     - ``79652fa``
     - rch_top
     - release 1.4, sign-off whole (SIGNOFF PASS), every project script passing
     - 0.054
     - 0
     - 0.061
     - 0
     - 0
     - 20,546 cells, 54.01 mW with the banks
   * - R27
     - ``e2d10e0``
     - rch_bank
     - release 1.5, sign-off whole (SIGNOFF PASS), every project script passing
     - 0.170
     - 0
     - 0.006
     - 0
     - 0
     - 24,867 cells, 5.77 mW
   * - R27
     - ``e2d10e0``
     - rch_top
     - release 1.5, sign-off whole (SIGNOFF PASS), every project script passing
     - 0.323
     - 0
     - 0.051
     - 0
     - 0
     - 20,444 cells, 53.77 mW with the banks
   * - R28
     - ``3323b6b`` (checks from ``53e7414``)
     - rch_bank
     - release 1.6, sign-off whole (SIGNOFF PASS), every project script and layout check passing
     - 0.106
     - 0
     - 0.017
     - 0
     - 0
     - 25,156 cells, 5.79 mW
   * - R28
     - ``3323b6b`` (checks from ``53e7414``)
     - rch_top
     - release 1.6, sign-off whole (SIGNOFF PASS), every project script and layout check passing
     - 0.286
     - 0
     - 0.051
     - 0
     - 0
     - 21,226 cells, 53.87 mW with the banks
