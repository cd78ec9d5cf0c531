signoff-pme_slice-09: whole sign-off of the slice's rewritten GDS
===================================================================

``signoff run signoff/pme_slice.toml -j 9 --record`` at commit 67d5bcd, on
the slice of pnr-slice-09, whose GDS ``make handoff-slice`` had written
again from the unchanged layout after the build cache was lost. It started
at 03:42 UTC on 23 December 2026 and took 55 minutes, beside a partial run
of the ECO'd top.

.. code-block:: text

   SIGNOFF PASS pme_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   figures: setup_slack_ns=0.016022 hold_slack_ns=0.009819 power_mw=111.24
            cell_area_um2=5341.2 die_area_um2=49590 synth_cells=28570

Every figure equals that of signoff-pme_slice-08. The top's levels, power
and IR checks, which need this run, have not been run again since.
