signoff-pme_top-10: whole sign-off of the top of pnr-top-13
============================================================

``signoff run signoff/pme_top.toml -j 10 --record`` at commit a6d64af, on
the top of pnr-top-13 with the slice of pnr-slice-09 and its new views. It
started at 00:48 UTC on 23 December 2026 and took 2 hours 53 minutes,
beside the top's ECO stage, the own checks and the views of both tops.

.. code-block:: text

   PASS  lock, rebuilt, size, design, equiv, structure, rtl, crossings,
         bench, coverage, gatesim, mutants, lvs, placement, electrical,
         parasitics, slack, corners, grid, exceptions, clocks, constrained,
         sdc, power, macros, drc, ir, routing, goals
   FAIL  levels   fail pme_slice: no run of its own has judged this GDS
   N/A   frozen, antenna, faults, record
   SIGNOFF FAIL pme_top (not signed off): 29 passed; failed: levels

   figures: setup_slack_ns=0.022201 hold_slack_ns=0.008758 power_mw=9.4998
            cell_area_um2=4041.3 timed_endpoints=22987 synth_cells=13064

The run does not sign the top off. The build cache had been lost, so
``make handoff-slice`` wrote the slice's GDS again from the unchanged
layout of pnr-slice-09, and the levels check finds no slice run that has
judged that file. signoff-pme_slice-08 judged the earlier copy. The slice
has no power of its own run to lend the top either, so this run's power
(9.5 mW, the top's own cells) and its IR drop (0.39% on VDD, 0.54% on VSS)
leave out the eight slices and are not the block's figures. The IR check's
pass stands for that lighter load only. The slice's whole run on the same
GDS is signoff-pme_slice-09.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
   * - Setup, ``func``, SS
     - +22.2 ps, ``u_registers.cfg_op[1]`` to ``u_slice6``
   * - Hold, ``func``, FF
     - +8.8 ps, ``u_registers.cfg_index[0]`` to ``u_registers.staging[6]``;
       the slice paths into the merge +8.9 and +9.6 ps
   * - Setup, ``shift``, SS
     - 3.45 ns, ``scan_en`` to ``u_slice6``, through the slice's view
   * - Slew
     - 313.9 ps at ``load_slew1902/A`` at SS, limit 320 ps
   * - DRC, LVS, routing
     - pass

Both first-closure aims of the top, +20 ps of setup and +5 ps of hold, are
met at sign-off's slack check. The hold at the slices' outputs is now read
on the fast view's earliest clock-to-output (runs/pnr-top-13).

The run's ``--record`` figures are not kept in ``runs/signoff.csv``, which
still holds those of signoff-pme_top-09, since its power leaves out the
slices.
