kit-update-trial-02: cost of the kit update on pnr-slice-08 and pnr-top-10
===========================================================================

The same trial as kit-update-trial-01 (``make -j 2 kit-update-trial``,
scripts eco/trial and tools/eco_trial.mk), run at 10:20 UTC on 21 December
2026 on the layouts that ``make`` builds at commit 346dd2f: the slice of
pnr-slice-08 and the top of pnr-top-10, read from build/. The kit was
derived by ``make kit-update`` as before.

No cell was swapped at either level: neither holds an SLVT flop, latch or
clock gate, or an XOR2/XNOR2 of the smallest drive. The whole cost is the
12% of wire capacitance on M1 to M7.

Slack in ps, functional mode, before and after the update, with the number
of failing ends after it:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS, before
     - Setup SS, after
     - Failing, after
     - Hold FF, before
     - Hold FF, after
   * - Macro to state
     - +34.0
     - +6.5
     - 0
     - +169.5
     - +169.2
   * - Any start to state
     - +27.7
     - -10.3
     - 72
     - +12.3
     - +12.3
   * - Reject
     - +31.2
     - -18.3
     - 8
     - +42.6
     - +42.7
   * - Flags
     - +26.6
     - -11.6
     - 56
     - +14.9
     - +15.4
   * - Top registers to slice pins
     - +33.5
     - -18.3
     - 1
     - +47.4
     - +50.2
   * - ``clk_axi`` captured
     - +27.9
     - -15.9
     - 6
     - +15.4
     - +15.5
   * - ``clk_axi`` launched
     - +28.7
     - +27.3
     - 0
     - +15.4
     - +3.6
   * - Whole design, flat
     - +25.8
     - -26.8
     - 544
     - +7.6
     - +3.6

The flat figures count every slice copy; the slice alone fails on 66 ends
after the update. The worst end after it is a register-to-register path
of the slice's configuration read-back (``u_config.mask_word_ready`` to
``u_config.read_data[30]``, -26.8 ps), which the classes above leave out.

Against kit-update-trial-01 on the layouts of bdeb201, the shortfall that
the ECO has to make up by resizing, buffering, threshold swaps of the
allowed cells and skew fell from 57.1 ps on 2,085 flat ends to 26.8 ps on
544. Hold at FF stays above 3.6 ps; the +3.6 ps end is a crossing out of
``clk_axi`` whose path gets faster with the update's wires, as in trial 01.

Not checked: the slice alone reads its output ports 12 ps worse here
(+11.8 ps before the update, ``cfg_rdata[28]``) than the slice's whole
sign-off did (signoff-pme_slice-06, worst +24.2 ps inside the slice),
because each trial session loads one corner and so picks another
reference register for the port budgets. The top's own ports are false in
the flat sessions, as in the project's flat check. No sign-off ran on the
trial's databases.
