signoff-pme_slice-07: seventh whole sign-off of the slice
=========================================================

``signoff run signoff/pme_slice.toml -j 6 --record`` on a clean checkout of
commit 6870b48, with the slice that ``make handoff-slice`` rebuilt from
that commit into an empty build folder (run record pnr-slice-08, whose
figures the rebuild gave again). It started at 13:17 UTC on 21 December
2026 and took 54 minutes beside the top's layout run and the slice's ECO.
The top's levels check reads its report in build/signoff/pme_slice.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, crossings,
         macros, lvs, electrical, parasitics, slack, corners, rtl, bench,
         power, coverage, exceptions, constrained, clocks, sdc, ir,
         routing, drc, gatesim, mutants, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF PASS pme_slice: 28 passed

   figures: setup_slack_ns=0.024213 hold_slack_ns=0.004225
            die_area_um2=49611 cell_area_um2=5147.4 power_mw=111.39
            ir_drop_pct=0.620 drc_violations=0 placed_cells=41015

Every figure equals that of signoff-pme_slice-06 on the same layout, and
runs/signoff.csv was written again unchanged. Hold at FF stays at +4.2 ps
(``u_match.entry_bit[2]`` to ``u_config.lane_word[5][14]``), under the
first closure's aim of 5 ps, as signoff/pending lists.
