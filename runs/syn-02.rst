syn-02: synthesis at PATTERN_BITS = 192
========================================

After syn-01 the RTL and the documents moved to ``PATTERN_BITS`` = 192
(commit 2f5a36d), and both levels were synthesized again with
``make synth-slice synth-top`` and the settings of syn-01. The netlists have
the sha256 sums e49df9f154ab... (slice) and 2d67fb41a3da... (top).

.. list-table::
   :header-rows: 1

   * - Cells
     - Slice, syn-01 (256)
     - Slice, syn-02 (192)
     - Top, syn-02
   * - Flops
     - 4,491
     - 3,759
     - 3,353
   * - Clock gates
     - 27
     - 27
     - 13
   * - SRAM macros
     - 16
     - 16
     - 0
   * - Buffers
     - 8
     - 8
     - 8
   * - Inverters
     - 4,762
     - 4,352
     - 2,948
   * - All cells
     - 32,101
     - 25,603
     - 12,906
   * - SLVT share
     - 9.2%
     - 6.5%
     - 3.7%
   * - Estimated slack, ps
     - +10
     - +2
     - +3

The slice is now 7% above the planned 24,000 cells. Its count is 605 cells
above the syn-01 trial at 192, because the RTL changed in between. The
estimate of the slice has its worst path from ``u_issue.newer_beat[64]`` to
``u_match.held_multi``, and the top's runs inside the merge, from
``u_merge.queue_count[12]`` to ``u_merge.queue_lane[0]``. A plain timing
without wires and before repair gives -33.1 ps for the slice and -33.0 ps
for the top.

The equivalence check proved the slice netlist equal to its RTL with
``scan_en`` held at 0 and the SRAMs compared at their pins. The reference
now has no unknown value, so no x was taken as free. The early sign-off
runs of both levels passed on these netlists (lock, sdc, constrained,
exceptions). Hold, the top's own equivalence and every layout figure are
not checked yet.
