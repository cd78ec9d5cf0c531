Design review
=============

The implementation plan of Tiznit-PME was reviewed before any design work by
reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported only faults that they
could show. Items DR-1 to DR-10 come from that review. Items DR-11 to DR-17
were found while the specification was written, against the same plan, and
got the same treatment.

Each item names the bench run (``+test=NAME``) or the flow run (``runs/``)
that covers it. A run named here is part of the testbench or the flow as
committed; its result is in the README's targets table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Slice 0 holds "AA", "AAAA" and "AAAAAAAA" case-folded, or 40
       patterns ending in "a", and a long run of "a" arrives. One beat puts
       24 to 320 matches in ``M``, the FIFO fills, and a merge that waits
       for every slice to finish the beat never emits anything.
     - high
     - The merge sends the smallest head once every slice whose queue is
       empty has reported progress past it. A slice's own head never waits
       for its own progress.
     - ``+test=dr1_match_burst,dr4_back_to_back``
   * - DR-2
     - Beat 10 ends packet P with matches at lanes 2 and 6 in slice 0, and
       beat 11 has none. A progress report of "last beat whose matches are
       all in the FIFO" lets slice 1's lane-7 match and P's end record out
       before lane 6.
     - high
     - Progress is a position (beat and lane) that counts ``M``, the
       encoder and the path to the top, registered with the match output.
     - ``+test=registers,packets,dr5_partial_beat,dr2_progress_order``,
       with the output-order assertions of every run
   * - DR-3
     - ``out_ready`` is low for 1,000 cycles while match-free 64-byte
       packets arrive. No FIFO fills, so ``in_ready`` never falls, and 125
       end records have nowhere to go. In one long packet with a held match
       the beat number wraps and the merge misorders.
     - high
     - An open-packet table of eight entries stops the broadcast when full,
       and the broadcast also stops when the newest beat is 496 beats ahead
       of the frontier.
     - ``+test=dr3_output_stall``
   * - DR-4
     - Two consecutive beats match. Holding ``R`` needs lane 7's result,
       the report mask and an OR over 2,048 bits before the enables of
       ``R`` and 16 macro address multiplexers: about 925 to 975 ps
       against 941 ps.
     - high
     - ``R`` advances every cycle beside ``R_prev``. A beat whose matches
       find ``M`` busy is rejected by a register one cycle later, ``R`` is
       restored and the beat is read again from a two-entry replay buffer.
     - ``+test=dr1_match_burst,dr4_back_to_back``, ``+test=table_update``,
       and placed timing of the slice in ``runs/``
   * - DR-5
     - An 11-byte packet ends in "CMD" and "cmd" is a pattern. Lanes 3 to 7
       of the second beat are invalid and pass the state through, so they
       report the match five more times.
     - medium
     - Each match bit is gated by its lane-valid bit.
     - ``+test=registers,packets,dr5_partial_beat,dr2_progress_order``
   * - DR-6
     - ``rst_core_n`` falls one core cycle before an AXI edge. A registered
       AXI ready completes a mask write that the reset then loses, while
       OKAY is returned. A reset of one core cycle can be missed by the AXI
       side.
     - medium
     - A response follows only after the core has acted. A transfer that
       meets a core reset completes with SLVERR. ``rst_core_n`` must stay
       low for at least two ``clk_axi`` cycles.
     - ``+test=dr6_reset_access`` (a core reset first sampled at the
       ``clk_axi`` edge of a ``WRITE_ENTRY`` handshake: SLVERR, and the
       entry keeps its old value)
   * - DR-7
     - After a core reset alone, tables survive and masks are cleared, and
       ``in_ready`` rises at once. Every packet then passes with no match.
     - medium
     - Scanning stays off until software sets ``SCAN_ENABLE``, and the
       sticky ``STATUS.CORE_RESET`` records the reset.
     - ``+test=dr7_core_reset``
   * - DR-8
     - With ``R`` beside lane 0, each bit returns about 190 um on the SRAM
       path, and the budget left out the 10% derate of the macro's
       typical-only view: about 745 ps against the planned 700 ps.
     - medium
     - ``R`` beside lane 7, so the return is on ``R``'s own launch; the
       budget counts the crossings and the derate.
     - Placed timing of the slice at SS in ``runs/``
   * - DR-9
     - 512 mask nets running east-west through the 22 um band take about
       64% of its M6 tracks.
     - medium
     - Mask wires over the macros' write-data region and down the
       channels, or a copy beside each channel pair.
     - Global route of the slice with no overflow, in ``runs/``
   * - DR-10
     - The northwest slice's pins are about 700 um from the middle of the
       band, and the AXI registers about 870 um from the east slices.
     - low
     - The plan states these lengths; repeaters stand in the band and the
       channels.
     - Placed timing of the top with these paths, in ``runs/``
   * - DR-11
     - With ``M`` busy whenever it holds a bit, a match in beat 11 after a
       single match in beat 10 is rejected, because beat 10's bit is still
       in ``M`` during cycle 11. At one match in 512 bytes, placed at
       random, about one cycle in 2,000 is lost, against the throughput
       budget of one in 5,000.
     - high
     - ``M`` is free when it holds at most one bit and the FIFO has room
       for it, from the flags ``m_any`` and ``m_multi``, which are folded
       from registered flags of each half lane.
     - ``+test=workload`` (``FIGURE payload_gbps``)
   * - DR-12
     - Byte offsets formed from beat numbers modulo 1024 repeat every
       8 KiB, so in a 16 KiB packet a match at offset 9,000 reports 808.
     - high
     - The merge keeps a saturating count of beats since the start of the
       oldest open packet, advanced with the frontier.
     - ``+test=dr3_output_stall`` (matches at offsets 8,245 and 8,700 of an
       8,800-byte packet, across a beat-number wrap)
   * - DR-13
     - With the output stalled, end records wait but are no slice's
       position. A stop rule measured over the slices alone lets eight
       open packets of 1,504 bytes (1,504 beats) wrap the beat numbers
       past an unsent end record.
     - medium
     - The frontier includes the oldest unsent end record.
     - ``+test=dr3_output_stall``
   * - DR-14
     - ``M`` holds 2,048 bits in each slice, so a slice has about 4,300
       flops, and the plan's chains of 600 flops need more than the few
       scan ports it implies.
     - low
     - Eight chains in each slice and eight at the top: 72 scan ports.
     - The floorplan check's chain lengths and the scan shift of every
       chain (run record pnr-slice-01, own checks)
   * - DR-15
     - ``clk_axi`` is half ``clk_core``, so a core flop sees an AXI request
       level for two core cycles and would carry out a command twice.
     - medium
     - The core acts on a request only while its done level is low, and
       the AXI side raises a new request only while done is low.
     - ``+test=registers,packets,dr5_partial_beat,dr2_progress_order``
       (a write and a read at the same edge, commands back to back)
   * - DR-16
     - A table write that has reached its slice when a core reset arrives
       cannot be undone, because the tables survive the reset, so "SLVERR
       and no effect" cannot hold for it.
     - medium
     - An access whose completion the AXI side saw first completes with
       OKAY. Any other completes with SLVERR, and the interface states that
       a ``WRITE_ENTRY`` among them may or may not have written its entry,
       so software writes it again.
     - ``+test=dr6_reset_access``
   * - DR-17
     - The plan's safe change of a pattern clears its report bits first. A
       packet whose prefix of the pattern matched under the old entries
       keeps that state in ``R`` through the change, so after ``E`` is set
       again a last byte that matches the new entry reports a match that
       neither the old nor the new pattern has.
     - medium
     - The interface states that a change is not fenced against packets in
       flight, which packets are scanned with the new entries alone, and
       that ``E`` is set again only after such a packet has come out.
     - ``+test=table_update``

