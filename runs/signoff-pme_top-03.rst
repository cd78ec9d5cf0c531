signoff-pme_top-03: whole sign-off of the routed top
====================================================

``signoff run signoff/pme_top.toml -j 12 --record`` on a clean checkout of
commit 1d99dc4, with the layouts of run records pnr-slice-05 (slice,
commit 8a34d9c) and pnr-top-06 (top, commit 1d22078). It started at
14:19 UTC and took 3 hours 5 minutes, most of it in the routing check's
tiles and the DRC deck's 1,053 windows. The figures went to
runs/signoff.csv.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, rtl, bench, gatesim,
         coverage, placement, mutants, power, lvs, parasitics, corners, slack,
         grid, exceptions, clocks, sdc, macros, routing, goals
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[63]
              (asynchronous) to u_slice7.scan_in[7] (clk_core)
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk_core to clk_axi: no bound on the paths to
              u_axi_slave.request_address[3]$_DFFE_PP_/SI
   FAIL  drc          3 of 4 items passed
         fail rule/V6.S.1-2-3: 147210 of 'Min. spacing between V6 : 45nm' at
              (456.48, 34.83) in pme_top and 147209 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.6556 % (at most 2), 25.6 mV at u_slice4 (403.65, 546.434)
         fail drop/VSS: 4.1936 % (at most 2), 29.4 mV at u_slice4 (403.65, 546.05)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 10 pins over; worst wire10262/A 0.3669 ns (at most 0.32)
   OPEN  levels       0 of 1 items passed
         fail pme_slice: the slice's whole run says OPEN
   SIGNOFF FAIL pme_top (not signed off): 24 passed; failed: crossings, ir, drc,
         constrained; open: electrical, levels

   slack: setup +14.1 ps, hold +3.8 ps (timed by the slice's timing views)
   mutants: all 90 % (27 of 30), control 90 % (18 of 20)
   coverage: 10 of 10 items
   figures: synth_cells=13060 cell_area_um2=3874.4 power_mw=899.89
            setup_slack_ns=0.014125 hold_slack_ns=0.003832

Findings and what followed:

- Crossings and constraints: the functional mode's setup exception on the
  scan inputs makes them asynchronous inputs in the crossing check. The 64
  that enter the slices are now listed as static crossings (a partial run
  on the same layout passes crossings), and the exception leaves out the
  top's own eight scan inputs, since ``scan_in[71]`` enters the ``clk_axi``
  chain and that crossing needs its bound.
- DRC: pdngen's via arrays that stack the rails up to M7 put V6 cuts 34 nm
  apart. The flow now gives that stack a cut pitch of 78 nm (46 nm between
  cuts in the generated vias); no sign-off run has judged it yet.
- IR drop: the worst points are the slices of the middle column. Not yet
  diagnosed.
- Slack: met, but by the router's timing views of the slice, which hide
  hold misses at the slices' pins (run record pnr-top-07). The flow now
  writes those views with OpenSTA.
- Electrical: slew at the far ends of broadcast nets, as in pnr-top-06.
