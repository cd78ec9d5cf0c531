pnr-top-12: the top on the slice of pnr-slice-09, with a bound on the clk_axi chain's scan input
==================================================================================================

The top is laid out again on the slice of pnr-slice-09 (the bounded table
grant). Its functional constraints change as signoff-pme_top-07 asked: the
setup false path from ``scan_in`` stops at ``clk_core``, and the paths from
``scan_in[71]`` into the ``clk_axi`` chain get ``set_max_delay 1882
-ignore_clock_latency`` (the Tiznit-PME constraints, section Exceptions).
The bound adds a path group, so the flow's summaries take the worst of
several groups. The tree and final stages read the constraints again once
the wires are estimated or extracted (runs/pnr-slice-09).

First layout
------------

``make handoff-top picture-routed-top`` at the working tree of commit
457657f without the route stage's hold change below, 8 threads, 03:08 to
03:25 UTC on 22 December 2026: 11 minutes of detailed routing and 4 of
routed repair. The bound changed synthesis (13,072 cells, as in the trial
of signoff-pme_top-07), and the tree stage read +2.4 ps of setup where
pnr-top-11 read +21.0 ps; routing and the routed repair made it up.

Sign-off's slack, electrical, crossings, clocks, constrained, sdc and
exceptions checks on it (``--only``, signoff-pme_top-08-partial):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, setup at SS
     - +21.5 ps, ``reset_core_q`` to ``u_axi_slave.axi_rdata[1]``
   * - slack, hold at FF
     - +3.9 ps, ``u_axi_slave.request_wdata[20]`` to
       ``u_registers.staging[84]``, a crossing into ``clk_core``
   * - slack, shift mode at SS
     - ``scan_en`` to ``u_slice6/scan_en`` with 3.44 ns to spare
   * - constrained
     - passes but for the pending row of its old fault, now removed
   * - electrical, crossings, clocks, sdc, exceptions
     - pass

The router read +27.5 ps of setup and +7.3 ps of hold on it.

Change
------

The crossing's hold read 3.9 ps at sign-off where the routed repair had
kept 14 ps and the crossings' 5 ps more on the router's extraction. The
route stage now gives the crossings from ``clk_axi`` into ``clk_core`` 10
ps of extra hold in the routed repair (commit 457657f), from the gap of
19.2 to 19.7 ps that the ECO stage measures on the same crossing.

Result
------

``make handoff-top picture-routed-top`` from the route stage on, 04:10 to
04:26 UTC: 10 minutes of detailed routing and 5 of routed repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - Hold, ps
     - Cells
     - Notes
   * - Trees and repair
     - +2.4
     - +10.0
     - 25,587
     - SLVT 26.2%
   * - Global route
     - -87.8
     - -69.5
     - 25,587
     - the global routes' estimate, as before
   * - Final, after the swap and fill
     - +26.5
     - +7.4
     - 26,450
     - 4,037.3 um2, SLVT 25.6%; 22 nets across a slice spaced, 10
       drivers upsized; 3,791 hold buffers

The whole sign-off of this layout is signoff-pme_top-09. The own checks on
it (2026-12-22T04:53Z): every chain shifts, SLVT 18.2% in the slice and
25.6% at the top with no banned cell, and flat timing reads setup +21.4 ps
at SS and hold +0.5 ps at SS and -0.0 ps at FF.

Flat hold
---------

The flat miss is ``u_slice1/u_fifo.progress_lane[0]`` to
``u_merge.capture_progress_lane[3]`` at FF, where the top alone reads +7.5
ps. The slice's fast view puts ``progress_lane[0]`` 219.6 ps after the
slice's clock pin, the top's derate included, while flat timing reaches the
pin 211.7 ps after it. The cause of that 8 ps was not found in this pass;
the views are written one corner a session, from the same SPEF that flat
timing reads. pnr-top-11 kept +7.6 ps of flat hold at FF, where this
layout keeps none. signoff/pending lists the miss.
