Tiznit-PME power supply
=======================

The engine takes its supply from the package through bumps over the whole
die, and the top's grid carries it down to the cells of the band and to the
slices' own grids. The static drop limit of 3% on each rail is shared out as
1% inside a slice and 2% from the bumps to the slice pins (the Tiznit-PME
specification, section Static IR drop).

Bumps
-----

The bumps stand on a 50 um grid over the die, with VDD and VSS in a
checkerboard, so each rail has a bump every 100 um along a row and column of
the grid, and a bump of the other rail between them. A 50 um pitch is a
micro-bump pitch, as used where the die sits on an interposer or on another
die. The first bump of each row and column stands 25 um in from the die's
edge. The 805.6 x 644.5 um die takes 16 columns and 13 rows, 104 bumps for
each rail.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch
     - 50 um, VDD and VSS in a checkerboard
   * - Pad
     - 16 x 16 um
   * - First bump
     - 25 um from the south and west edges
   * - Bumps
     - 104 VDD, 104 VSS

If you move to a coarser package pitch, the drop grows with the distance
between bumps of one rail: at a 150 um C4 pitch expect several times the
figures below, and check the mesh again.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - M1, M2
     - Rails on the rows of the band, the channels and the margins
   * - M7
     - Straps of 0.544 um, VDD and VSS 2.7 um apart, 5.4 um pitch for each
       rail, over the whole die but the keep-out; joined to the slices' M6
       grid and to the rails
   * - M8, M9
     - Straps of 2 um, VDD and VSS 3.125 um apart, 6.25 um pitch for each
       rail, centred on the bump rows and columns, so that two or three straps
       of each rail pass under every pad

M8 and M9 carry nothing but supply, and they alone cross the keep-out in the
northeast corner.

Feed points
-----------

The sign-off analysis is fed at the bumps, not over every strap. Each bump
feeds the M9 straps of its own rail under its pad, at points 4 um apart along
each strap. The floorplan step (``make floorplan-top``) writes these points
to ``build/pme_top/power_sources.toml`` from the grid that it has just built,
and the sign-off configuration of the top includes that file. Rebuild the
floorplan after any change of the bump grid or the straps, so that the points
stay on the straps.

Drop
----

The drop is judged at the power of the functional workload of the top, with
each slice at the power of its own sign-off run, and must stay within 2% on
each rail. An estimate on the placed top, with each slice taken as 0.12 W at
SS, dropped 1.05% on VDD and 1.27% on VSS (run record pnr-top-01). The
figure of the routed top comes from its whole sign-off run, whose IR check
had not reported when runs/signoff-pme_top-02 was written. The slice's own
drop is 0.62% on VDD and 0.60% on VSS (runs/signoff-pme_slice-02).
