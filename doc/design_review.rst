Design review
=============

The plan was reviewed before design work began, from the requirements and
the plan alone, by reviewers who had no part in writing it. Each review
worked concrete cases through the plan and reported only faults that it
could show with a failing case. A second review of the plan later added
three cases on the search sequence (R1 to R3). The table keeps each finding,
the fix that went into the specification, and the bench run or flow run that
covers it. The bench runs are named as in ``design.json``, and all of them pass on the
current RTL (run R02). The floorplan check runs in CI. The other flow runs
and scripts in the last column belong to the first full pass and have not
run yet.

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
     - TopMetal1 straps in the central channel and the margins join every TopMetal2 strap. VDD and VSS are fed at the die edges on all four sides.
     - sign-off ``grid`` and ``ir`` at the top with those feed points, and the VDDA current density script (first full pass)
   * - DR4
     - Balancing bank registers with top registers put top insertion delay at 2.4 to 3.1 ns against the 3.0 ns limit.
     - serious
     - No balance across the boundary. Top registers at most 3.0 ns, bank registers at most 5.1 ns with a bank tree of about 2.0 ns. The skew is stated in the bank's port budgets.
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
     - The die is sized from the bank outlines, about 2,370 by 2,030 um.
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
