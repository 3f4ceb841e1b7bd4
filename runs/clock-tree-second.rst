============================
Clock insertion, second tree
============================

1. Cause
========

The final layout of the first tree (run ``eco-q4-third``) missed the SS
insertion target of 420 ps by 57 ps. The clock tree record (section 3) put
the miss in two RTL cells of the ctl_clk path. The divider flop is a scan
flop with only a QN output, and the RTL took the clock from the register's
true value, so synthesis placed an inverter between the flop and the divider
buffer. The single ctl_clk bypass mux (AO22x2) drove the clock pins of all 12
gates, 26 fF of pin load, with a slew of 160 ps at its output.

2. Fix
======

Each divider register now holds the complement of its clock. It is set to 1
where it was cleared before, and the divider buffer takes ``~ctl_div_q`` and
``~dfi_div_q``, so the buffer sits on the QN pin with nothing between. The
clocks still stop low, and they restart together on ck_root edge 36 after
each release, as before.

The ctl_clk bypass is split into three AO22x2 muxes with the same inputs.
The following table gives their loads.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Mux
     - Output of ``clock_reset``
     - Load
   * - ``u_ctl_clk_mux``
     - ``ctl_clk``
     - 4 read and write buffer gates, the root buffer of the ungated
       registers and the ctl_clk_out port buffer
   * - ``u_ctl_clk_lower_mux``
     - ``ctl_clk_lower_banks``
     - gates of bank machines 0 to 3
   * - ``u_ctl_clk_upper_mux``
     - ``ctl_clk_upper_banks``
     - gates of bank machines 4 to 7

Every gate still hangs directly on a mux. The layout hooks find the muxes by
the pattern ``u_clock_reset.u_ctl_clk*_mux`` and treat them alike. The tree
hook places them in a column beside the gate rows they drive and stops unless
there are three muxes with 12 gates among them. The scan stitch maps every
ctl_clk mux to the one ctl_clk domain, so the chains keep their split (13
ctl_clk chains of 1,352 to 1,355 flops).

3. Run
======

The layout was built from synthesis through routing and the timing ECO with
``make final`` and ``make eco`` on 8 threads, in a build folder of its own
(run ``eco-q4-fourth``, RTL of commit ``e112f83``, whose comment on the
dividers was reworded after the run, and the hooks of ``d47f583``). The
clock figures come from ``make clock-report`` on the ECO database with its
own extraction and the SDC derates of 5%. The report passes at both corners::

    insertion, ck_root pin to the latest sink    406.7 ps (limit 420)
    ctl divider clock pin                       80.0 ps
    ctl divider buffer                         161.3 ps
    ctl bypass mux ctl_clk_lower_mux           201.7 ps
    ctl bypass mux ctl_clk_mux                 205.4 ps
    ctl bypass mux ctl_clk_upper_mux           202.0 ps
    CLOCK TREE PASS slow

The following table gives the figures before (run ``eco-q4-third``) and
after.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - insertion, ck_root pin to the latest sink (ps)
     - 476.7
     - 406.7
     - 305.6
     - 266.6
   * - ck_root pin to the divider clock pin (ps)
     - 84.5
     - 80.0
     - 62.5
     - 58.8
   * - divider flop to divider buffer output (ps)
     - 100.3
     - 81.3
     - 56.3
     - 47.7
   * - ctl_clk bypass mux, slowest of them (ps)
     - 84.5
     - 44.1
     - 47.4
     - 25.3
   * - ctl_clk skew, 17,598 sinks (ps)
     - 35.5
     - 32.4
     - 43.6
     - 42.4
   * - dfi_clk skew, 309 sinks (ps)
     - 4.4
     - 5.3
     - 5.1
     - 5.6
   * - ck_root skew, 43 sinks (ps)
     - 1.2
     - 2.3
     - 1.0
     - 1.9
   * - ctl_clk to dfi_clk at 319 crossing flop pairs (ps)
     - 12.3
     - 14.8
     - 7.8
     - 9.3
   * - ctl_clk_out against its port registers (ps)
     - +31.9
     - +31.1
     - +18.4
     - +19.1
   * - dfi_clk_out against its port registers (ps)
     - +24.1
     - +23.1
     - +15.1
     - +12.8
   * - clock path cells, of them not SLVT
     - 712, 0
     - 538, 0
     - 712, 0
     - 538, 0

The FF figures of the earlier run were read from its own clock report. The
branches below the muxes stay about 200 ps long at
SS. The 174 fewer clock path cells are delay buffers, because every branch
now starts earlier and the balance target of the tree hook fell from 452 ps
to 398 ps (placement parasitics). In functional mode the APB registers now
sit at 252 ps at SS instead of 290 ps, and the shift-mode APB delay took 7
buffers instead of 9.

The layout itself changed little. The following table compares the two ECO
runs.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``eco-q4-third``
     - ``eco-q4-fourth``
   * - placed instances, macros included
     - 98,266
     - 97,249
   * - ECO slack before, setup and hold (ps)
     - 25.3, 1.0
     - 22.2, 3.0
   * - hold buffers added by the ECO
     - 592
     - 774
   * - nets routed again, router violations after
     - 1,179, 0
     - 1,545, 0
   * - worst setup slack, SS and FF (ps)
     - 25.3, 227.5
     - 21.8, 234.3
   * - worst hold slack, SS and FF (ps)
     - 43.8, 12.5
     - 46.3, 10.6

The worst slacks in the last two rows come from a timing session on each ECO
database with its extraction and the functional constraints, one corner per
session, and not from sign-off.

4. Checks
=========

The bench passed all 12 runs in the simulator from X and from 0, and in
Verilator. The divider
phase check passed on the RTL, the synthesized netlist and the final netlist,
with the restart on ck_root edge 36 every time. The four-state reset check
passed on the RTL, the synthesized and the final netlist, the scan shift
check on the final and the placed netlist (16 chains), and the SLVT share is
7.33%. The equivalence
proofs of the synthesized and placed netlists passed, with test_mode and
scan_en held at 0, so the bypass inputs of the muxes are covered by the scan
shift bench only.

The clock report was seen to fail on a copy of this layout with the gate of
bank machine 0 moved onto the divider buffer. The tree hook was seen to stop
on the placed layout of the single-mux RTL with ``1 ctl_clk bypass muxes, 3
expected``.

Sign-off was not run on this layout. TT and shift-mode timing were not
checked, so the shift-mode hold from the ck_root sequencer into the APB
registers is unknown here. The build folder that sign-off reads still holds
run ``eco-q4-third``, and the divider stage, at 81 ps, is still over its
budget of 75 ps.
