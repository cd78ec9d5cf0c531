pnr-top-09: the top on the slice of pnr-slice-07, with setup margin at the slices
================================================================================

The slice's final stage changed (pnr-slice-07), so its timing views did,
and the top was laid out again from its floorplan. Two findings went into
the run.

Flat timing against the slices' views
-------------------------------------

The flat check on pnr-slice-06 with pnr-top-08 missed setup at SS by
15.7 ps from the top's ``u_registers.cfg_wdata[156]`` into ``u_slice6``,
where the top's own timing on the slices' views read +3.1 ps (an OpenSTA
session on that layout with the slow views; scratch script, not
committed). The two reports of the path differ only inside the slice:

.. code-block:: text

                                 flat check       slow view
   slice's data, pin to D        67.9 ps (x1.05)  \
   library setup                 13.4 ps           > setup arc -165.6 ps
   slice's clock, pin to CLK    228.2 ps (x0.95)  /
   pin-to-register sum          -146.9 ps

The constraints derate every cell by 5% each way. The view's arcs are
written with none of that derate on the slice's own clock tree and input
path, and at the top a setup or hold arc is not derated, so the views read
setup at the slices' inputs 18.7 ps better on this path than flat timing
did. Hold at the slices' inputs reads better in the views by the same
cause (about 15 ps in the flat check of pnr-top-05), for which the repairs
already kept 15 ps more hold at every slice's clock pin.

Change (commit b4d934a): the repairs at the tree and on the routes aim
20 ps higher for setup at the slices' clock pins too (an uncertainty of
48.3 ps there in place of 28.3 ps). The final timing and sign-off read the
constraints as written.

Layout 1 (commit b4d934a)
-------------------------

``make handoff-top`` from the floorplan, 8 threads, about 40 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - Hold, ps
     - Cells
     - Notes
   * - Trees and repair
     - +0.6
     - +10.0
     - 25,195
     - with the slices' margins
   * - Global route
     - -96.2 (131 ends)
     - -84.7
     - 25,195
     - the stage report, on the global routes' estimate
   * - Routed repair, 4 rounds
     - -40.0 to +4.5
     - -1.0 to +11.1
     - 
     - the repair's own extraction, with the slices' margins
   * - Final
     - -5.0 (12 ends)
     - +11.1
     - 27,007
     - 4,077.8 um2, SLVT 15.3%

The 12 ends that missed were input-port paths of the band: ``in_valid``
into ``u_input_buffer.head_word[59]`` (-5.0 ps) carried seven LVT hold
buffers and four LVT cells, and ``rst_core_n`` into ``u_merge.out_record``
likewise.

Layout 2 (commit 8b40607)
-------------------------

The final stage now swaps to SLVT the LVT data cells whose outputs keep
under 10 ps of setup, with the slices' margins held; registers and clock
cells stay, and a swap that leaves a pin of the cell under 5 ps of hold is
taken back. The stage ran again on the routed database of layout 1:

.. code-block:: text

   final: setup 4.8 ps, hold 11.1 ps before the swap, with the slices' margins
   vt: 36 LVT cells on paths under 10.0 ps swapped to SLVT, 0 taken back under 5.0 ps of hold
   final: setup 6.2 ps, hold 11.1 ps after the swap, with the slices' margins
   final: setup 8.2 ps, hold 11.1 ps after the swap

   final (after fill, extracted again): setup +8.2 ps, hold +11.1 ps at FF,
   27,007 cells, 4,077.8 um2, SLVT 15.4%; 16 nets over a slice spaced,
   9 drivers upsized, 25 nets routed again with no violation

Before the swap the stage read +4.8 ps (with the slices' margins) on the
routes where layout 1's final stage had read -5.0 ps. This stage now reads
the constraints again after extraction, so the input ports' reference
register is chosen on extracted clock arrivals, where layout 1's was chosen
on estimated ones; whether that is the whole difference was not traced.
Sign-off chooses the register before it reads parasitics. The whole
sign-off of this layout is signoff-pme_top-05.
