signoff-pme_top-06-partial: slack and electrical on pnr-top-10
==============================================================

``signoff run signoff/pme_top.toml -j 6 --only slack,electrical --out
build/signoff-q/top1`` on the layout that ``make`` builds at commit 346dd2f
(run record pnr-top-10), with the views of pnr-slice-08. It started at
10:04 UTC and took 40 minutes beside the slice's whole sign-off and a CI
trial. The whole sign-off of this top has not run.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_registers.rdata_capture[131]/D
              0.3373 ns (at most 0.32)
         fail slew/shift/SS: the same pin
   SIGNOFF FAIL pme_top (not signed off): 1 passed; failed: electrical

   slack: setup/func/SS +10.5 ps, scan_in[71] to u_axi_slave.request_address[7]
          hold/func/FF +6.9 ps, u_axi_slave.request_wdata[30] to
          u_registers.staging[126] (a crossing into clk_core)
          setup/shift/SS +4.97 ns

Against signoff-pme_top-05 on pnr-top-09, setup at SS went from +8.0 ps to
+10.5 ps and hold at FF from +6.0 ps to +6.9 ps, now with slice views that
carry the 5% derate inside the slice, which the earlier views left out.
The worst setup path is an input of the top's own scan chain 71, which
enters the ``clk_axi`` flops and keeps its setup check in the functional
mode (the Tiznit-PME constraints, section Exceptions). The next are the
paths from the core reset's register into the ``clk_axi`` read data
(``reset_core_q`` to ``u_axi_slave.axi_rdata[5]``, +14.0 ps), crossings
from ``clk_core`` into ``clk_axi``.

The slew miss is on one of the long read-back nets from the slices into
the top's registers; the routed repair ran out of its routing time before
it had mended the pins over their limits (pnr-top-10). The first closure's
aim of +20 ps of setup is not met at the top by this check.
