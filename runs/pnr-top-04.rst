pnr-top-04: the top on the routed slice's views, to GDS
=======================================================

The whole top flow ran again on the routed slice's views of 01:27 UTC and
its GDS, from the floorplan to the merged GDS and the hand-off views::

    make floorplan-top place-top cts-top route-top final-top gds-top handoff-top

The inputs were the top netlist of syn-02, the slice's LEF, its Liberty at
SS, TT and FF and ``build/pme_slice/final/pme_slice.gds``. The routed
slice's clock pin has 2.3 fF, and its views give an insertion delay of 234 to
266 ps at SS and 74 to 150 ps at FF. Its scan pins still stand along its
whole south edge (x 17.8 to 239.2 um).

Flow
----

Against pnr-top-03, the global route step now only reports timing, and a
repair on extracted wires follows detailed routing (the router's own step,
in its hook file). The feedthroughs and broadcast trees are open to hold
buffers there, as in the tree step. The broadcast trees' and feedthroughs'
nets were renamed (``_net``), since a netlist cannot hold a wire and an
instance of one name: the sign-off's reading of the first GDS's netlist
stopped at ``broadcast_1_column1_band``, which named both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - TNS, ps
     - Hold, ps
     - Failing setup ends
     - Cells
   * - Placement, estimates, ideal clocks
     - -57.7
     - -194.0
     - -5.6
     - 6
     - 21,696
   * - Trees and repair, placement estimate
     - -63.3
     - -292.4
     - +10.0
     - 6
     - 23,335
   * - Global routes, estimate (no repair)
     - -185.0
     - -15,301
     - -49.2
     - 535
     - 23,335
   * - Detailed route, extracted
     - -106.8
     - -877.1
     - -25.6
     - not counted
     - 23,335
   * - Repair on extracted wires, final
     - -106.9
     - -940.9
     - +5.2
     - 43
     - 23,554

Setup is at SS, hold the worse of SS and FF. The global route ended with no
gcell edge short, and the detailed router with no marker (531 s, six
threads); the repair's reroute also ended clean. 114 pins at or over their
slew or load limit after detailed routing were all mended by the repair, and
the final report of slew, capacitance and fanout lists none. The top's own
cells, without taps, fill and decoupling, take 3,640 um2, 15.4% of them
SLVT. Signal wire: 1,028 mm, of which M7 414 mm, M4 197 mm and M6 137 mm.

Clocks
------

``flow/top/clock_report.tcl`` reports, after extraction, each clock's
registers at the top and, for ``clk_core``, the slices' registers, taken as
their clock pin's arrival plus the insertion delay of their view at a 20 ps
edge. Latency is the mean of each register's early and late arrival, and
skew the spread of those means.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock, level
     - Sinks
     - Latency, ps
     - Skew, ps
   * - SS
     - ``clk_core``, top
     - 3,255
     - 591.0
     - 25.0
   * - SS
     - ``clk_core``, slices
     - 8
     - 586.3
     - 58.5
   * - SS
     - ``clk_axi``, top
     - 98
     - 583.2
     - 5.8
   * - FF
     - ``clk_core``, top
     - 3,255
     - 372.9
     - 23.7
   * - FF
     - ``clk_core``, slices
     - 8
     - 372.9
     - 49.7
   * - FF
     - ``clk_axi``, top
     - 98
     - 349.1
     - 5.0

``clk_axi`` is 7.8 ps early at SS and 23.9 ps early at FF. The slices'
registers are 4.6 ps early at SS and even at FF; between the slices they
spread by 50 to 60 ps, which the tree builder left and the balance step
does not shorten, since it only delays.

Failing paths
-------------

The 43 failing ends at SS are of two kinds::

    scan_in[30] -> u_slice3/scan_in[6]             -106.9 ps  752 um  0.50 ps/um
    scan_in[29] -> u_slice3/scan_in[5]              -83.0 ps  722 um
    scan_in[31] -> u_slice3/scan_in[7]              -74.4 ps  783 um
    scan_in[7]  -> u_slice0/scan_in[7]              -73.3 ps  519 um
    u_slice3/clk_core -> scan_out[26]               -63.0 ps  629 um
    u_merge.queue_beat[240] -> u_merge.out_record[19]   -40.5 ps   49 um, 70 um of wire
    u_merge.queue_count[20] -> u_merge.queue_beat[249]  -33.7 ps   24 um, 171 um of wire
    u_broadcast.packet_taken -> u_registers.packet_total[31]  -24.0 ps

The scan feedthroughs of the east and middle columns take 0.44 to 0.65 ps/um
after extraction, against 0.35 to 0.45 from the kit's tables. The slice's
view also asks more than its budget at the east scan pins: setup at
``scan_in[7]`` is -10 ps against a 234 ps insertion delay, so the data must
reach the pin about 244 ps before the slice's registers are clocked, where
``scan_in[0]`` takes 299 ps less 65 and the slice's ports are allowed 150 ps.
The slice's scan pins at the west end of its south edge, with the chains
starting and ending there, would shorten these chains by up to 220 um, about
100 ps, and take the slice's own part back to that of ``scan_in[0]``. The merge's
paths met by 53 ps at placement and lost it to detours of up to seven times
their distance in the middle of the band, where the global routes of the
merge's queues crowd; the repair on extracted wires did not win them back.

Scan output net names
---------------------

The sign-off run on this layout (runs/signoff-pme_top) found 64 loops and
64 ports with two drivers, all on ``scan_out[0]`` to ``scan_out[63]``::

    fail loop: 64 combinational loops ...: (hold8153, scan_out_56_feed0, scan_out_56_feed1), ...
    fail drivers: 64 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...

The feedthrough step had moved each output port onto a new net at the end of
its chain and left the old net, which carries the port's name
(``scan_out[56]``), at the slice pin. Written out as a netlist from the DEF,
a net of a port's name is that port, so the chain's start and end met. The
step now keeps the port on its own net and starts the chain on a new net at
the slice pin (``scan_out56_pin_net``). The flow was not run again end to
end with it before the timebox. For the logic checks, the 64 nets were
renamed in a copy of the final DEF alone (``build/pme_top/patch/``); the
layout is otherwise unchanged.

Not checked
-----------

Flat timing through the slices was not run. The feedthroughs' layers after
routing were not listed net by net.
