Tiznit-PME specification
========================

Tiznit-PME is the multi-byte Shift-Or signature prefilter of the DPI network
processor. One engine scans one reassembled payload stream at eight bytes per
core cycle (68 Gb/s at 1.0625 GHz) against 1,536 pattern bits and
reports every match, in byte order, as a 64-bit record. It is built in ASAP7
and runs from SS, 0.63 V, 100 C to FF. The ports, registers and records are
specified in the Tiznit-PME interface. This page is the design: units,
pipeline, clocking, resets, floorplan, and the derivation of the main sizes
and margins.

The algorithm is the multi-pattern Shift-Or of A High-speed Pattern Matching
Acceleration System for Network Intrusion Prevention Systems, sections 3 and
4, equations 3 to 5, with eight input bytes per cycle.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Slice partition, hardened
     - ``pme_slice``
     - ``u_slice0`` to ``u_slice7``
     - 16 ``fakeram_256x128`` macros, ``PATTERN_BITS`` pattern bits
   * - Top
     - ``pme_top``
     - 1
     - Payload path, merge, register port; no SRAM

``PATTERN_BITS`` is a parameter of ``pme_slice`` (192 to 256). It is set to
192, the setting nearest to the planned 24,000 cells a slice: the first
synthesis gave 32,101 cells at 256 and 24,998 at 192, about 111 cells for
each pattern bit (run record syn-01).
Every lane table is two macros at every size, so the engine holds 128
macros.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 941 ps
     - Payload path, slices, merge, registers, staging register
   * - ``clk_axi``
     - 1,882 ps
     - AXI4-Lite slave and ``STATUS.CORE_RESET``
   * - Shift
     - 10 ns
     - Both ports in mode ``shift``

``clk_axi`` is ``clk_core`` divided by two at the source, with aligned rising
edges, so the two domains are timed against each other as synchronous clocks
and the design has no synchronizer. The two trees start at two ports and
must be balanced, because their skew enters every path between the domains.

Each domain has its own synchronous active-low reset. The top registers
``rst_core_n`` once and sends the registered reset to the slices, which
register it again before use, so a slice leaves reset two cycles after the
top's port logic.

Slice
-----

Ports
~~~~~

All inputs are captured in a flop near the pin and all outputs leave from a
flop, so a path between the top and a slice has one whole cycle from flop to
flop.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk_core``, ``rst_core_n``
     - in
     - Clock; reset from the top's reset flop
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Scan; outputs tied low in the RTL
   * - ``beat_valid``
     - in
     - A beat is sent this cycle
   * - ``beat_data[63:0]``
     - in
     - Eight bytes, lane ``k`` in bits ``8k+7:8k``
   * - ``beat_lanes[7:0]``
     - in
     - Lane valid bits
   * - ``beat_first``
     - in
     - First beat of a packet
   * - ``beat_number[9:0]``
     - in
     - Beat number, counting every beat sent since reset, modulo 1024.
       The first beat after a reset is number 0.
   * - ``beat_credit``
     - out
     - One pulse for each beat that leaves the beat queue
   * - ``match_valid``
     - out
     - A match entry is sent this cycle
   * - ``match_beat[9:0]``, ``match_lane[2:0]``, ``match_bit[7:0]``
     - out
     - Position and pattern bit of the entry
   * - ``match_credit``
     - in
     - One pulse for each entry that the top frees
   * - ``progress_beat[9:0]``, ``progress_lane[2:0]``
     - out
     - Progress position (see `Progress`_)
   * - ``reject_pulse``
     - out
     - One pulse for each rejected beat
   * - ``cfg_valid``
     - in
     - Configuration request this cycle
   * - ``cfg_op[2:0]``
     - in
     - 0 write entry, 1 read entry, 2 write ``B``, 3 write ``E``, 4 read
       ``B``, 5 read ``E``
   * - ``cfg_index[7:0]``, ``cfg_lane[2:0]``, ``cfg_word[2:0]``
     - in
     - Byte value, lane for reads, word for reads
   * - ``cfg_wdata[255:0]``
     - in
     - Data for writes
   * - ``cfg_done``
     - out
     - One pulse when a request has been carried out
   * - ``cfg_rdata[31:0]``
     - out
     - Read word, valid with ``cfg_done``

