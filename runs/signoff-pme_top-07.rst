signoff-pme_top-07: whole sign-off of the top of pnr-top-11
===========================================================

``signoff run signoff/pme_top.toml -j 10 --record`` on a clean checkout of
commit 95f5a3a, with the layouts that ``make`` rebuilt from commit 6870b48
into an empty build folder (run records pnr-slice-08 and pnr-top-11), after
the slice's whole run signoff-pme_slice-07 had passed. It started at 14:15
UTC on 21 December 2026 and took 3 hours 38 minutes, beside the ECO runs, the
own checks and a CI trial. The DRC deck's 1,053 windows ended at 17:12,
2 hours 57 minutes into the run.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, rtl, crossings,
         bench, gatesim, coverage, mutants, lvs, grid, placement, macros,
         power, parasitics, corners, slack, exceptions, clocks, sdc, drc,
         ir, routing, levels, goals
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row
              pme_top:electrical: remove the row
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk_core to clk_axi: no bound on the paths to
              u_axi_slave.request_address[7]$_DFFE_PP_/SI
   N/A   frozen, antenna, faults, record
   SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: electrical,
   constrained

   slack:      setup/func/SS +27.2 ps, u_registers.cfg_wdata[10] to u_slice6
               hold/func/FF  +2.1 ps, u_axi_slave.request_wdata[27] to
               u_registers.staging[219] (a crossing into clk_core)
               setup/shift/SS +5.02 ns
   electrical: worst slew 316.0 ps at SS (load_slew1740/A), at most 320 ps
   ir:         VDD 1.64 %, VSS 1.71 % (at most 2)
   drc:        1,053 of the die's 5,265 windows; no marker outside the 15
               rules that stock blocks break too (1,796,356 there, not judged)
   lvs:        metal and vias traced to the cells' pins; the slices traced
               to their pins
   mutants:    control survivor 108 in u_merge.queue_lane, as before
   coverage:   2 + 1 + 2 of 430 points left out, as listed in the
               configuration
   levels:     build/signoff/pme_slice/report.json (signoff-pme_slice-07)
               says PASS
   figures:    cell_area_um2=3914 power_mw=900.32 utilisation_pct=77.4
               clock_skew_ns=0.030 wire_length_um=999,592
               exceptions=3 excepted_endpoints=72

Every measured item passed. The electrical check fails only on its own
pending row: the slew at SS that pnr-top-10 had missed (337.3 ps) reads
316.0 ps here, so the row ``pme_top:electrical`` in signoff/pending covers
no failure, which the command fails. The row is removed.

The constrained check fails on a real fault of the functional constraints.
Commit 8c5bb4d made the setup false path from the scan inputs cover every
``scan_in``, and ``scan_in[71]`` enters the ``clk_axi`` flops of chain 71,
a crossing from ``clk_core``, whose input delay the port carries. The false
path removes that crossing's bound, which the check asks for
(``set_max_delay -ignore_clock_latency``). A fix was tried in a separate
build folder: the false path restricted to ``clk_core`` and a bound of 941
ps into ``clk_axi``. The bound counts from the registers' mean clock
arrival, so the path read -269.9 ps after the tree stage and the tree
stage's repairs chased it (SLVT 29.1%); the build was stopped and the
constraints restored. A second trial to the tree stage with a bound of one
``clk_axi`` period (1,882 ps) met it with +428.3 ps, but synthesis then gave
13,072 cells instead of 13,068 and the tree stage read +8.7 ps of setup at
SS where pnr-top-11's had read +21.0 ps, so the top must be laid out and
signed off again with that change. signoff/pending lists the item.

Setup at SS meets the first closure's +20 ps with 7.2 ps to spare. Hold at
FF (+2.1 ps) misses its +5 ps: the router read no hold under +14.1 ps, and
sign-off's extraction reads the long ``clk_core`` branches later, as
runs/eco-top-01 shows on the ECO'd copy of this layout.
