================
Trial clock tree
================

1. Run
======

A trial tree was built on the ``QUEUE_DEPTH=4`` placement with halo
blockages (``make cts``), using the stock tree builder with SLVT buffers
(BUFx4, BUFx8, BUFx12) and the SLVT divider, bypass and clock gate cells set
after the floorplan. Arrivals are late, at SS, with placement parasitics and
the 5% derate, from ``flow/report_clock_tree.tcl``.

2. Insertion by stage
=====================

The following table compares the stages with the insertion budget.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Stage
     - Budget (ps)
     - ctl_clk (ps)
     - dfi_clk (ps)
   * - ck_root pin to divider clock pin
     - 65
     - 53.5
     - 77.4
   * - divider flop and buffer after it
     - 75
     - 99.6
     - 99.6
   * - bypass mux
     - 35
     - 20.1
     - 19.7
   * - clock gate (mux output to gate output, with the tree above it)
     - 30
     - 173 to 192
     - no gates
   * - tree to the farthest sink (below the gate for ctl_clk)
     - 215
     - 81
     - 132
   * - total, farthest sink (rise)
     - 420
     - 436.2
     - 329.0

The skew within ctl_clk is 72.1 ps and within dfi_clk 51.5 ps, against
80 ps. ck_root reaches the divider flops at 47 ps but the sequencer and
synchronizer flops at up to 329 ps, a spread of 282 ps.

3. Findings
===========

The budget is not met by this tree. The stock builder puts a tree of its own
between the bypass mux and the clock gates, so the gates sit about 180 ps
below the mux instead of at the first level, and ctl_clk ends 16 ps over
420 ps. The divider stage takes 100 ps against 75, because the divider flop
is now a scan flop (SDFH) with a BUFx4 after it. The dfi divider flop sits
24 ps further from the ck_root pin than the ctl one.

The next tree needs the gates placed and driven directly from the mux output,
the dfi and ctl dividers placed together at the centre of their sinks, a
clock wire estimate on M5 (``set_wire_rc -clock -layer M5``) and a stronger
divider buffer. The divider flops may also stay out of the scan swap. None of
this was tried here.

Not run: timing repair after the tree beyond the flow's own step, the fast
corner, and routing.
