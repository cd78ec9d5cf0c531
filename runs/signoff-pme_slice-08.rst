signoff-pme_slice-08: eighth whole sign-off of the slice
========================================================

``signoff run signoff/pme_slice.toml -j 8 --record`` at commit 41152aa,
with only the layout pictures and new run records not yet committed, on
the slice of pnr-slice-09 (the bounded table grant
of commit 6d8b944, the scan ports' arcs kept in the timing views). It
started at 04:37 UTC on 22 December 2026 and took 37 minutes, beside the
top's second layout, both ECO stages and the own checks.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, crossings,
         lvs, macros, parasitics, electrical, slack, corners, rtl, routing,
         bench, power, exceptions, constrained, clocks, sdc, coverage, ir,
         gatesim, drc, mutants, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_slice: 28 passed

   figures: setup_slack_ns=0.016022 hold_slack_ns=0.009819
            setup_slack_shift_SS_ns=4.630315 hold_slack_shift_FF_ns=0.009819
            die_area_um2=49590 cell_area_um2=5341.2 power_mw=111.24
            ir_drop_pct=0.635 drc_violations=0 placed_cells=42983
            bench_latency_cycles=14 bench_payload_gbps=68.016

Setup at SS is +16.0 ps (``cfg_wdata[8]`` to ``cfg_wdata_in[8]``), 4.0 ps
under the first closure's aim of +20 ps, and hold at FF is +9.8 ps
(``u_fifo.g_entry[5].data[4]`` to ``u_fifo.g_entry[4].data[6]``), which
meets the aim of +5 ps. The shift mode, which now leaves ``scan_en`` free,
times ``scan_en`` to every scan flop and clock gate: its worst setup is
4.63 ns of slack at SS (``u_match.flag_multi[3]/SE``) with 4,000 ps
outside the port.

The bench ran its twelve runs with ``table_stall`` in the ``table_update``
run. Coverage is 100% of 240 lines and 112 branches. Mutants: 30 of 30 of
the whole draw caught (one proved equivalent), and 19 of 20 of the control
draw (one proved equivalent). The control survivor, number 100, holds the
macros' enable at 1 in the replay branch of ``rtl/pme_slice_issue.sv``
line 80. That enable only lets a macro read in a cycle whose lane or slot
is not valid, and the compute stage masks such a lane's table bits and
report bits, so no output should change. The command's own proof did not
settle it and no project proof has been written; signoff/pending lists it.
