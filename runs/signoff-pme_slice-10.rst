signoff-pme_slice-10: whole sign-off of the rebuilt slice
==========================================================

``signoff run signoff/pme_slice.toml -j 12 --record`` at commit 8d2fbee,
on the slice that ``make handoff-slice`` built again from a clean build
folder. The layout gives the figures of pnr-slice-09 at every stage (final
stage: setup +8.1 ps, hold +6.6 ps), and its GDS is a new copy, so the
top's levels check needs this run. It started at 19:17 UTC on 24 December
2026 and took 25 minutes.

.. code-block:: text

   SIGNOFF PASS pme_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   figures: setup_slack_ns=0.016022 hold_slack_ns=0.009819 power_mw=111.24
            cell_area_um2=5341.2 die_area_um2=49590 synth_cells=28570

Every figure equals that of signoff-pme_slice-09, so ``runs/signoff.csv``
did not change. The ECO'd slice, built again in the same session, has not
had its whole run on its new GDS.
