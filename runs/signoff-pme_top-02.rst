signoff-pme_top-02: whole sign-off of the routed top
====================================================

``signoff run signoff/pme_top.toml -j 8 --record`` on a clean checkout of
commit 65ecad7, with the layouts of run records pnr-slice-04 (slice, commit
95e08cb) and pnr-top-05 (top, commit 76af52e). It started at 08:00 UTC,
alongside partial runs and the project's own checks. When this record was
written, at 10:40 UTC, the checks below had reported; routing, IR drop, DRC,
clocks, sdc, constrained, exceptions and levels had not (the run was in its
KLayout decks), so the run has no verdict and wrote no row to
runs/signoff.csv.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, rtl, bench, gatesim, lvs,
         grid, placement, macros, crossings, parasitics, corners, power
   FAIL  coverage     9 of 10 items passed
         fail exclude/pme_registers/rtl/pme_registers.sv:368: this exclusion matches 0 points
   OPEN  mutants      1 of 2 items passed
         fail all: 60 % (at least 85), 18 of 30 caught
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 152 ports meet logic with no buffer or pad between:
              axi_araddr[10], axi_araddr[11], ... and 147 more
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.070424 ns, scan_in[29] to u_slice3/scan_in[5];
              10 of 9663 endpoints miss, by 0.4789 ns in all
         note: timed by the project's Liberty views as given, not flat: pme_slice

The netlist read from the final DEF is now whole: the 64 scan output loops
of the first run are gone, and equivalence with the synthesized netlist and
the RTL, the structure check and the gate-level bench all pass. Hold meets
in both modes at every corner.

Findings and what followed:

- Coverage: the exclusion of the access state machine's default item was
  named by its line, which the check does not match; commit 2585958 names
  it by its text, and a coverage run then passed 10 of 10 items.
- Mutants: this commit's bench caught 18 of 30. The bench of commit 9380a91
  catches 27 of 30 and 18 of 20 (90%, 90%) in a mutant run of the top.
- Port buffers: the top's flow has never buffered its ports; the slice keeps
  its own since commit e6cb3f5. A trial of the top's flow with buffered and
  kept ports is described in pnr-top-05.
- Setup: the scan inputs to ``u_slice3`` miss the functional port budget, as
  the flow's own extraction showed (-41.6 ps there, -70.4 ps here).
