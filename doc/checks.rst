Own checks
==========

The sign-off command leaves a few targets of Tiznit-PME unmeasured: the
scan chains as shifted, the SLVT share at each level, the cells that the
kit update bans, and timing across the hierarchy with every slice in place.
Short scripts in ``flow/checks/`` measure them. Each prints its figures as
it runs and exits non-zero on a miss. A missing file, a missing report line
or a figure that can't be read is a miss too, never a pass. Logs go to
``build/checks/logs/``.

Running the checks
------------------

You run every check from the root of the repository. ``CHECK_STAGE`` picks
the netlists. It is ``placed`` until the final views exist, and ``final``
after routing.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
   * - ``scan-shift-slice``, ``scan-shift-top``
     - A shift through every chain
     - Every chain returns the pattern, and the chains hold every scan flop
   * - ``vt-share-slice``, ``vt-share-top``
     - SLVT share of the level's own cells, banned cells
     - 32%, and no banned cell once ``VT_ECO=1``
   * - ``flat-timing``
     - Setup and hold of the top with its eight slices
     - No negative slack, in both modes at SS and FF
   * - ``own-checks``
     - All of the above
     -
   * - ``own-checks-selftest``
     - Each check on a bad input
     - Each check fails with its expected message
   * - ``own-checks-eco``
     - All of the above on the ECO'd layouts, with the derived kit and its
       list of 54 banned cells, into ``build/eco/checks/``
     - As above, with ``VT_ECO=1``
   * - ``handoff-selftest``
     - The hand-off manifest on a folder with a missing and an empty file
     - The manifest refuses the folder and names both files
   * - ``bench-fault-selftest``
     - The testbench's core reset run on three copies of the RTL, each
       with one gearbox error pulse that keeps its value through a core
       reset (``tests/cases/gearbox_error_*_no_reset.patch``)
     - Each run ends in ``BENCH FAIL`` and names its counter
       (``ERR_SOP``, ``ERR_KEEP`` or ``ERR_EMPTY``)

.. list-table::
   :header-rows: 1

   * - ``CHECK_STAGE``
     - Slice netlist
     - Top netlist
     - Parasitics
   * - ``placed``
     - ``build/pme_slice/place.v``
     - ``build/pme_top/place.v``
     - Estimated from placement
   * - ``final``
     - ``build/pme_slice/final/pme_slice.v``
     - ``build/pme_top/final/pme_top.v``
     - ``build/LEVEL/final/LEVEL.spef``, one for both corners, since the
       kit has one set of extraction rules

The paths can be set on the command line (``CHECK_SLICE_NETLIST``,
``CHECK_TOP_NETLIST``, ``CHECK_SLICE_SPEF``, ``CHECK_TOP_SPEF``), where
``CORNER`` in a SPEF path stands for ``slow`` or ``fast``. The checks use at
most four threads. Run them one at a time.

Scan shift
----------

The scan-shift check simulates the netlist with scan_en held high and the
same 10 ns clock on both clock ports, so every clock gate passes the clock.
The cell models are written from the kit's Liberty for exactly the cells
that the netlist uses, because the kit ships Verilog for RVT cells only.
Flops start unknown and the functional inputs float. At the top the slice
netlist stands in for each of the eight slices, so chain ``8s+c`` runs
through slice ``s``.

Each chain gets its own random bit stream for 664 cycles. A chain passes
when its output follows its input after some delay of at most 600 cycles,
which is its length in flops, over a window of at least 64 known bits. Every
scan flop inverts, so a chain of odd length must return the complement and
a chain of even length the pattern itself. The lengths of all chains must
add up to the scan flops in the netlist, counted once for each copy of a
slice. The log lists every chain with its length.

The self-test ``scan-shift-selftest`` ties the scan input of the first scan
flop in the slice netlist low (``tests/cases/scan_chain_cut.sed``). It
passes only when exactly one chain does not return the pattern.

SLVT share and banned cells
---------------------------

The vt-share check counts the standard cells of one level in a netlist or
DEF, leaving out taps, decaps, fillers, SRAM macros and the slices, so the
top counts only its own cells. The SLVT share must stay at or below 32%.

After the kit update, no netlist may hold a banned cell. These are every
SLVT cell of the kit's sequential library (flops, latches and clock gates)
and the smallest XOR2 and XNOR2 of each threshold. The list is read from
the installed Liberty. The count is printed at every run, and with
``VT_ECO=1`` a banned cell fails the check.

The self-test ``vt-share-selftest`` reads ``tests/cases/vt_share_bad.v``,
ten cells of which four are SLVT and two are banned. It passes only when
the check fails on the share (40.0%) and on the two banned cells.

