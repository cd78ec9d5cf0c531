pnr-top-10: the top on pnr-slice-08, with derated slice views and a 25 ps setup aim
====================================================================================

The slice changed (pnr-slice-08), and so did its timing views, which now
carry the 5% derate inside the slice on every input's setup and hold arcs
(the Tiznit-PME constraints, section Slice ports). The repairs of
pnr-top-09 had kept 20 ps more setup and 15 ps more hold at the slices'
clock pins for that derate; with the views carrying it, those margins are
gone. In their place every repair of the top aims at 25 ps of setup: the
placement and tree repairs (``-setup_margin``), the router's routed repair,
and the final stage's swap of LVT data cells to SLVT. The final stage no
longer reads the constraints again after extraction, so it keeps the
reference register that it chose before the parasitics, as sign-off does.
The scan ports' idle buffers and tie are removed, and the 14 full adders
whose carry synthesis left unread are rebuilt as an XOR2 and an XNOR2.

``make handoff-top picture-routed-top`` from the floorplan at commit
346dd2f, 8 threads, beside the slice's whole sign-off: 62 minutes, 42 of
them in detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ps
     - Hold, ps
     - Cells
     - Notes
   * - Trees and repair
     - +3.8
     - +10.0
     - 24,534
     - worst a ``clk_axi`` to ``clk_core`` crossing with seven hold buffers
   * - Global route
     - -98.9 (240 ends)
     - -56.2
     - 24,534
     - the global routes' estimate, as before
   * - Routed repair
     - +14.7
     - +15.4
     - not counted
     - the router's own routed repair, 2 rounds; it ran out of its 900 s
       routing time with 100 pins at or over their limits
   * - Final, after fill, extracted
     - +14.9
     - +15.4
     - 25,636
     - 3,759.4 um2, SLVT 18.4%; no cell swapped, none under 25 ps was LVT

Flat timing of this top with eight copies of pnr-slice-08 (``make
flat-timing CHECK_STAGE=final``, runs/own_checks.csv, run
2026-12-21T10:17Z): setup +25.8 ps at SS (``u_merge.queue_count[21]`` to
``u_merge.queue_bit[119]``), hold +7.0 ps at SS and +7.6 ps at FF, the
shift mode met by 8.8 ns. Every chain of the top shifts its pattern
(``make scan-shift-top``), and the netlist holds no cell that the kit
update bans (vt-share: SLVT 18.4%, 0 banned). The cell census counts
4,083 hold buffers at the top, against 4,821 on pnr-top-09. Of the 28
gates that the floorplan made from 14 adders, 24 still stand under their
names; the other four do not.

The final stage's own electrical report lists 7 pins over the slew limit
of 320 ps at SS, up to 366.9 ps on ``u_registers.rdata_capture[131]/D``,
on the slices' read-back nets into the top's registers. The routed repair
stopped on its time limit before it reached them (pnr-top-09's layout 2
had none over 313.7 ps). Three full adders whose carry the placement's
repair left unread (``_19308_``, ``_19491_``, ``_19515_``) still drive
nothing from that pin; the rebuild runs only at the floorplan.

Not run on this layout: the top's whole sign-off. Sign-off's slack and
electrical checks alone are in runs/signoff-pme_top-06-partial.rst.

A trial of a fix at the final stage, the drivers of every net whose loads
read over 280 ps there taking the strongest buffer or inverter (27 drivers
upsized, 61 nets routed again), left the router with 68 violations and the
extraction with 55 shorts between nets, and the stage stopped. It was taken
back, and the final stage run again gave this layout unchanged (its DEF and
GDS equal to those above).
