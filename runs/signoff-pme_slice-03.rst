signoff-pme_slice-03: third whole sign-off of the slice
=======================================================

``signoff run signoff/pme_slice.toml -j 6 --record`` on a clean checkout of
commit 8a34d9c, with that commit's layout (``make handoff-slice``, run
record pnr-slice-05). It started at 12:59 UTC and took 50 minutes. The
figures went to runs/signoff.csv.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, macros, lvs, equiv,
         crossings, rtl, routing, bench, electrical, parasitics, corners, coverage,
         power, exceptions, constrained, clocks, sdc, ir, gatesim, drc, mutants
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.006545 ns, beat_data[19] to beat_q[19]$_DFF_P_/D;
              42 of 10965 endpoints miss, by 0.1187 ns in all
   N/A   frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN pme_slice (not signed off): 26 passed; open: slack

   drc: the deck ran on 104 of the die's 520 windows
   mutants: survivors u_match.g_lane[0].u_encoder.node_any[215] stuck at 1
            (rtl/pme_slice_encoder.sv:37) and u_compute.g_step[4].u_count.pair[85]
            stuck at 0 (rtl/pme_slice_vector_count.sv:27)
   figures: synth_cells=28618 die_area_um2=49611 cell_area_um2=5207.7
            power_mw=111.34 setup_slack_ns=-0.006545 hold_slack_ns=0.010452

Against signoff-pme_slice-02 (commit e6cb3f5), setup went from -33.1 ps on
78 ends to -6.5 ps on 42, hold from -5.6 ps to +10.5 ps, and the electrical
check, which a partial run of the next layout had failed on 18 pins (448 ps),
passes with no pin over the slew limit.

Every failing end is an input register (``beat_q``) behind its input
buffer and three hold buffers (about 90 ps at SS). The external delay of
762.7 ps counts from the mean clock arrival, which sign-off takes from a
register at 288 ps on a gated branch, while the input registers are clocked
at 238 ps; the flow's own timing of the same layout read -0.1 ps. The
reject and flag paths from the macros, which bound the earlier layouts, now
meet.

The two surviving mutants did not fail the run (the bar is met). Each still
needs a test that catches it; none was written when this record was.
