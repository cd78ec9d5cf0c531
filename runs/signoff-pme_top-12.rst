signoff-pme_top-12: whole sign-off of the top of pnr-top-14
============================================================

``signoff run signoff/pme_top.toml -j 11 --record`` on the top of
pnr-top-14 and the slice of pnr-slice-09, after signoff-pme_slice-10 had
judged the slice's present GDS. The layout is that of commit 3133e9e. The
working tree already held the bench of commit c0735ac (the new
``reset_error_pulse`` test, files unchanged since 19:15 and committed at
19:52), so the bench, coverage and mutant checks ran on that bench. The run
started at 19:47 UTC on 24 December 2026 and took 2 hours, beside the ECO
stage, the bench fault self-test, both own checks and a partial run of the
ECO'd top.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, equiv, design, rtl, placement,
         bench, gatesim, coverage, mutants, power, lvs, grid, crossings,
         macros, ir, parasitics, electrical, slack, corners, drc,
         exceptions, clocks, constrained, sdc, routing, levels, goals
   N/A   frozen, antenna, faults, record
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, faults, record

   setup/func/SS   0.021734 ns, reset_core_q$_DFF_P_/QN to u_axi_slave.axi_rdata[19]$_SDFFE_PP0P_/D
   hold/func/FF    0.008767 ns, u_slice1/progress_beat[2] to u_merge.capture_progress_beat[12]$_SDFF_PP0_/D
   setup/shift/SS  3.4497 ns, scan_en to u_slice6/scan_en
   slew/func/SS    0 pins over; worst broadcast_136_column1_channel/A 0.2744 ns (at most 0.32)
   drop/VDD        1.6363 % (at most 2), 11.5 mV at u_slice1 (403.596, 343.394)
   drop/VSS        1.7124 % (at most 2), 12 mV at u_slice1 (403.596, 343.01)
   power           899.4 mW on the run test=workload, mode func, corner TT
   mutants         100 % all (30 of 30), 95 % control (19 of 20; survivor 107)
   coverage        lines 774 of 774, branches 320 of 320

Against the top of pnr-top-13
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-pme_top-10 on pnr-top-13
     - This run on pnr-top-14
   * - Setup at SS
     - +22.2 ps
     - +21.7 ps
   * - Hold at FF
     - +8.8 ps
     - +8.8 ps
   * - Worst slew at SS
     - 313.9 ps at ``load_slew1902/A``
     - 274.4 ps at ``broadcast_136_column1_channel/A``
   * - Drop on VDD and VSS
     - 1.64% and 1.71% (signoff-pme_top-11-partial)
     - 1.64% and 1.71%
   * - Levels
     - failed, the slice's GDS unjudged
     - passed on signoff-pme_slice-10

The two pins that ``make signoff`` from a clean checkout of 8d2fbee read
over the limit, ``u_merge.capture_lane[22]/D`` and
``broadcast_64_column1_channel/A``, are among the 13 nets that the final
stage now widens (runs/pnr-top-14), and the electrical check passes at
every corner in both modes. The ECO'd levels built from these layouts have
had no whole run (signoff/pending, row eco_whole_runs).
