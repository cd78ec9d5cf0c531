kit-update-trial-01: cost of the kit update on the signed-off layouts
======================================================================

The kit update bans every SLVT sequential cell and the smallest XOR2 and
XNOR2 of every threshold, and raises the wire capacitance of M1 to M7 by
12%. This run measures what the update costs the layouts of commit
bdeb201 (slice pnr-slice-07, top pnr-top-09) before any ECO is made. No
layout was changed: copies of the routed databases were swapped and
extracted under build/eco_trial, and nothing from them is committed.

Method
------

``make kit-update`` derives the updated kit into build/kit_update from the
installed ASAP7 platform. It lists 54 banned cells and writes the Liberty
and cell LEFs without them, the extraction rules and the placement wire
values with the capacitance of M1 to M7 raised by 12%. The installed
technology LEF carries no capacitance statement on any routing layer, so
there was nothing to raise there and the derived copy is unchanged.

``make -j 2 kit-update-trial TRIAL_SNAP=FOLDER`` then takes each level's
routed database from a copy of the build folder of commit bdeb201 (the
variable names the copy; by default the trial reads build/), swaps every
banned cell for its nearest allowed twin, extracts it and times it at SS
and FF in both modes, the slice alone and flat across the top with its
eight slices. Four variants run through the same scripts:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Wires
   * - before
     - as routed, installed Liberty
     - installed extraction rules
   * - swap
     - banned cells swapped, derived Liberty
     - installed extraction rules
   * - wire
     - as routed, installed Liberty
     - derived extraction rules
   * - after
     - banned cells swapped, derived Liberty
     - derived extraction rules

The flat sessions time register to register, with the top's ports false
and the SRAM derated by 10%, as the own flat check does. Each session
loads one corner. Every slice swap takes the same cell in LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Slice
     - Top
   * - SDFHx1_ASAP7_75t_SL to LVT
     - 233
     - 0
   * - SDFHx2_ASAP7_75t_SL to LVT
     - 11
     - 0
   * - SDFHx3_ASAP7_75t_SL to LVT
     - 5
     - 0
   * - SDFHx4_ASAP7_75t_SL to LVT
     - 7
     - 0
   * - ICGx1_ASAP7_75t_SL to LVT
     - 2
     - 0
   * - XOR2xp5 and XNOR2xp5, any threshold
     - 0
     - 0

That is 258 cells a slice and 2,064 in the flat design. The top holds no
banned cell. The extracted capacitance over all nets rose from 173.2 to
194.0 pF in the slice and from 166.6 to 186.6 pF in the top, 12.0% each.

Result
------

The before variant reproduces the signed-off figures: slice setup +3.3 ps
at SS and hold +5.6 ps at FF as the final stage read them, and flat setup
-0.2 ps at SS on the two ``u_match.flag_multi[15]`` ends, hold +5.6 ps at
FF and +12.6 ps at SS. Slack in ps in the functional mode, and the number
of failing ends:

.. list-table:: Slice alone
   :header-rows: 1

   * - Paths
     - Setup SS, before
     - Setup SS, after
     - Failing, after
     - Hold FF, before
     - Hold FF, after
   * - Macro to state (``u_compute.state``)
     - +8.9
     - -10.6
     - 29
     - +194.3
     - +193.2
   * - Any start to state
     - +3.3
     - -53.8
     - 141
     - +10.4
     - +14.3
   * - Reject (``u_match.reject``)
     - +3.4
     - -48.8
     - 1
     - +75.5
     - +79.6
   * - Flags (``u_match.flag_*``)
     - +4.8
     - -54.6
     - 21
     - +14.0
     - +14.2
   * - Slice inputs
     - +7.3
     - -2.1
     - 7
     - +18.2
     - +17.9
   * - Whole slice
     - +3.3
     - -54.6
     - 265
     - +5.6
     - +10.9

