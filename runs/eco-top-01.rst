eco-top-01: the top moved onto the kit update
=============================================

The frozen top is the one that ``make`` builds from commit 8c5bb4d on
(pnr-top-11), with its slices replaced by the views of the ECO'd slice
(eco-slice-01). ``make eco-gds-top eco-views-top`` runs eco/top.tcl on a
copy of the frozen database in build/eco/pme_top, with the derived kit of
build/kit_update, then merges the GDS with the ECO'd slice and writes the
top's abstract and timing views. It ran at commit 63c4e58 on 21 December
2026 at 14:13 UTC, 8 threads, beside the top's whole sign-off: 234 s for
the ECO and about 5 minutes for each timing view.

The top holds no banned cell either, so the cost is again the raised
capacitance alone, 21.1 ps on 3 ends. The router's routed repair kept its
first round and stopped there with the target met.

.. list-table::
   :header-rows: 1

   * - Point, updated kit
     - Setup at SS, ps
     - Failing ends
     - Hold at FF, ps
     - Slew misses
   * - Frozen layout, extracted
     - -21.1 (total -34.6)
     - 3
     - +10.3
     - 0
   * - After the routed repair and fill, extracted
     - +12.5
     - 0
     - +14.1
     - 0

The worst setup path after the ECO runs from
``u_registers.done_capture[5]`` to ``u_registers.done_rdata[7]``
(build/eco/pme_top/reports/eco_setup_paths.rpt); the worst ``clk_axi``
path keeps +85.6 ps. Both figures are read with the constraints' own
uncertainty; the repair itself ran with the layout's extra 15 ps of setup
and 5 ps of hold on the crossings between the clocks.

Changes against the frozen layout (``eco_changes``): 20 cells added (all
BUFx2 in LVT), none removed, 21 resized, 12 swapped from LVT to SLVT, none
replaced. The final electrical report is empty. 25,453 cells, 3,915.9 um2,
SLVT 16.3%. The northeast cell holds its 143,252 decoupling cells as on
the frozen layout.

A first version of the stage kept the northeast cell's decoupling cells in
place during the repair. The repair's legalizer then knew spacers of four
sites and more only, failed on a gap of one site in the band, and undid
its round, which left -11.4 ps after the final threshold swap. The stage
now takes out every filler and decoupling cell, holds logic out of the
northeast cell with a placement blockage, and fills that cell again after
the repair (commit 63c4e58).

Own checks on both ECO'd levels (``make own-checks-eco``, runs/own_checks.csv,
run 2026-12-21T14:36Z), on the derived kit: flat setup +6.5 ps at SS, flat
hold +10.4 ps at SS and +7.3 ps at FF, the shift mode met by 8.8 ns; every
chain of both levels shifts its pattern; SLVT 18.6% in the slice and 16.3%
at the top, no cell of the 54 banned.

Sign-off's slack and electrical checks on the ECO configuration
(``signoff run signoff/pme_top_eco.toml --only slack,electrical -j 4``,
34 minutes, SIGNOFF FAIL) read the layout worse than the router does:

.. list-table::
   :header-rows: 1

   * - Figure
     - Router, own uncertainty
     - Sign-off
     - ECO goal
   * - Setup at SS, ``u_registers.cfg_wdata[17]`` to ``u_slice6/cfg_wdata[17]``
     - +23.7 ps
     - +1.0 ps (worst)
     - +5 ps
   * - Hold at FF, ``u_axi_slave.request_wdata[28]`` to ``u_registers.staging[124]``
     - +20.3 ps
     - +0.66 ps (worst)
     - +3 ps
   * - Slew at SS, ``load_slew1740/A``
     - 199 ps
     - 353.5 ps, one of 17 pins over 320 ps in each mode and corner
     - 320 ps

