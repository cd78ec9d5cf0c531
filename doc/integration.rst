Tiznit-PME integration
======================

Tiznit-PME is delivered as one hard block, ``pme_top``, built in the ASAP7
kit and timed from SS (0.63 V, 100 C) to FF. The block holds the payload
path, the merge and the register port in a band along its south edge, and
eight copies of the hardened slice ``pme_slice`` above it, each with 16
``fakeram_256x128`` macros. Unless a figure names another run, it belongs
to the layouts that ``make`` builds from commit 3133e9e on, the slice of
run record pnr-slice-09 and the top of pnr-top-14. Run records are in
``runs/``.

Floorplan
---------

.. image:: images/pme_top_routed.png
   :width: 480

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - Level
     - Die
     - Core
     - Source
   * - ``pme_top``
     - 807.410 x 645.928 um (1.25:1)
     - (1.080, 1.080) to (806.328, 644.760) um
     - ``flow/top/floorplan.tcl``, the DEF of pnr-top-14
   * - ``pme_slice``
     - 259.416 x 191.160 um
     - 259.416 x 190.080 um, 704 rows
     - floorplan report and LEF abstract of pnr-slice-09

The slices stand in three columns and three rows. Each is placed unrotated
(R0) with its pins to the south, and is fixed. The column pitch is
271.296 um and the row pitch is 203.040 um (``flow/top/slices.tcl``). This
leaves channels of 11.880 um between the columns and between the rows. The
band takes the south 45.090 um of the die. The margins are 2.592 um on the
west, 2.810 um on the east and 3.598 um on the north.

.. list-table::
   :header-rows: 1

   * - Instance
     - Column, row
     - Lower left corner, um
   * - ``u_slice2``
     - 0, 0
     - (2.592, 45.090)
   * - ``u_slice0``
     - 1, 0
     - (273.888, 45.090)
   * - ``u_slice3``
     - 2, 0
     - (545.184, 45.090)
   * - ``u_slice5``
     - 0, 1
     - (2.592, 248.130)
   * - ``u_slice1``
     - 1, 1
     - (273.888, 248.130)
   * - ``u_slice6``
     - 2, 1
     - (545.184, 248.130)
   * - ``u_slice7``
     - 0, 2
     - (2.592, 451.170)
   * - ``u_slice4``
     - 1, 2
     - (273.888, 451.170)
   * - none
     - 2, 2
     - decoupling cells and the keep-out

