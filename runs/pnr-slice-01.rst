pnr-slice-01: first placement of the slice
==========================================

The slice ``pme_slice`` (``PATTERN_BITS`` = 192) was floorplanned and placed
with ``make floorplan-slice place-slice check-floorplan-slice views-slice
picture-slice groute-slice`` on 2026-12-19, from the netlist
``build/pme_slice/synth.v`` (sha256 e49df9f154ab..., 25,603 cells, 3,759
flops) and the scripts of the working copy on top of commit 634666c. Timing
is at the slow corner (SS, 0.63 V, 100 C) with the functional constraints,
ideal clocks and wires estimated from the placement.

Outline
-------

The height is set by the two macro rows and the band: 2 x 84 um + 22 um
rounds up to 704 rows of 0.27 um, a core of 190.08 um. The width follows
from the start utilization of 53%, counted as cells and macros over the
core:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells
     - 3,259.0 um\ :sup:`2`
   * - Macros, 16 x 16.72 um x 84.0 um
     - 22,471.7 um\ :sup:`2`
   * - Core for 53%
     - 48,548.5 um\ :sup:`2`
   * - Core
     - 255.420 x 190.080 um (4,730 sites x 704 rows)
   * - Die, with 1.08 um below the core for the pins
     - 255.420 x 191.160 um
   * - Channels, east column, band
     - 26.94 um, 13.74 um, 22.03 um

The die follows the netlist's cell area, so it will move a little with each
synthesis until the outline is frozen for the top.

Floorplan
---------

The macros stand in two rows of eight, lanes west to east. Each pair of
lanes faces a channel, and the pairs stand back to back (0.054 um apart at
most). The south row is mirrored in y, so its read pins lie along its top
edge next to the north row's read pins, and its address, clock and enable
pins face the band. Bit 127 of a south macro and bit 128 of the north macro
above it are then 36.7 um apart instead of 47.4 um, and every pattern bit's
pins sit at one height across its row.

.. list-table::
   :header-rows: 1

   * - Row
     - Lanes 0, 2, 4, 6
     - Lanes 1, 3, 5, 7
     - Lower edge
   * - South (``u_low``)
     - R180 (pins east)
     - MX (pins west)
     - y = 23.112 um
   * - North (``u_high``)
     - MY (pins east)
     - R0 (pins west)
     - y = 107.136 um

Lane x: 0.000, 43.686, 60.426, 104.112, 120.852, 164.538, 181.278 and
224.964 um. An R0 or MY macro sits on a multiple of 0.048 um and an MX or
R180 macro 0.024 um off it, so that every M4 pin lies on an M4 track. Rows
keep 1.08 um from a macro's side and 0.54 um from its top and bottom.

All 448 signal pins are on M5 on the south edge (0.024 x 0.48 um, centres
at y = 0.24 um), west to east in the band's data flow: beat inputs, the
configuration request, ``rst_core_n``, ``clk_core`` and ``scan_en`` in the
middle, the rest of the write data, then read data, matches and progress.
Scan pins stand under their chain's stripe of the die. Bits of a bus run in
ascending order, about 0.57 um apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - x of the first and last centre, um
   * - ``beat_valid``, ``beat_first``, ``beat_lanes[7:0]``
     - 1.980, 2.556, 3.132 to 7.068
   * - ``beat_number[9:0]``, ``beat_data[63:0]``
     - 7.644 to 12.684, 13.260 to 50.940
   * - ``beat_credit``, ``cfg_valid``, ``cfg_op[2:0]``
     - 51.516, 52.044, 52.620 to 53.724
   * - ``cfg_index[7:0]``, ``cfg_lane[2:0]``, ``cfg_word[2:0]``
     - 54.300 to 58.236, 58.812 to 59.916, 60.828 to 61.644
   * - ``cfg_wdata[255:0]``
     - 62.172 to 212.940
   * - ``rst_core_n``, ``clk_core``, ``scan_en``
     - 131.916, 132.492, 133.068
   * - ``cfg_done``, ``cfg_rdata[31:0]``
     - 213.468, 214.044 to 231.468
   * - ``match_credit``, ``match_valid``, ``match_beat[9:0]``
     - 232.044, 232.620, 233.628 to 239.340
   * - ``match_lane[2:0]``, ``match_bit[7:0]``
     - 239.916 to 241.068, 241.596 to 245.532
   * - ``progress_beat[9:0]``, ``progress_lane[2:0]``, ``reject_pulse``
     - 246.108 to 251.148, 251.724 to 252.876, 253.404
   * - ``scan_in[c]``, ``scan_out[c]``, c = 0 to 7
     - 17.772 and 18.300, 50.028, 81.852, 113.916, 144.876, 176.364,
       207.276, 237.660 (``scan_out`` 0.3 to 0.9 um east of its
       ``scan_in``)

