signoff-pme_slice_eco-03: whole sign-off of the rebuilt ECO'd slice
====================================================================

``signoff run signoff/pme_slice_eco.toml -j 4 --record`` at commit
e740916, on the ECO'd slice that ``make eco-slice eco-views-slice
eco-gds-slice`` built again from a clean build folder on 24 December 2026.
The layout gives the figures of eco-slice-02, and its GDS is a new copy,
which the ECO'd top's levels check needs judged. It started at 21:51 UTC
and took 76 minutes on four jobs, beside a CI trial for its first 16.

.. code-block:: text

   SIGNOFF PASS pme_slice_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

   figures: setup_slack_ns=0.008469 hold_slack_ns=0.009937 power_mw=111.37
            cell_area_um2=5367.4 die_area_um2=49590 synth_cells=28570

   drop/VDD  0.63857 % (at most 1), 4.47 mV at macro_clock_buffer_20104
   drop/VSS  0.62029 % (at most 1), 4.34 mV at macro_clock_buffer_20104

Every figure equals that of signoff-pme_slice_eco-02, so
``runs/signoff.csv`` did not change. The ECO'd top of eco-top-04 has had
only sign-off's slack and electrical checks, so its whole run is still to
be made.
