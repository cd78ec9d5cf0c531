signoff-pme_slice-05: fifth whole sign-off of the slice
=======================================================

``signoff run signoff/pme_slice.toml -j 6 --record`` on a clean checkout of
commit f20e663, with that commit's layout (``make handoff-slice``, run
record pnr-slice-07). It started at 00:41 UTC and took 58 minutes beside
the top's layout run. The report stands in build/signoff/pme_slice, where
the top's levels check reads it. The figures went to runs/signoff.csv.

.. code-block:: text

   PASS  lock, placement, design, size, structure, grid, crossings, lvs,
         parasitics, electrical, slack, corners, equiv, exceptions,
         constrained, clocks, sdc, macros, rtl, power, coverage, ir, bench,
         routing, gatesim, drc, mutants
   N/A   rebuilt, frozen, antenna, levels, goals, faults, record
   SIGNOFF PASS pme_slice: 27 passed

   slack: setup/func/SS +0.266 ps, scan_in[4] to beat_q[80]$_DFF_P_/SI
          hold/func/FF +5.9 ps
   ir:    VDD 0.624 %, VSS 0.604 % (at most 1), at clkbuf_leaf_72_clk_core
   drc:   the deck ran on 104 of the die's 520 windows; 0 markers outside
          the stock blocks' rules (40,328 in 11 stock rules, not judged)
   mutants: all 100 % (30 of 30), control 100 % (20 of 20)
   figures: cell_area_um2=5207.7 power_mw=111.41 (macros 103.8)
            utilisation_pct=56.6 wire_length_um=872,302

Against signoff-pme_slice-04 (commit 7541237), setup went from -3.3 ps on
3 ends from the lane 0 macros to +0.27 ps; the worst path is now an input
path. Hold, IR drop, area and power are unchanged to the figures shown.

Margins that stay thin: setup at SS is 0.27 ps, and hold at FF 5.9 ps on a
shift path (beat_q[8] to beat_q[11]/SI). The flow's own timing of the same
layout reads setup +3.3 ps, so sign-off reads this slice about 3 ps worse
than the flow on its worst paths.
