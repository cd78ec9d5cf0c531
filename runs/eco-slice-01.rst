eco-slice-01: the slice moved onto the kit update
=================================================

The frozen slice is the one that ``make`` builds from commit 346dd2f on
(pnr-slice-08, rebuilt here at commit 6870b48 with the same figures: setup
+14.9 ps, hold +7.6 ps, 41,015 cells). ``make eco-gds-slice
eco-views-slice`` derives the updated kit into build/kit_update (54 banned
cells, M1 to M7 capacitance raised by 12%), then runs eco/slice.tcl on a
copy of the frozen database in build/eco/pme_slice. It ran on 21 December
2026 at 13:10 UTC, 6 threads, beside the top's routing: 120 s for the ECO,
14 s for the GDS and 3 to 4 minutes for each timing view.

The slice holds no banned cell, so nothing was replaced and no net was
routed again for a swap. The whole cost is the raised capacitance, which
the router's routed repair won back on the extracted wires,
buffering and resizing on the paths from the lane macros to the state and
the flags and on the slew misses of long nets. The final swap of LVT data
cells to SLVT on paths under 10 ps then found none to swap.

.. list-table::
   :header-rows: 1

   * - Point, updated kit
     - Setup at SS, ps
     - Failing ends
     - Hold at FF, ps
     - Slew misses
   * - Frozen layout, extracted
     - -26.8 (total -409.2)
     - 66
     - +7.2
     - 38
   * - After the routed repair
     - +6.6
     - 0
     - +7.2
     - 0
   * - After fill, extracted again
     - +6.5
     - 0
     - +7.3
     - 0

The worst path after the ECO runs from ``g_lane[0].u_table.u_low.u_macro``
to ``u_compute.state[74]`` (build/eco/pme_slice/reports/eco_timing.txt).

Changes against the frozen layout (eco/common.tcl, ``eco_changes``): 125
cells added (buffers and inverters, 33 of them LVT), none removed, 542
resized, 498 swapped from LVT to SLVT, none replaced. The router leaves the
same 26 spacing faults on M4 that it reports on the frozen layout, which
sign-off's DRC deck passed on that layout (signoff-pme_slice-06).

Own check on the ECO netlist (``vt-share-slice`` with the kit update's list,
build/eco/checks/logs/vt_slice.log): 41,140 cells, SLVT 7,662 (18.6%), no
banned cell among the 54.

Sign-off's slack and electrical checks on the ECO configuration
(``signoff run signoff/pme_slice_eco.toml --only slack,electrical -j 4``,
SIGNOFF PARTIAL): setup +11.8 ps, hold +3.9 ps, both over the ECO's goals
of +5 and +3 ps, and every electrical item passed.

The timing views carry the derates' share on 1,456 arcs, at most 17.1 ps
at SS, 12.7 ps at TT and 10.2 ps at FF.

Not run on this layout: the ECO configuration's whole sign-off, and the
scan-shift and flat-timing checks on the ECO netlists.
