eco-slice-02: the kit-update ECO on the slice of pnr-slice-09
==============================================================

The slice was laid out again for the bounded table grant (pnr-slice-09), so
the kit-update ECO runs again on that frozen slice (``make eco-gds-slice
eco-views-slice``). The frozen slice has no SLVT register and no XOR2 or
XNOR2 of the smallest drive, so no banned cell is replaced, and the ECO
repairs what the raised wire capacitance takes.

First run
---------

With the repairs aiming at 10 ps, as in eco-slice-01, and the constraints
read again on the first extracted wires, as the layout flow now does:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, ps
     - Hold, ps
     - Notes
   * - Frozen slice on the updated kit
     - -17.3
     - +4.7
     - 14 failing ends, 5 pins over their slew limit
   * - Routed repair
     - +9.9
     - +4.4
     - no pin over its limits
   * - After the swaps, fill and extraction
     - +9.3
     - +4.4
     - 8 cells added, 198 resized, 168 swapped to SLVT

Sign-off's slack and electrical checks (``--only slack,electrical``) read
setup +4.3 ps on ``u_match.clear_high[8]`` to ``u_match.clear_high[7]``
(the encoder's clear path), 5 ps under the router, and below the ECO's own
goal of +5 ps. Hold read +9.9 ps.

Change
------

Commit 41152aa: the repairs aim at 15 ps. A later run with the top's new
procedures in eco/common.tcl gave the same figures.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, ps
     - Hold, ps
     - Notes
   * - Frozen slice on the updated kit
     - -17.3
     - +4.7
     - as above
   * - Routed repair
     - +9.8
     - +4.4
     - no pin over its limits
   * - After the swaps, fill and extraction
     - +9.8
     - +4.4
     - 105 cells added, 531 resized, 460 swapped to SLVT; 37 s

Sign-off's slack and electrical checks read setup +8.5 ps and hold +9.9 ps,
and every electrical item passes, so the ECO's goals of +5 and +3 ps are
met there. No banned cell is left (the stage's own check). A whole sign-off
of this configuration has not run.