The grid has M1 and M2 rails, M5 straps (0.12 um, pitch 5.4 um) and M6
straps (0.288 um, pitch 10.8 um), and nothing above M6. The M6 straps are
the supply pins. The macros' M4 supply bars join the M5 straps above them.
Taps are inserted 25 um apart, at each row end and beside the macros, and
the early sign-off found every cell within reach of one.

Scan
----

After the floorplan every ``DFFHQNx1`` became an ``SDFHx1`` of its own
threshold, with D, CLK and QN kept and SE on ``scan_en``. After the first
global placement the flops were stitched by location into eight chains, each
a stripe of the die that runs north on its west half and back south on its
east half, from QN to SI. The cell has no Q, so each chain inverts at every
flop. All flops are on ``clk_core``.

.. code-block:: text

   check: chain_0_flops                469 clock clk_core
   check: chain_1_flops                470 clock clk_core
   ...
   check: chain_7_flops                470 clock clk_core
   check: chained_flops                3759

``scan_en`` drives the 3,759 SE pins and the 27 clock gates through a tree
of 90 buffers.

Placement
---------

The first placements put the logic of all eight lanes into the two middle
channels and left the outer channels and the east column nearly empty
(``doc/images/pme_slice_placed.png``). Lane regions that held each lane's
logic in its own channel were tried, and made every path worse: the lane
valid and first-beat signals then fan out over the full 168 um height of
four channels, and each chain step crosses a macro pair. Two causes of the
early misses were in the flow itself. The placer ran without timing,
because its option that lets unfixed pins float also turns timing off while
the pins were fixed anyway, and holding every port register at its pin drew
the input logic into the band. The flow now places with timing, holds only
the output registers at their pins, and lets the repair swap pins and
rebuild cones (194 cones rebuilt). Area is priced low in the repair, since
the macros set the outline.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS, ps
     - TNS, ps
   * - No timing in the placer, every port register held
     - -659.1
     - -197,628
   * - No timing in the placer, no register held
     - -150.0
     - -3,862
   * - Lane regions, timing in the placer
     - -242.9
     - -27,214
   * - Timing in the placer, output registers held
     - -71.8
     - -499
   * - Pin swaps and rebuilt cones in the repair
     - -25.7
     - -25.7
   * - Area priced low (this run)
     - -20.9
     - -20.9

The first five rows were taken on the netlist at ``PATTERN_BITS`` = 256,
the last on the current netlist at 192, which gave -26.7 ps before the area
price.

Timing
------

.. code-block:: text

   worst setup slack -20.9 ps
   total negative slack -20.9 ps
   worst hold slack 7.9 ps (ideal clocks)

.. list-table::
   :header-rows: 1

   * - Path
     - Start, end
     - Slack, ps
   * - Recurrence
     - ``g_lane[0].u_table.u_low.u_macro`` to ``u_compute.state[85]``
     - 105.0
   * - Reject
     - ``g_lane[0].u_table.u_low.u_macro`` to ``u_match.reject``
     - 34.7
   * - Count of two or more
     - ``g_lane[0].u_table.u_low.u_macro`` to ``u_match.held_multi``
     - -20.9
   * - Last reject, ``M`` held
     - the same macro to ``u_match.last_rejected``, ``u_match.held``
     - 20.2, 24.4
   * - Encoder clear
     - ``u_match.clear_low`` to ``u_match.clear_low[12]``
     - 28.5
   * - Ports
     - ``scan_out[1]``, ``cfg_rdata[25]``, ``reject_pulse``
     - 25.4, 30.4, 30.9

