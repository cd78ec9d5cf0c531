signoff-pme_slice_eco-02: whole sign-off of the ECO'd slice's rewritten GDS
============================================================================

``signoff run signoff/pme_slice_eco.toml -j 11 --record`` at commit
3bac19b, on the ECO'd slice of eco-slice-02 (on pnr-slice-09), whose GDS
``make eco-gds-slice`` had written again from the unchanged layout after
the build cache was lost. It started at 05:56 UTC on 23 December 2026 and
took 62 minutes, beside a partial run of the top (levels, power, IR).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2698 s
         note: the deck ran on 104 of the die's 520 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 3193 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pme_slice_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

   figures: setup_slack_ns=0.008469 hold_slack_ns=0.009937 power_mw=111.37
            cell_area_um2=5367.4 wire_length_um=8.7524e+05 synth_cells=28570

Every figure equals that of signoff-pme_slice_eco-01, so runs/signoff.csv
did not change. The ECO's goals of +5 ps setup and +3 ps hold pass. Logs
and reports are in build/signoff/pme_slice_eco.
