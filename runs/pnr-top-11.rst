pnr-top-11: the top's crossings and read-back nets with margin for sign-off
===========================================================================

pnr-top-10 met setup in the router by 14.9 ps, but sign-off's slack check
read 10.5 ps on ``scan_in[71]`` to ``u_axi_slave.request_address[7]`` and
its electrical check found 337.3 ps of slew at SS on
``u_registers.rdata_capture[131]/D`` (signoff-pme_top-06-partial). Three
causes were found in the reports:

- The top's functional constraints still timed the setup of its own scan
  chains' inputs, which the slice's constraints no longer did.
- Sign-off's extraction reads the long ``clk_core`` branches about 15 ps
  later than the router's, and the crossings between ``clk_core`` and
  ``clk_axi`` felt the whole difference (``reset_core_q`` to
  ``axi_rdata[5]``, +27.9 ps in the router against +14.0 ps at sign-off).
- The router's routed repair stopped on its 900 s routing limit with 100
  pins at or over their limits, the slices' read-back nets among them.

Change
------

Commits b24b266 and 8c5bb4d:

- Functional constraints: no setup check from any ``scan_in`` at the top,
  with the same reason and proof as the slice's (the Tiznit-PME constraints,
  section Exceptions).
- The tree, routing and final stages add 15 ps of setup and 5 ps of hold
  uncertainty to the crossings between the two clocks
  (``top_crossing_margin`` in flow/top/setup.tcl), and the final stage's
  reports take it off again, so that the figures below are the
  constraints' own.
- The routed repair aims at 14 ps of hold and has 30 minutes of routing.
- The tree stage rebuilds the full adders whose carry its repair left
  unread, as the floorplan does.

Result
------

``make handoff-top picture-routed-top`` at commit 6870b48 on the slice of
pnr-slice-08, 8 threads, from the floorplan at 13:14 UTC on 21 December
2026 to the GDS at 13:46, beside the slice's ECO and its whole sign-off:
16 minutes of detailed routing and 11 of routed repair. The same make at
commit 8c5bb4d earlier that day gave the same figures, and so did the
rebuild of the slice (setup +14.9 ps, hold +7.6 ps, 41,015 cells, as
pnr-slice-08).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - Hold, ps
     - Cells
     - Notes
   * - Trees and repair
     - +21.0
     - +10.0
     - 25,051
     - 3 sum-only adders rebuilt
   * - Global route
     - -60.3
     - -39.6
     - 25,051
     - the global routes' estimate
   * - Routed, before repair
     - +8.7
     - -0.46
     - not counted
     - 42 pins at or over their slew limits
   * - Routed repair, 3 rounds
     - +26.3
     - +14.1
     - not counted
     - round 1: 73 buffers, 290 hold buffers, 4 pins left at their
       limits; rounds 2 and 3: 9 buffers, 10 hold buffers, none left
   * - Final, after fill, extracted
     - +26.4
     - +14.1
     - 25,433
     - 3,914.0 um2, SLVT 16.3%; no threshold swap needed

The final stage's electrical report lists no pin over its limit. 2,159 nets
cross a slice on M7, of which 13 were spaced and 6 drivers upsized.
``reset_core_q`` to ``axi_rdata[5]`` now keeps +85 ps in the router.

Own checks on this top with eight copies of pnr-slice-08 (``make
own-checks CHECK_STAGE=final``, runs/own_checks.csv, run
2026-12-21T14:18Z): flat setup +25.4 ps at SS, flat hold +13.3 ps at SS
and +7.6 ps at FF, the shift mode met by 8.8 ns; every chain of both
levels shifts its pattern; SLVT 16.3% at the top and 17.2% in the slice,
no banned cell. The flat check counts 2 outputs that drive no load, which
this record does not name.

The top's whole sign-off on this layout is runs/signoff-pme_top-07.rst.
