pnr-top-01: first placement of the top
======================================

The top was floorplanned and placed around the placed abstract of the slice
and timed at SS (0.63 V, 100 C) with the slice's slow view, the functional
constraints (5% derates, setup uncertainty, ideal clocks) and wire estimates
from the placement. You rebuild it with ``make place-top``, check it with
``make check-floorplan-top`` and draw it with ``make picture-top``. The
inputs were the top netlist of syn-02 and the slice views of 23:25 UTC
(255.42 x 191.16 um). The scripts are in ``flow/top/``.

Floorplan
---------

The die follows from the slice. Horizontal sizes step on 0.432 um, the
common pitch of the sites and the M5 tracks, so that every slice pin lands
on a track of the top, and vertical sizes on the 0.27 um row.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - um
   * - Width, least
     - 2 x 2.592 (margins) + 3 x 255.744 (slices) + 2 x 11.664 (channels)
     - 795.744
   * - Height, least
     - 45.090 (band) + 3 x 191.160 (slices) + 2 x 11.880 (channels) + 2.160
       (north margin)
     - 644.490
   * - Die
     - the height binds; width = 1.25 x 644.492
     - 805.615 x 644.492

The spare width, 9.87 um, goes to the margins (west 7.344 um). The slices
stand in R0 with their pins to the south, 1.08 um clear of rows all round.
Every slice has the same ports, so the numbers follow the distance of a
cell's pins from the middle of the band, where the broadcast and the merge
stand; of two cells at equal distance the western one comes first, being
nearer the register port.

.. list-table::
   :header-rows: 1

   * - Row
     - Column 0 (west)
     - Column 1
     - Column 2 (east)
   * - 2 (north)
     - ``u_slice7``
     - ``u_slice4``
     - keep-out and decoupling
   * - 1
     - ``u_slice5``
     - ``u_slice1``
     - ``u_slice6``
   * - 0 (south)
     - ``u_slice2``
     - ``u_slice0``
     - ``u_slice3``

The keep-out is 80 x 80 um in the die's northeast corner: a placement
blockage, routing blockages on M1 to M7 and no rows. The rest of the
northeast cell holds 143,772 decoupling and filler cells and its taps, and
no logic. M8 and M9 cross the keep-out.

Every cell of the netlist is fenced into the band for the global
placements, and the registers of ``u_axi_slave`` and ``u_registers`` into
its west end (x below 150 um). The fences are taken off before repair, so
that repeaters may stand in the band and the channels.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place, um
   * - ``in_*`` (148)
     - south
     - M5
     - x 273.2 to 396.4
   * - ``clk_axi``, ``clk_core``, ``rst_core_n``
     - south
     - M5
     - x 399.8, 402.8 (the middle), 405.8
   * - ``out_*`` (66)
     - south
     - M5
     - x 409.3 to 472.3
   * - ``rst_axi_n``
     - south
     - M5
     - x 47.3
   * - ``axi_*`` (114)
     - west
     - M4
     - y 1.7 to 26.9
   * - ``scan_en``, chains 64 to 71, slices 0, 2 and 3
     - west
     - M4
     - y 27.6 to 44.5 (band)
   * - Chains of slices 1, 5 and 6
     - west
     - M4
     - y 237.4 to 247.0 (channel above row 0)
   * - Chains of slices 4 and 7
     - west
     - M4
     - y 440.5 to 449.9 (channel above row 1)

Each row of slices takes its chains where its own channel meets the west
edge. Signals use M1 to M7 only.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - M1, M2
     - Rails of 18 nm on the rows of the band, channels and margins, joined
       to M7 by via stacks
   * - M7
     - Straps of 0.544 um, VDD and VSS 2.7 um apart, pitch 5.4 um for each
       net, over the whole die but the keep-out; vias to the slices' M6 grid
       at a cut pitch of 78 nm
   * - M8, M9
     - Straps of 2 um, VDD and VSS 3.125 um apart, pitch 6.25 um for each net
   * - Bumps
     - 50 um grid, VDD and VSS in a checkerboard (104 each), 16 um pads

``build/pme_top/power_sources.toml`` holds the feed points for the sign-off
(``[power]`` ``sources``): points 4 um apart along every M9 strap of the
bump's own net under each pad, 2,050 in all. With each slice taken as 0.12 W
at SS, the first grid (M7 straps 10.8 um apart, M8 and M9 straps of 1.6 um
every 25 um) dropped 6.6% on a trial placement, and the grid above drops
1.05% on VDD and 1.27% on VSS on this one. The slice power is an
assumption, not a figure of a slice run.

Scan
----

The 3,353 flops of the top are scan flops. After the first placement they
are stitched in seven ``clk_core`` chains of 465 flops (64 to 70, slabs from
west to east, out along the south half and back along the north half) and
one ``clk_axi`` chain of 98 (71). The slices' 64 chains run from
``scan_in[8s+c]`` to ``scan_out[8s+c]``; the check traced all 72.

Timing
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup slack, ps
     - TNS, ps
     - Failing ends
     - Hold slack, ps
   * - ``clk_core``
     - -85.5
     - -479.6
     - 15
     - -6.5
   * - ``clk_axi``
     - +302.7
     - 0
     - 0
     - +45.3

All 15 failing ends are scan feedthroughs of the east slices, which the
functional constraints time with 40% of the core clock outside::

     -85.5     781.3  u_slice3/scan_out[7]   scan_out[31]
     -84.7     781.8  u_slice6/scan_out[7]   scan_out[55]
     -63.0     751.4  u_slice3/scan_out[6]   scan_out[30]
     -41.2     721.0  scan_in[53]            u_slice6/scan_in[5]