The top's synthesized cells are all fenced into the band, below
y = 44.010 um. The channels hold only the repeaters that the repairs add
(``flow/top/regions.tcl``). The northeast cell holds no slice. It is
filled with decoupling cells around the keep-out (the Tiznit-PME
specification, section Instances), 143,681 of them on pnr-top-14 (its final
stage's log).

The keep-out is reserved for the chip's sensor and process monitor. It
takes 80 x 80 um in the northeast corner of the die, from (727.410, 565.928)
to (807.410, 645.928) um. It holds a placement blockage and routing
obstructions on M1 to M7 (``flow/top/keepout.tcl``, and the blockages of
the DEF of pnr-top-14). Only the block's M8 and M9 supply straps cross it.

The top routes its signals on M2 to M7 and its clock trees on M4 to M7.
The slice routes on M2 to M6, and its abstract obstructs M1 to M6 over its
whole outline. The top's wires therefore cross the slices on M7 alone. M7
also carries supply straps, and M8 and M9 carry the supply alone. The block
leaves no routing layer free over its outline.

Pins
----

The top's signal pins all stand on the south edge on M5 or on the west
edge on M4. The north and east edges have none. Each pin is 0.024 x
0.084 um. A bus runs in ascending bit order, from west to east on the south
edge and from south to north on the west edge. ``flow/top/pins.tcl`` places
the pins relative to the middle of the south edge (x = 403.705 um), the
band and the channels. The spans below are measured on the DEF of
pnr-top-12.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - Ports
     - Edge, layer
     - Span, um
     - Order
   * - ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop``,
       ``in_keep[15:0]``, ``in_data[127:0]``
     - south, M5
     - x = 274.140 to 397.308
     - In this order, spread evenly from 130 um to 6 um west of the middle
   * - ``clk_axi``, ``clk_core``, ``rst_core_n``
     - south, M5
     - x = 400.716, 403.692, 406.716
     - At the middle, 3 um apart, where both clock trees start
   * - ``out_valid``, ``out_ready``, ``out_record[63:0]``
     - south, M5
     - x = 410.172 to 473.244
     - In this order, from 6 um to 70 um east of the middle
   * - ``rst_axi_n``
     - south, M5
     - x = 42.588
     - Near the register port's registers, 40 um east of the west slice
       column's edge
   * - ``axi_*``, 114 pins
     - west, M4
     - y = 1.692 to 26.892
     - By channel (``aw``, ``w``, ``b``, ``ar``, ``r``), and in each
       channel valid, ready, then address, data, strobe or response
   * - ``scan_en``, scan ports of chains 64 to 71
     - west, M4
     - y = 27.612 to 31.836
     - ``scan_en``, then ``scan_in`` and ``scan_out`` of each chain in
       chain order
   * - Scan ports of the slices in row 0
     - west, M4
     - y = 32.124 to 44.460, in the band
     - Chains 16 to 23 (``u_slice2``), 0 to 7 (``u_slice0``), 24 to 31
       (``u_slice3``)
   * - Scan ports of the slices in row 1
     - west, M4
     - y = 237.420 to 246.972, in the channel below the row
     - Chains 40 to 47 (``u_slice5``), 8 to 15 (``u_slice1``), 48 to 55
       (``u_slice6``)
   * - Scan ports of the slices in row 2
     - west, M4
     - y = 440.508 to 449.916, in the channel below the row
     - Chains 56 to 63 (``u_slice7``), 32 to 39 (``u_slice4``)
   * - ``VDD``, ``VSS``
     - whole die, M9
     - every M9 strap
     - See `Supply and bumps`_

A slice has its 448 signal pins on its south edge on M5. Each pin is
0.024 x 0.48 um, and the pins stand about 0.572 um apart
(``flow/slice/pins.tcl``, LEF abstract of pnr-slice-09). The scan ports of
its eight chains stand at the west end, facing the top's scan pins.
``rst_core_n``, ``clk_core`` and ``scan_en`` stand in the middle, at
x = 138.576 to 139.704 um. Its supply pins are M6 straps of 0.288 um
across its full width, a VDD and VSS pair every 10.8 um.

Supply and bumps
----------------

The block takes its supply from micro-bumps over its whole area. The top's
grid carries it to the cells of the band and to the slices' M6 straps
(``flow/top/pdn.tcl``). The slice's own grid is built by
``flow/slice/grid.tcl`` with the widths and pitches set in
``flow/slice/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Shapes
   * - M1, M2
     - Rails of 0.018 um on the rows of the band, the channels and the
       margins, and on the slices' rows
   * - M5, M6 (slice)
     - VDD and VSS pairs of 0.12 um straps every 5.4 um on M5, and of
       0.288 um straps every 10.8 um on M6. The M6 straps are the slice's
       supply pins
   * - M7
     - Pairs of 0.544 um straps, VDD west and VSS east, 0.072 um apart. A
       pair stands every 5.652 um (a 48th of the column pitch), and one is
       centred on the middle of each slice column, at x = 132.300, 403.596
       and 674.892 um. The pairs cover the die except the keep-out and join
       the rails and the slices' M6 through via arrays at a 78 nm cut pitch
   * - M8
     - Straps of 2 um, a VDD and VSS pair centred on each bump row and a
       pair every 6.25 um between
   * - M9
     - Straps of 2 um, a VDD and VSS pair centred on each bump column,
       VDD west and VSS east 3.391 um apart, and a pair every 6.782 um
       between. The first VDD strap is centred at x = 22.086 um and the
       first VSS strap at x = 25.477 um. These are the block's supply pins

.. list-table::
   :header-rows: 1

   * - Bumps
     - Value
   * - Pitch
     - 54.259 um west to east (a fifth of the column pitch), 50 um south to
       north, VDD and VSS in a checkerboard
   * - Pad
     - 16 x 16 um
   * - First bump
     - A VDD bump, centred 23.782 um from the west edge and 25 um from the
       south edge. The third, eighth and thirteenth columns stand over the
       middles of the slice columns
   * - Count
     - 15 columns and 13 rows, 98 VDD and 97 VSS bumps

The layout holds no pad shapes. Sign-off feeds each bump's rail on the M9
straps under its pad, at points 4 um apart. That gives 980 points for VDD
and 940 for VSS. The floorplan step writes these points from the grid that
it builds, and ``signoff/pme_top.power.toml`` is their committed copy.
Your bump layer must land on the same straps at the same places. A coarser
pitch raises the drop (the Tiznit-PME power supply, section Bumps).

The static drop limit of 3% on each rail is shared as 1% inside a slice and
2% from the bumps to the slice pins. The top's analysis takes each slice at
the power of the slice's own sign-off, 111.2 mW with 103.8 mW in its macros
(signoff-pme_slice-08), and the whole block at 899.4 mW
(signoff-pme_top-12).

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - Slice, pins to cells
     - 1%
     - 0.635%
     - 0.617%
     - signoff-pme_slice-08 on pnr-slice-09
   * - Top, bumps to slice pins
     - 2%
     - 1.64%
     - 1.71%
     - signoff-pme_top-12 on pnr-top-14

Both rails of the top drop most near the middle of ``u_slice1``, at
x = 403.596 um and y = 343.0 to 343.4 um. Together the two levels drop 2.27% on VDD and 2.33% on
VSS, within the 3% of each rail.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 18 24

   * - Clock
     - Functional mode
     - Shift mode
     - Waveform, ps
     - Uncertainty, setup and hold, ps
   * - ``clk_core``
     - 941 ps (1.0625 GHz)
     - 10 ns (100 MHz)
     - rise 0, fall 470.5
     - 28.3 and 8 (shift 300 and 8)
   * - ``clk_axi``
     - 1,882 ps (531.25 MHz)
     - 10 ns, from the same tester clock
     - rise 0, fall 941
     - 56.5 and 8 (shift 300 and 8)
   * - Between the two
     -
     -
     -
     - 53.3 into ``clk_core``, 81.5 into ``clk_axi``, 33 hold (shift
       325 and 33)

Your clock network must meet these conditions:

- ``clk_axi`` is ``clk_core`` divided by two from the same root. Its
  rising edges fall on every second rising edge of ``clk_core``.
- The skew between the two clock ports stays within 25 ps at every corner,
  on-chip variation included. The paths between the domains lie inside the
  block and have no synchronizer. The block's constraints carry these 25 ps
  as uncertainty (the Tiznit-PME interface, section Clock skew between the
  ports). Chip timing cannot see these paths, so the limit must be met by
  building the two branches alike. The two ports stand 2.976 um apart for
  that purpose.
- In the shift mode the tester's 10 ns clock reaches both ports, and
  ``clk_axi`` is not divided.
- Each clock port is driven by a ``BUFx8_ASAP7_75t_L`` or stronger, each
  other input by a ``BUFx4_ASAP7_75t_L`` or stronger, and each output drives
  at most 4 fF, as the constraints assume.

The block's trees add the latencies below, from each clock port to the
registers. Latency is the mean of a register's early and late arrival. The
slices' registers are counted at their clock pin plus the insertion delay of
their view.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - ``clk_core``, top's 3,255 registers
     - ``clk_core``, slices' registers
     - ``clk_axi``, 98 registers
   * - pnr-top-14, final stage's clock report
     - SS
     - 790.7 ps (728.4 to 859.1)
     - 738.5 ps
     - 746.9 ps
   * - pnr-top-14, final stage's clock report
     - FF
     - 502.4 ps (458.1 to 553.8)
     - 463.1 ps
     - 440.7 ps
   * - signoff-pme_top-09, on pnr-top-12
     - SS
     - 803.7 ps
     - not reported
     - 747.2 ps
   * - signoff-pme_top-09, on pnr-top-12
     - TT
     - 621.1 ps
     - not reported
     - 555.6 ps
   * - signoff-pme_top-09, on pnr-top-12
     - FF
     - 515.1 ps
     - not reported
     - 442.3 ps

Inside the block the ``clk_axi`` tree reaches its registers 43.7 ps (SS) and
61.7 ps (FF) before the ``clk_core`` registers' mean on pnr-top-14. That
phase is timed inside the block and asks nothing of you. Sign-off measured
34.2 ps of clock skew at the top of pnr-top-14 (signoff-pme_top-12) and
43.1 ps on pnr-top-12 (signoff-pme_top-09). A slice's own tree
adds 291.1 ps at SS, 223.2 ps at TT and 184.9 ps at FF from its clock pin
(signoff-pme_slice-08).

The port budgets count from the mean clock arrival at the block's registers,
not from the clock port (the Tiznit-PME timing constraints, section Top
ports). A chip register that exchanges data with the block keeps the whole
budget only when its clock arrives together with the block's registers.
Balance your tree against the latency above or charge the difference to the
budget.

Resets
------

Both resets are synchronous and active low, so both clocks must run while
a reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Shortest low time
     - Budget outside, functional mode
   * - ``rst_core_n``
     - ``clk_core``
     - Two ``clk_axi`` cycles, four ``clk_core`` cycles (3,764 ps)
     - 376.4 ps, earliest change at 0
   * - ``rst_axi_n``
     - ``clk_axi``
     - One ``clk_axi`` cycle (1,882 ps)
     - 752.8 ps, earliest change at 0

The top registers ``rst_core_n`` once and each slice registers it again.
The slices therefore leave reset two cycles after the top's port logic.
After a core reset ``in_ready`` stays low until software sets
``CONTROL.SCAN_ENABLE``. The outcome of each reset is described in the
Tiznit-PME interface, section Resets.

Scan
----

The block has full scan in 72 chains. Scan insertion swaps each flop for its
scan twin and adds no lockup latch. Because each scan flop inverts, a chain
of odd length returns the complement of what it was given. The scan-shift
check on the final netlists of pnr-slice-09 and pnr-top-14 passed every
chain and shifted all 38,281 scan flops (``runs/own_checks.csv``, run
2026-12-24T20:34Z), and so did the check on the ECO'd layouts of
eco-slice-02 and eco-top-04 (run 2026-12-24T21:14Z).

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops
     - Returns
   * - 0 to 63
     - Chain ``8s+c`` is chain ``c`` of slice ``s``
     - ``clk_core``
     - 545 for ``c`` = 0 and 4, 546 for the others
     - Complement for 545, pattern for 546
   * - 64 to 70
     - Top
     - ``clk_core``
     - 465 each
     - Complement
   * - 71
     - Top
     - ``clk_axi``
     - 98
     - Pattern

A load takes 546 shift cycles, 5.46 us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - ``scan_en``
     - What is timed
   * - ``func``
     - 0, by case analysis
     - The functional paths, which include the capture after a shift. No
       setup check runs from a scan input into ``clk_core``, and at the top
       the paths from ``scan_in`` into ``clk_axi`` are bounded to one
       ``clk_axi`` period (1,882 ps). The scan inputs' hold is timed
   * - ``shift``
     - Free
     - The chains from ``scan_in`` to ``scan_out``, and ``scan_en`` to every
       scan flop and clock gate, with 4,000 ps outside every port

``scan_en`` is also the test enable of the clock gates, which pass the clock
while it is high. It must settle between the last shift edge and the
capture edge. With 4,000 ps outside the port, the flat check's worst setup
from ``scan_en`` is +3,488.7 ps at SS, into
``u_slice6/u_match.flag_multi[3]`` (own check of 2026-12-24T20:34Z). The
slice's own sign-off reads 4.63 ns of slack from its ``scan_en`` pin
(signoff-pme_slice-08). Your test timing must therefore bring ``scan_en``
to the top's port at least 10,000 - 4,000 - 3,489 = about 2,510 ps before
the capture edge.

Hand-off
--------

``make`` collects the hand-off in ``build/handoff/``, one folder for each
level (``tools/handoff.mk``). The first two folders are built on the
installed kit. A chip built on the updated kit takes the two ECO folders in
their place (see `Kit update`_).

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Target
     - Folder
     - Level
   * - ``handoff-pme_slice``
     - ``pme_slice/``
     - The slice on the installed kit
   * - ``handoff-pme_top``
     - ``pme_top/``
     - The top on the installed kit, timed with the views of
       ``pme_slice/``
   * - ``handoff-pme_slice_eco``
     - ``pme_slice_eco/``
     - The slice after the kit-update ECO, on the updated kit
   * - ``handoff-pme_top_eco``
     - ``pme_top_eco/``
     - The top after the kit-update ECO, on the updated kit, timed with
       the views of ``pme_slice_eco/``
   * - ``handoff``
     - all four
     -

Every folder holds the same eleven files and a ``MANIFEST``. The files
take the design's name (``pme_slice`` or ``pme_top``, written ``DESIGN``
below) in the ECO folders too.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``DESIGN.odb``
     - Routed database
   * - ``DESIGN.def``
     - Routed layout
   * - ``DESIGN.gds``
     - Layout with the kit's cells merged, and at the top the slice's GDS
       as well. The kit has no layout for ``fakeram_256x128``, so its
       instances are empty cells
   * - ``DESIGN.lef``
     - Abstract with the outline and the pins. The slice's signal pins are
       on M5 and its supply pins on M6. The top's signal pins are on M4 and
       M5 and its supply pins on M9
   * - ``DESIGN_slow.lib``, ``DESIGN_typical.lib``, ``DESIGN_fast.lib``
     - Timing views at SS, TT and FF
   * - ``DESIGN.v``
     - Netlist, with scan
   * - ``DESIGN.spef``
     - Parasitics. One file serves all corners, because the kit has one
       set of extraction rules
   * - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``
     - Constraints of the two modes, copied from ``sdc/``