A slice accepts a new ``cfg_valid`` only after the previous request's
``cfg_done``; the top never sends two at once. A slice takes a beat or a
configuration request at the first edge after the one that samples
``rst_core_n`` high.

Beat queue and credits
~~~~~~~~~~~~~~~~~~~~~~

Beats are captured in the slice's input register and written to a beat queue
of six entries, which the issue stage reads from the head; an empty queue is
bypassed. A credit pulse leaves when a beat leaves the queue for the issue
stage. The top starts with six credits for each slice and sends a beat only
when every slice has a credit, which covers the loop from the top's
broadcast register to the slice's queue and back, so a slice that never
stalls never stops the broadcast.

Issue, table read and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue stage holds the beat in its address register and drives each
lane's byte to that lane's two macros (``u_low`` for bits 0 to 127 in the
south row and ``u_high`` for bits 128 to 255 in the north row). The macro
samples the address at the next edge and returns the 256-bit character
position vector ``S_k`` of lane ``k`` within 218 ps. The compute stage uses
the macro outputs directly; no register follows them.

A beat sampled by the macros at edge ``n`` is computed in cycle ``n`` and
commits at edge ``n+1``. If it is rejected (below), the reject flop is high
in cycle ``n+1``, the beat computed in that cycle is discarded, and the
macros sample the rejected beat again at edge ``n+2`` and the next one at
``n+3``. The replay buffer therefore holds the last two beats sampled. The
address multiplexer in front of the macros is steered only by registered
signals.

A configuration access takes the macros for one cycle. The issue stage
sends no beat in that cycle, and the compute stage sees an empty slot. A
table access takes the macros in the cycle after its request reaches the
issue stage, or one cycle later when that cycle is the second cycle of a
replay. In the first cycle of a replay the access takes the macros, the
replay buffer keeps its two beats, and the replay starts one cycle later.
So a table access waits at most one cycle, whatever the output does. A
table read keeps each lane's selected word in a register beside the lane's
macros in the cycle after the macro read, and the lane select follows one
cycle later. A mask read registers the selected mask word before it joins
the read data, so both reads answer one cycle later than the macro read
alone would allow.

Compute
~~~~~~~

With ``T(-1)`` equal to all ones on the first beat of a packet and to ``R``
otherwise, for each lane ``k`` from 0 to 7:

- a valid lane gives ``T(k)[0] = S_k[0]`` and
  ``T(k)[i] = S_k[i] | (T(k-1)[i-1] & B[i-1])`` for ``i > 0``;
- an invalid lane gives ``T(k) = T(k-1)``;
- the match bit is ``m[k][i] = ~T(k)[i] & E[i] & lane_valid[k]``.

``R`` takes ``T(7)`` at the end of every cycle with a valid slot, and the
saved state ``R_prev`` takes the old ``R``. When the reject flop is high,
``R`` takes ``R_prev`` again instead.

Match register and reject
~~~~~~~~~~~~~~~~~~~~~~~~~

The match register ``M`` holds eight lanes of ``PATTERN_BITS`` bits and the beat number
of the beat that filled it. Two flags describe it: ``m_any`` (``M`` holds a
bit) and ``m_multi`` (it holds two or more). ``M`` is free in a cycle when
``m_multi`` is low and either ``m_any`` is low or the match FIFO has room
for the entry that leaves ``M`` in that cycle. The flags are folded from
two flops for each half of each lane (any bit, two or more bits), 32 in all.
When ``M`` loads, each half's flops take the counts of the beat's match
vector, which are formed in the lane's channel. When the encoder takes a bit,
the half that held it moves its two-or-more flop into its any flop and takes
the encoder's three-or-more count of that half. So the flags depend on
registers only, and the beat's counts reach nothing but the flops beside
their lane. The reject flop and the outcome of the last slot are registers
as well.

In a cycle with a valid slot that is not discarded:

- if ``M`` is free, ``M`` takes the beat's match vector (zero or not) and
  the beat commits;
- if ``M`` is not free and the match vector is zero, the beat commits and
  ``M`` is untouched;
- if ``M`` is not free and the match vector is not zero, the reject flop is
  set and the beat is read again.

