signoff-pme_top_eco-01: first whole sign-off of the ECO'd top
==============================================================

``signoff run signoff/pme_top_eco.toml -j 11 --record`` at commit 3bac19b
(the configuration and the layout are unchanged at f1511fe), on the ECO'd
top of eco-top-03 (on pnr-top-13) with the ECO'd slice of eco-slice-02,
after signoff-pme_slice_eco-02 had judged the ECO'd slice's present GDS. It
started at 06:57 UTC on 23 December 2026 and took 3 hours 10 minutes,
beside the top's partial run (signoff-pme_top-11-partial), the own checks
on the ECO'd layouts and, in its last four minutes, a CI run.

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, equiv, rtl, frozen,
         crossings, bench, coverage, gatesim, power, mutants, placement,
         grid, macros, parasitics, electrical, slack, corners, lvs,
         exceptions, clocks, constrained, sdc, ir, drc, routing, levels,
         goals
   N/A   antenna, faults, record
   SIGNOFF PASS pme_top_eco: 31 passed; not applicable: antenna, faults, record

   setup/func/SS   0.005782 ns, u_registers.cfg_wdata[182]$_DFF_P_/QN to u_slice6/cfg_wdata[182]
   hold/func/FF    0.004004 ns, u_axi_slave.request_wdata[8]$_DFFE_PP_/QN to u_registers.pending[7]$_SDFF_PP0_/D
   setup/shift/SS  3.373 ns, scan_en to u_slice6/scan_en
   slew/func/SS    0 pins over; worst broadcast_134_column1_channel/A 0.2858 ns (at most 0.32)
   drop/VDD        1.6381 % (at most 2), 11.5 mV at u_slice1 (403.596, 343.394)
   drop/VSS        1.7144 % (at most 2), 12 mV at u_slice1 (403.596, 343.01)
   frozen          ports, logic, pins, pin order and outline: 0 changes
   goals           setup 0.005782 (at least 0.005), hold 0.004004 (at least 0.003)
   levels          pme_slice: build/signoff/pme_slice_eco/report.json says PASS

   figures: setup_slack_ns=0.005782 hold_slack_ns=0.004004 power_mw=900.82
            cell_area_um2=4054 wire_length_um=1.0018e+06 synth_cells=13064

The setup, hold and slew figures equal those of the partial run of
eco-top-03. DRC, LVS and routing are clean; the deck ran on 1,053 of the
die's 5,265 windows. Logs and reports are in build/signoff/pme_top_eco, and
the figures in runs/signoff.csv.
