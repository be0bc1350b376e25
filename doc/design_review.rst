Design review
=============

The plan was reviewed before design work began, from the requirements and
the plan alone, by reviewers who had no part in writing it. Each review
worked concrete cases through the plan and reported only faults that it
could show with a failing case. A second review of the plan later added
three cases on the search sequence (R1 to R3). The table keeps each finding,
the fix that went into the specification, and the bench run or flow run that
covers it. The bench runs are named as in ``design.json``, and all of them
pass on the current RTL (run R02). The floorplan check runs in CI. The flow
runs and scripts named for DR1 to DR11 ran first in the full passes on
revision 1 of the floorplan (runs R06 to R08).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The sequencer waited for ``res_busy`` low before the next replay, but a bank's registered busy rises only 4 to 5 cycles after the last read, so replay r+1 could start during the dump of replay r at 7 of 8 boundaries.
     - serious
     - ``res_busy`` rises when the bank takes ``bcast_first`` and falls after the replay's last energy write and best-four insertion. The sequencer waits on it only after its last read.
     - bench ``replays`` (back-to-back replays and dwells, every best-four entry against the model)
   * - DR2
     - A dwell bound of 19,000 cycles failed the plan's own schedule at 48 to 56 lanes (21,708 cycles at 48).
     - serious
     - Bound set from the slowest accepted lane count plus 10%, 24,000 cycles, with the schedule formula stated.
     - bench ``workload`` prints ``FIGURE dwell_cycles``, held by the top's goal
   * - DR3
     - TopMetal1 lay only over the band and TopMetal2 ran east-west, so the band and the two bank rows formed separate grids, or a strap fed from one end dropped about 1.3%.
     - serious
     - TopMetal1 straps in the central channel (in revision 2, in each channel between banks) and the margins join every TopMetal2 strap. VDD and VSS are fed at the die edges on all four sides.
     - sign-off ``grid`` and ``ir`` at the top with those feed points, and the VDDA current density script (first full pass)
   * - DR4
     - Balancing bank registers with top registers put top insertion delay at 2.4 to 3.1 ns against the 3.0 ns limit.
     - serious
     - No balance across the boundary. Top registers at most 3.0 ns, bank registers at most 5.1 ns with a bank tree of about 2.0 ns. The skew is stated in the bank's port budgets. Revision 2 feeds the bank clock pins early instead (DR13).
     - insertion delay and boundary skew script, flat timing at both corners (first full pass)
   * - DR5
     - Only the synchronizer was bypassed in test mode, so each bank's reset came from a scanned register and cleared its chains in mid-shift, and ``rst_n`` had no bound in capture mode.
     - serious
     - Every reset stage is bypassed by a multiplexer on ``test_mode``. ``rst_n`` is timed to every reset pin in capture and shift and stays asynchronous in func.
     - scan shift simulation (first full pass), sign-off ``constrained`` and ``crossings`` in every mode
   * - DR6
     - A lane clock gate open only during sample cycles would stop the accumulators from shifting out in the dump.
     - minor
     - The lane gate is on from replica priming to the last dump shift.
     - bench ``workload`` and ``replays`` (energies through the best four), gate-level simulation
   * - DR7
     - A search result had no time reference, and a tracking load depended on packet arrival.
     - minor
     - The fill start of each block is kept and reported with the result. The tracking load fires at a commanded chip count.
     - bench ``workload`` (acquisition, hand-over, tracked code phase on ``tlm_phase`` against the model)
   * - DR8
     - The carrier aid multiplied the whole carrier word, IF included, and offset the code rate by about 1.4%.
     - minor
     - The aid is a signed ratio times the carrier word less ``IF_WORD``.
     - bench ``doppler`` (``CODE_LIVE`` and ``tlm_phase`` against the model)
   * - DR9
     - The SRAM read budget of 1.9 ns left out the 5% derate and the load.
     - minor
     - 1.55 ns remain for wire, setup and clock offset, and a store's clock arrives no later than its capture registers'.
     - placed and signed-off setup slack on every store output path, skew script (first full pass)
   * - DR10
     - The die estimate added bank cores without their margins and did not fit the 2 by 2 array.
     - minor
     - The die is sized from the bank outlines, about 2,370 by 2,030 um. Revision 2 replaces the array (DR12) and keeps the sizing from the outlines.
     - floorplan check in CI
   * - DR11
     - A chip-count load above 261,887 let a counter run to 2^18 with no epoch for a whole code period.
     - minor
     - The register file rejects such values and flags ``STATUS.CHIP_REJECTED``. Every chip counter wraps after 261,887.
     - bench ``chip_limit``
   * - R1
     - A window start of 261,000 puts the code end inside word 55. Under a rule that wraps the count only after a whole word, that word holds 8 chips from past the code end and the rest of the window is 8 chips late, a slip that the snapshot carries into every later dwell.
     - serious
     - The window generator restarts both generators at the exact chip after 261,887 within the word, and its count advances modulo 261,888.
     - bench ``code_end`` (windows crossing the code end at different positions within a word)
   * - R2
     - After a multi-dwell search the natural report was the last dwell's fill start, 1,024 chips per dwell away from the commanded window start, so a hand-over computed from it was wrong by 7,168 chips after eight dwells.
     - serious
     - The result carries the fill start of the first dwell's block, and the phase index counts from the commanded window start.
     - bench ``replays`` and ``workload`` (multi-dwell results, reference bytes against the model)
   * - R3
     - With the status stream stalled, a second search could overwrite the best four and the stored fill start before the first result had been sent.
     - serious
     - The result stays unchanged until its packet has been sent to the last byte, and no later search starts its first dwell before then.
     - bench ``result_hold``