The beat's own matches reach only the D inputs of the reject flop, of the
halves' flag flops and of ``M``; no enable of ``R`` or ``M`` and no
macro pin depends on them in the same cycle. A beat without matches never
waits, and a single match costs no cycle.

Encoder and match FIFO
~~~~~~~~~~~~~~~~~~~~~~

Each cycle, when the FIFO has room, the encoder takes the lowest lane, then
the lowest bit, from ``M``, clears it and writes its beat number, lane and
bit into the match FIFO (eight entries). The FIFO sends its head to the top
whenever the slice holds a match credit; the top starts with four credits
for each slice.

Progress
~~~~~~~~

Each slice reports a position (beat number and lane) below which it holds no
match that the top cannot yet see. It is registered together with the match
output, from:

- the FIFO's head position, when the FIFO holds an entry that has not been
  sent;
- else ``M``'s beat and its lowest lane with a bit, when ``M`` holds a bit;
- else the next beat to commit, lane 0.

Positions are compared modulo 1024 beats, as serial numbers.

Top
---

Payload path
~~~~~~~~~~~~

A two-entry input buffer takes words from the port (``in_ready`` is its
registered not-full flag, gated by ``SCAN_ENABLE``). The gearbox splits each
word into a low beat (bytes 0 to 7) and a high beat (bytes 8 to 15), drops
the high beat of the last word when it has no enabled byte, and marks the
first beat of each packet. The broadcast register sends one beat to all
eight slices when every slice has a credit, numbers it, and enters the
packet in the open-packet table.

Open-packet table
~~~~~~~~~~~~~~~~~

Eight entries in order of arrival. An entry holds the tag, the packet's last
beat number once known, its length in enabled bytes (saturating at
2\ :sup:`24`-1) and its match count. A first beat waits for a free entry.
The entry is freed when its end record leaves.

Merge
~~~~~

The top keeps a queue of four entries for each slice, fed by the slices'
match outputs, and the last progress position of each slice. The
candidates are the head of each queue, as position, slice and bit, and the
end record of the oldest open packet whose last beat is known, at the
position just after its last beat and before any match there. The smallest
candidate is sent when every slice whose queue is empty has reported
progress past it. A slice's own head never waits for its own progress. The
frontier, the smallest of the candidates and of the empty slices' progress,
also drives the packet's running beat count, from which a match's byte
offset is formed, and the stop rule of the broadcast.

Register port
~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``clk_axi``. It takes one access at a time into
a request register and raises a request level. The core domain carries out
the access once, raises a done level with the read data and response, and
clears it when the request falls. The AXI side raises a new request only
while done is low. It samples ``rst_core_n`` at each edge; when it sees the
core in reset it accepts nothing, and a request without done completes with
SLVERR.

Clock gates
-----------

Clock gates stand in the RTL behind the wrapper ``pme_clock_gate``, with
``scan_en`` as their test enable, for the masks, the staging register,
``M``, ``R`` with ``R_prev``, and the FIFO storage.

Test
----

The design has full scan. Scan flops are swapped in after the floorplan and
stitched by location after a first global placement, in chains of at most
600 flops that never mix clocks. Each slice has eight chains; the top has
seven ``clk_core`` chains and one ``clk_axi`` chain.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input buffer, behind the high beat of the word before
     - 1
   * - Gearbox, low and high beat
     - 2
   * - Broadcast register
     - 1
   * - Slice input register, beat queue bypassed when empty
     - 1
   * - Address register and macro read
     - 2
   * - Compute, capture in ``M``
     - 1
   * - Encoder register and match FIFO
     - 2
   * - Slice output register
     - 1
   * - Merge queue, selection and output register
     - 3
   * - Total, ``clk_core`` edges from the edge that accepts the word to the
       record of a match on its last byte
     - 14

A word that goes straight to the head of the input buffer skips the first
row, so its record comes one edge earlier. The limit is 20 cycles without
contention. The bench measures the total (``FIGURE latency_cycles``).

RTL freeze
----------

