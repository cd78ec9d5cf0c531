pnr-top-13: the top on the slice's earliest clock-to-output views
====================================================================

The slice of pnr-slice-09 is unchanged, and so is its sign-off
(signoff-pme_slice-08). Its timing views change. The model that OpenSTA
writes gives each output its latest clock-to-output, and at FF the earliest
comes about 10 ps sooner, on an earlier clock branch inside the slice
(``progress_lane[0]`` at 4 fF without derates: 222.0 ps early, 232.0 ps
late, the clock branch 174.3 against 182.1 ps). The fast view judges hold,
so the top read that much hold at the slices' outputs that flat timing did
not have. pnr-top-12 read +7.5 ps there, and flat timing read -0.0 ps at FF
(signoff/pending, row flat_hold).

Change
------

- The slice's fast view (``flow/slice/views_timing.tcl``, commit d428750)
  moves the ``cell_rise`` and ``cell_fall`` tables of every output's
  clock-to-output arc to the earliest arrival at that output and edge,
  measured without derates, since the top derates the arcs itself. It
  fails if a path to an output starts at a port or if a table is left
  unmoved. ``make views-slice``: ``views: 156 output tables take the
  earliest clock-to-output, up to 10.7 ps earlier``.
- The top's fast view does the same for each clock and output (commit
  a6d64af): 358 tables, up to 17.8 ps earlier.
- The top is laid out again on the new views, from synthesis, with
  ``make handoff-top picture-routed-top`` on 8 threads, 23:06 UTC on 22
  December 2026 to 00:28 on 23 December.

First layout
------------

The routed repair had more hold to mend on the slices' outputs (-30.8 ps
after its first rounds, 3,895 hold buffers at the end against 3,791) and
took 29 minutes where pnr-top-12 took 5. It kept +26.4 ps of setup and
+9.9 ps of hold on the router's extraction.

The final stage then stopped. After its upsizing and spacing of the nets
that cross a slice, the incremental route left 15 violations (6 cut
spacings on V6, 6 shorts on M6, 3 on M7) at x = 335, 351 and 367 um, where
three repeater chains of the routed repair (``load_slew1685`` and
``load_slew1686``, ``load_slew803``, ``load_slew1873`` and
``load_slew1874``) and three broadcast nets of column 1 crossed
``u_slice0`` on M7 side by side and dropped to M6 at the slice's edges.
That stretch of the band holds the column's broadcast buffers, and counted
by the nets' pins, 44 to 72 nets cross the slice in each 10 um strip
between x = 320 and 380 um, against 16 to 23 from 390 to 440 um. These
tries, each from the route stage's database, did not close:

.. list-table::
   :header-rows: 1

   * - Try
     - Violations left
   * - The six nets routed again, three without their spacing
     - 10
   * - 371 nets within 20 um of the violations routed again
     - 107 (the router made no round, as it had given up there before)
   * - The wires of every net routed again on the kept global routes
     - 2, elsewhere in the band, after 18 minutes

Fix
---

When the incremental route leaves violations, each repeater of the routed
repair on a net in violation moves 60 um east, into the sparse strips, and
the nets whose pins moved are routed again (commit c2162a5). The five
repeaters moved and 11 nets were routed again, with no violation left.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - Hold, ps
     - Cells
     - Notes
   * - Trees and repair
     - +1.2
     - +10.0
     - 25,609
     - SLVT 26.2%
   * - Global route
     - -82.9
     - -64.1
     - 25,609
     - the global routes' estimate
   * - Routed repair, router's extraction
     - +26.4
     - +9.9
     -
     - 11 rounds, 2 undone
   * - Final, after the swap and fill
     - +26.3
     - +0.8
     - 26,492
     - 4,041.3 um2, SLVT 25.4%; 26 nets across a slice spaced, 12 drivers
       upsized; 3,895 hold buffers

The final stage's +0.8 ps of hold is ``u_slice1`` to
``u_merge.capture_progress_beat[15]`` at FF. Its path crosses
``u_slice0`` through ``load_slew987``, which the final stage upsized from
BUFx2 to BUFx12f after the routed repair had set the path's hold. Sign-off's
timing of the same layout, in a partial run stopped once its FF corner had
reported (``--only slack,electrical``), read hold +8.8 ps at FF, worst on
``u_registers.cfg_index[0]`` to ``u_registers.staging[6]``, and +8.9 and
+9.6 ps on the two slice paths. The whole sign-off is signoff-pme_top-10.