(slack in ps, then the distance from start to end in um). Such a path has
536 ps after the output delay and the uncertainty; the slice takes 114 ps
to its pin, and 780 um of repeated wire took 0.65 ps/um. The slice's scan
pins are spread over its south edge (x 18 to 246 um); at its west end, with
the beat pins, they would be 225 um nearer the ports in the east column.

Every functional path meets by 47 ps or more, the margin that the kit
update will want. The tightest are inside the merge, all within 50 um:
the byte offset from ``u_merge.count_beat[0]`` through the full-adder
chains into ``u_merge.out_record[17]`` (+47.0 ps), and the selection from a
queue head (``u_merge.queue_beat[120]``) through the comparison of the nine
keys and the winner into ``out_record[28]`` (+49.0 ps). Before the second
repair pass below, the selection path from ``u_merge.queue_count[2]`` took
26 cells and missed by 4.9 ps, and the offset path by up to 56 ps in a run
with a trivially different floorplan. Both are logic in one cycle, so the
margin depends on the repair and is better won in the RTL, for example by
forming the offset of each queue head when it enters the queue.

Paths between the top and the slices (design review item DR-10) all meet,
by at least 121.8 ps (``u_registers.cfg_wdata[19]`` into ``u_slice6``). The
longest:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - um
     - Slack, ps
   * - ``u_slice6/reject_pulse``
     - ``u_registers.reject_capture[6]``
     - 855
     - +132.9
   * - ``u_slice6/cfg_rdata[23]``
     - ``u_registers.rdata_capture[215]``
     - 843
     - +151.6
   * - ``u_broadcast.slice_beat_number[0]``
     - ``u_slice7/beat_number[0]``
     - 830
     - +171.2
   * - ``u_registers.cfg_wdata[255]``
     - ``u_slice6/cfg_wdata[255]``
     - 828
     - +173.8
   * - ``u_slice6/cfg_done``
     - ``u_registers.done_capture[6]``
     - 822
     - +168.9

The northwest slice's beat pins lie 830 um from the broadcast register, and
the east slices 820 to 855 um from the registers at the west end. The first
is longer than the 700 um of the plan's estimate, because the beat pins stand
at the west end of each slice and the broadcast register 26 um east of the
middle. ``build/pme_top/reports/``
holds the lists (``place_slices.rpt`` by reach and by slack for every
slice pin, ``place_worst.rpt``, ``place_worst_functional.rpt``).

Causes and fixes
----------------

The first placements drew the broadcast, the merge and the registers into
the channels beside ``u_slice0``, towards the middle of the eight slices'
pins. Fences keep them in the band. A cell that is no member of a fence is
kept out of it, so the placer's own buffers landed in the channels and the
repair's chains ran back and forth between the two vertical channels; the
placer now buffers nothing, and the fences are taken off before repair.
The repair's trees for nets that feed all slices were chains through them,
with the pin of ``u_slice2`` 1,100 um down the chain although 300 um from
its register. Each such net (358) now gets a buffer in the band under each
column and one in the channel above the south slice, and the wires over the
slices are plain M7 of about 200 um. Without a slew limit for layout, the
repair also left 530 um of bare wire into a slice pin of the stand-in
abstract that served before the slice's views were ready; the layout steps
hold slews to 200 ps. Last, a repair that goes by the worst end stopped at
the scan feedthroughs, so a second pass repairs the functional paths alone,
with the scan ports' repeaters held as they are.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, ps
     - TNS, ps
     - Failing ends
     - Worst functional, ps
   * - Register fences, buffers from the placer
     - -714.5
     - -412,456
     - 1,474
     - -714.5
   * - The whole band fenced, buffers from the placer
     - -868.5
     - -130,267
     - 670
     - -787.1
   * - Fences off before repair, none from the placer
     - -95.5
     - -1,383
     - 53
     - -39.1
   * - Register port at the west end
     - -67.9
     - -970
     - 43
     - -40.1
   * - Broadcast trees
     - -84.9
     - -533
     - 19
     - -4.9
   * - Second repair pass on the functional paths
     - -85.5
     - -480
     - 15
     - +47.0

The scan feedthroughs moved by some 17 ps between runs of the repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the top, without fill, decoupling and taps
     - 22,274 (2,148 broadcast buffers, 7,215 repair buffers)
   * - Their area
     - 3,583 um2
   * - SLVT share
     - 25.1%
   * - Global placement overflow
     - 0.098
   * - Slew at the kit's limits
     - no violation; up to 303 ps on the 200 um wires over the slices
   * - Floorplan, placement and timing
     - 3 s (0.4 GB) and 28 s (0.8 GB), four threads

With the wire values of M4 (horizontal) and M7 (vertical) in place of the
platform's averages, the same placement times at -51.1 ps, still on the
scan feedthroughs.

The early sign-off (``signoff run signoff/pme_top.toml --early
build/pme_top/place.def``) passed lock, taps, constraints and exceptions
(PARTIAL, 2.3 minutes). The picture is ``doc/images/pme_top_placed.png``.

Not checked
-----------

Hold waits for the clock tree: with ideal clocks it is -6.5 ps at an input
of the input buffer. Nothing is routed, so congestion in the channels, the
router's layer choice for the long nets and the DRC of the grid's vias
above M6 are open. The drop was estimated only, with an assumed slice
power; the sign-off analysis has not run. The scan chains were traced
structurally, not shifted.
