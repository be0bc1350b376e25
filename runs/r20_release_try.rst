R20 Second release try of 1.3: the ECO stage stops on a name
===========================================================

``make signoff RECORD=1`` ran on a clean clone of commit ``40b788c`` from
2026-12-25T08:24:35Z, with the drive buffers of run R19's fix in the timing
ECO stage. The bank was built and went through its three ECO rounds, and
the top through routing. The top's first ECO round then stopped at
08:58:28Z, after its first drive buffer:

.. code-block:: text

   eco    20 s: drive buffer on u_tracking/u_correlators/_1430_: u_tracking/u_correlators/_3831_/Y (sg13g2_nand3_1) drives 94.9 fF
   Error: eco.tcl, 366 invalid command name "NULL"

The script found the new buffer through its first load by the load's timing
name, and the database escapes the brackets of a register's name, so the
lookup gave no instance. Commit ``a1d03e8`` looks up driver and load under
both forms, and takes the buffer from the load's new net. The same round of
the fixed script, run by hand on this run's routed top in a variant of its
own, buffered eight nets of 63.5 to 98.1 fF, repaired and routed with no
routing violation, and ended at +0.047 ns of setup at the slow corner and
+0.029 ns of hold at the fast corner in the flow's own report. No sign-off
ran in this try and it wrote no record.
