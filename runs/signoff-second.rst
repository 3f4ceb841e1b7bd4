===================================
Sign-off of the fifth routed layout
===================================

1. Run
======

The layout was rebuilt from commit ``741f5f9`` (RTL of ``e112f83``: the divider
clocks taken from the flops' complements and three ctl_clk bypass muxes) with
``make final`` and ``make eco`` on 8 threads, in about 7 minutes (run
``eco-q4-fifth``). The sign-off command then ran every check but the function
group's bench, coverage and mutants (run separately on the same RTL) and the
four checks that wait on the exception audit (``sdc``, ``constrained``,
``exceptions``, ``clocks``)::

    signoff run signoff/ddrc.toml --only lock,design,size,equiv,rtl,structure,
        crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,
        parasitics,slack,electrical,gatesim,goals -j 8 --out build/signoff/final

It took 45 minutes.

2. Results
==========

The following table gives each check's verdict. "Passes" marks a check whose
only failing item was an open-items row under which nothing failed any more;
those rows were removed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Verdict
     - Figures
   * - lock, size, placement, structure, grid, design, macros, equiv, lvs,
       parasitics, corners, routing, drc
     - pass
     - 97,241 placed cells, utilization 59.9%, die 243.3 x 153.7 um, core
       239.0 x 149.3 um; 0 router violations; drc 0 markers on 80 of 400
       windows (42,336 markers in 14 rules that stock blocks break too)
   * - crossings, rtl, power, ir
     - passes
     - power 49.6 mW (macros 22.9 mW by the stated 3.5 and 1.2 mW, clock
       8.0 mW); static drop 1.02% (7.1 mV) against 3%; rtl rests on 20,000
       random cycles for 1,757 of 56,556 points, at the write buffer's side
       SRAM inputs
   * - slack
     - open
     - functional setup +35.6 ps at SS, +172.4 at TT, +232.2 at FF;
       functional hold +46.0 ps at SS, +25.6 at TT, +11.3 at FF; shift hold
       -33.2 ps at FF on 44 endpoints, scan_out[14] output hold -20.9 ps at FF
   * - electrical
     - open
     - 17 pins over the 320 ps slew limit at SS (worst 543 ps, the APB clock
       mux select), 7 at TT, all on the test_mode and scan_en nets
   * - gatesim
     - open
     - all runs failed on both netlists within 5 ns of the start, on B and R
       beats that the bench took before the design's reset had acted
   * - goals
     - error
     - bench_line_cycles is measured only by the bench check, which this run
       left out

3. Findings
===========

The gate-level runs start from random states, in which the design shows valid
B and R outputs before its reset has acted. The bench took them as responses.
Commit ``51a46e0`` takes B and R beats only once the device is initialized and
outside a controller reset, and leaves the reset window to the output check.

The shift-mode misses and the slew misses are on test paths only: the
ck_root sequencer into the APB reset synchronizer, the end of the ck_root
scan chain, and the test_mode and scan_en nets at the clock muxes and gates.
Neither the flow nor the ECO repairs shift-mode hold yet.

Not run here: the exception audit (``sdc``, ``constrained``, ``exceptions``,
``clocks``), which had not finished after 80 minutes in the first whole run;
the early run on the placed design passes ``sdc``, ``constrained`` and
``exceptions``.
