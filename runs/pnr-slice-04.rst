pnr-slice-04: flags beside their lanes, and the slice closed at placement
==========================================================================

The slice of pnr-slice-03 missed setup by 117.9 ps at placement and by
156.4 ps at sign-off. This record follows the RTL and flow changes that took
its placement to +3.1 ps and its routed layout to -29.5 ps in the flow's own
extraction. Timing is at SS with the functional constraints, scan flops,
clock gates, the 5% derates and the setup uncertainty; placement is timed on
ideal clocks, the later stages on the built tree. Every layout here came
from ``make handoff-slice`` on the commit named.

Diagnosis
---------

At placement the worst path ran from the lane 0 macro through the eight
shift-OR steps and the two-or-more tree over all eight lanes into the flag
``held_multi``::

   rd_out (239.8) -> 9 AND-OR steps (532 ps, 55 to 76 ps each)
     -> two-or-more tree, lane fold, flag next state (217 ps) -> D   -117.9 ps

Each step had been mapped to an AO332 with the lane's valid bit inside it,
and the flag waited for a count over all 1,536 match bits. After routing the
configuration read came next (-157.6 ps at pnr-slice-03): every lane's 32-bit
word crossed the macro pairs and was selected in the same cycle.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Placement WNS, ps
     - Cells
   * - pnr-slice-03 RTL with the configuration read registered
     - -117.9
     - 26,289
   * - Scan pins at the west end (below)
     - -108.8
     - 26,289
   * - Flags counted from ``M``'s contents
     - -54.1 (reject)
     - 21,121
   * - Link mask and lane table kept as nets
     - -48.4 (reject)
     - 25,711
   * - Matches taken from each step's inputs
     - -1.7
     - 26,302
   * - Flags registered for each lane, lane table no longer kept
     - -59.0 (lane 7's two-or-more flag)
     - 28,318
   * - Flags registered for each half lane (adopted)
     - +3.1
     - 28,634

The adopted RTL (commit fd30a7c) keeps two flag flops for each half of each
lane, loaded from the half's own counts, which stay in the lane's channel;
``M``'s flags are a fold of these 32 registers. Counting the flags from
``M``'s contents met placement too, but once routed its load decision had to
gather all 1,536 bits of ``M`` and fan back out to them in one cycle, and
ended at -130.7 ps. The table read now registers each lane's word beside its
macros, and the mask read registers its word.

Flow changes in the same run:

- the sixteen scan pins stand at the west end of the south edge, facing the
  top's scan ports, and each chain starts and ends on the free flop nearest
  its pins;
- the final stage swaps SLVT cells to LVT where their outputs keep 30 ps on
  the extracted wires (41.3% to 14.2% SLVT);
- a repair stage on the routed database fixes slew and hold on the extracted
  wires and routes the touched nets again; the shift inputs hang on the
  masks' kept nets, which it opens for the hold repair (FF hold from
  -10.9 ps to +0.2 ps on the first layout);
- the earliest functional input is 20 ps after the clock (every one comes
  from a top register), where 0 had put up to six hold buffers on each input
  and cost the inputs 47 ps of setup at sign-off;
- the 32 flag flops join the reject flop on four stages of late clock.

A setup repair in the routed stage touched 3,939 nets and took the worst
setup from -38.8 ps to -122.6 ps through their new detours, so that stage
repairs slew and hold only.

Result
------

Commit e6cb3f5, core 259.524 x 190.080 um:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Notes
   * - Placement
     - +2.6
     - 0
     - ideal clocks
     - 28,634 cells at synthesis, 4,364 flops
   * - Clock tree
     - +4.0
     - 0
     - -4.8
     - 132 late-clock buffers on 33 flag registers
   * - Global route, repaired
     - -177.6
     - -1,615
     - -13.2
     - converged from 55,547 overflowing tracks
   * - Routed, repaired, extracted
     - -29.5
     - -84.3
     - +2.5
     - 40,976 cells, 14.2% SLVT

.. code-block:: text

   u_match.reject               -29.45   SRAM, 8 steps, any tree, fold
   u_match.flag_multi[14]       -20.11   SRAM, 8 steps, two-or-more tree of half 0 of lane 7
   u_compute.state[15]          -12.51   recurrence
   u_match.flag_multi[15]       -11.47
   u_match.flag_multi[10]        -7.35

Recurrence and reject paths at placement (``reports/place_timing.txt``):
``u_match.reject`` +18.9 ps, ``u_compute.state[116]`` +29.0 ps.

Not done
--------

The router leaves 26 spacing markers on M4 where the obstructions of two
abutting macros meet (at x = 61.3, 122.7 and 184.0 um and y = 107.1 um); no
wire is involved, and the macros have no layout in the GDS. The
global route still overflows heavily before it converges, so the repaired
global route reads far worse than the routed layout. Sign-off's figures for
this layout are in runs/signoff-pme_slice.rst.

A later trial (not adopted, no commit) moved the threshold swap into the
routed repair stage ahead of its slew repair and opened the masks' kept
nets to that repair as well. On the same routed database it left 7 pins
over the slew limit at SS (worst 385 ps, against 18 pins and 448 ps) and
setup at -21.9 ps in a partial sign-off run; it was not adopted because
the top's whole run was then reading this layout.
