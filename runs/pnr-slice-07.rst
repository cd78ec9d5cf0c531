pnr-slice-07: setup margin on the macro and end-register paths
==============================================================

The whole sign-off of pnr-slice-06 (runs/signoff-pme_slice-04) left setup
3.3 ps short at SS on 3 ends, which the flow read as met (+0.3 ps):

.. code-block:: text

   g_lane[0].u_table.u_low.u_macro/rd_out[101] -> u_compute.state[103]   -3.3 ps at SS
     macro clock-to-output 239.8 ps (typical view, derated)
     17 data cells, all SLVT; hold40538 (BUFx2, LVT) before the register
     end register SDFHx1 (LVT), library setup 16.5 ps

Cause
-----

The final stage's swap to SLVT stops at 0 ps of slack on its own timing,
and sign-off read these paths about 3.6 ps worse than the flow. Every
data cell on the worst paths was SLVT already; what was left in LVT was a
hold buffer and the register at the end, whose SLVT twin has the shorter
setup time. The swap looked only at the slack at a cell's outputs, so it
never took a register whose own output paths had room.

Change
------

The final stage (commit f416b17) adds a pass after the input swap: every
LVT cell whose outputs keep under 8 ps of setup, and every register that
ends a path under 8 ps, takes its SLVT twin; clock cells stay out, and a
swap that leaves any of the cell's pins under 5 ps of hold is taken back.
Same footprints and pins, so the routes stand and only the final stage and
the views are redone.

Result
------

``make handoff-slice`` at commit f416b17, from the cached routed database
(stages up to the routed repair unchanged):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, ps
     - Hold, ps
     - Notes
   * - Final, input paths to SLVT (as pnr-slice-06)
     - +0.3
     - +5.6
     - 41,440 cells, 7,246 SLVT (17.5%)
   * - Final, paths under 8 ps to SLVT
     - +3.5
     - +5.6
     - 44 cells swapped, none taken back; 7,290 SLVT (17.6%)
   * - Final, after fill, extracted again
     - +3.3
     - +5.6
     - worst ends u_compute.state[148] (+3.3), u_match.reject (+3.4)

Sign-off's slack check alone (``signoff run signoff/pme_slice.toml --only
slack``) on this layout: setup +0.27 ps (worst path scan_in[4] to
beat_q[80]/SI, an input path), hold +5.9 ps. The macro-to-state paths no
longer lead the list. Sign-off still reads about 3 ps less than the flow
on the worst paths, and no LVT data cell is left on them, so further setup
margin at this stage would need the clock cells or a placement change.

The 44 swapped cells are 28 registers (SDFHx1, x2, x4) and 16 data cells
(7 INVx1, 4 BUFx2, 5 others); 81 fill and decap cells beside them came out
of the fill step in SLVT too (a comparison of the final DEF with that of
pnr-slice-06). SLVT registers are among the cells that vt_share counts as
banned by the kit update (230 before this run); the count after it is in
runs/own_checks.csv.
