pnr-slice-08: setup margin for the kit update, without SLVT registers
=====================================================================

pnr-slice-07 met setup at sign-off by 0.27 ps, on 258 SLVT registers and
clock gates that the kit update bans (runs/kit-update-trial-01: swapping
them back to LVT alone costs the slice 20.4 ps, and the raised wire
capacitance 40.2 ps more). This layout keeps every flop, latch and clock
gate in LVT and aims at 20 ps of setup at SS.

Cause
-----

Four things held the old layout at zero:

- The functional constraints timed every scan input to its flop's SI pin,
  and sign-off's worst path was exactly that (scan_in[4] to beat_q[80]/SI).
- The functional inputs carried two to four hold buffers each, put in at
  the tree stage on placement wires for an earliest input of 20 ps. The
  specification's hold study (section Hold buffers) found 422 of a slice's
  806 input hold buffers unneeded, and flat timing of pnr-top-09 put the
  earliest functional input 66.5 ps after the slice's mean register clock
  at FF. At SS each buffer cost the input path 15 to 20 ps of its 150 ps.
- The macros' clock pins sat at the registers' latency, so the read data
  started the longest paths (eight steps to R, the flags, the reject) as
  late as any register, while the paths into the macros kept 80 ps.
- The routed repair stage repaired hold and slew only, and the final swap
  to SLVT (registers included) made up the last picoseconds.

Change
------

Commits a1c289e to 346dd2f:

- Functional constraints: no setup check from ``scan_in`` (as at the top,
  with the equivalence check as the proof); the earliest functional input
  at 40 ps in both modes, scan inputs at 20 ps (the Tiznit-PME
  constraints, sections Slice ports and Exceptions).
- Tree: each macro takes its clock from a new BUFx12f that hangs on the
  tree at the level whose arrival comes closest to 45 ps before the
  registers' mean, and the leaf buffers that this leaves idle are removed;
  the gated branches of R and R_prev are checked against the mean and get
  buffers where they are more than 5 ps early (none were needed here).
- Repairs on placement and global routes aim at 25 ps of setup. The
  routed repair stage (renamed from eco to repair) swaps SLVT cells back to
  LVT where their paths keep 50 ps, then runs the router's own routed
  repair with a 25 ps setup and 5 ps hold margin. The final stage swaps LVT
  data cells of paths under 25 ps to SLVT; no swap touches a register or
  clock gate.
- The slice's timing views carry the 5% derate inside the slice: each
  input's setup and hold arcs gain what the derates take from its paths
  (12 to 17 ps), measured in the view's own session.
- The one sum-only full adder is rebuilt as an XOR2 and an XNOR2, and the
  scan ports' idle buffers and tie are removed.

Trials
------

Variants of the flow, each from the same placement (the floorplan of
pnr-slice-07, without the adder and buffer removals) to the final stage,
judged with the timing that sign-off does (constraints read before the
parasitics, on the final database). They ran under build folders outside
the repository with settings given through the environment, so they are
described here and not committed.

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup at SS, ps
     - Worst class
   * - No SLVT registers, tree as pnr-slice-07
     - -27.1
     - macros to the flags
   * - Tree skew allowed to 100 ps, with the tree's own useful skew
     - -16.5
     - inputs (their registers 58 ps ahead of the reference at SS)
   * - As above, at high effort
     - -37.7 (flow)
     - not classed
   * - Macros 45 ps early, repairs at 20 ps, recovery at 50 ps
     - -4.1
     - macros to R
   * - As above, skew 40 ps and macros 60 ps early
     - -17.9
     - inputs
   * - Macros early, with the router's routed repair
     - +6.3
     - inputs
   * - As above, earliest input at 40 ps
     - +8.2
     - inputs

The first layout of this commit range, before the idle leaf buffers were
removed, read +3.7 ps in the flow and +5.2 ps in sign-off's slack check
(``u_config.boundary`` to ``u_match.reject``), with 16 idle BUFx12f in the
tree. Removing those changed the tree and every later stage.

Result
------

``make handoff-slice`` at commit 346dd2f:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, ps
     - Hold, ps
     - Notes
   * - Placement
     - +2.4
     - +25.0
     - 4,364 scan flops in 8 chains of 545 or 546
   * - Clock tree and repair
     - +11.3
     - +2.9
     - 16 macros 27 to 63 ps ahead of the mean on placement wires
   * - Global route and repair
     - -72.0
     - -1.6
     - the global routes' estimate, as before
   * - Routed, SLVT recovered at 50 ps
     - -6.9
     - +7.5
     - 10,004 SLVT cells back to LVT (16,919 to 6,915)
   * - Routed repair
     - +1.9
     - +7.5
     - the router's own routed repair, 2 rounds kept, +11.1 ps on its own
       extraction
   * - Final, after the swaps and fill
     - +14.9
     - +7.6
     - 41,015 cells, 5,147.4 um2, SLVT 17.2%

Worst slack at SS by class, timed as sign-off does:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, ps
   * - Registers to ``scan_out`` (functional mode)
     - +14.9
   * - Registers to other outputs (``cfg_rdata``, ``match_*``, ``progress_*``)
     - +20.2
   * - Inputs to their registers
     - +25.2
   * - R to the flags
     - +26.6
   * - Boundary mask to R
     - +27.8
   * - Macros to R
     - +34.1

After routing the macros' clocks arrive 32 ps ahead of the registers'
mean, and R's 4 ps ahead. The outline is unchanged (259.524 x 191.160 um).
The slice holds no SLVT flop, latch or clock gate (vt-share: 0 cells that
the kit update bans, 258 on pnr-slice-07) and no output that drives
nothing (noted as 9 on pnr-slice-07). The placed netlist is equivalent to
the RTL (``make equivalence-slice-placed``), the floorplan check passes,
and every chain shifts (``make scan-shift-slice``). The cell census
(``flow/checks/cell_census.tcl`` on the final database) counts 2,363 hold
buffers, against 3,010 on pnr-slice-07, 16 macro clock buffers and the two
gates of the rebuilt adder.

What is left
------------

The worst paths are now the functional mode's paths to ``scan_out``, which
no register reads in that mode, and the output ports' 150 ps. The
wire-dominated paths inside the slice keep 26 ps or more. The result moved
by up to 20 ps between layouts that differed only in a few clock cells, so
a figure of one layout is no bound on the next.
