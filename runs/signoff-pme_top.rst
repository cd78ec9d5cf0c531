signoff-pme_top: first whole sign-off run of the routed top
===========================================================

The run was started on the layout of pnr-top-04 (routed slice's views and
GDS of 01:27 UTC) with::

    signoff run signoff/pme_top.toml -j 8 --out build/signoff/pme_top

at 02:14 UTC. When this record was written, 35 minutes in, it had reported
the project, logic and function checks below and was still running; the
timing, layout and deck checks had not reported. The levels check will stay
open in any case, because the slice's own whole run does not pass
(``pme_slice:slack``, ``pme_slice:electrical``). ``report.json`` is written
at the end of the run, so the excerpts here come from the run's log.

Project
-------

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing

Logic
-----

::

    PASS  size         2 of 2 items passed
          note: cells inside pme_slice are not counted
    OPEN  structure    3 of 6 items passed
          fail loop: 64 combinational loops ...: (hold8153, scan_out_56_feed0, scan_out_56_feed1), ...
          fail unread_input: 4 unread inputs ...: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
          fail drivers: 64 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    OPEN  equiv        6 of 7 items passed
          fail loops: only in the final netlist: the loop through scan_out[0], ... and 280 more
          note: compared only with scan_en = 0
    OPEN  rtl          7 of 8 items passed
          fail loops: only in the final netlist: the loop through scan_out[0], ... and 280 more
          note: not a full proof: 6 of 13126 compare points rest on 20000 random cycles
                (u_gearbox.beat_length[1], ...)

The loops and the second drivers are one fault of the layout flow: the
feedthrough step left a net named after each scan output port at the slice
pin, and the netlist read from the DEF takes a net of a port's name for the
port (runs/pnr-top-04). The flow is mended and the names are right in a
renamed copy of the DEF, but neither was run through sign-off. The unread
inputs are the byte address bits of the register port, which the RTL does
not read for its word registers; the configuration now lists them under
``[[allow]]`` with that reason.

Function
--------

::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    ERROR gatesim      12 of 13 items passed
          error final/build: the bench does not build: %Error: .../gatesim/final/flat.sv:18224:16:
          Wire inputs its own output, creating circular logic (wire x=x)

The final netlist's bench does not build for the same 64 scan output nets.

Layout
------

::

    FAIL  antenna      0 of 1 items passed
          fail pending/*: nothing fails under the pending row pme_top:antenna: remove the row
          note: the kit has no antenna rules
    FAIL  placement    4 of 5 items passed
          fail pending/*: nothing fails under the pending row pme_top:placement: remove the row

Both pass on the layout; the rows are gone from the pending list.

Not reported
------------

macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, coverage, mutants,
crossings, goals, levels and record had not reported. Until they
do, the flow's own figures stand in (runs/pnr-top-04): setup -106.9 ps at
SS on 43 ends, hold +5.2 ps, no router marker, no slew, capacitance or
fanout violation at SS and FF.

End of the run
--------------

The run stopped at about 03:05 UTC, before it wrote ``report.json``, when the
session that had started it ended. The timing, layout and deck checks of the
top were therefore not reported by any whole run, and their rows in
``signoff/pending`` say so.
