eco-top-02: the kit-update ECO on the top of pnr-top-12
========================================================

The top's ECO stage runs again on the top of pnr-top-12, with the views of
the ECO'd slice of eco-slice-02 (``make eco-gds-top``). eco-top-01 left 17
pins over the 320 ps slew limit in sign-off's electrical check, all at the
far ends of long nets.

First run, on the first layout of pnr-top-12
--------------------------------------------

The stage of commit 994a94c, with the constraints read again on the first
extracted wires:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, ps
     - Hold, ps
     - Notes
   * - Frozen top on the updated kit
     - -20.5
     - +2.9
     - 12 failing ends
   * - First routed repair, sign-off's extraction
     - +1.1
     - +0.5
     - 18 pins over the slew limit
   * - Second repair, swaps, sign-off's extraction
     - +4.3
     - +6.1
     - 18 pins over the slew limit

Each of the 18 pins was at the far end of a run of about 195 um over a
slice between two BUFx16f repeaters, fanout 1, with no non-default rule::

    load_slew1268/A   net1259   driver load_slew1267 BUFx16f_ASAP7_75t_L   wire 199.2 um
    load_slew12608/A  net11675  driver load_slew12607 BUFx16f_ASAP7_75t_L  wire 198.0 um

No repeater fits over a slice, and the driver is the strongest there is.
The wire's own resistance and its coupling, which sign-off's extraction
puts at the far end, set the slew (350.0 ps at the worst pin, SS).

Change
------

Commit 41152aa: after the second repair, every net that sign-off's
extraction reads over 290 ps of slew takes a rule of twice the M7 width and
three times its spacing, and is routed again; the stage then extracts as
sign-off does again.

On the same layout, 19 nets were widened and no pin was left over the
limit. Sign-off's slack and electrical checks (``--only slack,electrical``)
read setup +4.6 ps (``u_registers.cfg_wdata[245]`` to ``u_slice6``, a
broadcast path whose repeaters are already SLVT) and hold +6.1 ps; the
electrical check failed only on the pending row of the old slew misses,
now removed.

Result on pnr-top-12
--------------------

The widening now comes before the final threshold swap, whose margin rose
from 7 to 10 ps. On the second layout of pnr-top-12, 04:40 to 04:46 UTC on
22 December 2026:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, ps
     - Hold, ps
     - Notes
   * - Frozen top on the updated kit
     - -21.1
     - +2.0
     - 10 failing ends
   * - First routed repair, sign-off's extraction
     - -3.4
     - +0.5
     - 19 pins over the slew limit
   * - Second repair, sign-off's extraction
     - -3.4
     - +6.1
     - 10.2 ps more hold on the crossings into ``clk_core``
   * - 21 nets widened, sign-off's extraction
     - -0.3
     - +6.1
     - no pin over the slew limit
   * - After the swaps and fill, sign-off's extraction
     - -0.4
     - +6.1
     - 145 cells added, 71 resized, 29 swapped to SLVT

Sign-off's slack and electrical checks on it read setup -0.43 ps and hold
+6.1 ps. The failing path is ``reset_core_q`` to
``u_axi_slave.axi_rdata[19]``, a crossing into ``clk_axi``, whose launching
``clk_core`` branch arrives 172 ps after the capturing ``clk_axi`` one at
SS, through SLVT repeaters of the strongest drive. The router reads +11.5
ps on it. The ECO may skew registers, but this stage does not yet, so the
top's ECO misses its setup goal of +5 ps and the slack check itself.
signoff/pending lists it.

Trial not kept
--------------

Useful skew on the short registers: after the first repair, each register
that ends a path under 8 ps on sign-off's extraction, and whose own paths
keep 30 ps, took a BUFx2 before its clock pin, routed incrementally before
the second repair. Six registers qualified, ``u_axi_slave.axi_rdata[19]``
among them. The router then read -24.0 ps on 69 ends and -18.4 ps of hold,
the second repair added 653 cells, and sign-off's extraction read -6.6 ps
on 25 ends at the end of the stage. The step is not in the stage.
