==========
RTL freeze
==========

1. Declaration
==============

The RTL of the ddrc block is frozen at commit ``ed8eb55``, with
``QUEUE_DEPTH = 4``. Every file in ``rtl/`` stays as it stands there. A later
change to ``rtl/`` needs a reason from a sign-off report, a review finding or
a failing test, and its own run record. Benches, constraints, the layout flow
and the own scripts are not frozen.

The last change before the freeze is the crossbar fix of ``ed8eb55``. A
bench probe of the gate-level ``reset_ctl`` miss found that one round-robin
pointer for all bank queues let a steady stream of port 2 to bank 2 hold off
port 3's read to that bank for 2,804 ctl_clk cycles. A port that took part in
a grant and lost is now served first, and the ``starve`` run now bounds that
read to 416 cycles (176 on the fixed RTL, 2,144 and a failure on the old).

The freeze rests on the following runs, in ``runs/signoff-third.rst`` unless
named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - CI test of ``2ebfdcc`` (bench of the frozen RTL)
     - the 12 bench runs pass; 8.000 ctl_clk cycles a line on sustained
       row-hit reads; lines 99.2% and branches 98.1% covered; 28 of 30
       mutants and 18 of 20 in control logic caught
   * - layout run on ``ed8eb55`` (``eco-q4-seventh``)
     - every layout and timing check passes in both modes at SS, TT and FF;
       the gate-level runs pass, 24 of 24 items, with the bench of ``2ebfdcc``
   * - whole run on ``e112f83`` (``eco-q4-sixth``)
     - ``SIGNOFF OPEN``, 27 checks passed in both modes at SS, TT and FF,
       the exception audit among them; open were the gate-level runs with the
       bench before its ``reset_ctl`` fix, and the run record

2. Frozen floorplan
===================

The outline follows from the synthesized area of the frozen RTL at a core
utilization of 52% and a height-to-width ratio of 0.625, and is given in the
following table (run ``eco-q4-seventh``, read from the routed DEF).

==============  ==========  ===========  ==========
Outline         Width (um)  Height (um)  Area (um2)
==============  ==========  ===========  ==========
Die             243.352     153.715      37,407
Core            239.004     149.310      35,685
==============  ==========  ===========  ==========

The core starts 2.16 um inside the die on every side, and its rows are
0.27 um high (553 rows) and 4,426 sites of 0.054 um wide. The eight SRAM
macros stand in two clusters, one for each buffer, in a band below the middle
of the core, and a third of M7 is kept free in vertical bands for the SoC.
