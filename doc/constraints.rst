Tiznit-PME timing constraints
=============================

Each level has one constraint file for each mode in ``sdc/``. The functional
mode (``func``) times the design at speed. The shift mode (``shift``) times
the scan chains at the tester's clock. Times are in ps and loads in fF, the
units of the ASAP7 libraries. The files can be read again after clock tree
synthesis. With ``::clock_tree_built`` set to 1 the clocks are propagated,
and the port delays are taken from the clock arrival at the registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - ``clk_core``
     - 941
     - 28.3
     - 8
   * - ``func``
     - ``clk_axi``
     - 1,882
     - 56.5
     - 8
   * - ``shift``
     - ``clk_core``, ``clk_axi``
     - 10,000
     - 300
     - 8

``clk_axi`` is a clock of its own on its port. Its rising edges fall on every
second rising edge of ``clk_core``, as the Tiznit-PME specification, section
Clocks and resets, describes. The two clocks are timed against each other, so
every path between the domains has one ``clk_core`` period. The chip may
deliver the two port clocks up to 25 ps apart (the Tiznit-PME interface,
section Clock skew between the ports), so every path between the domains
carries 25 ps more uncertainty in both modes: 53.3 ps of setup into
``clk_core``, 81.5 ps into ``clk_axi`` (325 ps in the shift mode) and 33 ps
of hold.

Every cell and wire delay is derated by 5%, early and late. The SRAM macro
``fakeram_256x128`` has only a typical view, so its delays are derated by 10%.
Inputs are driven by ``BUFx4_ASAP7_75t_L``, clock inputs by
``BUFx8_ASAP7_75t_L``, and every output drives 4 fF.

Top ports
---------