Second review
-------------

Items DR-18 to DR-20 come from a second reading of the plan and the
requirements against the same rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - An AXI reset alone lands while the core carries out a table read
       of entry A. The plan clears only the AXI side, so the core still
       answers later, and a read of entry B issued in the first cycle after
       the reset takes A's answer. A write would get OKAY before it has
       happened.
     - high
     - Already handled by the design. The AXI side raises a ready only
       while the core is idle and its done is low, the core raises done
       only while the request is held, and the request falls with the AXI
       reset. The abandoned access runs to its end and its answer is
       dropped. The interface states this and that an abandoned write whose
       address and data were accepted takes effect.
     - ``+test=axi_reset`` (reset of one ``clk_axi`` cycle at each cycle
       of a table read and a table write in flight, then an ID read, a
       read of entry B and a write in the first cycle after it)
   * - DR-19
     - A core reset lands after a table write has reached the macros and
       before its answer. The tables survive the reset, so the entry holds
       the new value while the access returns SLVERR, and software that
       trusts SLVERR keeps a stale copy. A reset during ``CLEAR_TABLES``
       leaves the tables partly cleared in the same way.
     - medium
     - Extends DR-16. The interface states that after SLVERR on
       ``WRITE_ENTRY`` each addressed entry may hold its old or its new
       value, slice by slice, and that such entries and an interrupted
       clear are written again before ``SCAN_ENABLE`` is set.
     - ``+test=dr6_reset_access`` (core reset at each cycle between the
       write's handshake and its answer, and at the handshake's own edge.
       Each write reports its outcome. The entry must keep its old value
       after a reset at the handshake, and the run fails unless SLVERR is
       seen with both the old and the new value. The entries are then
       rewritten and scanned)
   * - DR-20
     - ``clk_core`` and ``clk_axi`` enter at two ports, and block timing
       takes their edges as aligned there. Two chip branches of 200 ps
       with 5% variation can differ by 20 ps, more than the 8 ps hold
       uncertainty, so a crossing path that closes at zero hold slack fails
       on the chip, and the block's timing model hides the path.
     - medium
     - The interface gives the chip a skew limit of 25 ps between the two
       clock ports, variation included, and the constraints add 25 ps to
       the setup and hold uncertainty of every path between the domains
       in both modes.
     - Top-level sign-off timing in both modes (``runs/signoff-pme_top-02``: hold met at every corner)

Noted without a fault
---------------------

The throughput goal leaves 0.02% at 941 ps (68.01 against 68.0 Gb/s), so
the figure counts only the scanning window, and the design must not stall
under the workload.
