==========================================
Scan, reset, divider phase and cell checks
==========================================

1. Checks
=========

Four checks of the project's own cover what sign-off does not measure. Each
is a make target that prints one ``CHECK-<NAME> PASS`` or ``FAIL`` line and
exits non-zero on a failure, on a missing input, on a simulator error and on
a log without a verdict. None of them rebuilds its input. The benches are in
``tests/``, and the targets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Input
     - Pass condition
   * - ``check-scan``
     - final netlist, placed netlist written from ``3_place.odb``, chain
       list ``scan_chains.txt``
     - the chain list covers every SDFH flop, each of the 16 chains shifts
       with its listed length and is inverted exactly when that length is
       odd, and every listed flop holds the bit of its position
   * - ``check-xstate``
     - RTL, synthesized netlist
     - from an all-unknown start, every AXI ready, valid, last, resp and id,
       every DFI cs, cke, reset_n, wrdata_en, rddata_en and init_start,
       both forwarded clocks and APB pready and pslverr are known on every
       ck_root edge from 72 to 2072 after the release
   * - ``check-phase``
     - synthesized and final netlists
     - over 16 releases, ctl_clk restarts and dfi_clk first rises on the
       same ck_root edge, counted from the release, and both keep the 2:1
       phase to the end of the window
   * - ``check-slvt``
     - final DEF
     - SLVT cells are at most 28% of the logic cells

The scan bench runs in shift mode (test_mode and scan_en at 1, ck_root at
5 ns, rst_n low). Each chain gets a pseudo-random stream of its own, so a
chain joined to another one fails as well as a wrong length. The length is
measured as the delay at which the last 64 bits at scan_out match the input,
searched up to 32 bits beyond the longest chain. After the shift, the QN of
every listed flop is read through a probe file that the target writes from
the chain list, so a flop out of order or missing from the netlist fails.

The four-state bench holds rst_n and apb_presetn low for 200 ck_root edges
and then releases both. The divided clocks stand still until the dividers
restart on edge 36 after the release, and the domain resets end 32 edges
later, so the outputs are judged from edge 72. A PHY answers dfi_init_start
after 20 dfi_clk cycles, and one APB read is made inside the judged window.

The phase bench observes only the ports ``ctl_clk_out`` and ``dfi_clk_out``,
sampled 100 ps after each ck_root rise. Release k falls 5 + 33k ps after a
ck_root rise. Every fourth reset is a pulse of 3 to 6 edges, released while
the dividers still run. The power-up reset lasts 60 edges and the others
43 to 82. The restart is
the last ctl_clk rise that follows two low samples.

``check-slvt`` counts logic cells without fill, decap and tap cells, because
the layout also places SLVT fill and decap cells (3,470 and 3,381 in run
``own-checks-2``). Utilization is
the area of the logic cells, tap cells and macros over the core area spanned
by the rows.

2. Results
==========

Run ``own-checks-2`` used the layout results of the base variant as they
stood at 08:15 UTC on 2026-12-20 (synthesized netlist of 08:06, placed
database and chain list of 08:08 to 08:10, final netlist and DEF of 08:15),
with the RTL of the same time. The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Check
     - Verdict
     - Figure
   * - scan, final netlist
     - pass
     - 18,334 scan flops, all 16 chains at their listed length (43 to
       1,355), no flop out of place
   * - scan, placed netlist
     - pass
     - as for the final netlist
   * - four-state, RTL
     - pass
     - last unknown control output on edge 40 after the release
   * - four-state, synthesized
     - pass
     - last unknown control output on edge 40 after the release
   * - four-state, final
     - pass
     - last unknown control output on edge 40 after the release
   * - phase, RTL
     - pass
     - restart on edge 36 after all 16 releases
   * - phase, synthesized
     - pass
     - restart on edge 36 after all 16 releases
   * - phase, final
     - pass
     - restart on edge 36 after all 16 releases
   * - SLVT share
     - pass
     - 7,400 of 97,666 logic cells (7.58%), 6.83% with physical cells
   * - utilization
     - reported
     - 60.0% (14,393 um2 of cells and taps, 7,022 um2 of macros, core
       238.90 x 149.31 um)

The chains come out as follows in both scan runs::

    chain  0  apb_clk   392 flops expected   392 measured  not inverted  0 flops out of place
    chain  1  ctl_clk  1355 flops expected  1355 measured  inverted  0 flops out of place
    chain 14  ck_root    43 flops expected    43 measured  inverted  0 flops out of place
    chain 15  dfi_clk   309 flops expected   309 measured  inverted  0 flops out of place
    CHECK-SCAN PASS 16 chains shift with the listed length, inversion and flop order

