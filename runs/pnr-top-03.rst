pnr-top-03: clock trees and routing on the placed slice's views
===============================================================

The placement of pnr-top-02 was taken through the clock trees, global and
detailed routing, the northeast decoupling, fill and extraction, still with
the placed slice's views of 23:37 UTC. You run the stages with
``make cts-top``, ``make route-top`` and ``make final-top``. Setup is read at
SS with the slow views and hold at FF with the fast ones, both corners in one
session; the figures after routing come from extraction with the kit's rules.
This run settled the flow, not the figures: the placed slice's clock pin
stands for its whole unbuffered clock net.

Clock trees
-----------

The tree builder builds both trees from their ports in the middle of the
south edge, from ``BUFx4`` to ``BUFx12f`` (LVT), for a slew of 60 ps and a
skew of 25 ps at SS. The placed slice's view gives its clock pin 699 fF, the
load of its clock net before its own tree. Its leaf buffer then drives an edge
of 835 ps, and the top's 3,255 registers were delayed to meet the slices, at
10 to 30 levels and about 936 ps of latency at SS. The routed slice's view
has 2.3 fF there, and an insertion delay of 234 to 266 ps at SS that the
tree builder takes from the view.

``clk_axi`` reaches its 98 registers in 189 to 238 ps, some 700 ps before
``clk_core``. ``flow/top/clock_balance.tcl`` closes the gap with a chain of
``BUFx4`` behind the ``clk_axi`` port: one buffer measures the step, the rest
go in together, and single buffers trim it. It also delays each slice whose
registers come early, in front of the buffer that drives its pin. Balanced at
SS alone, the gap was 94 ps at FF, because the trees hold more wire than the
chain; it is now closed on the mean over both corners. The port budgets are
then taken from the trees by reading the constraints again.

Routing
-------

Signals use M2 to M7 and clocks M4 to M7. The first global route left one
gcell edge short of tracks. The estimate of the global routes put the top's clock
leaves about 280 ps later than the placement estimate did, and extraction
after detailed routing agreed with the placement estimate within 13 ps:

.. list-table::
   :header-rows: 1

   * - Mean ``clk_core`` latency at SS, ps
     - Placement estimate
     - Global route estimate
     - Extraction
   * - Top registers
     - 936.4
     - 1,103.2
     - 923.6

A first run balanced the clocks again and repaired on the global routes. It
moved the slices' branches and ``clk_axi`` by up to 250 ps to meet the
estimate, and its hold repair strung up to 20 ``BUFx4`` on paths between the
domains (35,889 cells, against 25,722). After extraction the slices came
162 ps and ``clk_axi`` 237 ps late, with a worst setup of -502.7 ps and hold
of -203.6 ps. The global route step now only reports timing. A repair on
extracted wires after detailed routing stands in its place (pnr-top-04).

The detailed router ended with no marker: from 68,492 to 0 in 25 minutes
(4.3 GB, six threads) in the first run, and from 15,394 to 0 in about 5
minutes in the second, which had a quarter fewer cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - TNS, ps
     - Hold, ps
     - Cells
   * - Tree, placement estimate
     - -57.8
     - -252.4
     - +10.0
     - 25,722
   * - Global route estimate, before any repair
     - -276.8
     - -19,650
     - -116.2
     - 25,722
   * - Extraction, no repair after the tree
     - -68.0
     - -681.4
     - -23.1
     - 25,722

.. list-table::
   :header-rows: 1

   * - After extraction, mean latency, ps
     - SS
     - FF
   * - ``clk_core``, top registers
     - 923.6 (skew 25.7)
     - 583.2 (skew 23.1)
   * - ``clk_core``, slices' registers
     - 905.3
     - 541.1
   * - ``clk_axi``
     - 920.2
     - 541.3

The worst setup ends are the east slices' scan feedthroughs, for example::

    u_slice3/clk_core -> scan_out[28]   -68.0 ps  (launch 950.7 ps, reference 871.5 ps)
    scan_in[31] -> u_slice3/scan_in[7]   -67.3 ps  (reference 989.2 ps, capture 814.2 ps)

At 900 ps of latency the 5% clock derate alone costs each such path about
90 ps. The worst hold ends (-23.1 ps at FF) run from the slices' outputs to
the top's capture registers, whose slices are 42 ps early at FF. The cells
hold 15.4% SLVT.

Not checked
-----------

These figures are those of the placed slice's views; the routed views make
them obsolete. No sign-off check ran on this layout, and no GDS was written.