The recurrence runs from the macro (239.8 ps with the 10% derate) through
eight shift-OR steps (AO332, AO32, AO21, AO32 and four OA331, 343 to 598 ps)
and the reject and state multiplexers to ``R`` at 772.8 ps, with 105 ps to
spare. The placer spread ``R`` between x = 37 and 206 um, not beside lane 7.

``u_match.held_multi`` is the only end that misses. Its path is the
recurrence up to 614.6 ps, then 14 gates of the lane match OR tree, the
count of two or more and the next-state logic of ``M``'s flags, 290 ps in
all:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Macro launch
     - 239.8
   * - Logic, 21 gates
     - 537.2
   * - Wire (the shortest wires would take 46.1)
     - 127.7
   * - Setup and uncertainty
     - 28.9 + 28.3
   * - Slack
     - -20.9

Even with the shortest wires the slack would be 61 ps, so the wire is not
the main cost. The logic after the shift-OR steps is the part to shorten in
the RTL: a balanced tree for each lane's
any and two-or-more, and a next-state of ``m_multi`` that takes the new
vector's flag last. The SLVT share is 21.1% of the cells.

Global route
------------

A global route of the placed slice on M2 to M6 overflows:

.. code-block:: text

   timing: worst setup slack -857.6 ps, total -56866.6 ps

61,126 tracks are missing on 40,258 gcell edges, and 23% of the die asks for
more than the router can fill, up to 144% near (101.5, 109.4) um. The map
(``doc/images/pme_slice_congestion.png``, macros grey, overflow from yellow
at 100% to red at 200%) shows it in the two middle channels and over lanes
3 and 4 between them, where the only free east-west layer is M6. On the
netlist at 256 bits, 1,640 nets above the band crossed the middle of that
macro pair, against about 1,800 M6 tracks that the router counts as free
there. A
placement density of 0.35 cut the overflow to 10,455 tracks and lost 52 ps
of slack (-77.3 ps); 0.25 gave 30,804 tracks and -164.0 ps.

The masks do not run through the band in this placement: 185 of the 192
``B`` flops and 185 of the 192 ``E`` flops stand in the channels. The
macro's LEF blocks M1 to M4 over the whole macro and leaves M5 and M6 free,
and its write-data pins take 36.6 um of the pin edge, about 570 M6 tracks,
of which the write data uses 128. Running the masks there needs each mask's
net to turn down the channels at the write-data height, which the router
does not choose by itself (a mask flop in one channel is reached along its
own bit's height, over the read pins), so it would need a buffer for each
mask and channel held at that height. A copy of the masks beside each
channel pair is an RTL change and adds 1,152 flops, 4,911 in all, more than
the eight chains of 600 allow.

Views
-----

``build/pme_slice/views/pme_slice.lef`` (M5 pins, M6 supply pins, every
layer to M6 blocked) and ``pme_slice_{slow,typical,fast}.lib`` were written
from the placement, each corner in a session of its own, from a copy of the
functional constraints without ``set_driving_cell``. The clocks are ideal,
so the views hold no clock tree latency yet.

Checks
------

``check-floorplan-slice`` passes on the floorplan (53.6% with the scan
flops) and on the placement (54.2%), and ``check-floorplan-selftest``
fails as it must on ``tests/cases/pme_slice_macro_flipped.def``:

.. code-block:: text

   check: FAIL macro g_lane\[3\].u_table.u_low.u_macro orientation R0, not MX

The place stage stopped with status 1 on each of these inputs: an output
without a delay (78 unconstrained endpoints), a false path to a pin that does
not exist, a macro moved onto its neighbour, and one flop's VDD pin
disconnected. The early sign-off (``signoff run signoff/pme_slice.toml
--early build/pme_slice/place.def``) ended PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Floorplan
     - 1.3 s
     - 0.24 GB
   * - Placement and repair
     - 50 s
     - 0.67 GB
   * - Views, each corner
     - 2 s
     - 0.30 GB
   * - Global route
     - 24 s
     - 0.56 GB
   * - Early sign-off
     - 2 min 15 s
     -

Not done
--------

No clock tree, detailed route or hold repair was run, and the views carry
ideal clocks. The global route overflows, so the slice does not yet route.
Equivalence of ``build/pme_slice/place.v`` with the RTL was not checked; the
repair rebuilt 194 cones. IR drop of the grid was not analysed.