``flow/handoff/manifest.py`` checks each folder before it writes the
``MANIFEST``. A folder with a missing, empty or extra file gets none, and
an earlier ``MANIFEST`` is removed. The ``MANIFEST`` names the level, the
design, the commit and whether the working tree was clean, the date in
UTC and the kit (the installed platform, or the derived kit with its count
of banned cells). It lists every file with its size and SHA-256. Take only
a folder whose ``MANIFEST`` names a clean commit. The kit-update derivation
script ``eco/kit_update.py`` and the constraints in ``sdc/`` are hand-off
items beside the folders.

The four folders were last built at commit 63c4e58 (``make handoff``), on
the layouts of pnr-slice-08, pnr-top-11, eco-slice-01 and eco-top-01, with
the top's views written by the same make. They have not been built on the
layouts of this page, so run ``make handoff`` before you take them. The
folders of commit 63c4e58 also carry that commit's constraints, whose
functional mode checks no setup from any scan input and whose shift mode
holds ``scan_en`` at 1. The constraints in ``sdc/`` check no setup from a
scan input into ``clk_core`` in the functional mode, and bound the paths
from ``scan_in`` into ``clk_axi`` with ``set_max_delay 1882
-ignore_clock_latency``. Their shift mode leaves ``scan_en`` free (the
Tiznit-PME timing constraints, section Exceptions).