The RTL is frozen at commit 6d8b944. The bench's runs, the slice's whole
sign-offs (signoff-pme_slice-08 to -10), the top's (signoff-pme_top-09 to
-12), the layouts of pnr-slice-09 and pnr-top-12 to -14, and the kit
update's ECO on them (eco-slice-02, eco-top-03 and eco-top-04) with its
sign-offs (signoff-pme_slice_eco-02 and -03, signoff-pme_top_eco-01 and
-02) ran on it. From here an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. The die that the
slices' 53% start utilization gives for the top is 807.4 x 645.9 um (0.522
mm\ :sup:`2`), derived under Top outline below, and the engine's planned
size is 358,655 instances, derived under Instances below.

Sizes and margins
-----------------

Instances
~~~~~~~~~

The engine was first planned at about 205,000 instances. Synthesis at
``PATTERN_BITS`` = 192 gives 28,634 cells a slice, 16 of them SRAM macros, and
13,068 at the top, 8 of them the slice instances (the synthesis logs of the
netlists that pnr-slice-07 and pnr-top-09 laid out). That is 8 x 28,634 +
13,068 = 242,140 instances, or 242,132 cells once the slices are opened.
Layout adds 12,822 cells to each slice and 13,947 to the top, so the planned
size of the engine is 358,655 instances, 358,527 standard cells and 128
macros. Tap cells bring it to 439,288. Fill and decoupling cells have no
signal pin and are not counted as instances.

The table is the cell census of 2026-12-21, ``flow/checks/cell_census.tcl``
run by the layout tool on the routed databases of pnr-slice-07 and pnr-top-09
(commit bdeb201). The census sorts every instance by its master (macros, tap
cells, fill and decoupling cells), then by its name against the synthesized
netlist, and the rest by the name that each flow step gives the cells it
inserts. It fails on an instance that fits no class. You run it with
``CENSUS_LEVEL``, ``CENSUS_DB``, ``CENSUS_NETLIST`` (the synthesized netlist)
and ``CENSUS_REPORT`` set, and the report lists every class by master.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 16

   * - Cells
     - Slice
     - Top
     - Engine
   * - Synthesized standard cells
     - 28,618
     - 13,060
     - 242,004
   * - Removed or rebuilt by the repairs
     - -4,687
     - -338
     - -37,834
   * - Scan output buffers and feedthrough repeaters (``scan_*``)
     - 8
     - 431
     - 495
   * - Hold buffers (``hold*``)
     - 3,010
     - 4,821
     - 28,901
   * - Setup repair buffers (``rebuffer*``)
     - 6,846
     - 1,403
     - 56,171
   * - Logic rebuilt by the setup repair (``remap*``)
     - 5,755
     - 423
     - 46,463
   * - Slew, load and wire length repeaters (``load_slew*``, ``max_length*``, ``wire*``)
     - 202
     - 4,513
     - 6,129
   * - Port buffers (``input*``, ``output*``)
     - 446
     - 342
     - 3,910
   * - Mask and ``R`` crossing buffers (``cross_*``)
     - 649
     - 0
     - 5,192
   * - Broadcast tree buffers (``broadcast_*``)
     - 0
     - 2,148
     - 2,148
   * - Clock tree buffers (``clkbuf_*``)
     - 461
     - 177
     - 3,865
   * - Late clock and balance buffers (``late_clock*``, ``*_balance*``)
     - 132
     - 27
     - 1,083
   * - Standard cells placed
     - 41,440
     - 27,007
     - 358,527
   * - Tap cells (``TAP_*``, ``PHY_EDGE_ROW_*``)
     - 8,065
     - 16,113
     - 80,633
   * - SRAM macros
     - 16
     - 0
     - 128
   * - Fill and decoupling cells, not counted
     - 103,069
     - 2,125,173
     - 2,949,725

Scan insertion swaps every flop for its scan twin in place (4,364 a slice,
3,353 at the top) and adds no lockup latch or multiplexer. The removed cells
are synthesized logic, mostly inverters and two-input gates, that the setup
repair rebuilt, and the rebuilt logic row counts the cells that took their
place. The top's fill lies in the band, the channels and the margins, and
143,252 decoupling cells fill the northeast cell around the keep-out.

Hold buffers
~~~~~~~~~~~~

