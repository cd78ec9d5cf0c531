signoff-pme_top-05: whole sign-off of the top of pnr-top-09
==========================================================

``signoff run signoff/pme_top.toml -j 10 --record`` on a clean checkout of
commit ce9e0a7, with the layouts of run records pnr-slice-07 (slice) and
pnr-top-09 (top, layout 2, commit 8b40607), after the slice's whole run
signoff-pme_slice-05 had passed. It started at 01:52 UTC and took 3 hours
20 minutes, beside the project's own checks and a CI trial in its first
45 minutes; the DRC deck's 1,053 windows took the last two. The figures went to
runs/signoff.csv.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, rtl, crossings, bench,
         gatesim, coverage, placement, mutants, grid, power, lvs, macros, ir,
         parasitics, electrical, slack, corners, exceptions, clocks,
         constrained, sdc, routing, drc, levels, goals
   N/A   frozen, antenna, faults, record
   SIGNOFF PASS pme_top: 30 passed

   slack:      setup/func/SS +8.0 ps, in_valid to u_input_buffer.head_word[31]/D
               hold/func/FF  +6.0 ps, u_slice1/match_beat[0] to
               u_merge.capture_beat[10]/D (timed by the slices' views)
   electrical: worst slew 313.7 ps at SS (u_registers.rdata_capture[49]/D),
               at most 320 ps
   ir:         VDD 1.639 %, VSS 1.715 % (at most 2), at u_slice1
   drc:        1,053 of the die's 5,265 windows; 0 markers outside the stock
               blocks' rules (1,762,555 in 15 stock rules, not judged)
   lvs:        0 opens, 0 shorts; slices traced to their pins
   levels:     build/signoff/pme_slice/report.json says PASS
   mutants:    all 100 % (30 of 30), control 95 % (19 of 20; survivor 108 in
               u_merge.queue_lane)
   coverage:   lines 100 % (769), branches 100 % (318)
   figures:    cell_area_um2=4077.8 power_mw=900.8 utilisation_pct=77.4
               clock_skew_ns=0.028 wire_length_um=1,003,747

Against signoff-pme_top-03 (the layout of pnr-top-06), the four checks
that failed there pass: crossings, constrained, ir (3.66% and 4.19%
before, run record pnr-top-08) and drc (147,210 V6 markers before, in via
arrays now at a 78 nm cut pitch). Electrical, open there on 10 slew pins up
to 367 ps, passes; levels passes now that the slice's whole run does.

What this run does not judge, and the project's own checks cover: timing
across the hierarchy. The top is timed by the slices' Liberty views, which
carry none of the 5% derate inside a slice (run record pnr-top-09). The
flat check on the same layouts misses setup at SS by 0.2 ps on two ends
inside ``u_slice4`` and ``u_slice6`` (``u_match.flag_multi[15]``), which is
listed in the pending file (runs/own_checks.csv, run 2026-12-21T02:07Z).

The control survivor 108 is the mutant of ``u_merge.queue_lane`` that the
README's mutant row counts as having no effect at the ports. The
k-induction proof of that was a scratch run and is not committed, so it
stands as a listed weakness, not a verified one.
