pnr-slice-03: clock tree, routing and the first full pass of the slice
=======================================================================

The placement of pnr-slice-02 (run F) was taken through the clock tree, a
repaired global route, detailed routing, fill, the GDS, the views and a whole
sign-off run, with ``make cts-slice groute-slice route-slice final-slice
gds-slice views-slice handoff-slice``. The netlist is ``build/pme_slice/synth.v``
of the RTL described in pnr-slice-02 (26,132 cells, 4,044 registers). Timing
is at SS and FF with the functional constraints, behind the built tree.

Clock tree
----------

The tree was built with ``-max_skew`` 25 ps on BUFx4, BUFx8 and BUFx12f
cells and the clock wires priced on M5. The SRAM clock pins stayed on the
tree as sinks. Taken off before the tree and hung on the nearest register
net after it, as the stock flow is usually set up, they reached the north
row's clock pins from drivers 65 um away:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Arrival at the SRAMs, ps
     - Arrival at the registers, ps
   * - Hung on the register tree after it was built
     - 203 to 411
     - 249 to 297
   * - Sinks of the tree
     - 314 to 326
     - 315 to 327

The tree has 305 buffers in nine levels, latency 286.9 to 298.9 ps and
12.0 ps of skew, and 39.7 ps of slew at the registers. The constraints are
read again behind it (``::clock_tree_built``), so the port budgets follow
its mean arrival. For the repairs the scan enable is left free and its setup
is not timed, so that the shift paths get their hold repair.

Two findings of this stage changed the design:

- The request fields were held by a clock gate whose enable came straight
  from the ``cfg_valid`` pin. The gate sits about 140 ps ahead of the
  registers in the tree, so the pin's path to its enable missed by 100 ps.
  Sixteen gates of sixteen registers each still missed by 20 to 102 ps, and
  an enable on each register made synthesis miss by 85 ps. The fields are now
  captured at the pins on every cycle and held by a gate on the registered
  ``cfg_take``, which keeps the behaviour exactly.
- The flags of ``M`` take their data last of all, while the paths that they
  start had 86 to 198 ps to spare. Five BUFx2 in front of the clock pins of
  ``held``, ``held_multi``, ``reject`` and ``last_rejected`` clock them about
  90 ps late. Three stages took ``held_multi`` from -93.6 to -47.3 ps.

Hold was repaired at both corners with 10 ps of margin: 1,888 hold buffers at
this stage, mostly on the scan inputs, where adjacent flops have up to 45 ps
of hold to make up.

Global route and repair
-----------------------

The repair on the global routes resized and buffered for setup and hold and
then routed the design again from scratch. An incremental route after the
repair sent the repaired nets round long detours and ended at -441.7 ps, so
the full route replaced it. The repair's own figure before the new route was
-44.7 ps, on the input path of ``cfg_wdata[205]``.

Detailed route and final layout
-------------------------------

Detailed routing on M2 to M6 ended with no violation after four passes
(16,602, 533, 93, 0), and check_antennas found none. Fill and decap of both
thresholds fill every row. The DEF and netlist were written before
extraction, and one SPEF from the kit's extraction rules was read for each
corner.

.. code-block:: text

   Total wire length = 895962 um (M2 68041, M3 205128, M4 110387, M5 216348, M6 296056)
   worst setup slack -160.6 ps, total -9042.2 ps
   corner slow worst hold slack 14.4 ps
   corner fast worst hold slack -4.9 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - Cells
     - SLVT
   * - Placement
     - -117.8
     - -1,059
     - 8.8 (ideal)
     - 37 (trial)
     - 32,850
     - 27.7%
   * - Clock tree
     - -11.7
     - -730
     - -9.6
     -
     - 36,466
     - 30.0%
   * - Global route, repaired
     - -307.2
     - -14,534
     - -8.4
     - 37
     - 38,821
     - 41.3%
   * - Routed, extracted
     - -160.6
     - -9,042
     - -4.9
     - 0 violations
     - 38,821
     - 41.3%

Cells count standard cells without taps, fill and the SRAMs. The core is
256.500 x 190.080 um, at 56% utilization counted as cells and macros.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack, ps
   * - SRAM to ``u_match.held_multi``
     - -160.6
   * - SRAM to ``u_config.read_data``
     - -157.6
   * - ``u_match.clear_low`` to ``u_match.entry_bit`` and ``clear_high``
     - -122.8 to -79
   * - Hold at FF, ``cfg_wdata_in`` inputs
     - -4.9

The flag and read paths lose their time on the crossings that
pnr-slice-02 describes. The encoder's clear path starts in channel 2, runs
west to lane 0 and back east through the lane select, and climbs to the top
of the die on its way.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Placement
     - 1 min 29 s
     - 0.71 GB
   * - Clock tree and repair
     - 1 min 51 s
     - 1.04 GB
   * - Global route and repair
     - 2 min 32 s
     - 1.20 GB
   * - Detailed route
     - 2 min 38 s
     - 2.73 GB
   * - Final layout and extraction
     - 12 s
     - 0.87 GB
   * - Views, each corner
     - 6 s
     - 0.67 GB

All stages ran on 6 threads.

Views and hand-off
------------------

``build/pme_slice/views/pme_slice.lef`` and ``pme_slice_{slow,typical,fast}.lib``
were written from the final database, each corner in a session of its own,
on extracted parasitics, from a copy of the functional constraints without
``set_driving_cell``. ``make handoff-slice`` copies the GDS, DEF, netlist,
SPEF, LEF, the three Liberty files and both constraint files to
``build/pme_slice/handoff/``. The GDS was merged by KLayout from the final
DEF with the kit's LVT and SLVT cell layouts; the SRAM has no layout and
stays a black box.

Sign-off
--------

The whole sign-off run on this layout (runs/signoff-pme_slice.rst) passed
every item of placement, macros, grid, routing, antenna, power, IR drop, DRC,
LVS, equivalence with the synthesized netlist and the RTL, the bench and the
gate-level bench. Static drop is 0.47% on VDD and 0.49% on VSS against 1%,
so the grid was left as it is. It fails on setup (-156.4 ps at SS, 352 ends),
hold (-7.9 ps at FF, 22 scan inputs), slew (41 pins over 320 ps at SS) and
on the bench's mutants (73.3% and 55% caught).

Not done
--------

Setup misses by 160.6 ps and hold by 4.9 ps in the flow's own timing (156.4
and 7.9 ps in sign-off), so the slice is not closed, and no repair on the
extracted wires was run. The SLVT share is 41.3%, against 32% in the own
check; the repairs on the global routes raised it from 30.0%. A formal comparison of the new RTL with the
RTL of pnr-slice-01 ended inconclusive in the checker's replace mode, and a
run in reset mode was stopped unfinished. The two RTL versions give the same
phase end cycles, match counts, rejects and latencies in the slice smoke
bench, and the project's testbench passes on the new RTL in the sign-off
run.
