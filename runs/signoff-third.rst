=============================================
Whole sign-off in both modes, and RTL freeze
=============================================

1. Runs
=======

Two layouts were built from a clean build folder with ``make final`` and
``make eco`` on 8 threads and judged by the sign-off command. The following
table lists them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Layout
     - Flow commit
     - RTL commit
     - Sign-off run
   * - ``eco-q4-sixth``
     - ``ab86c3c``
     - ``e112f83``
     - whole run, ``signoff run signoff/ddrc.toml -j 8`` from a clean clone,
       with ``patience = 3`` for the exception audit
   * - ``eco-q4-seventh``
     - ``c05e78d``
     - ``ed8eb55``
     - every layout and timing check (``--only size,placement,structure,
       grid,lvs,equiv,rtl,crossings,parasitics,electrical,slack,corners,
       routing,power,ir,drc,macros``), then ``--only gatesim`` with the bench
       of ``2ebfdcc``; the function checks ran in the CI test of ``2ebfdcc``

The whole run took 197 minutes and ended ``SIGNOFF OPEN``: 27 checks passed,
and ``gatesim`` and ``record`` were open. The exception audit took 114
minutes in shift mode and 162 in functional mode.

The seventh layout differs from the sixth only in the crossbar fix and in the
ECO's input-buffer step. A whole run of it was not made in the time left. The
audit's checks (``sdc``, ``constrained``, ``exceptions``, ``clocks``) were
judged on the sixth layout, whose constraints, ports and clock tree are built
the same way.

2. Cause and fix
================

The shift-mode misses of the fifth layout came from the ck_root sequencer,
which was clocked with the dividers at the head of the tree, about 320 ps
ahead of every other register. In shift mode all registers run on ck_root,
so the sequencer's paths into the APB reset synchronizer and the end of its
scan chain at ``scan_out[14]`` missed hold by up to 56 ps at FF. Padding
``scan_out[14]`` cost as much setup at SS as it gained hold at FF. All ck_root
registers but the two dividers and the drain stage that holds them now hang
on a branch delayed to the ctl_clk register arrival (``flow/post_cts.tcl``).

The test-net slew misses (worst 543 ps at the APB clock mux select) were on
the inverter that gives the functional select and on the scan_en tree. Both
nets are constant in each mode, so the timer gives them no slew and repair
passed them by. The ECO now lifts the case analysis for one
``repair_design``, and it times both modes at SS and FF together.

The first whole run on this flow (commit ``50fd852``) was stopped by the
exception audit's 60-minute time-out at 1,246 of the 2,048 ports, which is
why no whole run had judged the audit's checks before. Four SRAM clock pins
read 86 ps of slew at TT against 60 ps, because the last delay buffer of a
padded branch, a BUFx4, drove them. The ECO gives each such driver a BUFx16f.
On the seventh layout, timing repair had taken out the input buffer of
``axi0_rready``, and the ECO now puts such a buffer back.

The following table gives the router's timer before and after the ECO on the
sixth layout (ps, extracted wires, worst endpoint of each scene).

==================  ==========  ==========
Scene               Before ECO  After ECO
==================  ==========  ==========
func SS setup       +20.7       +1.1
func FF hold        +6.0        +13.1
shift SS hold       -61.9       +46.7
shift FF hold       -48.6       +13.1
==================  ==========  ==========

3. Results
==========

The verdicts of both runs are given in the following table. Slack figures
are the sign-off command's, in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Check
     - Sixth layout (whole run)
     - Seventh layout
   * - lock, design, size, placement, structure, grid, crossings, lvs,
       equiv, rtl, macros, parasitics, corners, routing, power, ir, drc
     - pass; 97,723 placed cells, 60.1% utilization, 49.8 mW, 1.15% drop
     - pass (lock and design in the CI test); 98,597 placed cells, 60.2%,
       49.7 mW, 1.13% drop
   * - slack
     - pass; func setup +5.8 SS, +121.9 TT, +182.2 FF; hold +46.3 SS,
       +26.5 TT, +12.6 FF; shift setup +950.6 SS, hold +12.6 FF
     - pass; func setup +12.9 SS, +140.6 TT, +201.4 FF; hold +45.0 SS,
       +27.1 TT, +12.4 FF; shift setup +891.4 SS, hold +12.4 FF
   * - electrical
     - pass
     - pass, after the input-buffer step
   * - bench, coverage, mutants
     - pass (bench of ``ab86c3c``)
     - pass in the CI test of ``2ebfdcc``: 12 runs, lines 99.2%, branches 98.1%, mutants 28 of 30 and 18 of 20
   * - gatesim
     - open, 22 of 24 (bench of ``ab86c3c``, before the ``reset_ctl`` fix)
     - pass, 24 of 24 items: every run on both netlists from three random starts and all ones
   * - sdc, constrained, exceptions, clocks
     - pass; 16 exceptions, each with a reason and matching paths; every
       path between clocks timed or bounded; register arrival at ports within
       21.5 ps of the mean (ck_root, limit 30); clock pin slew 30.9 ps at TT
     - not run
   * - goals
     - pass; 8.000 ctl_clk cycles a line (limit 8)
     - not run
   * - record
     - open; no row in ``runs/signoff.csv`` until a whole run passes
     - not run

