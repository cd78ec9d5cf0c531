Sign-off of the slice
=====================

The first whole run on the routed slice was ``signoff run
signoff/pme_slice.toml -j 8 --out build/signoff/pme_slice`` on the layout of
pnr-slice-03 (``build/pme_slice/final/pme_slice.def`` and ``.gds``), before
the pending list was brought up to date. Every check but ``mutants``,
``slack`` and ``electrical`` passed its items. The other failures were rows of
the old pending list under which nothing failed any more; those rows are
gone. The run took 68 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL pme_slice (not signed off): 6 passed; failed: mutants, equiv, rtl,
   structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
   lvs, corners, parasitics, clocks, sdc, constrained, exceptions; open: slack,
   electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

With the pending list of this change, ``mutants``, ``slack``, ``electrical``
and ``record`` remain open and the rest pass.

Function
--------

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
         note: tested through a level above, as pme_tb.dut.u_slice0 ... and 3 more
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  mutants      0 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
         fail control: 55 % (at least 70), 11 of 20 caught
         note: survivor 18 (all): rtl/pme_slice_vector_count.sv:27:
               u_compute.g_step[4].u_count.pair[84] stuck at 0

Logic
-----

.. code-block:: text

   PASS  size         2 of 2 items passed
   equiv, rtl, structure, crossings: every item passed but the stale pending row
         note: compared only with scan_en = 0

Layout and decks
----------------

.. code-block:: text

   placement, macros, grid, routing, antenna, power, ir, drc, lvs: every item
   passed but the stale pending row
         VDD: Percentage drop : 0.47 %      VSS: Percentage drop : 0.49 %
         note: the deck ran on 104 of the die's 520 windows; --seed draws others
         note: 48057 markers lie in 10 rules that stock blocks break too, and are not judged
         note: the kit has no antenna rules
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
               cells' pins, and no device was extracted

Timing
------

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.15641 ns (at least 0), cfg_take$_DFF_P_/QN to
              u_config.read_data[29]$_DFFE_PP_/D; 352 of 10323 endpoints miss, by 7.646 ns in all
         fail hold/func/FF: -0.007867 ns (at least 0), u_config.report_mask[175]$_SDFF_PP0_/QN
              to u_config.boundary[179]$_SDFF_PP0_/SI; 22 of 10323 endpoints miss
         fail hold/shift/FF: the same 22 endpoints
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 41 pins over; worst rebuffer21493/A 0.42 ns (at most 0.32)
         fail slew/func/TT: 6 pins over; fail slew/func/FF: 4 pins over (shift alike)
   corners, parasitics, clocks, sdc, constrained, exceptions: every item passed
   but the stale pending row

Figures
-------

.. code-block:: text

   power_mw 111.09 (macro_power_mw 103.81, leakage_power_mw 2.32)
   ir_drop_pct 0.49
   clock_latency_ns 0.272   clock_skew_ns 0.117   port_skew_ns 0.015   clock_slew_ps 36.5
   placed_cells 38821   cell_area_um2 4869.2   utilisation_pct 56.5
   wire_length_um 895963   router_violations 0

Recorded run
------------

A second whole run on the same layout, ``signoff run signoff/pme_slice.toml
-j 6 --record --out build/signoff/pme_slice_record``, wrote the slice's
figures to ``runs/signoff.csv`` (setup -0.156 ns, hold -0.008 ns, 111.1 mW,
26,116 synthesized cells, die 49,033 um2). It gave the same results: 24
checks pass, ``mutants`` (22 of 30, 11 of 20), ``slack`` and ``electrical``
stay open, and ``record`` failed only on its pending row, which is now gone.
