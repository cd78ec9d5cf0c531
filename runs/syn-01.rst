syn-01: first synthesis of the slice and the top
================================================

The slice (``pme_slice``, ``PATTERN_BITS`` = 256) and the top (``pme_top``,
with the eight slices as black boxes) were synthesized with
``make synth-slice synth-top`` on 2026-12-19 at the SS corner, against the
functional constraints ``sdc/pme_slice.func.sdc`` and ``sdc/pme_top.func.sdc``.
The RTL was the uncommitted working copy on top of commit 4e15bf5. The
netlists have the sha256 sums bb75547e86cd... (slice) and 9778ef4b0cfd...
(top). Every register of the RTL is kept under its own name, and
the slice lost none of them (4,491 kept, two marked as read by nothing).

Cells
-----

.. list-table::
   :header-rows: 1

   * - Cells
     - Slice
     - Top
   * - Flops (``DFFHQNx1``, ``DFFHQNx2``)
     - 4,491
     - 3,353
   * - Clock gates (``ICGx1``, as instantiated)
     - 27
     - 13
   * - SRAM macros
     - 16
     - 0
   * - Slice blocks
     - 0
     - 8
   * - Buffers
     - 8
     - 8
   * - Inverters
     - 4,762
     - 2,928
   * - All cells
     - 32,101
     - 12,896
   * - SLVT cells
     - 2,963 (9.2%)
     - 463 (3.6%)
   * - Area, um\ :sup:`2`
     - 26,101.8 (22,015.1 of it SRAM)
     - 1,905.1

The slice has 34% more cells than the 24,000 of the plan. The top is within
1% of its plan of 13,000 cells of its own.

Timing
------

By the synthesis estimate (rough placement, ideal clock, port delays from the
registers' clock) the slice meets 941 ps with 10 ps to spare and the top with
3 ps. A plain timing of the netlist, with wires by fan-out alone and before
any repair, gives -39.8 ps for the slice and -14.4 ps for the top. The
slice's worst path runs from the SRAM read data through the match-count logic
into ``u_match.held_multi``::

   239.8000   239.8000 v  ...  g_lane[0].u_table.u_high.u_macro/clk -> rd_out[25] (fakeram_256x128)
   ...
              934.5058   arrival at u_match.held_multi$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)
              894.6564   required

The SRAM's 218 ps access appears as 239.8 ps, with the 10% derate of a
macro that has only a typical view. The top's worst path runs inside the
merge, from ``u_merge.queue_count[18]`` to ``u_merge.queue_bit[202]``.

LVT alone misses the clock, so SLVT was added with a price on leakage that
keeps its share low:

.. list-table::
   :header-rows: 1

   * - Slice build
     - Cells
     - SLVT share
     - Estimated slack, ps
     - Plain worst slack, ps
   * - LVT only
     - 32,491
     - 0%
     - -60
     - -177.0
   * - LVT and SLVT, default leakage price
     - 31,831
     - 17.1%
     - +20
     - -40.8
   * - LVT and SLVT, leakage price 0.15 (kept)
     - 32,101
     - 9.2%
     - +10
     - -39.8

Pattern bits
------------

A trial at ``PATTERN_BITS`` = 192 (``make synth-slice PATTERN_BITS=192``,
same settings) gave 24,998 cells, 3,723 flops and 9.2% SLVT, and met the
clock by 8 ps by the estimate. The count grows by about 111 cells for each
pattern bit, so no setting from 192 to 256 reaches 24,000 (that would take
about 183 bits). 192 comes nearest, 4% above the plan, and is the
recommended setting if the cell plan holds. It lowers the engine to 1,536
pattern bits, so the interface's 2,048 bits, the top's own
``PATTERN_BITS`` and the record's pattern index (slice times 256) must be
checked against it before the change. At 256 the slice stays well inside its
size limit (48,000 planned cells, 1.5 times allowed), but the floorplan was
sized for 24,000 cells.

Equivalence
-----------

The equivalence check proved this slice netlist equal to its RTL, with
``scan_en`` held at 0 and the 16 SRAMs compared at their pins (exit status
0). The reference has one unknown value, a read of the six-entry beat queue
with a three-bit pointer (``rtl/pme_slice_queue.sv``, line 28), so that x
was taken as free to choose. The top netlist was not checked.

Not checked
-----------

Hold is not timed in synthesis. The scan flops, the clock tree and the layout
do not exist yet, so every layout and sign-off timing figure is open. The
early sign-off runs of both levels passed on these netlists.