A hold study of 2026-12-21 checked whether the 28,901 hold buffers are needed.
The layout tool read each level's routed database of commit bdeb201 with the
kit's SS and FF Liberty (the slices' views at the top), the functional
constraints with the clock tree built and the final SPEF. It traced the worst
hold path through every hold buffer at both corners, took buffers out of a
copy with ``remove_buffers`` and an explicit list, routed the touched nets
again, extracted the copy and timed it. The slices' input buffers were also
traced across the hierarchy, as the flat check times it. The study's scripts
are not kept.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Copy
     - Slice
     - Top
   * - Hold buffers
     - 3,010
     - 4,821
   * - All taken out (the command keeps those on ports or held by a constraint)
     - 2,951
     - 4,670
   * - Ends that then miss hold, worst at FF and SS
     - 443, -51.3 and -66.4 ps
     - 709, -69.6 and -78.8 ps
   * - Taken out where every end keeps 5 ps by estimate
     - 1,670
     - 2,842
   * - Hold at FF and SS after routing again
     - +4.35 and +7.55 ps
     - +0.48 and +7.38 ps
   * - Setup at SS before and after
     - +2.27 and +3.31 ps
     - +8.24 and +11.78 ps

So about 55% of the slice's hold buffers and 59% of the top's are not needed.
Of the slice's 1,670, the clock tree stage put in 908 on placement estimates,
the repair on the global routes 645 and the routed repair 117. Of the top's
2,842, the clock tree stage put in 1,370 and the routed repair 1,472, which
keeps 20 ps of hold margin. The rest are needed by the constraints as
written. The estimate finds these ends short without any hold buffer:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Cause
     - Buffers
     - Needed
     - Ends that miss
     - Worst at FF
   * - Slice functional inputs, earliest change 20 ps
     - 806
     - 384
     - 307
     - -11.7 ps
   * - Slice scan chains, skew between neighbours
     - 1,486
     - 124
     - 110
     - -16.4 ps
   * - Slice scan inputs of the late-clocked flag registers
     - 134
     - 56
     - 21
     - -50.3 ps (-65.4 at SS)
   * - Slice macro pins, 50 ps hold in the macro's view
     - 386
     - 34
     - 13
     - -11.5 ps
   * - Slice scan inputs from the ports
     - 22
     - 8
     - 8
     - -8.4 ps
   * - Top inputs, minimum delay 0
     - 1,741
     - 1,201
     - 308
     - -38.5 ps (-71.5 at SS)
   * - Top crossings into ``clk_core``, 33 ps of hold uncertainty
     - 123
     - 110
     - 291
     - -67.2 ps
   * - Top crossings into ``clk_axi``
     - 170
     - 45
     - 13
     - -26.5 ps
   * - Top registers fed by the slices' outputs
     - 206
     - 79
     - 34
     - -36.7 ps
   * - Top scan chains
     - 1,928
     - 69
     - 40
     - -16.0 ps
   * - Top outputs, minimum delay 0
     - 65
     - 34
     - 9
     - -23.1 ps
   * - Top scan inputs to the slices
     - 64
     - 4
     - 1
     - -31.8 ps

