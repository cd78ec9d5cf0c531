eco-top-04: the kit-update ECO on the top of pnr-top-14
========================================================

The top's ECO stage of commit 0b8cee1 (the same steps as eco-top-03, its
sign-off extraction and widening procedures now shared with the final
stage) runs on the top of pnr-top-14, with the views of the ECO'd slice,
19:47 to 19:55 UTC on 24 December 2026. The ECO'd slice, built again from a
clean build folder in the same session, gives the figures of eco-slice-02
(setup +9.8 ps, hold +4.4 ps, 460 cells swapped to SLVT).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, ps
     - Hold, ps
     - Notes
   * - Frozen top on the updated kit, router
     - -21.9
     - -1.4
     - 6 failing ends
   * - First routed repair, sign-off's extraction
     - +4.0
     - +1.6
     - no pin over the slew limit
   * - Second repair, sign-off's extraction
     - +4.0
     - +6.9
     - 10.4 ps more hold on the crossings into ``clk_core``
   * - Widened, then swapped, sign-off's extraction
     - +3.9
     - +6.9
     - 2 nets widened (13 already wide from the final stage)
   * - ``hold9622`` taken out, sign-off's extraction
     - +5.9
     - +7.0
     - 
   * - After fill, router's extraction
     - +10.8
     - +14.2
     - 187 cells added, 1 removed, 87 resized, 11 swapped to SLVT

Sign-off
--------

``signoff run signoff/pme_top_eco.toml -j 3 --only slack,electrical --out
build/so-pme_top_eco-elec``, 20:44 to 21:04 UTC, beside the top's whole run
(signoff-pme_top-12):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1177 s
   PASS  slack        30 of 30 items passed, 1177 s
   figures: period_ns=0.941 setup_slack_ns=0.006168 hold_slack_ns=0.006991

Setup is +6.2 ps at SS (``u_registers.cfg_wdata[182]`` to ``u_slice6``),
hold +7.0 ps at FF (``u_axi_slave.request_strobe[3]`` to
``u_registers.staging[252]``), and the shift mode keeps 3.37 ns from
``scan_en``. The worst slew is 285.8 ps at
``broadcast_134_column1_channel/A``. The ECO's goals of +5 ps of setup and
+3 ps of hold are met on these two checks. No whole run of either ECO'd
level has judged the layouts of this session (signoff/pending, row
eco_whole_runs).
