signoff-pme_slice_eco-01: first whole sign-off of the ECO'd slice
=================================================================

``signoff run signoff/pme_slice_eco.toml -j 12 --record`` at commit eb89c87
on the ECO'd slice of eco-slice-02 (on pnr-slice-09), from 07:28 UTC on 22
December 2026, about an hour. Verdict: ``SIGNOFF PASS pme_slice_eco: 29
passed; not applicable: antenna, rebuilt, levels, faults, record``. The
ECO's goals of +5 ps setup and +3 ps hold pass (``goals``: 3 of 3), and no
netlist holds a banned cell. Figures are in build/signoff/pme_slice_eco and
runs/signoff.csv.