Flat timing
-----------

The flat-timing check links the top's netlist over the slice netlist, reads
the top's parasitics and then the slice's for each of ``u_slice0`` to
``u_slice7`` under its own path. It times the top's ``func`` and ``shift``
constraints at SS (``slow``) and FF (``fast``), each in a session of its own
with one corner loaded, because several corners in one session mix clock
latencies. The SRAM macros are derated by 10% as in the slice's own
constraints, since they have only a typical view. With extracted
parasitics the clocks are propagated.

Each session times register-to-register paths, and the shift session also
the paths from ``scan_en`` and ``scan_in`` into the slices' scan flops and
clock gates, which the top's own sign-off sees only through the slices'
views. The port budgets count from the mean clock arrival at the
registers, which in the flat netlist takes in the slices' registers and
moves by about 60 ps, so the other port paths are left to the top's own
sign-off, where that mean is the top's. The shift session prints the worst
setup and hold from ``scan_en`` and from ``scan_in``. Each session
prints WNS and TNS for setup and hold, and fails on any negative slack. It
also counts the drivers whose nets have no parasitics. An output that drives
no load has no wire to extract and is counted apart. With extracted SPEF the
count of the others must be zero, because any other value means that a SPEF
does not belong to its netlist, and a line of the annotation report that is
not a pin fails the session. The worst endpoints and the
worst path of each side go to ``build/checks/flat/reports/``.

The parasitics are the router's own. Sign-off's extraction puts the
coupling of a long straight wire at one end and reads the top's longest
nets slower (runs/eco-top-01), so the flat figures are optimistic on them.
On pnr-top-14 flat timing reads hold +2.5 ps at FF on a path from a slice
into the merge where the top alone reads +0.7 ps on the same extraction
(runs/pnr-top-14).

A run without extracted SPEF never passes. At ``CHECK_STAGE=placed`` the
check first estimates each level's parasitics from its placed DEF
(``flat-parasitics``) and writes the netlist from the same DEF, so that the
two match even while the layout is being rebuilt. It reports slack on
them, states that it ran without extracted SPEF and fails. A missing SPEF
fails the same way at any stage. To see the slack alone during development,
add ``FLAT_TIMING_DEV=1``. The status then follows slack only, and the last
line of the log says that the run is a development run. Clocks are ideal on
placed netlists, so hold figures there mean little.

The self-test ``flat-timing-selftest`` cuts the ``clk_core`` period in half
in a copy of the functional constraints
(``tests/cases/pme_top_half_period.sed``) and times it at SS. It passes only
when setup fails with a WNS below -300 ps. It then moves the scan ports'
input delay to 9.9 ns in a copy of the shift constraints
(``tests/cases/pme_top_shift_scan_late.sed``) and passes only when setup
fails from ``scan_en``, as it did at -2,415.8 ps on pnr-top-12 (own check
2026-12-22T04:53Z).

The self-test ``bench-fault-selftest`` patches a copy of the RTL under
``build/bench_fault/``, builds the bench on it with Verilator without
optimization, and runs ``+test=dr7_core_reset,reset_error_pulse``. A build
failure, a time-out or ``BENCH PASS`` fails it. On 24 December 2026 each of
the three faults ended in ``BENCH FAIL`` at the first reset offset of the
sweep, in about five minutes a fault with four jobs. ``make signoff`` runs
it with the other self-tests, and CI does not.

Recording the figures
---------------------

``make own-checks-record`` appends the figures from the last logs of the
checks to ``runs/own_checks.csv``. Rows are never rewritten. Each row holds
the figure, its value and limit, the level, the time of recording in UTC
as the run, and the files that were checked. Self-test logs are not
recorded.

Continuous integration
----------------------

The test command is ``make ci``, which runs ``tests/ci.sh`` from the root
of the repository. On a clean checkout ``.ci/run`` first installs what the
machine image lacks and then calls it. The script runs twelve steps. After the
tool check they go in three lanes side by side. Within a lane each step
starts when the one before it has ended, and the four steps that read the
placed slice start together. Each step writes its log to
``build/ci/STEP.log`` and prints a line when it starts and when it passes
or fails. A step that fails, crashes or can't run counts as failed, and so
does a step whose input step failed, which is then not started. The run
ends with the failed steps and the count of passed and failed steps, and
exits non-zero when any step failed. An interrupt stops every lane.

