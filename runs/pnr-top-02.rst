pnr-top-02: top placement for routing, and the scan feedthroughs
================================================================

The first placement (pnr-top-01) met every functional path but did not
route, and missed on the east slices' scan feedthroughs. This run reworks the
band's fence, gives the slice chains repeaters of their own, holds the
northeast decoupling back to the fill, and spreads the band for the detailed
router. You rebuild it with ``make place-top`` and check it with
``make check-floorplan-top``. The inputs were the top netlist of syn-02 and
the placed slice's views of 23:37 UTC, all timed at SS with ideal clocks on
placement estimates, as before.

Global routing overflow
-----------------------

A global route of the first placement ended with 3,929 gcell edges short of
tracks, all on the horizontal layers, up to 371% near (147.1, 45.6) um, the
east edge of the register port's fence at x = 150 um. Only registers carry
their module's name in the netlist, so the fence held the registers of
``u_registers`` and ``u_axi_slave`` west of that line and their logic east
of it, and 2,812 nets crossed it, about the band's whole horizontal capacity
there::

    565 load_slew   305 rebuffer   253 u_registers.rdata_capture
    234 u_registers.staging   107 u_registers.cfg_wdata   ...

The band now has a single region for every cell of the netlist, which is
taken off before repair as before. The register port stays at the west end
by its pins without the fence. The global route of the new placement left 1
gcell edge short (with the router held to the real tracks), at (433.2, 44.5)
um.

Scan feedthroughs
-----------------

The repair buffered the 500 to 800 um chain nets every 55 um with
``BUFx6f``, at 0.65 ps/um, which the 40% port budget does not allow over
780 um. From the kit's tables, ``BUFx12f`` about 140 um apart takes 0.35 to
0.45 ps/um on M4 to M6. ``scan_feedthroughs`` (``flow/top/scan.tcl``) now
cuts every slice chain net at stations 140 um apart along the port's row
height and at 6 um below the slice pin, with ``BUFx12f`` SLVT, and keeps the
nets and repeaters from later repair (535 repeaters, 663 nets). The wires
between two repeaters keep to M4 to M7 through the router's hook. The
top's own chains 64 to 71 are left to the repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup, ps
     - TNS, ps
     - Failing ends
     - Worst functional, ps
   * - pnr-top-01
     - -85.5
     - -479.6
     - 15
     - +47.0
   * - One band region
     - -85.2
     - -486.7
     - 15
     - +47
   * - Chains, ``BUFx12f`` LVT 130 um apart, M6 and M7
     - -29.5
     - -65.8
     - 4
     - +57.3
   * - Chains, ``BUFx12f`` SLVT 140 um apart
     - +19.2
     - 0
     - 0
     - +64.7
   * - Chains on M4 to M7, band at density 0.4 (this run)
     - -54.8
     - -158.8
     - 8
     - +53.6

The last row is worse on the chains alone: the placement estimate prices M4
to M7 at about 0.3 fF/um and 77 ps a stage, against 33 fF and 41 ps a stage
on M6 and M7. It was kept for the detailed router (below). The worst
remaining ends are the last chains of the east slices
(``u_slice6/scan_out[7]`` to ``scan_out[55]``, 782 um), which the slice's
scan pins at the west end of its south edge would shorten by 220 um.

Detailed routing trials
-----------------------

Each trial ran the detailed router on the same tree and repair; the figures
are its markers after the first pass and the following iterations. The
router's own routability check (a detailed route of a copy) stood in for the
first two.

.. list-table::
   :header-rows: 1

   * - Trial
     - Markers by iteration
   * - Chains and broadcast trees held to M6 and M7, density 0.6
     - 283,603, 119,913, 83,972 (stopped)
   * - Check: same
     - 251,104 after the first pass, 66 a net where they lie
   * - Check: no layer held
     - 51,109 after the first pass
   * - Chains between repeaters on M4 to M7
     - 95,412, 59,225, 34,994 (stopped)
   * - Broadcast buffers in five tiers 2.16 um apart
     - 67,950, 42,213 (stopped)
   * - Band at density 0.4
     - 68,492, 38,046, 24,787, 17,044, 11,996

Held to M6 and M7, the broadcast nets, which end on the slices' M5 pins, and
the chains met at the band buffers' pins below the slices, up to 3,500
markers among 21 nets in a 4.6 x 3.9 um box. The broadcast buffers stood in
one line 3 um below the pins of their slice; they now stand in five tiers.
The rest of the markers lie in the middle of the band (x 250 to 500 um,
y 20 to 50 um), where the merge, the broadcast and the payload pins meet;
the band was placed at a density of 0.6 and is now placed at 0.4.

Northeast decoupling
--------------------

The 143,772 decoupling and filler cells of the northeast cell are no longer
placed in the floorplan; they go in after detailed routing, where the rest
of the rows get fillers. A soft placement blockage keeps the placer out of
the cell until then, and the floorplan check counts any cell other than taps
and decoupling there (0). The floorplan database fell from 79 MB to 45 MB.

Checks
------

``make check-floorplan-top`` passes. Its chain trace now prefers a chain's
own port where the last flop also drives a functional port: chain 71 ends on
the flop that drives ``axi_rresp[0]``, which the trace had taken for the
chain's end.

Not checked
-----------

Placement timing is on estimates; the placement estimate of the chains on M4
to M7 was not held against extraction in this run.