The releases of the phase run on the final netlist cover all four divider
states at assertion::

    release  1  offset  38 ps  low 43 edges  clocks at assertion 11  ctl_clk restart edge 36  dfi_clk first rise edge 36  0 samples off phase
    release  3  offset 104 ps  low  3 edges  clocks at assertion 10  ctl_clk restart edge 36  dfi_clk first rise edge 36  0 samples off phase
    release  4  offset 137 ps  low 52 edges  clocks at assertion 00  ctl_clk restart edge 36  dfi_clk first rise edge 36  0 samples off phase
    release 14  offset 467 ps  low 82 edges  clocks at assertion 01  ctl_clk restart edge 36  dfi_clk first rise edge 36  0 samples off phase

The utilization agrees with the 21,415 um2 and 60% that the layout flow
reports after fill. The earlier run ``own-checks-1``, on the layout of 07:38
(made before the latest change to the domain reset retiming), gave
the same verdicts, with 8,281 SLVT cells of 110,143 (7.52%), 62.7%
utilization and the last unknown output on edge 36 of the netlists, one
dfi_clk cycle earlier than now. That fits the change, since an output
register now sees its domain reset one clock edge later.

3. Bad inputs
=============

Each check was seen to fail once on a bad input (run ``own-checks-bad``).
The copies were made in ``build/own-checks/bad/`` from the files of run
``own-checks-1`` and given to the targets through their input variables.
The following table gives the copies and the verdicts.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Bad input
     - Verdict
   * - ``check-scan-final``
     - final netlist with the SI pin of flop 101 of chain 3 tied low
     - FAIL, chain 3 no match (scan_out unrelated to scan_in)
   * - ``check-scan-final``
     - final netlist with flop 101 of chain 3 bypassed
     - FAIL, chain 3 1,352 measured, 1,353 listed, not inverted
   * - ``check-scan-final``
     - final netlist of 07:38 with the chain list of the 08:08 layout run
     - FAIL, all 16 chains at their lengths, but 184 of 392 flops out of
       place in chain 0 and 644 of 1,355 in chain 1
   * - ``check-scan-placed``
     - chain list copy naming a flop that the netlist lacks
     - FAIL, no verdict (the bench does not compile)
   * - ``check-scan-final``
     - chain list that does not exist
     - FAIL, no chain list
   * - ``check-xstate-rtl``
     - axi_port copy without the reset of ``bresp_count``
     - FAIL, bvalid of all four ports unknown in 2,001 of 2,001 samples
   * - ``check-xstate-synth``
     - synthesized netlist whose ``dfi_init_start`` flop takes its own
       output as D
     - FAIL, dfi_init_start unknown in 2,001 of 2,001 samples
   * - ``check-xstate-synth``
     - netlist synthesized from a refresh_scheduler copy without the reset
       of its state register
     - FAIL, dfi_init_start, cke, reset_n and the AXI ready outputs
       unknown in 2,000 of 2,001 samples
   * - ``check-phase-rtl``
     - clock_reset copy whose dfi divider is cleared by the synchronized
       rst_n instead of the divider hold
     - FAIL, dfi_clk first rises on edge 38 after 14 of 16 releases and on
       edge 36 after two short pulses
   * - ``check-phase-final``
     - netlist that does not exist, and a netlist that does not compile
     - FAIL, no netlist, and FAIL, no verdict
   * - ``check-slvt``
     - final DEF with every cell renamed to its SLVT twin
     - FAIL, SLVT share 100.0%

4. Limits
=========

The checks have the following limits.

- Every netlist runs without delays. A race in the clock tree would show as
  a wrong chain length or phase, but no timing of the shift or of the reset
  paths is checked here, which sign-off does in both modes.
- The kit has Verilog models for RVT cells only, so each netlist copy names
  the RVT twin of every SLVT cell. The twins have the same function.
- The phase bench cannot show the effect of a release close to a ck_root
  edge, because the simulation has no metastability. Every release offset
  gives the same result by construction, and the count is exact only for a
  release that the synchronizer takes on the next edge. Resets shorter than
  3 ck_root edges were not run.
- The four-state run on RTL is optimistic. A copy of refresh_scheduler
  without the reset of its state register passed on RTL, because a case on
  an unknown state leaves the outputs at their reset values. The netlist
  synthesized from that copy fails (section 3), so the netlist run is the
  one that decides.
- The four-state run drives every input to a known value and carries no
  AXI traffic.
- The scan bench checks shift only, not capture.
- The checks read the build folder as they find it. While a layout run is
  in progress, the chain list and the netlists can come from two runs. The
  scan check fails on that, as shown above, but the other checks cannot
  tell.
