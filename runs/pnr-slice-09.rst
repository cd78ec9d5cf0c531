pnr-slice-09: the slice on the bounded table grant
==================================================

The issue stage changed at commit 6d8b944: a table access may now take the
macros in the first cycle of a replay, so a slice whose match register
stays busy no longer holds a table read or write until the output moves
(the Tiznit-PME specification, section Issue, table read and replay). The
slice is therefore laid out again from synthesis, and the top and both ECOs
after it. The same pass leaves ``scan_en`` free in the shift mode and keeps
the scan ports' arcs in the slice's timing views (the Tiznit-PME
constraints, section Exceptions); neither touches the layout.

First layout
------------

``make handoff-slice`` with the new RTL and the flow of pnr-slice-08, 6
threads, took 6 minutes to the views. The router's final timing read +2.2
ps on ``beat_credit``, an output, and sign-off's slack check (``--only
slack,clocks,electrical,constrained``) read +11.8 ps on an input,
``beat_data[0]`` to ``beat_q[0]``, hold +9.8 ps::

    setup/func/SS  0.011824 ns, beat_data[0] to beat_q[0]$_DFF_P_/D
    output_setup/func/SS  0.049386 ns, u_queue.credit$_SDFF_PP0_/QN to beat_credit

The port budgets count from the register whose clock arrives nearest the
mean when the constraints are read. The repair and final stages read them
before any wires, and the register chosen then sat well away from the mean
that the extracted wires give, so the router judged the inputs about 9 ps
better and the outputs about 47 ps worse than sign-off did.

Change
------

Commit 457657f: every stage that times the built tree reads the constraints
again once the wires are estimated or extracted, and then the wires again,
since a load that the constraints set is timed wrongly until then (tree,
routed repair and final stages of both levels, and both ECO stages).

Result
------

``make handoff-slice`` again from the tree stage (whose result did not
change), 02:56 to 03:02 UTC on 22 December 2026, 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - Hold, ps
     - Notes
   * - Trees and repair
     - -3.8
     - -2.3
     - placement estimates
   * - Global route
     - -48.4
     - -14.6
     - the global routes' estimate, as before
   * - Routed, SLVT recovered at 50 ps
     - +2.2
     - +0.6
     - 18,701 SLVT cells back to 7,199
   * - Routed repair
     - +4.8
     - +7.9
     - 1 round, no pin over its slew limit
   * - Final, after the swaps and fill
     - +8.1
     - +6.6
     - 42,983 cells, SLVT 18.2%, worst on ``beat_credit``

Sign-off's slack and electrical checks on it (``--only slack,electrical``)
read setup +16.0 ps on ``cfg_wdata[8]`` to ``cfg_wdata_in[8]`` and hold +9.8
ps, where the router read +16.0 ps on the same input. The first closure
aims at +20 ps of setup at sign-off, which pnr-slice-08 met (+24.2 ps in
signoff-pme_slice-07) and this layout misses by 4.0 ps. The hold aim of +5
ps, which pnr-slice-08 missed, is met. The shift mode reads ``scan_en`` to
``u_match.flag_multi[3]/SE`` with 4.59 ns to spare at SS.

Trial not kept
--------------

Reading the constraints again on the global routes as well, before that
stage's repairs, cost the input paths more: sign-off read +13.8 ps of setup
(``cfg_wdata[248]``) and +3.9 ps of hold (``--only slack,electrical`` on a
copy of the build). It is not in the flow.

What is left
------------

The input paths carry one or two hold buffers each, put in at the tree
stage for the 40 ps earliest input. At FF, sign-off's extraction leaves
them 25 to 37 ps of hold (360 inputs, measured with the constraints read
on sign-off's SPEF), so about one buffer an input is more than the hold
check needs, and its 15 to 20 ps at SS is the shortfall against the +20 ps
aim. Taking such buffers out needs a routed edit that this pass did not
write. signoff/pending lists the miss.
