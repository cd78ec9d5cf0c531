eco-top-03: the kit-update ECO on the top of pnr-top-13
========================================================

The top's ECO stage runs on the top of pnr-top-13, with the views of the
ECO'd slice (``make eco-gds-top``). The ECO'd slice is the same layout as
in eco-slice-02, since pnr-slice-09 is unchanged. Only its fast view
differs, which now gives the earliest clock-to-output (runs/pnr-top-13).

First run
---------

The stage of commit a6d64af, 00:54 to 01:11 UTC on 23 December 2026:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, ps
     - Hold, ps
     - Notes
   * - Frozen top on the updated kit
     - -23.2
     - -1.4
     - 7 failing ends
   * - First routed repair, sign-off's extraction
     - +4.0
     - +1.3
     - 11 pins over the slew limit
   * - Second repair, sign-off's extraction
     - +4.1
     - +3.8
     - 9.4 ps more hold on the crossings into ``clk_core``
   * - 13 nets widened, sign-off's extraction
     - +3.6
     - +3.8
     - no pin over the slew limit
   * - After the swaps and fill, sign-off's extraction
     - +3.6
     - +3.8
     - 163 cells added, 68 resized, 13 swapped to SLVT

The worst path is again ``reset_core_q`` to ``u_axi_slave.axi_rdata[19]``,
a crossing into ``clk_axi``. An OpenSTA session on the stage's own copy of
sign-off's extraction (SS, the updated kit) showed it:

.. code-block:: text

   reset_core_q$_DFF_P_/CLK        1829.7   (launching clk_core edge at 941.0)
   ... 14 SLVT repeaters and gates ...
   _14349_/Y (AO32x1_ASAP7_75t_SL)  2476.9
   hold9622/Y (BUFx3_ASAP7_75t_SL)  2496.0   19.1 ps
   u_axi_slave.axi_rdata[19]/D      2496.1   required 2499.6, slack 3.6

The last cell is a hold buffer. At FF the worst hold path into the same pin
is the register's own hold loop, with 68.0 ps of slack.

Trial not kept
--------------

The register moved to a regular ``clk_core`` leaf 38 um away whose driver
arrives 12.0 ps sooner at SS (``clknet_leaf_44_clk_core`` in place of
``clknet_leaf_53_clk_core``), before the repairs. Its clock pin then
arrived only 2.5 ps sooner, since the new leaf's longer wire and slower
slew took most of it back, and the stage ended at +3.9 ps of setup. The
step is not in the stage.

Change
------

Commit 7490cd4: after the threshold swap, each hold buffer on a path under
the ECO's 5 ps goal whose output keeps 30 ps of hold or more is taken out,
the touched nets are routed again and sign-off's extraction is read again.

Result
------

The stage of commit 7490cd4, 02:28 to 02:48 UTC:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, ps
     - Hold, ps
     - Notes
   * - Steps as in the first run, up to the swap
     - +3.6
     - +3.8
     -
   * - ``hold9622`` taken out, sign-off's extraction
     - +5.6
     - +4.0
     - detailed route with no violation
   * - After fill, router's extraction
     - +11.6
     - +14.2
     - 163 cells added, 1 removed, 67 resized, 13 swapped to SLVT

The stage's line for the removal reads ``0 nets routed again``. It counts
only the wires that the step destroyed itself. The buffer's removal had
already taken the merged net's wire away, and the detailed route that
follows routed it with no violation.

Sign-off
--------

``signoff run signoff/pme_top_eco.toml -j 6 --only
frozen,electrical,slack,goals``, 03:16 to 03:44 UTC, beside the top's whole
run and the slice's:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 387 s
   PASS  electrical   13 of 13 items passed, 1666 s
   FAIL  slack        30 of 31 items passed, 1667 s
         fail pending/*: nothing fails under the pending row pme_top_eco:slack: remove the row
   OPEN  goals        2 of 5 items passed, 0 s
   figures: period_ns=0.941 setup_slack_ns=0.005782 hold_slack_ns=0.004004

The slack check fails only on the pending row of eco-top-02's miss, which
is now removed. Setup is +5.8 ps at SS (``u_registers.cfg_wdata[182]`` to
``u_slice6``), hold +4.0 ps at FF (``u_axi_slave.request_wdata[8]`` to
``u_registers.pending[7]``), the shift mode keeps 3.37 ns from ``scan_en``,
and the worst slew is 285.8 ps at ``broadcast_134_column1_channel/A``. The
goals check passed the setup and hold goals (5 and 3 ps). Its other three
goals are figures of the bench and the die, which a partial run does not
measure. The whole run on this layout is signoff-pme_top_eco-01 (SIGNOFF
PASS, the same setup, hold and slew).
