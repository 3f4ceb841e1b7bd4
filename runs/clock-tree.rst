==========
Clock tree
==========

1. Structure
============

The tree is built by ``flow/cts_pre.tcl`` and ``flow/post_cts.tcl`` around
the stock builder, on the ``QUEUE_DEPTH=4`` placement (run ``cts-q4-own``,
``make cts`` with 8 threads). ck_root enters at the middle of the south edge
and drives one BUFx12 at the pin, whose trunk runs north to the dividers.
The two divider flops, the cells between each flop and its clock buffer, both
bypass muxes, the 43 sequencer flops and all 12 clock gates are placed at the
centre of the divided clock sinks (123.4, 92.3 um), in the channel between the
two buffer clusters. The divider flops keep only their clock buffer on the
output net, and their next-state and scan loads move behind a buffer.

Each bypass mux drives its gates and one BUFx12 root buffer directly, so every
branch of ctl_clk and dfi_clk starts one cell below the mux. The builder runs
on the trunk, the two root buffers, the eight bank machine gates and the APB
clock, with ``-max_skew 40`` and the SLVT buffers BUFx4 to BUFx24. Clock wires
are estimated on M5. The SRAM clock pins, the forwarded clock port buffers and
the test bypass inputs of the muxes are held off the builder and come back
afterwards:

- each gated branch and the dfi_clk root get BUFx4 delay cells at their root
  until their mean arrival is within 12 ps of the ungated ctl_clk registers,
- each SRAM gate gets a BUFx8 beside the macro clock pins, then delay cells
  toward the gate as needed,
- each forwarded clock port buffer is hung on the nearest leaf of its own
  tree,
- the ctl and dfi mux bypass inputs join the divider leaf, and the APB mux
  bypass input gets its own buffer at the ck_root pin.

Global routing puts the 137 trunk nets (clock nets that reach no register or
macro pin) on M5 and M6 with a rule of double width and spacing
(``flow/grt_pre.tcl``).

2. Figures
==========

The following table gives the figures of ``flow/report_clock_tree.tcl`` on
the final database (run ``eco-q4-third``, after the timing ECO) with its own
extraction and the SDC derates of 5% included. Each corner was read in a
session of its own. The figures of the tree database before routing (run
``cts-q4-own``, placement parasitics) follow in brackets.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Target
   * - insertion, ck_root pin to the latest sink (ps)
     - 476.7 (483.8)
     - 305.6 (312.5)
     - 420
   * - ck_root skew, 43 sinks (ps)
     - 1.2 (0.9)
     - 1.0 (0.6)
     - 80
   * - ctl_clk skew, 17,598 sinks with the 8 SRAMs (ps)
     - 35.5 (22.9)
     - 43.6 (28.3)
     - 80
   * - dfi_clk skew, 309 sinks (ps)
     - 4.4 (7.8)
     - 5.1 (6.7)
     - 80
   * - ctl_clk to dfi_clk at 319 crossing flop pairs (ps)
     - 12.3 (5.6)
     - 7.8 (16.5)
     - 80
   * - ctl_clk_out pin against its 2,748 port registers (ps)
     - +31.9 (+29.9)
     - +18.4 (+17.3)
     - 80
   * - dfi_clk_out pin against its 308 port registers (ps)
     - +24.1 (+37.3)
     - +15.1 (+25.4)
     - 80
   * - clock path cells, of them not SLVT
     - 712, 0
     - 712, 0
     - all SLVT

The report passes at FF and fails at SS on insertion alone::

    insertion, ck_root pin to the latest sink    476.7 ps (limit 420)
    ctl divider clock pin                       84.5 ps
    ctl divider buffer                         184.8 ps
    ctl bypass mux                             269.3 ps
    CLOCK TREE MISS slow: insertion 476.7 ps over 420

The APB branch is delayed to the ctl_clk arrival of shift mode (9 BUFx4 delay
cells, mean 384 ps against a target of 362 + 30 ps), because in shift mode
every register takes ck_root through the bypass inputs. In functional mode
the APB registers then sit at 290 ps from their own pin, which no target
bounds.

3. Insertion at SS
==================

The stages of the final database against the budget are as follows.
ck_root reaches the divider clock pin at 85 ps (budget 65). The divider flop,
its output inverter and the divider buffer take 100 ps (budget 75), because
the scan flop has only QN and synthesis adds an inverter ahead of the buffer.
The bypass mux takes 85 ps (budget 35), since one AO22x2 drives the clock
pins of 12 gates, 26 fF of pin capacitance alone, with a slew of 160 ps at
its output. The branches below the mux take 207 ps (budget 245 for gate and
tree together). Without the 5% late derate the latest sink is at 454 ps.

The miss lies in the divider and mux stages, which are RTL cells. A stronger
bypass cell or a divider flop with a true output would recover most of it.
Moving the gates one level down would take 50 ps off the mux but breaks the
rule that the gates sit directly below it, so it was not done.

4. Runs before this one
=======================

The first own tree placed the dividers at the centre but left the divider
output inverter (INVx1, RVT) where placement had put it, with the divider's
scan and next-state wires on the clock net. The divider buffer then arrived at
733 ps. With the inverter moved, its loads isolated and the sequencer flops
brought to the centre, it arrived at 170 ps. The builder also padded the
ck_root branch by 20 buffers to wait for the divided trees (its hold
balancing), which the separate builder nets and ``-no_tree_balance`` removed.

5. Checks
=========

``flow/report_clock_tree.tcl`` was seen to fail on the tree before the
branches were balanced and the held pins came back (``/tmp`` scratch
database): it named the eight SRAM clock pins without a clock and the two
forwarded clocks at -276 and -206 ps from their port registers. Its
stage list was seen to count the divider's own scan and next-state buffers as
clock path cells, which was corrected by walking back from each divider
buffer to its flop.

The sign-off check ``clocks`` did not finish in any run here, since it waits
for the exception audit (see the sign-off record).