A buffer counts under the cause of the worst hold path through it. The
needed ones are those that the estimate for 0 ps at every end keeps. Taken
out in a copy and routed again, the others (2,389 of the slice's and 3,015
of the top's) left 2 ends of the slice at -0.78 ps and 3 of the top at
-1.84 ps. The 174 slice buffers and 524 top buffers whose worst path runs
between registers of one clock leave no end short when all are out, and the
estimate keeps 3 and 212 of them only because they lie on the paths above.
No hold buffer of the top serves a functional slice pin, so the top's extra
hold margin at the slices' clock pins added none. Note that the estimate and
the copies were timed on the flow's own extraction. Sign-off read the top's
hold 5.1 ps worse than the flow did (+6.0 against +11.1 ps at FF), so the
top's counts are not sign-off figures.

These hold buffers exist only because a constraint is stricter than the
design needs:

- The slice's earliest input change of 20 ps. Across the hierarchy every
  path through the slices' 806 functional input buffers keeps at least
  +39.2 ps at FF and SS with all of them out (the same estimate, worst of
  the eight slices), so the 384 that the slice's own timing needs, 3,072 in
  the engine, serve the constraint alone. The constraints now take the
  earliest functional input at 40 ps (the Tiznit-PME constraints, section
  Slice ports), and the slice of pnr-slice-08 was laid out with that.

Needed by the design, and worth noting:

- The flag registers take their clock through four late-clock buffers, and
  the chains join them to registers on the plain tree, so 21 scan inputs
  need up to 65 ps of delay.
- The macro's view holds every pin 50 ps after the clock, a figure of the
  ``fakeram_256x128`` model that a real macro may not have.
- The slices' views read the paths from the slices' outputs as better than
  flat timing does. Of the top's 206 buffers on them, 17 that the top's own
  timing could spare are needed in flat timing.

Slice outline
~~~~~~~~~~~~~

The 16 macros take 16 x 16.72 um x 84.0 um = 22,472 um\ :sup:`2`. The
synthesized cells take about 3,670 um\ :sup:`2` at ``PATTERN_BITS`` = 192
(28,634 cells with 4,364 registers, run record pnr-slice-04). At the start
utilization of 53%, counted as cells and macros over the core, the core needs
(22,472 + 3,670) / 0.53 = 49,322 um\ :sup:`2`. Two macro rows of 84 um and a
south band of 22 um make the core 190.1 um tall, so it is 259.5 um wide.
Eight macro widths take 133.8 um of that, which leaves four channels of about
28 um for the lanes' logic and a column of about 14 um for ``R`` beside
lane 7.

Top outline
~~~~~~~~~~~

The top holds the eight slices and the northeast keep-out in three columns
and three rows, with channels of at most 12 um, and a band of 45.1 um along
the south edge. A slice's abstract is 259.5 x 191.2 um, 259.6 um on the
placement grid. The die must then be at least

- 2 x 2.6 + 3 x 259.6 + 2 x 11.7 = 807.4 um wide (two edge margins, three
  columns and two channels), and
- 45.1 + 3 x 191.2 + 2 x 11.9 + 2.2 = 644.5 um tall (the band, three rows,
  two channels and the north margin).

At 1.25:1 the width decides, so the die is 807.4 x 645.9 um, or
0.522 mm\ :sup:`2` (run record pnr-top-05, ``reports/floorplan.txt``).

Timing budget of the recurrence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - ps at SS
   * - Macro access, 218 ps with the 10% derate of a typical-only view
     - 240
   * - Eight masked shift-OR steps of about 36 ps
     - 288
   * - Three crossings of a macro pair, about 25 ps each
     - 75
   * - Clear and lane masks
     - 30
   * - Flop setup
     - 20
   * - 5% derate on the cells and wires above
     - 20
   * - Setup uncertainty (3% of 941 ps)
     - 28
   * - Total
     - about 700

``R`` sits beside lane 7, so its return to lane 0 (about 190 um) is on
``R``'s own launch and not on the macro path. The reject path follows the
same steps with an OR tree over the match bits, and is the next longest
path. The halves' flag flops take a count of 128 bits at the end of the
same steps, but stay beside their lane. After first closure the
setup slack must stay above 5% of the period (47 ps) on wire-dominated
paths, because the ECO raises wire capacitance by 12%.

Top-to-slice paths
~~~~~~~~~~~~~~~~~~

A path between the top and a slice has one cycle from flop to flop. The
slice takes at most 150 ps between a pin and its flop, so the top has
941 - 28.3 - 150 = 762.7 ps for its flop, its wire and its repeaters. The
longest wires run about 700 um from the middle of the band to the northwest
slice, and about 870 um from the register port at the west end of the band
to the east slices.

Static IR drop
~~~~~~~~~~~~~~

The limit of 3% on each rail is shared out as 1% inside a slice and 2% from
the top's supply points to the slice pins, because the drops of the two
levels add. Each macro is taken as 3.5 mW.

Scan chains
~~~~~~~~~~~

A slice has 4,364 flops at ``PATTERN_BITS`` = 192 (run record
pnr-slice-04), so its eight chains hold 545 or 546 flops, within the limit of
600. At 256 the same RTL would need about 5,300, which would call for nine
chains. The top has 3,255 ``clk_core`` flops in
seven chains of at most 465 and 98 ``clk_axi`` flops in one chain.
