signoff-pme_slice-06: sixth whole sign-off of the slice
=======================================================

``signoff run signoff/pme_slice.toml -j 6 --record`` on a clean checkout of
commit 346dd2f, with that commit's layout (``make handoff-slice``, run
record pnr-slice-08). It started at 08:58 UTC and took 74 minutes beside
the top's layout run and its own checks. The report stands in
build/signoff/pme_slice, where the top's levels check reads it. The
figures went to runs/signoff.csv.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, crossings, macros,
         lvs, equiv, electrical, parasitics, slack, corners, routing, rtl,
         exceptions, constrained, clocks, sdc, bench, power, coverage, ir,
         gatesim, drc, mutants, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF PASS pme_slice: 28 passed

   slack: setup/func/SS +24.2 ps, u_compute.state[4] to u_match.flag_multi[14]
          hold/func/FF +4.2 ps, u_match.entry_bit[2] to u_config.lane_word[5][14]
          setup/shift/SS +5.56 ns
   goals: die_area_um2 49,611 (at most 49,700)
   ir:    VDD 0.620 %, VSS 0.599 % (at most 1), beside two macro clock buffers
   drc:   the deck ran on 104 of the die's 520 windows; 0 markers outside
          the stock blocks' rules (47,098 in stock rules, not judged)
   mutants: all 100 % (30 of 30), control 100 % (20 of 20)
   coverage: lines 100 % (235), branches 100 % (110)
   figures: cell_area_um2=5147.4 power_mw=111.39 wire_length_um=935,668
            exceptions=3 excepted_endpoints=8

Against signoff-pme_slice-05 (commit f20e663), setup at SS went from +0.27
ps on an input path to +24.2 ps, with no SLVT flop, latch or clock gate
left in the slice (258 before), and the new goal on the outline passes.
Hold at FF went from +5.9 ps to +4.2 ps: it meets the sign-off's limit of
0 but not the 5 ps that the first closure aims at. The flow read hold
+7.6 ps on the same layout, so sign-off reads this slice's hold about 3 ps
worse than the flow. The third exception is the setup false path from the
eight scan inputs in the functional mode.

The bench here is that of commit 346dd2f. The test +test=dr6_reset_access
changed after it (commit a035398); the sign-off command's bench, coverage
and mutant checks of both levels passed on the new bench in separate runs
(``--only lock,design,bench,coverage,mutants``, 15 of 15 slice tests, 16
of 16 top tests, coverage 100 % at both levels).
