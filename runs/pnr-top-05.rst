pnr-top-05: the top on the closed slice, with the port skew in its constraints
================================================================================

The top was laid out again from its floorplan on the slice of pnr-slice-04
(commit 95e08cb for the slice's constraints) with ``make handoff-top``, at
commit 76af52e. Compared with pnr-top-04 the inputs changed in four ways:

- the slice's scan pins stand at the west end of its south edge, so each
  feedthrough from the top's west edge is up to 220 um shorter;
- the slice is 259.5 um wide (256.5 um before), so the die is 807.4 x
  645.9 um (the Tiznit-PME specification, section Top outline);
- the constraints add 25 ps to the setup and hold uncertainty of every path
  between ``clk_core`` and ``clk_axi`` (the interface, section Clock skew
  between the ports);
- the repairs keep 15 ps more hold at the slices' pins, because the slices'
  views read hold there about 15 ps better than flat timing.

The feedthrough step now keeps each scan output port on its own net, which
removes the 64 loops that the sign-off found in pnr-top-04's netlist.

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
     - +31.8
     - 0
     - -30.1 (ideal clocks)
     - 0 failing ends; clk_axi +170.2 ps
   * - Clock trees, repaired
     - +0.7
     - 0
     - +10.1
     - 24,372 cells, 21.4% SLVT
   * - Global route
     - -146.5
     - 
     - -83.3
     - before the routed repair
   * - Routed, repaired, extracted
     - -41.6
     - -270.7
     - +5.1
     - 15 failing ends, 24,566 cells, 21.6% SLVT

Longest paths between the top and a slice at placement, by reach
(``reports/place_slices.rpt``)::

   slack_ps  reach_um  startpoint                           endpoint
     147.4     824.3   u_broadcast.slice_beat_number[0]     u_slice7/beat_number[0]
     146.4     819.0   u_broadcast.slice_beat_number[6]     u_slice7/beat_number[6]
     164.9     744.0   u_broadcast.slice_beat_data[44]      u_slice7/beat_data[44]
     192.6     725.2   u_broadcast.slice_beat_valid         u_slice7/beat_valid

The scan inputs to the east slices were the only ends under 100 ps at
placement (+90.7 ps for ``scan_in[54]``).

Every failing end at the last stage is a scan input on its way to
``u_slice3``, the east slice of the bottom row, in the functional mode::

   scan_in[29] -> u_slice3/scan_in[5]   -41.6 ps   five BUFx12f repeaters, 320 ps
   scan_in[24] -> u_slice3/scan_in[0]   -39.5 ps
   scan_in[31] -> u_slice3/scan_in[7]   -30.8 ps

The port's budget leaves 941 - 376.4 - 28.3 = 536 ps for the 540 um to
the slice and the slice's own part. The slice's view asks for the data
50.5 ps after its clock pin, where the slice alone has 127 ps between that
edge and its first flop's requirement, so the view reads the pin about
77 ps tighter than the slice's own timing does.

Clocks (final, SS): ``clk_core`` at the top's 3,255 registers 516.9 to
613.3 ps (mean 567.9), the slices' registers 21.5 ps before the top's on
average, ``clk_axi`` 25.4 ps before ``clk_core``; at FF 10.1 and 28.3 ps.

Flat timing across the hierarchy (own check, register to register, each
slice with its own parasitics): setup -23.0 ps at SS (inside the slices,
the reject and flag paths), hold 0.0 ps at FF, shift mode met at SS with
hold 0.0 ps at FF. Before the hold margin at the slices' pins, the same
check gave -10.1 ps of hold at FF on the match credit into ``u_slice0``.

Not done
--------

The scan inputs to the east slices miss the functional port budget; the
view's pessimism at the slice pins is not yet understood. The whole sign-off
on this layout is in runs/signoff-pme_top-02.rst.

A trial of the top's flow with every port but the scan ports buffered and
the buffers kept out of the repairs (342 buffers) placed at +30.5 ps; it was
stopped in detailed routing to leave the machine to the sign-off and CI, so
the flow still leaves the ports unbuffered (``pme_top:electrical``).
