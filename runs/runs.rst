Runs
====

Each run that decided something has a record beside this table. Slack is
at the slow corner, before clock trees, with placement parasitics; hold is
at the fast corner. A dash marks a figure that the run did not produce.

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
