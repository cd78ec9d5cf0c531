pnr-top-06: buffered ports, and no functional setup check on the scan inputs
=============================================================================

The top of pnr-top-05 missed setup by 70.4 ps at sign-off on ten scan
inputs to ``u_slice3`` and failed the electrical check on 152 unbuffered
ports. This record follows two changes, on the slice of pnr-slice-05. Every
figure comes from ``make handoff-top`` at commit 1d22078 (place and tree at
12:56 UTC, route and final at 14:17 UTC).

Changes
-------

- Every port but the clocks and the scan ports meets a buffer of its own
  (342), placed after the feedthroughs and kept out of every later repair.
  The scan ports' first and last repeaters are their feedthroughs'.
- The functional mode holds no setup check from the scan inputs. With
  ``scan_en`` at 0 no scan input reaches a register's output, which the
  equivalence checks of both levels prove (the Tiznit-PME constraints,
  section Exceptions). Their hold is still timed in both modes, and their
  setup in the shift mode.

Why the scan inputs missed: the slice's timing view asks for the data at
``scan_in[5]`` 56.9 ps after the clock at the slice's pin (its setup arc),
while the slice's own path from that pin is an input buffer and three hold
buffers (86 ps at SS) into a register clocked 256 ps after the pin. At the
top's clock-tree stage, on estimated wires and before the constraint
change, that gave +40.1 ps through the view, where the slice's own tree and
path give about +137 ps; after routing such ends had missed by up to 70 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ps
     - TNS, ps
     - Hold, ps
     - Notes
   * - Placement
     - +37.2
     - 0
     - +21.8 (ideal clocks)
     - 342 port buffers
   * - Clock trees, repaired
     - +5.1
     - 0
     - +10.0
     -
   * - Global route
     - -85.1
     -
     - -48.0
     - before the routed repair
   * - Routed, repaired, extracted
     - +3.1
     - 0
     - +5.0
     - 24,495 cells, 16.7% SLVT

Clocks (final, SS): ``clk_core`` at the top's 3,255 registers 509.7 to
603.4 ps (mean 556.6), the slices' registers 11.7 ps before the top's on
average, ``clk_axi`` 1.9 ps before ``clk_core``.

A partial sign-off run on this layout (``--only slack,electrical``):

.. code-block:: text

   slack       36 of 37 items passed; setup +14.1 ps, hold +3.8 ps
               fail pending/*: nothing fails under the pending row pme_top:slack
   electrical  7 of 13 items passed; port buffers pass
               fail slew/func/SS: 10 pins over; worst wire10262/A 0.3669 ns (at most 0.32)

Slew at the far ends of the broadcast nets
------------------------------------------

The ten pins are the far ends of broadcast nets that run from the band up
the first column's channel, and the inputs of the repeaters behind them.
On ``broadcast_115_column1_band_net`` (200 um, 54 fF, 3 kohm in both
extractions) the flow reads 231 ps at ``wire10262/A`` and sign-off 367 ps.
Timing the same layout in OpenSTA with a SPEF extracted after setting each
via layer to the kit's resistance per cut (17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7) gave exactly sign-off's ten pins and its setup
slack; the same setting in the flow's own extraction gave none.

A trial held the routed repair to a 190 ps slew limit. It added 32 cells
and, timed as above, left 17 pins over (341 ps). It was not adopted, and
the layout above was built again without it.

Flat timing
-----------

The project's flat check (both netlists with their own extracted
parasitics, every slice timed through its own tree) on these layouts:

.. code-block:: text

   func  slow  setup  -3.3 ps   u_slice4: lane 0 macro to u_match.flag_multi[15]
   func  fast  hold  -24.7 ps   u_registers.cfg_valid[0] to u_slice0/cfg_take (TNS -47.3 ps)
   shift slow  setup  met, hold +3.3 ps
   shift fast  hold  -24.7 ps   the same two ends

The top's hold repair and sign-off read the slice's timing view. Its hold
arc at ``scan_in[5]`` (the slow view of this session's first routed slice)
asks for the data to stay 105 ps
after the clock at the slice's pin, where the slice's own timing at SS asks
for 239 ps (the scan register's clock arrives 296 ps after the pin, late,
and the path from the pin takes 76 ps, early); its setup arcs err the other
way by about 100 ps. The view thus hides hold misses at
the slices' pins that only the flat check shows.

Not done
--------

The top's hold repair still keeps only 15 ps more at the slices' pins than
the constraints ask; it needs the flat timing, or a larger margin, to close
the two ends above.

The slew misses stand as ``pme_top:electrical``. A repair that reads the
same parasitics as sign-off, or that shortens the broadcast nets' channel
segments, was not tried.
