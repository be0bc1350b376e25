R04 Trial global route of the placed top
========================================

A trial global route (``global_route -allow_congestion``, 8 threads) ran on
the top's placed database from the flow of commit ``e2913a5`` (the same
scripts as R03), with the layer adjustments of ``flow/fastroute.tcl``. The
bank's placed database routed in the same trial with no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          100415         74949           74.64%             2 /  6 / 19998
   Metal3          187124        122003           65.20%            14 /  2 / 14378
   Total           851349        342328           40.21%            28 / 18 / 40591

The top band holds about 310,000 um2 of cells in about 710,000 um2 of rows,
with 3.26 m of estimated wire. Lowering the placement density, smaller
Metal2 and Metal3 adjustments, rows cut out of the central channel and
Metal5 opened over the banks brought the overflow only from about 43,000 to
about 41,000, so none of them removes the cause. The congestion map and the
placement picture have not yet been read closely enough to name it. Two
candidates are the band's narrow height (438.48 um, set by the turned
sample stores) and the units' placement without regions, which lets the
broadcast and result buses cross the band. This is the first item of the
first full pass, and detailed routing of the top does not start before the
overflow is gone.
