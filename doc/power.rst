Tiznit-PME power supply
=======================

The engine takes its supply from the package through bumps over the whole
die, and the top's grid carries it down to the cells of the band and to the
slices' own grids. The static drop limit of 3% on each rail is shared out as
1% inside a slice and 2% from the bumps to the slice pins (the Tiznit-PME
specification, section Static IR drop).

Bumps
-----

The bumps stand in a checkerboard of VDD and VSS, 50 um apart from south to
north and 54.259 um apart from west to east, a fifth of the slice column
pitch (271.296 um), so that a column of bumps stands over the middle of each
slice column. Each rail has a bump every 100 um along a column and every
108.5 um along a row, with a bump of the other rail between them. A pitch of
about 50 um is a micro-bump pitch, as used where the die sits on an
interposer or on another die. The first row stands 25 um in from the south
edge; the first column stands 23.836 um in from the west edge, two pitches
west of the middle of the west slice column. The 807.4 x 645.9 um die takes
15 columns and 13 rows, 98 bumps for VDD and 97 for VSS.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch
     - 54.259 um west to east, 50 um south to north, VDD and VSS in a
       checkerboard
   * - Pad
     - 16 x 16 um
   * - First bump
     - 23.836 um from the west edge, 25 um from the south edge
   * - Bumps
     - 98 VDD, 97 VSS

The drop analysis takes each slice supply pin's share of the slice's current
at the middle of the pin. The slice's pins are M6 straps that span its width,
so the whole of a slice's current enters the top's grid along the middle of
the slice, and the bump columns and the M7 straps are placed for that line.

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
     - Straps of 0.544 um in pairs, VDD west and VSS east with 0.072 um
       between them, a pair every 5.652 um (a 48th of the slice column
       pitch), over the whole die but the keep-out, with a pair centred on
       the middle of each slice column. Joined to the slices' M6 grid and to
       the rails
   * - M8, M9
     - Straps of 2 um, a VDD and VSS pair centred on each bump row (M8) and
       column (M9) and every eighth of the bump pitch between (6.25 um on M8,
       6.782 um on M9), so that two or three straps of each rail pass under
       every pad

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
each slice at the power of its own sign-off run (111.4 mW, of which 103.8 mW
is in its 16 macros), and must stay within 2% on each rail. The
analysis takes each slice pin's share of the slice's current at the middle
of the pin, so for the slice's full-width M6 straps every slice's current
enters the top's grid along the slice's middle line. That is why the bump
columns and the M7 pairs stand on those lines.

The routed top of run record pnr-top-08 dropped 1.64% on VDD and 1.71% on
VSS in a partial sign-off run (``--only ir``), against 3.66% and 4.19% on
the earlier grid (runs/signoff-pme_top-03). The top of pnr-top-09, on the
same grid, dropped 1.64% and 1.71% in its whole run (runs/signoff-pme_top-05).
The slice's own drop is 0.62% (runs/signoff-pme_slice-05, and again in
runs/signoff-pme_slice-06 on pnr-slice-08), so the two
levels together stay within the 3% of each rail.
