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

Power recovery (release 1.4)
----------------------------

The plan of release 1.4, which takes out the clock power of logic that has
nothing to do at both levels, was reviewed once, independently of its
writing, from the requirements, the plan and the released design of
release 1.3. The review hunted what goes wrong when clock gates, chip
selects and a new clock tree meet scan, resets, the bank's clock feed, the
fixed latencies and the locked bench. The findings are P1 to P5, and the
plan was fixed before the work began. The figures of release 1.3 are those
of its release run R21.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The sample stores are macros, so the top's ``power_mw`` less sign-off's ``macro_power_mw`` leaves them out (75.72 mW less 56.18 mW in R21, whose macro power holds the converter's 16.84 mW, the four banks' 39.17 mW and the stores' 0.17 mW). A saving at the stores' chip selects would then not count in the top's own power.
     - serious
     - The top's own power is ``power_mw`` less the converter's and the four banks' power, taken from sign-off's per-instance list, so that the stores count as the top's own (19.71 mW in R21). The release's target is four fifths of that figure.
     - the power table of R21 and of each attempt of release 1.4 (``runs/r21_power.rst``, written by ``scripts/power_table.py`` from sign-off's power report)
   * - P2
     - If the replay reader reads a store word once and holds it for its four samples, the fourth sample reaches the banks 6 cycles after the read that supplied it, while a count from the first register after the store's output still gives 3 cycles, the figure that R21's flat timing reports.
     - serious
     - The broadcast latency counts from the store read that supplies each sample, so that the last sample of a held word must also reach every bank within 4 cycles of that read.
     - the per-sample broadcast latency check (``make latency-sim``, cases in ``tests/latency/``), and ``make latency-sim-bad``, which must fail on a held word whose last sample arrives late
   * - P3
     - With revision 3 set in the RTL alone, a bench built with no define expects its own revision 2 and fails at the first read of ``ID`` wherever the RTL's value does not reach it: on the top's netlists, which carry no define, and in the bank's bench, which runs the whole top, if its package is read ahead of the register file. A trial of the metal-only stage to revision 4 that shared the top's design file would fail ``rtl`` and ``gatesim``, because the design would read revision 3 and the netlist 4.
     - serious
     - Every design file (``design.json`` and the bank's ``designs/rch_bank.json``) sets ``RCH_LAYOUT_REVISION`` to 3 for the RTL and the bench, and the top's flow builds at 3. The trial to revision 4 has its own design file (``designs/rch_top_rev4.json``) and sign-off configuration (``signoff/rch_top_meco_trial.toml``), and runs outside ``make signoff`` (``make meco-trial``).
     - sign-off ``bench`` and ``gatesim`` at both levels with the define; the trial's ``frozen``, ``equiv`` and ``rtl``; ``make bench-base-revision``, which must fail on release 1.4's netlists at revision 3 with a bench at revision 4. Sign-off's ``bench`` on a copy of the bank's design file without the define passed on the RTL at its default of 3, because sign-off reads the register file, whose define then stands, ahead of the bench's package. The design files set the define so that no run depends on that order.
   * - P4
     - Holding coverage, mutants and each level's exact worst slacks at R21's figures cannot be met by right means while the bench is locked, since a new gate or chip select adds lines and mutants that no new test can reach, and the plan gave two rules for a miss.
     - serious
     - Coverage and mutants are held at sign-off's bars (90% of lines and of branches; 85% of mutants, 70% in control), with R21's figures beside them, and a mutant that survives is listed in the run record with the test that would catch it. Resizing for power leaves every path it touches at least 0.05 ns of setup slack. Each level's worst setup and hold slack is recorded beside R21's (bank +0.028 and +0.049 ns, top +0.048 and +0.029 ns) and not held. Only the two power targets may stand in ``signoff/pending``.
     - sign-off ``coverage``, ``mutants`` and ``slack`` at both levels, with R21's coverage (bank 99.6% of lines and 97.9% of branches, top 99.9% and 99.3%) and mutants (bank 100% and 95% in control, top 96.7% and 100%) beside them in each run record, and each level's slacks beside R21's in the release record
   * - P5
     - With a clock gate at the bank's clock root, the port registers outside it are clocked earlier than the gated registers behind it, while a boundary skew judged from the mean of all bank registers can still pass with a port register outside 0.5 ns.
     - serious
     - The boundary skew is judged on the register pairs that meet at a port, the top's register against the bank's register at that port. The bank's timing view gives the port registers' own latency, and the bank's port budgets are derived from it.
     - the pairwise boundary skew of the clock report (``scripts/clock_report.tcl``), and ``make -f flow.mk clock-report-bad``, which must fail on a bank whose port registers lie outside 0.5 ns while its mean does not
