R23 Release try of 1.4: both power targets met, the top short of setup
=====================================================================

``make signoff RECORD=1`` ran on a clean clone of commit ``c84326e`` with an
empty ``build/``. A first start at 14:15 UTC was stopped five minutes in
by mistake, together with trial R22's build, and the run was started again
at 14:20:44 UTC. It ended at 15:44:05 UTC with ``signoff: 4 steps failed``.
This was the second power attempt of release 1.4; its power record is
``runs/r23_power.rst``.

.. code-block:: text

   SIGNOFF PASS rch_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rch_top (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, faults, record
           fail setup/func/slow_1p08V_125C: -0.12978 ns (at least 0), u_packet/u_registers/track$_DFFE_PN0P_/Q to u_tracking/u_loop/code_live[31]$_DFF_PN0_/D; 1 of 5457 endpoints miss, by 0.1298 ns in all
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tracking/u_loop/car_freq_live[13]$_DFFE_PN0P_/Q 301.4 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_codegen/u_window/step_clk/X 16 (at most 8)
   PASS  goals        3 of 3 items passed

Power against release 1.3
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R23
     - Target
   * - bank ``power_mw``
     - 9.793 mW
     - 5.775 mW
     - at most 7.3 mW, met
   * - bank clock, registers, logic
     - 5.219, 3.227, 1.343 mW
     - 1.631, 2.798, 1.343 mW
     -
   * - top's own power
     - 19.704 mW
     - 14.207 mW
     - at most 15.763 mW, met
   * - top's own clock, registers, logic, stores
     - 10.138, 7.806, 1.591, 0.169 mW
     - 6.678, 5.785, 1.576, 0.169 mW
     -
   * - top ``power_mw`` with converter and banks
     - 75.718 mW
     - 54.144 mW
     - at most 61.807 mW, met

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 bank
     - R23 bank
     - R21 top
     - R23 top
   * - setup slack, slow
     - +0.028 ns
     - +0.174 ns
     - +0.048 ns
     - -0.130 ns
   * - hold slack, fast
     - +0.049 ns
     - +0.020 ns
     - +0.029 ns
     - +0.054 ns
   * - clock slew, typical
     - 53.3 ps
     - 120.6 ps
     - 98.0 ps
     - 123.3 ps
   * - cell area
     - 374,790 um2
     - 347,768 um2
     - 367,728 um2
     - 358,787 um2
   * - coverage, lines and branches
     - 99.6%, 97.9%
     - 99.6%, 97.9%
     - 99.9%, 99.3%
     - 99.9%, 99.4%
   * - mutants, all and control
     - 100%, 95%
     - 96.7%, 95%
     - 96.7%, 100%
     - 96.7%, 100%
   * - IR drop
     - 0.041%
     - 0.017%
     - 0.104%
     - 0.115%

The clock report put the top's registers at 2.355 to 2.899 ns and the
banks' at 2.324 to 2.861 ns at the slow corner, and every register pair at a
bank port within -0.222 to +0.289 ns.

What failed, and the fix in commits ``aba6547`` to ``da89e1a``
---------------------------------------------------------------

- Setup: every failing path started at ``track``, the register file's
  tracking mode bit, which fans out across the loop update. Behind the
  register file's gate it was clocked at 2.607 ns while its capture
  registers on the free tree came at 2.408 ns, so the path lost 0.2 ns to
  skew. The bit now sits on the free clock with its own load enable.
- Fanout: the tree builder left the root of the window generator's new
  gated tree (85 registers) driving 16 buffers, because its branch points
  lie closer than the buffer distance. ``flow/post_cts.tcl`` now splits any
  clock net over eight loads into groups of eight.
- Capacitance: one loop register's output kept 301.4 fF against 300 fF
  through the three ECO rounds; the ECO stage now buffers capacitance
  violators beside their drivers as it does slew violators.
- Clock report, fast corner: each bank's energy store was clocked 0.004 ns
  after its earliest capture register, so the bank's memories now take
  their clock three buffers up the branch instead of two.
- Flat timing failed on the same setup path.
- The bank bus check failed on four nets at the top, routed 1.52 to 1.86
  times their pins' half perimeter: the scan net from ``u_bank1/scan_out[2]``
  and three of bank 1's result bits, whose capture registers the placer
  took about 160 um south of the bank's pins (R21 kept them within 60 um).
  This was not changed for the next run.

The reset simulations, the scan shift, the spare check (bank 390 spares,
1.62%; top 320, 1.60%) and the clock report at the slow corner passed.
