signoff-pme_top-11-partial: levels, power and IR of the top of pnr-top-13
=========================================================================

``signoff run signoff/pme_top.toml -j 4 --only levels,power,ir --out
build/so-pme_top-levels`` at commit 3bac19b, on the top of pnr-top-13 with
the slice of pnr-slice-09, after signoff-pme_slice-09 had judged the
slice's present GDS. It started at 05:56 UTC on 23 December 2026 and took
1 hour 36 minutes, beside the ECO'd slice's and then the ECO'd top's whole
runs. A run with ``--only`` is no sign-off.

.. code-block:: text

   PASS  power   4 of 4 items passed, 1633 s
         note: each pme_slice counts with the 111.2 mW of its own run
   PASS  ir      2 of 2 items passed, 5759 s
         drop/VDD 1.6363 % (at most 2), 11.5 mV at u_slice1 (403.596, 343.394)
         drop/VSS 1.7124 % (at most 2), 12 mV at u_slice1 (403.596, 343.01)
   PASS  levels  1 of 1 items passed
         pme_slice: build/signoff/pme_slice/report.json says PASS
   SIGNOFF PARTIAL pme_top (not signed off): 3 passed

   figures: power_mw=899.41 (macros 889.9, the top's own cells 9.5)

The three checks that signoff-pme_top-10 failed or ran without the slices
pass on the same layout. Power and both drops equal those of
signoff-pme_top-09 on pnr-top-12, whose grid and bumps are the same. With
signoff-pme_top-10 every check of the top of pnr-top-13 has passed, but in
two runs; no whole run of this layout has ended in SIGNOFF PASS. The
figures were not recorded in runs/signoff.csv.
