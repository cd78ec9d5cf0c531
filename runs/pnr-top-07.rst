pnr-top-07: the slice's timing views written by OpenSTA
========================================================

The top of pnr-top-06 met hold by the slice's timing views, but the
project's flat check, which times every slice through its own netlist,
tree and parasitics, found two ends into ``u_slice0`` 24.7 ps short at FF.
A flat timing of the scan inputs in the shift mode (the top's sign-off
reference register, FF) found the chain heads of the west slices up to
36.7 ps short::

   scan_in[42] -> u_slice5/beat_q[66]/SI   -36.65 ps
     two feedthrough repeaters and one hold buffer at the top, the slice's
     input buffer and two hold buffers; the slice's register is clocked
     90 ps after the reference register

Diagnosis
---------

The router's ``write_timing_model`` writes setup and hold arcs at the
slice's pins that do not follow the slice's own clock tree. On the routed
slice of pnr-slice-05 (slow view, smallest input slew), against OpenSTA's
model of the same DEF and SPEF:

.. code-block:: text

   pin            arc     router    OpenSTA
   scan_in[5]     setup    -47.2     -143.6 ps
   scan_in[5]     hold      93.0      170.4 ps
   cfg_valid      setup    -71.0     -158.0 ps
   cfg_valid      hold     119.6      188.6 ps
   clk_core       max clock tree path 245.1    346.0 ps

The slice's own timing of ``scan_in[5]`` asks for 239 ps of hold and lets
the data arrive up to about 156 ps after the clock at the pin, so the
router's view is about 100 ps pessimistic for setup and up to 134 ps
optimistic for hold. This was also why the scan inputs missed setup in
pnr-top-05.

Change
------

``views-slice`` writes the abstract with the router and each corner's
timing view with OpenSTA (``flow/slice/views_timing.tcl``), from the routed
DEF and the final SPEF, one session for each corner. The top was laid out
again from its floorplan on these views (``make final-top`` with the same
commit's scripts otherwise).

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ps
     - Hold, ps
     - Notes
   * - Placement
     - +72.5
     - +21.9 (ideal clocks)
     -
   * - Clock trees, repaired
     - +13.3
     - +10.0
     - the top's registers 112 ps later at SS, against the views' longer insertion
   * - Global route
     - -56.3
     - -65.0
     - before the routed repair
   * - Routed, repaired, extracted
     - +4.8
     - +5.4
     - 25,210 cells, 17.7% SLVT

Flat checks on this layout with the slice of pnr-slice-05:

.. code-block:: text

   func  slow  setup  -3.3 ps   inside u_slice4, as before
   func  fast  hold   -2.0 ps   u_merge.capture_beat[1], the top's own (was -24.7 into u_slice0)
   shift fast  hold   -2.0 ps   the same
   scan inputs, shift, fast, hold  +25.6 ps at the top's registers, +48.5 ps at the slices' chain heads (was -36.7)

A partial sign-off run on this layout (``--only slack,electrical``, with a
copy of the configuration that names this layout and these views):

.. code-block:: text

   slack       28 of 30 items passed; setup +20.1 ps
               fail hold/func/FF: -0.007356 ns, u_axi_slave.request_wdata[14] to
                    u_registers.staging[78]; 85 of 9663 endpoints miss, by 0.3437 ns in all
               (the same in the shift mode)
   electrical  7 of 13 items passed; port buffers pass
               fail slew/func/SS: 6 pins over; worst max_length10939/A 0.3563 ns

The hold misses are on paths from ``clk_axi`` into ``clk_core``, which carry
33 ps of hold uncertainty, and the flow's own extraction read them as met
(+5.4 ps worst). Timing the layout in OpenSTA on a SPEF extracted with the
kit's resistance per via cut, as in pnr-top-06, gave the same -7.4 ps, the
same 85 ends and the same six slew pins before the run reported.

Not done
--------

This layout has had no whole sign-off; the top's whole run
(signoff-pme_top-03) judged pnr-top-06. After that run the constraints
narrowed the scan inputs' exception to the slices' 64 inputs and the grid
widened the rail stack's via pitch, so the top that the flow now builds has
not been laid out. The hold misses above and the slew
at the far ends of the broadcast nets remain: the flow's repairs read the
router's own extraction, which sees neither. The flat setup miss inside
``u_slice4`` belongs to the slice (pme_slice:slack).