Revision 2
----------

The first routed top (runs R07 and R08) showed that the 2 by 2 array of
revision 1 cannot route, and that feeding each bank's clock pin at the top
registers' latency left about 2.0 ns of boundary skew. Revision 2 of the
plan puts the banks in one row with their pins on their south edges, feeds
the bank clock pins early, and runs each top chain through its bank chain
first. The findings on revision 2 are DR12 to DR18. Run R09 is the first
build of revision 2, and the release run R17 gives the figures of the
checks named for those rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - With the banks in a 2 by 2 array and their pins on the edge facing a 40 um channel, about 148 bank wires must run north-south through one channel on Metal2 and Metal4, about 89% of its 166 tracks. In run R07 the router detoured ``rep_wr_data[14]``, whose pins lie 160 um apart, over 3.7 mm through the banks' margins, and the top read 935.6 fF and 6.655 ns of slew on it and -1.168 ns of setup slack.
     - serious
     - The four banks stand R0 in one row, 1:1.5 with the long side north-south, every pin on the south edge facing the band. The channels carry only power straps, and the bank's abstract obstructs its whole outline on Metal1 to Metal4 and TopMetal1.
     - the release run R17: no overflow at global route; on the routed wires all 231 bank nets within 1.20 times their pins' half perimeter (``scripts/check_bank_buses.py``; the global route's own count, in 7.2 um gcells, is 17 of 211 nets of 50 um or more); the top's electrical limits pass in sign-off, against 935.6 fF on a bank bus in R07
   * - DR13
     - With each bank's clock pin fed at the top registers' latency, run R07 left 1.996 to 2.152 ns of boundary skew. Every bank input took it as hold debt (in run R08, 15 ``bcast_sample`` inputs missed hold by up to 0.167 ns), and every bank output lost it in setup.
     - serious
     - The top's tree feeds each bank's clock pin early by the bank's insertion delay from its Liberty view, within 3.0 ns at the top's registers. The boundary skew is 0.5 ns or less at the slow corner, and the bank's port budgets take it with a margin of 0.2 ns.
     - clock report of R17: bank clock pins at 0.993 to 1.268 ns, bank registers at 2.559 to 3.064 ns, top registers at 2.637 to 2.927 ns, boundary skew -0.202 to +0.188 ns at the slow corner; the bank's sign-off on its budgets passes in R17 (setup +0.081 ns, hold +0.053 ns)
   * - DR14
     - When stitching put the top's registers ahead of each bank chain, the banks' ``scan_in`` pins were driven by other nets than in the RTL, and equivalence compared them as changed inputs of the bank.
     - minor
     - Each top chain runs from ``scan_in`` through its bank chain first, then through the top's own registers to ``scan_out``. Stitching never rewires a bank's ``scan_in`` pin, and the scan shift script fails a chain that enters a bank after any of the top's own flip-flops.
     - sign-off ``equiv`` and ``rtl`` at the top pass in R17; the scan shift simulation of R17 through every chain, which also fails a chain that enters a bank after a top register
   * - DR15
     - The plan's schedule table still set 64 lanes while the design is built at 48, so the table contradicted the floorplan's outline, die estimate and chain lengths, which follow from 48 lanes.
     - serious
     - The table gives 48 lanes, 10 replays, 1,920 phases and 2,158 cycles a replay, as built and as this specification states.
     - bench figure ``dwell_cycles`` of 21,715 cycles against the goal of 24,000 (R17); the floorplan check's outline
   * - DR16
     - With the converter at the south edge centre and a band of 330 um, every net between the band's west and east parts must pass an 80 um neck over the converter (about 380 Metal3 and Metal5 tracks). With the packet unit west and the tracking unit east, about 300 nets cross, 89% of the tracks.
     - serious
     - The packet unit, register file, code generator and tracking unit lie west of the converter, the front end, interface registers and regenerator in the neck, and the telemetry registers east, so that about 160 nets cross. The band is raised to 404.46 um (107 rows), a neck of about 150 um and 714 tracks, so that they use at most half of it, and the band is placed from a seed by unit in two parts, west of the converter first.
     - global route of R17: 159 nets with pins on both sides of the converter, 22% of the neck's 714 Metal3 and Metal5 tracks
   * - DR17
     - The west and east port budgets gave time inside the block without saying from which clock arrival they count. Counted from the clock port, an output register at 3.0 ns of insertion delay would leave about 1.0 ns west and 1.4 ns east for clock-to-output and wire.
     - minor
     - Port budgets count from the mean clock arrival at the top's registers, as sign-off times them. Port registers are clocked within 0.3 ns of that mean, and the output registers sit beside their pins.
     - the top's sign-off port budgets and port skew in every mode and corner (R17: ``clocks`` passes, port skew 0.186 ns), and flat timing's port paths, whose reference is the top's own mean clock arrival (2.858 ns at the slow corner in R17)
   * - DR18
     - The plan gave 1.5 mm of tree from the clock port to the farthest bank clock pin. From a clock port west of the converter, bank 3's pin is about 1.75 mm away, past the converter's keep-out.
     - minor
     - The distance is corrected (about 1.8 mm in revision 2's layout), and a placeable strip is left between the converter's keep-out and each store for the clock's root buffers.
     - clock report of R17: each bank's clock pin and its latency; ``u_bank3``'s pin at 0.993 ns and registers at 2.559 to 2.771 ns, boundary skew -0.202 to -0.121 ns
