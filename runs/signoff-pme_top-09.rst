signoff-pme_top-09: ninth whole sign-off of the top
===================================================

``signoff run signoff/pme_top.toml -j 10 --record`` at commit c8d489d, on
the top of pnr-top-12 with the slice of pnr-slice-09 and its passing whole
run signoff-pme_slice-08. It started at 05:20 UTC on 22 December 2026 and
took 2 hours, beside the top's ECO stage, a partial run of the ECO's
configuration and a trial of the continuous integration at low priority.
A first start at 05:18 was stopped when its rebuilt check found the
committed copy of the top's bump feed points older than the layout's
(the M9 straps of pnr-top-12 sit 0.054 um west of pnr-top-11's); commit
c8d489d copies them.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, equiv, design, rtl, crossings,
         grid, bench, coverage, gatesim, macros, lvs, mutants, placement,
         electrical, parasitics, corners, slack, power, exceptions,
         constrained, clocks, sdc, drc, ir, routing, levels, goals
   N/A   frozen, antenna, faults, record
   SIGNOFF PASS pme_top: 30 passed

   figures: setup_slack_ns=0.023468 hold_slack_ns=0.010979
            setup_slack_shift_SS_ns=3.438869 clock_skew_ns=0.043083
            port_skew_ns=0.025589 clock_slew_ps=32.434
            ir_drop_pct=1.712 power_mw=899.41 drc_violations=0
            placed_cells=26450 cell_area_um2=4037.3 die_area_um2=521529

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
   * - Setup, ``func``, SS
     - +23.5 ps, ``reset_core_q`` to ``u_axi_slave.axi_rdata[1]``
   * - Hold, ``func``, FF
     - +11.0 ps, ``u_merge.capture_progress_beat[77]`` to
       ``u_merge.held_progress_beat[77]``
   * - Setup, ``shift``, SS
     - 3.44 ns, ``scan_en`` to ``u_slice6/scan_en``, through the slice's
       view
   * - Slew
     - 312.8 ps at ``load_slew1268/A`` at SS, limit 320 ps
   * - IR drop
     - 1.64% on VDD, 1.71% on VSS, at ``u_slice1``
   * - Port skew
     - 23.9 ps of ``clk_core`` at FF against 47.05 ps
   * - Mutants
     - 30 of 30, and 19 of 20 of the control draw (one proved
       equivalent); the survivor, number 107, is the lane write of
       ``u_merge.queue_lane`` at ``rtl/pme_merge.sv`` line 213
   * - Coverage
     - 774 of 774 lines, 320 of 320 branches

The constrained check passes with the bound on ``scan_in`` into
``clk_axi`` (signoff-pme_top-07 failed there), and the hold of the
crossings from ``clk_axi`` into ``clk_core``, which read +3.9 ps on the
first layout of pnr-top-12, is no longer the worst hold path. Both
first-closure aims of the top, +20 ps of setup and +5 ps of hold, are met.
