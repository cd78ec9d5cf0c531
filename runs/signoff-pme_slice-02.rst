signoff-pme_slice-02: second whole sign-off of the slice
========================================================

``signoff run signoff/pme_slice.toml -j 6 --record`` on a clean checkout of
commit e6cb3f5, with that commit's layout (``make handoff-slice``, run
record pnr-slice-04 before its last constraint change). It started at
06:54 UTC and took 53 minutes. The figures went to runs/signoff.csv.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, crossings, equiv, macros,
         lvs, parasitics, corners, exceptions, clocks, constrained, sdc, rtl,
         routing, coverage, power, bench, ir, gatesim, drc
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row pme_slice:electrical: remove the row
   OPEN  slack        34 of 36 items passed
         fail setup/func/SS: -0.033064 ns, g_lane[0].u_table.u_low.u_macro/rd_out[47] to
              u_match.reject; 78 of 10965 endpoints miss, by 0.4102 ns in all
         fail hold/shift/FF: -0.005596 ns, cfg_wdata[62] to cfg_wdata_in[62]; 204 of 10965
              endpoints miss, by 0.4614 ns in all
   OPEN  mutants      1 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL pme_slice (not signed off): 24 passed; failed: electrical; open: mutants, slack

   drop/VDD 0.62357 % (at most 1), 4.36 mV at clkbuf_leaf_72_clk_core (18.414, 190.89)
   drop/VSS 0.60371 % (at most 1), 4.23 mV
   figures: synth_cells=28618 die_area_um2=49611 cell_area_um2=5218.3 power_mw=111.35
            setup_slack_ns=-0.033064 hold_slack_ns=-0.005596

Against the first whole run (signoff-pme_slice, commit 9dfc8ee), setup went
from -156.4 ps on 352 ends to -33.1 ps on 78, the slew limit now holds at
every corner, and functional hold at FF meets. The electrical failure is the
pending row alone, which had nothing left to cover; the row is gone.

The shift-mode hold misses were on the inputs, whose minimum delay was 0 in
that mode while the layout had been built for 20 ps in the functional mode.
Commit 95e08cb gives every input but the scan enable 20 ps in both modes;
a partial run on that commit's layout reads the new figures
(``--only slack,electrical,sdc``, below).

The surviving mutants sit in the encoder's three-or-more tree
(pme_slice_encoder.sv:32 and :37), the lane counts' pair trees
(pme_slice_vector_count.sv:27) and one match bit (pme_slice_compute.sv:85).

Partial run on the later layout
-------------------------------

``signoff run signoff/pme_slice.toml --only slack,electrical,sdc`` on the
layout of commit 95e08cb (pnr-slice-04, inputs at 20 ps minimum in both
modes):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst cross_383_3_buffer/A 0.4477 ns (at most 0.32)
         fail slew/func/TT: 5 pins over; fail slew/func/FF: 5 pins over (and the same in shift)
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.020689 ns, u_config.boundary[142] to u_match.flag_multi[15];
              73 of 10965 endpoints miss, by 0.3529 ns in all

Hold now meets in both modes at every corner. The slew misses sit on a net
of the masks, whose kept nets the routed repair did not open for its slew
repair, and on cells that the threshold swap slowed after that repair.