The slice's functional constraints used here hold a setup false path from
``scan_in`` that those of commit bdeb201 lack. With the constraints of
bdeb201, timed by hand with the same script
(``TRIAL_SDC_DIR=build/eco_trial/committed_sdc/sdc``), the slice inputs
read +2.3 ps before and -3.8 ps after on 10 ends (``scan_in[4]`` to
``beat_q[80]``, sign-off's worst path at +0.27 ps), and the whole slice
-54.6 ps on 268 ends. The flat sessions and the shift mode read the same
constraints as bdeb201.

.. list-table:: Flat, top with eight slices
   :header-rows: 1

   * - Paths
     - Setup SS, before
     - Setup SS, after
     - Failing, after
     - Hold FF, before
     - Hold FF, after
   * - Macro to state
     - +8.9
     - -10.6
     - 232
     - +194.3
     - +193.2
   * - Any start to state
     - +3.3
     - -53.8
     - 1,128
     - +10.4
     - +14.3
   * - Reject
     - +3.4
     - -48.8
     - 8
     - +75.5
     - +79.6
   * - Flags
     - -0.2 (2 failing)
     - -57.1
     - 168
     - +14.0
     - +14.2
   * - Top registers to slice pins
     - +38.6
     - -8.7
     - 1
     - +66.5
     - +71.6
   * - Slice pins to top registers
     - +264.0
     - +229.6
     - 0
     - +6.5
     - +3.6
   * - ``clk_axi``, launched or captured
     - +18.8
     - +8.8
     - 0
     - +20.3
     - +8.8
   * - Whole design
     - -0.2 (2 failing)
     - -57.1
     - 2,085
     - +5.6
     - +3.6

No hold end fails in any variant, mode or corner. Setup at FF keeps
+61.5 ps in the slice (an input path) and +231.8 ps flat, and hold at SS
keeps +27.6 ps in the slice and +11.1 ps flat. The shift mode keeps over
5.5 ns of setup, and its hold equals the functional mode's at both
corners, since both modes carry the same hold uncertainties. Total
negative setup slack at SS after the update is -3,116 ps in the slice and
-24,938 ps flat.

The worst end of the signed-off slice, ``u_compute.state[148]``, in each
variant
(``reports_slice/func_slow_setup_state.rpt``):

.. code-block:: text

   before  launch clock 292.9, u_config.boundary[142] QN 62.2 (SDFHx1 SLVT), arrival 1133.1, setup 17.6    +3.3
   swap    launch clock 299.8, u_config.boundary[142] QN 77.0 (SDFHx1 LVT),  arrival 1155.6, setup 19.4   -16.1
   wire    launch clock 305.6, u_config.boundary[142] QN 63.1 (SDFHx1 SLVT), arrival 1179.2, setup 17.9   -34.0
   after   launch clock 312.6, u_config.boundary[142] QN 78.1 (SDFHx1 LVT),  arrival 1202.1, setup 19.8   -53.8

Cause
-----

The two halves of the update add up. On ``u_compute.state[148]`` the
raised capacitance alone costs 37.3 ps, 33 ps of it on the data path's
wires through the Shift-Or chain and the rest in the clock tree, where
the launch moves 12.7 ps and the capture 8.9 ps. The swap alone costs
19.4 ps there: the LVT register launches 14.8 ps later and needs 1.8 ps
more setup, and the two clock gates in LVT delay the mask and state
registers' clocks by 5 to 7 ps. Over the whole slice the wires alone
take setup to -40.2 ps on 240 ends and the swap alone to -20.4 ps on 10
ends. Together the slice ends at -54.6 ps. The paths from the macros lose
less (-10.6 ps): their launch clock has no gate, and the swapped gate of
``u_compute.state`` moves their capture about 5 ps later, so the swap
alone gains them 5 ps (+13.8 ps).

The top holds no banned cell, and the raised capacitance alone takes the
broadcast path from ``u_registers.cfg_wdata[243]`` to
``u_slice6/cfg_wdata_in[243]`` from +38.6 to -8.5 ps. It also delays the
top's clock more than the slices' own: on the hold path from
``u_slice1/u_fifo.match_beat[0]`` into the merge the launch clock moves
15.2 ps and the capture 22.1 ps, so hold there falls from +6.5 to
+3.6 ps. Hold of the ``clk_axi`` to ``clk_core`` crossing into
``u_registers.staging`` falls to +8.8 ps. Both still pass.

The layouts keep +3.3 ps where the Tiznit-PME specification (Timing
budget of the recurrence) asks for 47 ps on wire-dominated paths ahead of
this update. To reach zero in flat timing, the ECO must recover 57.1 ps
of setup on the slice's recurrence (state, reject and flags) and 8.7 ps
on the broadcast, and hold at the merge should be watched.

To repeat the run, ``make kit-update`` and then ``make -j 2
kit-update-trial``. Every row of the four variants is in
build/eco_trial/summary.csv, the sessions' logs in build/eco_trial/logs,
and the reports of each path class under build/eco_trial/VARIANT. A flat
session took under 40 s and 1.9 GB, a slice session 3 s.

Not checked
-----------

- No sign-off was run on the swapped layouts. DRC, LVS, the slice's
  timing views and the top's own timing with those views are unchecked.
  The swaps keep each cell's footprint and pins, since SLVT and LVT twins
  share them, and no XOR2 or XNOR2 had to grow.
- The top's port paths are false in the flat sessions, as in the own flat
  check, so the top's port budgets were not timed. The slice's were timed
  at the slice alone.
- The TT corner was not timed, and the derived placement wire values were
  written but not used, since every session ran on extracted wires.
- The kit update leaves 15 of its 54 banned cells in views that the flow
  does not read (the DFFHQN*V*X and DFHV2X flops in SLVT and the SRAM
  threshold's XOR2xp5 and XNOR2xp5), so they lie outside the derived kit.