The clock report of the seventh layout (``make clock-report``) gives the
following figures against the targets.

=======================================  ==========  ==========  ======
Figure                                   SS (ps)     FF (ps)     Limit
=======================================  ==========  ==========  ======
Insertion, ck_root pin to latest sink    396.5       262.9       420
Skew, ctl_clk                            67.7        58.1        80
Skew, dfi_clk                            3.8         4.7         80
Skew, ck_root (sequencer branch)         1.8         1.9         80
Skew, ctl_clk to dfi_clk at crossings    12.9        10.7        80
ctl_clk_out against its port registers   +27.7       +12.6       80
dfi_clk_out against its port registers   +22.6       +14.6       80
=======================================  ==========  ==========  ======

The two dividers and their hold flop arrive at 78.6 ps (SS) at the head of
the tree and are listed apart. The worst clock pin slew at TT is 42.7 ps.

The own checks on the seventh layout's final netlist and DEF all pass: the
scan shift through the 16 chains, the divider phase over 16 releases
(ck_root edge 36 each time), the four-state reset and an SLVT share of 8.19%
of the logic cells. The layout has 98,597 placed cells at 60.2% utilization,
draws 49.7 mW on the workload run and drops 1.13% statically.

4. Weaknesses and what was not run
==================================

The strong SRAM clock drivers bring the SRAM clock pins about 60 ps ahead of
the ctl_clk registers at SS, so the ctl_clk skew rose from 32.5 ps on the
fifth layout to 67.7 ps, and functional setup at SS is +12.9 ps. The cause is
in the clock-tree step, where each delay buffer of a padded branch is put in
front of the sinks rather than behind the gate. That step was not changed,
since a new tree would need a new whole run.

The whole run judged the sixth layout with the bench before the ``reset_ctl``
fix, so its gatesim verdict is the old 22 of 24. The seventh layout was not
given a whole run.

The bench probes of the ``reset_ctl`` miss left the following weaknesses
listed, none of them fixed here.

- The crossbar's waiting bit gives a passed-over port priority, and the
  ``starve`` run bounds the one case that was found. No proof bounds the wait
  of every traffic pattern.
- From random starts, 14 of 30 RTL runs in Verilator with assertions on stop
  within 3 ns on ``axi_port`` assertions (``a_return_room``,
  ``a_read_latency``, ``a_wlast_on_count``), whose ``disable iff (reset)``
  is not yet in effect before the reset has acted. Netlist runs carry no
  assertions, so the gate-level check is not affected.
- Each run's random stream still depends on the start state and on process
  order, so other runs can become sensitive to the start as ``reset_ctl`` was.
- The ``reset_ctl`` check can present its read only in the second cycle of
  ARREADY, so a design that raises ready for exactly two cycles and then
  drops it would pass.

5. Report excerpts
==================

The verdict lines of the whole run on the sixth layout::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 68 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  crossings    9 of 9 items passed, 229 s
    PASS  lvs          7 of 7 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 700 s
    PASS  macros       11 of 11 items passed, 1310 s
    PASS  coverage     3 of 3 items passed, 1871 s
    PASS  bench        16 of 16 items passed, 2020 s
    PASS  rtl          7 of 7 items passed, 2066 s
    PASS  electrical   13 of 13 items passed, 2493 s
    PASS  parasitics   3 of 3 items passed, 2493 s
    PASS  slack        36 of 36 items passed, 2500 s
    PASS  corners      11 of 11 items passed, 2500 s
    PASS  routing      6 of 6 items passed, 2682 s
    PASS  power        4 of 4 items passed, 3005 s
    OPEN  gatesim      22 of 24 items passed, 3074 s
    PASS  drc          3 of 3 items passed, 3170 s
    PASS  ir           2 of 2 items passed, 3240 s
    PASS  mutants      2 of 2 items passed, 3472 s
    PASS  exceptions   3 of 3 items passed, 11823 s
    PASS  clocks       19 of 19 items passed, 11824 s
    PASS  constrained  19 of 19 items passed, 11824 s
    PASS  sdc          23 of 23 items passed, 11827 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN ddrc (not signed off): 27 passed; open: gatesim, record; not ap

The verdict lines of the layout run and the gate-level run on the seventh
layout::

    PASS  size         2 of 2 items passed, 78 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  crossings    9 of 9 items passed, 339 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  lvs          7 of 7 items passed, 667 s
    PASS  macros       11 of 11 items passed, 1211 s
    PASS  electrical   13 of 13 items passed, 1230 s
    PASS  parasitics   3 of 3 items passed, 1234 s
    PASS  corners      11 of 11 items passed, 1240 s
    PASS  slack        36 of 36 items passed, 1240 s
    PASS  routing      6 of 6 items passed, 2190 s
    PASS  rtl          7 of 7 items passed, 2205 s
    PASS  power        4 of 4 items passed, 2603 s
    PASS  drc          3 of 3 items passed, 2835 s
    PASS  ir           2 of 2 items passed, 2859 s
    PASS  gatesim      24 of 24 items passed, 1456 s