The cause lies in the parasitics, not in the timer: OpenROAD's timer gives
the router's figures (+23.9 ps, 199 ps) when it reads the router's SPEF,
and sign-off's when it reads sign-off's. On the net into ``load_slew1740``
both extractions find 2.68 kOhm and 57 to 60 fF, but sign-off's puts 51.5
fF of coupling to two parallel nets at the far node of a single 2.49 kOhm
resistor, where the router spreads the same capacitance along 56
resistors. Extracting in the router with one resistor for each straight
wire (``-max_res`` of 1 MOhm) moves its setup to +10.5 ps and hold to +17.0
ps but leaves the slew at 193 ps, so no setting of the router's extraction
stands in for sign-off's here. The same lumping reads the long clock
branches of ``clk_core`` 10 to 19 ps later than the router, on both the
launch and the capture side.

Three ways of closing the gap were tried on copies of the ECO'd database,
each judged with sign-off's own extraction (OpenROAD's extractor, the kit
update's rules and via resistance, 1 minute for the top):

- The router's routed repair with its own extraction, as committed: +12.5
  ps in the router, +1.0 ps, +0.66 ps and 17 slew misses at sign-off.
- The router's extraction with one resistor for each straight wire: as
  above, the slew stays at 193 ps in the router, so the repair would not
  see the misses.
- Sign-off's parasitics read into the router, then its own repairs of
  limits, setup and hold, placement and routing of the touched nets:
  the limit repair found the 17 slew misses and buffered 79 nets with 161
  buffers, but the new nets' estimated wires read -273.8 ps of setup, the
  hold repair asked for 1,818 buffers on those estimates, and placement
  failed its check, so no layout came out of it. Not committed.

- A second routed repair with every slew limit scaled by the worst ratio
  of the two readings (0.554, so 171 ps) and with the crossing's hold
  uncertainty raised by the measured gap: 570 pins read over the scaled
  limit, the repair ran 37 minutes and added 323 cells, and sign-off's
  reading then gave setup +8.9 ps, hold +6.1 ps and 14 pins over 320 ps,
  the worst 436.0 ps on a buffer that this repair had added. Not committed.

A repair that sees sign-off's parasitics needs the split nets extracted
again before it judges them, so each round must route and extract before
the next; that loop is not written yet.

Second version of the stage
---------------------------

Commit 393a94f keeps what helped. The stage extracts its layout as
sign-off does (``flow/common/extract_openroad.tcl``, OpenROAD's extractor
with the kit update's rules and via resistance, about 70 s), measures how
much worse the worst hold end reads there than in the router (19.8 ps at
``u_registers.staging[124]``), runs the routed repair a second time with
the crossing's hold uncertainty raised by that gap less 9 ps (10.8 ps), and
swaps LVT data cells to SLVT on paths under 7 ps of setup on sign-off's
reading. It ran on the same frozen top at 17:27 UTC, directly with the
router and the environment that ``make eco-top`` gives (make would have
rebuilt the top's earlier stages, whose constraints had just been edited
and restored), in 531 s.

.. list-table::
   :header-rows: 1

   * - Point
     - Router's extraction, setup / hold
     - Sign-off's extraction, setup / hold / slew misses
   * - After the first routed repair
     - +12.5 / +14.1 ps
     - +0.7 / +0.6 ps / 17
   * - After the second routed repair
     - +12.6 / +14.1 ps
     - +0.7 / +6.3 ps / 17
   * - After the swaps and fill
     - +12.6 / +14.1 ps
     - +12.4 / +6.3 ps / 17

Changes against the frozen layout: 38 cells added (33 BUFx2 and 5 BUFx4,
all LVT), 21 resized, 15 swapped from LVT to SLVT; 25,471 cells, 3,917.3
um2, SLVT 16.3%. The in-flow reading with sign-off's extraction matched
sign-off's own slack and electrical checks on the first version within
0.3 ps and on the count of slew misses, but sign-off has not run on this version,
and its GDS, views and hand-off folder were not rebuilt (those in build/
are the first version's). The 17 slew misses stay open.

The ECO configuration therefore does not pass yet: its electrical check
fails on 17 pins, and setup and hold miss the ECO's own goals of +5 and +3
ps while meeting sign-off's limit of zero. Not run: the ECO
configuration's whole sign-off.