Timing views
~~~~~~~~~~~~

The router writes each abstract from the final database and obstructs
every layer that the level uses over its whole outline
(``flow/slice/views.tcl``, ``flow/top/views.tcl``). At the top this
obstruction also covers the keep-out, so take the keep-out's place from
`Floorplan`_ and not from the abstract. OpenSTA writes each timing view
from the final DEF and SPEF with the functional constraints, one corner in
each session (``flow/slice/views_timing.tcl``,
``flow/top/views_timing.tcl``). The top's view of a corner reads the
slice's view of the same corner.

The timing views leave out these parts of each level:

- Paths inside the level. A model holds arcs at the pins only: setup and
  hold at the inputs, clock to output at the outputs, and the clock's
  insertion delay. The slice's register-to-register paths are signed off at
  the slice and timed across the hierarchy by the flat check. The top's own
  paths, the crossings between ``clk_core`` and ``clk_axi`` included, are
  signed off at the top.
- The derate inside the level. OpenSTA's model leaves
  ``set_timing_derate`` out of its setup and hold arcs. Each views session
  therefore measures what the 5% derate (and the macros' 10%) takes from
  each input's paths and adds it to that input's arcs, at most 66.3 ps at
  SS in the slice of pnr-slice-09 (its views log). The
  clock-to-output arcs carry no derate. The top's own 5% derate covers
  those of the slice's views, and you must keep a 5% derate of your own
  when you time with the top's views.
- The driving cells. The views' constraints drop the
  ``set_driving_cell`` commands, the ``BUFx8_ASAP7_75t_L`` on the clock
  ports included, because the model would count the driver into each arc.
  The top's view constraints also drop the input delays, which the model
  sets for itself. Each arc then takes the real slew at its pin.
- The macros. ``fakeram_256x128`` has a typical view only, and each
  corner's view takes it with its delays derated by 10%.

The slice's views carry setup and hold arcs on ``scan_en`` and
``scan_in``, because their constraints also drop the functional mode's case
analysis on ``scan_en`` and its setup false path from ``scan_in``. The top's
sign-off times ``scan_en`` and ``scan_in`` into the slices in its shift mode
through these arcs, and the flat check's shift mode also times the scan
ports into the slices' flops. The top's own views keep the case analysis,
so they are written with ``scan_en`` at 0.

The model that OpenSTA writes gives each output its latest clock-to-output.
At FF the earliest arrival can come about 10 ps sooner in the slice and 18
ps sooner in the top, on an earlier clock branch. The fast views, which
judge hold, therefore take the earliest arrival of each output and edge,
measured without derates (156 tables in the slice's view, 358 in the
top's). Your tool must derate the arcs itself, as the top does with the
slice's.

To check the block in your chip as its sign-off does, do both of these:

- Time the top from its netlist. Read ``pme_top.v`` and ``pme_top.spef``
  with the kit's Liberty and the slice view of the same corner, at SS, TT
  and FF, with each mode's constraints. Set ``::clock_tree_built`` to 1
  before you read the constraints, so that the clocks are propagated. The
  constraints source the sign-off command's ``sdc.tcl``
  (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which takes the port
  budgets from the register whose clock is nearest the mean arrival. A
  tool without that file needs the reference pin set by hand.
- Time the block flat. Link ``pme_top.v`` over ``pme_slice.v``, read the
  top's SPEF and the slice's SPEF under each of ``u_slice0`` to
  ``u_slice7``, and time both modes at SS and FF with the SRAM derated by
  10%. Load one corner in each session, because several corners in one
  session mix the clock latencies (Own checks, section Flat timing). This
  is the only timing of the derate inside the slices.

The slice passes its whole sign-off (signoff-pme_slice-08, and -09 and -10
on its GDS written again), and so does the top (signoff-pme_top-12 on
pnr-top-14). These are the figures that your timing should reproduce:

.. list-table::
   :header-rows: 1

   * - Check
     - Slice, signoff-pme_slice-08
     - Top, signoff-pme_top-12
     - Flat, own check of 2026-12-24T20:34Z
   * - Setup, ``func``, SS
     - +16.0 ps
     - +21.7 ps
     - +21.4 ps
   * - Hold, ``func``, FF
     - +9.8 ps
     - +8.8 ps
     - +2.5 ps (+6.7 ps at SS)
   * - Setup, ``shift``, SS
     - +4.63 ns, from ``scan_en``
     - +3.45 ns, from ``scan_en``
     - +3.49 ns, from ``scan_en``
   * - Slew at SS, limit 320 ps
     - 300.6 ps, met
     - 274.4 ps, met
     - not checked

The flat check reads the router's SPEF of each level, and sign-off's own
extraction reads the top's long nets slower (see the ECO results below).
The flat check's worst hold at FF, +2.5 ps from ``u_slice1/progress_beat[5]``
to ``u_merge.capture_progress_beat[15]``, is a path that the top's final
stage made faster after its hold repair, by upsizing a driver across
``u_slice0`` for slew (runs/pnr-top-14). The top alone reads +0.7 ps on it
with the router's extraction, and sign-off's worst hold at FF is +8.8 ps on
a neighbouring bit (``u_slice1/progress_beat[2]`` to
``u_merge.capture_progress_beat[12]``).

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 20 44 14 22

   * - Item
     - Figure
     - Aim or limit
     - Run
   * - Slice setup at SS
     - +16.0 ps (``cfg_wdata[8]`` to ``cfg_wdata_in[8]``). The input paths
       keep 25 to 37 ps of hold at FF, about one hold buffer more than
       their check needs
     - +20 ps, first closure
     - signoff-pme_slice-08, pnr-slice-09
   * - Flat hold at FF
     - +2.5 ps (``u_slice1/progress_beat[5]`` to
       ``u_merge.capture_progress_beat[15]``), see `Timing views`_
     - +5 ps, first closure
     - own check of 2026-12-24T20:34Z
   * - Slice's control mutant 100
     - Survives sign-off's mutant check. It holds the macros' enable at 1
       in the replay branch (``rtl/pme_slice_issue.sv`` line 82). The
       project's property proof shows that no output changes with
       ``scan_en`` low. With ``scan_en`` free it is undecided
     - caught or proved equivalent
     - signoff-pme_slice-08, ``make proof-slice-issue``
   * - Release
     - No ``make signoff`` run from a clean checkout has been made, so
       release 1.0 and its tag do not exist yet
     - SIGNOFF PASS from a clean checkout
     - none

Kit update
----------

The kit update bans every SLVT cell of the kit's sequential library (flops,
latches and clock gates) and the smallest XOR2 and XNOR2 (``xp5``) of each
threshold. It also raises the wire capacitance of M1 to M7 by 12%. The ECO
works on the frozen routed databases of both levels. It may resize cells,
add buffers, swap thresholds among the allowed cells and use useful skew,
and it routes again every net that it touches. The slice keeps its outline,
pins and macro placement, and the top keeps its outline, pins and slice
placement. The outline, pins, grid and bumps on this page hold for both
kits. The update leaves the cells' layouts unchanged, so the ECO levels'
GDS merges the installed kit's cells. Their views, netlists and SPEF are
written on the updated kit.

No kit file is kept in the repository. ``make kit-update`` runs
``eco/kit_update.py`` on the installed kit (``$FLOW_HOME/platforms/asap7``)
and writes the updated kit to ``build/kit_update/``. The derivation lists 54
banned cells in ``banned_cells.txt`` and writes the Liberty files of LVT,
SLVT and RVT at SS, TT and FF (45 files) and the three cell LEFs without
them. It multiplies the coupling and fringe capacitance of M1 to M7 in the
extraction rules by 1.12, and the capacitance of M1 to M7 and of the signal
and clock wires in the layer RC values (``setRC.tcl``) that placement and
global routing use. The installed technology LEF carries no capacitance on
any routing layer, and its derived copy is unchanged. A LEF with capacitance
on each of M1 to M7 would be scaled as well, and one that lacks it on some
of them stops the derivation (``make kit-update-selftest`` checks this).
The SRAM's views are carried unchanged. Fifteen of the 54 banned cells lie
only in kit views that the flow does not read, and no derived file holds
them.

You derive the updated kit from your own installation of the kit with the
same script (``python3 eco/kit_update.py --kit KIT --out FOLDER``). Add
``--lef-without-capacitance`` when your technology LEF carries no
capacitance, as the installed one does. The same constraints serve both
kits, because none of their driving cells is banned.

Run record kit-update-trial-02 measured the cost of the update on
pnr-slice-08 and pnr-top-10 before any ECO. It extracted and timed copies
of both routed databases on the derived kit. Neither level holds a banned
cell (SLVT 17.2% in the slice and 18.4% at the top, own checks of
2026-12-21T10:17Z), so the whole cost comes from the raised capacitance. On
the layouts of commit bdeb201 the same trial had cost 57.1 ps of setup on
2,085 flat ends (kit-update-trial-01).

.. list-table::
   :header-rows: 1

   * - Paths, ``func``
     - Setup at SS, before
     - Setup at SS, after
     - Ends failing after
     - Hold at FF, after
   * - Macro to state
     - +34.0 ps
     - +6.5 ps
     - 0
     - +169.2 ps
   * - Any start to state
     - +27.7 ps
     - -10.3 ps
     - 72
     - +12.3 ps
   * - Reject
     - +31.2 ps
     - -18.3 ps
     - 8
     - +42.7 ps
   * - Flags
     - +26.6 ps
     - -11.6 ps
     - 56
     - +15.4 ps
   * - Top registers to slice pins
     - +33.5 ps
     - -18.3 ps
     - 1
     - +50.2 ps
   * - ``clk_axi`` captured
     - +27.9 ps
     - -15.9 ps
     - 6
     - +15.5 ps
   * - ``clk_axi`` launched
     - +28.7 ps
     - +27.3 ps
     - 0
     - +3.6 ps
   * - Whole design, flat
     - +25.8 ps
     - -26.8 ps
     - 544
     - +3.6 ps

The flat counts take in all eight slice copies. The slice alone fails on 66
ends. Its worst end after the update is the configuration read-back
(``u_config.mask_word_ready`` to ``u_config.read_data[30]``, -26.8 ps). No
sign-off ran on the trial's databases, and the TT corner was not timed. The
top's port paths were left out of the flat sessions.

The ECO's sign-off configurations (``signoff/pme_slice_eco.toml``,
``signoff/pme_top_eco.toml``) read the derived kit, freeze the outline,
pins and pin order of each level, and ask for +5 ps of setup and +3 ps of
hold at each level on top of the sign-off's own limits.

ECO results
-----------

``make eco`` runs the ECO on the layouts that ``make`` builds and writes
each level to ``build/eco/``. The slice's figures below are those of
eco-slice-02 on pnr-slice-09, and the top's those of eco-top-04 on
pnr-top-14. Neither level held a banned cell, so no cell was replaced, and
the whole cost was the raised capacitance. The slice's repairs aim at 15 ps
of setup, because sign-off reads the ECO'd slice about 5 ps under the
router.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, eco-slice-02
     - Top, eco-top-04
   * - Setup at SS before the ECO, router
     - -17.3 ps on 14 ends
     - -21.9 ps on 6 ends
   * - Setup at SS after the ECO, router
     - +9.8 ps
     - +10.8 ps (router's extraction)
   * - Setup at SS after the ECO, sign-off's slack check
     - +8.5 ps (``u_match.clear_low[2]`` to ``u_match.clear_high[7]``)
     - +6.2 ps (``u_registers.cfg_wdata[182]`` to ``u_slice6``)
   * - Hold at FF after the ECO, sign-off's slack check
     - +9.9 ps
     - +7.0 ps (``u_axi_slave.request_strobe[3]`` to
       ``u_registers.staging[252]``)
   * - Slew at SS, limit 320 ps, sign-off's electrical check
     - 318.7 ps, met
     - 285.8 ps at ``broadcast_134_column1_channel/A``, met
   * - Cells added, resized, swapped to SLVT
     - 105, 531, 460
     - 187 (and 1 removed), 87, 11
   * - SLVT share, banned cells (own check 2026-12-24T21:14Z)
     - 19.5%, none of 54
     - 25.3%, none of 54
   * - Whole sign-off
     - SIGNOFF PASS, signoff-pme_slice_eco-02 and -03
     - SIGNOFF PASS, 31 checks, signoff-pme_top_eco-02

The own checks on the ECO'd layouts (``make own-checks-eco``, 2026-12-24T21:14Z)
shift every chain of both levels and time the ECO'd block flat on the
derived kit with the router's extraction: +9.0 ps of setup at SS
(``reset_core_q`` to ``u_axi_slave.axi_rdata[0]``) and +10.0 ps of hold at
FF. In the shift mode ``scan_en`` keeps +3,413.4 ps and ``scan_in``
+4,877.0 ps of setup at SS into the slices, and ``scan_in`` +13.1 ps of
hold at FF.

Sign-off's extraction puts the coupling capacitance of a long straight wire
at one end of a single resistor, where the router spreads it along the
wire, so sign-off reads the far ends of the top's longest nets slower than
the router. The ECO stage therefore times its last steps on sign-off's
extraction, and gives every net that it reads over 290 ps of slew twice the
M7 width and three times its spacing, as the first closure's final stage
does. On pnr-top-14, whose final stage had widened 13 nets, it widened 2
more, and no pin is left over the slew limit. It then takes out the hold buffers on
paths under its 5 ps goal whose outputs keep 30 ps of hold, which was one
buffer at the end of ``reset_core_q`` to ``u_axi_slave.axi_rdata[19]``. The
ECO'd top's SPEF comes from the router's extraction, so expect its views to
be optimistic at the far ends of the longest broadcast and read-back nets.
