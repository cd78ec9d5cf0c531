pnr-top-14: the top rebuilt from a clean build folder, with the slew step
==========================================================================

``make signoff`` from a clean checkout of commit 8d2fbee failed the top's
electrical check at every corner, on two pins that no pending row covers:

.. code-block:: text

   pme_top:electrical:slew/func/SS: 2 pins over; worst u_merge.capture_lane[22]$_DFF_P_/D
       0.4682 ns (at most 0.32), broadcast_64_column1_channel/A 0.3756 ns (at most 0.32)

The same build here, ``make handoff-slice handoff-top`` on 8 threads from an
empty build folder, 18:20 to 18:57 UTC on 24 December 2026, gives the same
two pins. The slice and every stage of the top up to the routed repair give
the figures of pnr-slice-09 and pnr-top-13 (global route: setup -82.9 ps,
hold -64.1 ps). The routed repair then differs: 14 rounds in 849 s, where
pnr-top-13 took 29 minutes for 11. Its detailed routing has a limit of 30
minutes over all rounds, counted on the wall clock, and pnr-top-13 was laid
out beside other jobs. Its log was lost with the old build folder, so
whether it reached that limit was not established. Either way the layout
that ``make`` builds is not the one that signoff-pme_top-10 judged.

Cause
-----

``net2667`` runs from ``load_slew2675`` (BUFx12f, already the strongest
buffer that the final stage gives such a driver) in the 12 um band between
the first and second slice rows, at y = 238 um, to
``u_merge.capture_lane[22]`` in the south band, at y = 43 um, across
``u_slice0``. Its route is 277.6 um long for a span of 195 um: it runs east
to x = 385 um, down on M7 to y = 26 um and back west and up to the pin.
The router's extraction read 327.7 ps at the pin. The final stage wrote it
to its electrical report but did not stop. Sign-off's extraction makes one
resistor of each straight wire with its coupling at the far end, and reads
468.3 ps. ``broadcast_64_column1_band_net`` crosses the same slice and
read under the limit on the router's extraction and 375.6 ps at sign-off.

Fix
---

The final stage now extracts the routed layout as sign-off does, with
OpenROAD's extractor in a session of its own, and every net that reads
over 290 ps of slew there takes twice the M7 width and three times its
spacing and is routed again, as the ECO's step does (commits 0b8cee1 and
b44f10f). After fill, the stage extracts again as sign-off does and stops
with an error if any pin reads over the kit's 320 ps. The stage ran at
19:28 UTC and took 3.5 minutes:

.. code-block:: text

   slew: 13 nets near the slew limit widened and routed again
   final: setup 26.7 ps, hold 0.7 ps after the swap
   final: no pin over 320 ps of slew at sign-off's extraction

The stop was seen to act on a bad input: the same selection of pins over
320 ps, run in a separate session on the stage's copy of the layout before
the widening and its extraction (``final_crossing_signoff.def`` and
``.spef``), lists exactly the two pins that sign-off failed, at 468.3 and
375.6 ps, so the stage would have stopped there.

Sign-off's extraction of the 13 nets, read in the layout tool's timer:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before, ps
     - After, ps
   * - ``u_merge.capture_lane[22]/D``
     - 468.3
     - 139.6
   * - ``broadcast_64_column1_channel/A``
     - 375.6
     - 120.5
   * - ``load_slew1902/A``
     - 313.9
     - 114.9
   * - ``load_slew1268/A``
     - 312.8
     - 119.3
   * - the other nine
     - 301.7 to 308.4
     - 109.3 to 144.7

The worst pin after the step is ``broadcast_136_column1_channel/A`` at
274.4 ps, on a net that read under 290 ps and was not widened.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - Hold, ps
     - Cells
     - Notes
   * - Global route
     - -82.9
     - -64.1
     - 
     - the global routes' estimate, as in pnr-top-13
   * - Routed repair, router's extraction
     - +26.3
     - +10.1
     - 
     - 14 rounds, 849 s, one pin left at the limit
   * - Final, after the swap and fill
     - +26.7
     - +0.7
     - 26,501
     - 4,042.9 um2, SLVT 25.4%; 26 nets across a slice spaced, 13 drivers
       upsized, 13 nets widened; 3,892 hold buffers

The own checks on this layout (``make own-checks CHECK_STAGE=final``, run
2026-12-24T20:34Z in ``runs/own_checks.csv``) shift every chain of both
levels, read SLVT 18.2% in the slice and 25.4% at the top, and give flat
timing +21.4 ps of setup at SS and +2.5 ps of hold at FF, on the path of
pnr-top-13 (``u_slice1/u_fifo.progress_beat[5]`` to
``u_merge.capture_progress_beat[15]``). The hold aim of +5 ps stays missed.

What was not checked
--------------------

The routing limit counted on the wall clock was left as it is, so a run on
a loaded machine can still lay the top out differently. The slew step
judges whatever layout the routed repair leaves, and the stage stops rather
than hand on a pin over the limit. The top's whole sign-off on this layout
is signoff-pme_top-12.