The function checks take longer than all other steps together. The
sign-off command builds the bench three times for them, and the mutant
build alone converts the RTL on one core for about six minutes before it
compiles for five or six more. They start first, on ``CI_JOBS`` cores (12
unless you set it). The other steps take four threads or fewer each, run
at a lower priority and, but for the slice's proof, end within the first
five minutes, so the run stays near the machine's 15 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Runs
     - Starts after
     - Threads
     - Trial 1 (s)
     - Trial 2 (s)
     - Trial 3 (s)
   * - ``tools``
     - Check that every installed tool is on the path
     -
     - 1
     - 0
     - 1
     - 0
   * - ``function``
     - Sign-off's lock, design, bench, coverage and mutant checks
     - ``tools``
     - ``CI_JOBS``
     - 1460
     - 1470
     - 1231
   * - ``model``
     - Reference model against a plain search
     - ``tools``
     - 1
     - 37
     - 33
     - 19
   * - ``xprop``
     - Four-state reset check and its self-test
     - ``model``
     - 3
     - 4
     - 5
     - 3
   * - ``proofs``
     - Proof of the top's surviving mutant, and the self-tests of the proof
       and the kit update
     - ``xprop``
     - 1
     - not run
     - not run
     - not run
   * - ``early-top``
     - Synthesis of the top, then its early sign-off
     - ``proofs``
     - 4, then 3
     - 86
     - 203
     - 110
   * - ``proofs-slice``
     - Proof of the slice's surviving mutant, and the self-test of the proof
     - ``early-top``
     - 3
     - not run
     - not run
     - not run
   * - ``place-slice``
     - Slice through global placement, with its own checks
     - ``tools``
     - 4, then 6
     - 70
     - 152
     - 63
   * - ``equivalence-slice``
     - Placed slice netlist against the RTL
     - ``place-slice``
     - 4
     - 21
     - 48
     - 22
   * - ``floorplan-slice``
     - Floorplan and scan targets, and the check's self-test
     - ``place-slice``
     - 1
     - 17
     - 36
     - 16
   * - ``scan-slice``
     - Scan shift through every chain, and the check's self-test
     - ``place-slice``
     - 4
     - 10
     - 19
     - 10
   * - ``early-slice``
     - Early sign-off of the placed slice
     - ``place-slice``
     - 3
     - 141
     - 255
     - 190
   * - Whole run
     -
     -
     -
     - 1848
     - 1471
     - 1231

Every trial ran ``.ci/run`` in a clean clone of commit bdeb201 on 21
December 2026 (UTC), while other work shared the machine. Trial 1 ran the
earlier script, which took the steps one after another, with
``CI_JOBS=8``. Trial 2 ran this script with ``CI_JOBS=8``, before the side
steps took the lower priority, and trial 3 ran it as it stands, with its
defaults. The mean one-minute load over the three runs was 13.1, 11.5
and 8.3, of which the trials themselves used 3.7, 4.5 and 5.3 cores on
average. Trial 3 met less outside work than the other two, so it doesn't
show how much of its gain came from the 12 cores and the lower priority.
Several side steps took longer in trials 2 and 3 than in trial 1, because
they ran beside the function checks, but none of them was on the critical
path, which is the mutant build and runs in the function checks. The
``proofs`` step came after these trials. A fourth trial, of commit 8274d01
with all eleven steps and the defaults, passed every step in 1,429 s
(23:49), with the proofs step at 76 s and the function checks at 1,429 s,
while a layout run of the top shared the machine. A fifth, of commit
6eac639 on an otherwise idle machine, passed in 1,172 s (19:32). The
``proofs-slice`` step came after all five. Outside CI, with four jobs, its
proof took 343 s and its self-test 731 s (``tests/proofs/README.rst``). A
sixth trial, of commit f1511fe with all twelve steps and the defaults,
ran from 10:03 UTC on 23 December 2026 in a clean clone with an empty
HOME. For its first four minutes the last, single-threaded check of a
whole sign-off of the ECO'd top shared the machine; the rest ran alone. It passed every step in 1,719 s (28:39): the function checks
took 1,719 s, ``proofs-slice`` 1,103 s, ``proofs`` 55 s, ``early-top``
126 s, ``place-slice`` 76 s and ``early-slice`` 204 s. A seventh, of
commit e740916 (the bench with ``reset_error_pulse``), ran from 21:50 UTC
on 24 December 2026 in a clean clone with an empty HOME, beside a whole
sign-off of the ECO'd slice on four jobs. It passed every step in 984 s
(16:24): the function checks took 984 s, ``proofs-slice`` 758 s,
``proofs`` 34 s, ``early-top`` 75 s, ``place-slice`` 40 s and
``early-slice`` 139 s.
