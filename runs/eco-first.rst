=================
Timing ECO stages
=================

1. Stage
========

``make eco`` repairs timing on the routed database and writes the result as
the variant ``eco`` (``flow/eco.tcl``). It reads both corners on the routed
extraction, removes the fill, repairs hold with a margin of 5 ps and then
setup, legalizes, takes the wires off every net of a new or moved cell, and
routes those nets again, globally and in detail. Fill, the final report, the
DEF and the GDS then come from the stock final stage of the variant. Sign-off
reads this variant.

2. Runs
=======

The stage ran on two layouts. The following table gives its figures. Slack
before the ECO is that of the ECO session, with both corners loaded; after
it, the functional hold and setup are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``eco-q4-second``
     - ``eco-q4-third``
   * - layout it started from
     - second routed run, test_mode buffered, APB balanced in shift mode
     - third routed run, RTL with the domain resets from their retiming
       flops, constant nets repaired
   * - hold before, worst (ps)
     - -8.9 (33 endpoints)
     - +1.0 (5 endpoints under the margin)
   * - hold buffers added
     - 1,335
     - 592
   * - nets routed again
     - 2,557
     - 1,179
   * - router violations after
     - 0
     - 0
   * - sign-off slack after, functional mode
     - setup and hold met at SS, TT and FF
     - setup and hold met at SS, TT and FF
   * - placed instances after, macros included
     - 111,486
     - 98,266
   * - hold buffers in the layout after
     - 19,674
     - 6,814

The first layout in the table still had the domain reset of the ck_root
sequencer on every ctl_clk and dfi_clk register, which the first routed run
had shown to cost about 20,000 hold buffers. With the RTL driving each domain
reset from its retiming flop alone, the third run needed 5,202 hold buffers
at the tree and 1,024 at global route instead of 16,158 and 2,289.

3. Findings
===========

The repair adds far more buffers than failing endpoints (592 for 5), because
it repairs both corners in one session, where the divided clocks carry the
SS source latency at FF as well. The ECO session's slack after routing is
not sign-off's, since the nets that were routed again have no parasitics
there.

The sign-off of the second layout still showed shift-mode hold misses from
the APB registers into ctl_clk (-23 ps at FF on 175 endpoints, -7.6 ps at
TT), and slew misses of 498 ps at SS on the clock gates' test enables, which
came with the gates to the centre. The third run delays the APB branch a
further 30 ps and repairs the limits of the scan_en and test_mode nets with
their case analysis lifted. Shift-mode hold is not repaired by the flow or
the ECO, which read the functional constraints only.

On the third layout, sign-off found shift-mode hold at FF short by 48 ps on
100 endpoints, now from the ck_root sequencer into the APB reset
synchronizer and registers, which the APB delay put behind ck_root. The
test-enable slew at the gates came down to 399 ps but still exceeds 320.

The output hold of ``scan_out[14]`` in shift mode (-57 ps, then -26 ps) cannot be padded
without breaking its functional-mode setup at SS (44 ps of slack), since the
ck_root chain ends 280 ps ahead of the mean register arrival that the shift
mode budgets count from.
