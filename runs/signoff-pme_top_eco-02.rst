signoff-pme_top_eco-02: whole sign-off of the ECO'd top of eco-top-04
======================================================================

``signoff run signoff/pme_top_eco.toml -j 11 --record`` at commit f66a98e
with a clean working tree, on the ECO'd top of eco-top-04 (on pnr-top-14)
with the ECO'd slice of eco-slice-02, whose present GDS
signoff-pme_slice_eco-03 had judged. ``make eco-top eco-gds-top
eco-views-top eco-gds-slice eco-views-slice`` found every stage's inputs
unchanged first. The run started at 01:01 UTC on 25 December 2026 and took
1 hour 57 minutes, alone on the machine.

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, equiv, rtl, crossings,
         frozen, bench, coverage, gatesim, placement, mutants, power, lvs,
         electrical, parasitics, slack, corners, grid, drc, exceptions,
         constrained, clocks, sdc, macros, ir, routing, levels, goals
   N/A   antenna, faults, record
   SIGNOFF PASS pme_top_eco: 31 passed; not applicable: antenna, faults, record

   setup/func/SS   0.006168 ns, u_registers.cfg_wdata[182]$_DFF_P_/QN to u_slice6/cfg_wdata[182]
   hold/func/FF    0.006991 ns, u_axi_slave.request_strobe[3]$_DFFE_PP_/QN to u_registers.staging[252]$_SDFFE_PP0P_/D
   setup/shift/SS  3.3709 ns, scan_en to u_slice6/scan_en
   slew/func/SS    0 pins over; worst broadcast_134_column1_channel/A 0.2858 ns (at most 0.32)
   drop/VDD        1.6381 % (at most 2), 11.5 mV at u_slice1 (403.596, 343.394)
   drop/VSS        1.7144 % (at most 2), 12 mV at u_slice1 (403.596, 343.01)
   frozen          ports, logic, pins, pin order and outline: 0 changes
                   (187 cells added, 1 removed, 98 resized, 77 moved, 2,383 nets rerouted)
   goals           setup 0.006168 (at least 0.005), hold 0.006991 (at least 0.003)
   levels          pme_slice: build/signoff/pme_slice_eco/report.json says PASS
   power           900.8 mW on the run test=workload, mode func, corner TT
   mutants         100 % all (30 of 30), 95 % control (19 of 20; survivor 107)
   coverage        lines 774 of 774, branches 320 of 320

   figures: setup_slack_ns=0.006168 hold_slack_ns=0.006991 power_mw=900.81
            cell_area_um2=4057.4 wire_length_um=1.0013e+06 synth_cells=13064

Against signoff-pme_top_eco-01
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-pme_top_eco-01 on eco-top-03
     - This run on eco-top-04
   * - Setup at SS
     - +5.8 ps
     - +6.2 ps
   * - Hold at FF
     - +4.0 ps
     - +7.0 ps
   * - Worst slew at SS
     - 285.8 ps at ``broadcast_134_column1_channel/A``
     - 285.8 ps at ``broadcast_134_column1_channel/A``
   * - Drop on VDD and VSS
     - 1.6381% and 1.7144%
     - 1.6381% and 1.7144%
   * - Power, workload at TT
     - 900.8 mW
     - 900.8 mW

The setup, hold and slew figures equal those of the partial run on
eco-top-04 (runs/eco-top-04). The static drop equals that of
signoff-pme_top_eco-01 to the printed digits, at the same point over
``u_slice1``; the cause of that equality was not examined. DRC, LVS and
routing are clean; the deck ran on 1,053 of the die's 5,265 windows, as in
signoff-pme_top_eco-01. Logs and reports are in build/signoff/pme_top_eco,
and the figures in runs/signoff.csv, which this run wrote.