Port delays count from the mean clock arrival at the registers. The minimum
delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` maximum delay
     - ``shift`` maximum delay
   * - ``in_*``
     - ``clk_core``
     - 420
     - 4,000
   * - ``out_*``
     - ``clk_core``
     - 380
     - 4,000
   * - ``axi_*``
     - ``clk_axi``
     - 940
     - 4,000
   * - ``rst_core_n``
     - ``clk_core``
     - 376.4
     - 4,000
   * - ``rst_axi_n``
     - ``clk_axi``
     - 752.8
     - 4,000
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 376.4
     - 4,000

Resets and scan ports take 40% of their clock. Chain 71 runs through the
``clk_axi`` flops, whose edges fall on ``clk_core`` edges, so all scan ports
are timed against ``clk_core``.

Slice ports
-----------

A path between the top and a slice has one whole ``clk_core`` cycle from flop
to flop, and the slice takes at most 150 ps of it between each pin and its
flop (the Tiznit-PME specification, section Slice, Ports). The setup
uncertainty of 28.3 ps belongs to the whole path. The slice's constraints
charge it too, so the delay outside every signal port of the slice is

   941 - 28.3 - 150 = 762.7 ps

for inputs and outputs alike. A flop at an input then has exactly 150 ps for
the pin's buffer, its wire and its setup time, and a flop at an output has
150 ps for its clock-to-output time, wire and buffer. At the top, the path is
timed once with the slice's timing view, and the top's flop, wire and
repeaters get the same 762.7 ps.

The earliest change of a functional input is 40 ps after the mean clock
arrival. Every such input is driven by a register of the top through the
top's broadcast tree or channel wire, and on pnr-top-09 the earliest reached a
slice pin 66.5 ps after the slice's mean register clock at FF (u_slice0
``cfg_valid``, flat timing of bdeb201's layouts). An earlier bound of 20 ps
made the slice pad its input paths with hold buffers that the flat timing did
not need (the Tiznit-PME specification, section Hold buffers), and these took
the setup time of the same paths at SS. Every scan input reaches a slice
through at least two of the top's repeaters and keeps 20 ps. The scan enable
comes through the top's broadcast tree and may change at the clock edge
(minimum 0). The top's timing checks the real earliest arrival at every slice
pin against the slice's timing view, and the flat check across both levels
times the whole path.

The slice's timing views carry the 5% derate inside the slice. OpenSTA's
timing model leaves set_timing_derate out of its setup and hold arcs, so the
views' session measures, for each input, the slack that the derates take from
its paths inside the slice (inputs timed from the clock's edge, with and
without the derates) and adds it to that input's arcs: about 15 ps of setup
and 16 ps of hold at SS on the layout of bdeb201. The top's own derate covers
the views' clock-to-output arcs.

In the shift mode every slice port has 4,000 ps (40% of 10 ns) outside, as
at the top. The slice's timing views are written without the functional
mode's case analysis on ``scan_en`` and its false path from ``scan_in``, so
they carry setup and hold arcs on every scan input, and the top's shift mode
times ``scan_en`` and ``scan_in`` from the top's ports to the slices' scan
flops and clock gates with the top's budget.

Exceptions
----------

The design has no multicycle paths. The exceptions are a case analysis on
``scan_en`` in the functional mode, one false path of the setup check from
the scan inputs into ``clk_core`` in the functional mode at each level, and
at the top a bound on the scan input paths into ``clk_axi`` in that mode.
The shift mode leaves ``scan_en`` free, so it times the chains, and
``scan_en`` to every scan flop and clock gate, with 4,000 ps outside the
port.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
     - Reason
   * - ``func``
     - ``scan_en`` = 0
     - The shift path is timed in the shift mode, and the capture after a
       shift is the functional path.
   * - ``func``, slice
     - no setup check from ``scan_in[0]`` to ``scan_in[7]``
     - With ``scan_en`` at 0 every scan flop takes its functional input, so no
       scan input reaches a register's output in this mode. The slice's
       equivalence check (sign-off's equiv, which holds ``scan_en`` at 0)
       proves it: the netlist matches an RTL that never reads ``scan_in``. The
       scan inputs' setup is timed in the shift mode, and their hold in both
       modes. The check had been the slice's worst path at sign-off
       (``scan_in[4]`` to ``beat_q[80]``, +0.27 ps in signoff-pme_slice-05),
       and the swaps to SLVT that it had asked for are no longer made.
   * - ``func``, top
     - no setup check from any ``scan_in`` into ``clk_core``
     - With ``scan_en`` at 0 every scan flop takes its functional input, so no
       scan input reaches a register's output in this mode. The equivalence
       check of each level (sign-off's equiv, which holds ``scan_en`` at 0)
       proves it: the netlist matches an RTL in which the slices never read
       ``scan_in`` and the top only wires it to them and to its own chains,
       which layout adds. The scan inputs' setup is timed in the shift mode,
       and their hold in both modes. The inputs to the east slices had missed
       the setup check at the slice's pins on the router's timing views, which
       asked for the data about 100 ps earlier than the slice's own clock tree
       and path do (run records pnr-top-06 and pnr-top-07). The top's own
       chains kept their check until pnr-top-11, and ``scan_in[71]``, which
       enters the ``clk_axi`` chain, was then the top's worst setup path at
       sign-off (+10.5 ps in signoff-pme_top-06-partial).
   * - ``func``, top
     - ``set_max_delay 1882 -ignore_clock_latency`` from every ``scan_in``
       into ``clk_axi``
     - Only ``scan_in[71]`` reaches ``clk_axi`` flops, those of chain 71. A
       path that crosses from ``clk_core`` into ``clk_axi`` must keep a bound,
       and a setup false path takes it away (signoff-pme_top-07 failed its
       crossing check so). The input is never read in this mode, as above, so
       the bound is one ``clk_axi`` period from the port. A bound of 941 ps
       read -269.9 ps after the tree stage.

The sign-off compares the scan flops, which are added during layout, in the
functional mode with ``scan_en`` held at 0.
