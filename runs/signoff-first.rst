==================
First sign-off run
==================

1. Run
======

The whole sign-off (``signoff run signoff/ddrc.toml``) ran on the first
routed database (run ``route-q4-first``, base variant), with the synthesized
netlist of the same run, in both modes at SS, TT and FF. The machine's
memory in use reached 37 GB while it ran beside the layout runs that
followed. It was stopped after 80 minutes, while the exception audit of both
modes at SS was still reading port paths, so that the ECO database could be
judged. The checks ``sdc``, ``constrained``, ``exceptions``, ``clocks``,
``coverage``, ``mutants`` and ``record`` gave no verdict in this run, and the
run has no final verdict line.

2. Results
==========

The following table gives the verdict of each check that finished. A check
marked "passes" failed only on a row of ``signoff/pending`` under which
nothing failed any more, and those rows were removed.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - Verdict
     - Figure or reason
   * - lock, size, placement, design
     - pass
     - 
   * - antenna, structure, grid, macros, equiv, lvs, parasitics, corners,
       routing, drc, rtl
     - passes
     - drc ran on 80 of 400 windows; 42,785 markers in 14 rules that stock
       blocks break too are not judged
   * - bench
     - fail
     - all 12 runs fail on the RTL of this run (assertion
       ``a_wlast_on_count`` in ``axi_port``, read data errors)
   * - gatesim
     - fail
     - the same runs fail on both netlists
   * - crossings
     - open
     - ``u_apb.*`` with ``scan_out`` matches no listed crossing
   * - electrical
     - open
     - slew at the bypass mux select pins 530 ps at SS against 320
   * - slack
     - open
     - hold misses listed below, setup met everywhere
   * - power, ir
     - open
     - the workload fails on the final netlist, so no activity

The hold misses of the slack check are these::

    hold/func/FF:         -0.005258 ns, domain_reset_q/QN to u_bank[0].u_bank_machine.shifted_q/D; 19 of 37195 endpoints
    hold/shift/SS:        -0.12028 ns, u_apb.apb_timing[4]/QN to u_apb.timing[4]/D; 297 of 37195 endpoints
    output_hold/shift/FF: -0.045473 ns, u_apb.prdata[2]/QN to apb_prdata[2]; 36 of 834 endpoints

3. Causes and fixes
===================

The functional hold miss at FF lies on paths from the ck_root sequencer,
which the flow repairs in one session with both corners. The ECO stage
repairs it on the routed database (see the ECO record).

The shift-mode hold misses come from the APB tree. In shift mode every
register takes ck_root through the bypass inputs, and the APB registers were
clocked about 110 ps after ck_root where the ctl_clk registers were clocked
at about 360 ps, so the APB registers launched far ahead of the ctl_clk
copies of their words and of the output budget. The tree hook now delays the
APB branch at its mux to the ctl_clk arrival in shift mode (six BUFx4 delay
cells, mean 367 ps against 360 ps). APB is asynchronous in functional mode,
so the delay changes nothing there.

The slew misses are on the select inputs of the three bypass muxes. The
muxes moved to the centre of the die, while ``test_mode`` and the inverter
that gives the functional select stayed at the west pins, so one INVx1 drove
130 um of wire. Both nets are constant and repair leaves them alone. The tree
hook now puts a BUFx4 on ``test_mode`` at its pin and moves the inverter
beside the muxes.

The bench and gate-level failures are in the RTL and its bench, which were
changing during this run. Power and drop need a passing workload.

4. Final layout
===============

The layout after the third route and its ECO (run ``eco-q4-third``) was
judged with ``--only`` on the layout, timing and logic checks that do not
wait on the exception audit: size, equiv, structure, placement, macros,
grid, routing, antenna, drc, lvs, corners, parasitics, slack and electrical.
The following table gives the misses against the whole run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Whole run (first layout)
     - Final layout
   * - hold, functional mode, FF
     - -5.3 ps, 19 endpoints
     - met
   * - hold, shift mode, FF
     - -102 ps, 308 endpoints
     - -48 ps, 100 endpoints
   * - output hold, shift mode, FF
     - -45 ps, 36 ports
     - -26 ps, ``scan_out[14]`` alone
   * - slew, SS
     - 530 ps at the mux selects, 5 pins
     - 399 ps at the gate test enables, 29 pins
   * - setup, every mode and corner
     - met
     - met

Every other check of the list passed, and the rows of ``signoff/pending``
under which nothing failed were removed. The run's last line, before that
removal, read::

    SIGNOFF FAIL ddrc (not signed off): 2 passed; failed: equiv, structure, macros,
    grid, routing, antenna, drc, lvs, corners, parasitics; open: slack, electrical

where each failed check had failed only on such a stale row.

Not run or not finished: the exception audit and the checks behind it
(sdc, constrained, exceptions, clocks), coverage, mutants, bench, gate-level
simulation, power and drop on the final layout, and the RTL comparison of
the final netlist.
