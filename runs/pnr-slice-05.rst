pnr-slice-05: the routed repair on extracted slews, and SLVT on the late paths
===============================================================================

The slice of pnr-slice-04 left 18 pins over the slew limit (448 ps) in a
partial sign-off run, and its routed layout missed setup by 22.6 ps in the
flow's extraction. This record follows three changes to the stages after
detailed routing. The RTL, constraints and earlier stages are those of
pnr-slice-04, and every figure comes from ``make handoff-slice`` at commit
8a34d9c (12:10 to 12:56 UTC).

Changes
-------

- The threshold swap (SLVT back to LVT where the extracted paths keep 30 ps)
  moved from the final stage into the routed repair stage, ahead of the
  slew repair, so that the repair sees the slower cells. The masks' kept
  nets are opened to the slew repair as well as to the hold repair.
- The routed repair stage extracts the routed wires again after its first
  round. Seven nets were still over the limit (up to 395 ps), each driven by
  a buffer that the repair had added and that the router then took the long
  way: the slew repair reckons from global routes. A second round gives
  each such driver the next stronger buffer and routes the 16 touched nets
  again; the third extraction finds no pin over the limit.
- The final stage swaps every LVT cell whose output still misses setup on
  the extracted wires to its SLVT twin (same footprint, so the routes
  stand): 39 cells, 22 of them clock buffers of the branches that launch
  the late paths.

Result
------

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
     - +25.1 (ideal clocks)
     - as pnr-slice-04
   * - Clock tree
     - +4.0
     - 0
     - -4.7
     -
   * - Global route, repaired
     - -180.6
     - -2,598
     - -14.3
     -
   * - Routed, threshold swap
     - -23.0
     - -112.3
     - -5.6
     - SLVT 39.5% to 15.8%
   * - Routed repair, two rounds
     - -23.7
     - -399.9
     - +10.7
     - 7 slew pins, then none
   * - Final, late cells to SLVT
     - -0.1
     - -0.1
     - +10.8
     - 41,440 cells, 15.8% SLVT

Sign-off of this layout (runs/signoff-pme_slice-03): electrical passes,
hold +10.5 ps, setup -6.5 ps on 42 input registers.

Trials that were not adopted
----------------------------

Figures from the same routed database:

.. list-table::
   :header-rows: 1

   * - Final-stage swap
     - Cells
     - WNS, ps
     - Hold, ps
   * - Outputs under 0 ps, clock buffers included (adopted)
     - 39
     - -0.1
     - +10.8
   * - Outputs under 0 ps, clock buffers left out
     - 17
     - -8.4
     - +10.4
   * - Outputs under 15 ps, clock buffers included
     - 542
     - -4.9
     - +6.2

A later trial added a sizing-only setup repair to the first routed round
(sizes and thresholds, no buffers) and left the clock buffers out of the
final swap. The flow read +0.1 ps and hold +10.8 ps, and a partial
sign-off run (slack, electrical, clocks) found electrical met and setup
at -7.2 ps on 67 ends, again all input registers.

Not done
--------

At sign-off every failing end is an input register. The input budget
counts from the mean clock arrival, which sign-off takes on a register of
a gated branch at 288 ps (late, derated), while the input registers are
clocked at 238 ps (early, derated), and each input carries three hold
buffers for its 20 ps earliest arrival. The flow's own timing reads these
paths as met; the difference between its clock arrivals and sign-off's was
not traced. Neither the earliest input arrival nor the hold buffers at the
inputs were changed in this run.
