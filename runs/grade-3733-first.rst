=======================================
LPDDR4-3733 grade, first layout, record
=======================================

1. Run
======

The first layout of the grade (run ``grade-3733-first``) is release 1.1's
RTL (``ed8eb55`` with ``eco/crossbar/rtl.patch``, ``QUEUE_DEPTH=4``) laid out
by the unchanged flow with the grade's constraints (``GRADE=3733`` in the
patched tree, commit ``610cb8c`` and later, whose commits change no input of
the layout): ck_root 535.714 ps, ctl_clk 1071.429 ps, dfi_clk 2142.857 ps,
3% setup uncertainty and 10 ps hold, the same floorplan, pins, M7 bands,
placement density and repair margins as release 1.0.1. Each stage ran with 8
threads, alone on the machine. Every slack below is at SS in functional
mode, with scan flops, clock gates, the 5% derates of the SDC and the
uncertainty, from ``make grade-3733-report`` (flow/report_classes.tcl,
scripts/path_classes.py), unless the text says otherwise.

The same script read release 1.1's routed layout at the grade's clocks with
its own SPEF before this run: -20.4 ps (+16.3 ps at 3600), on ctl_clk paths
of port 2's slot state through the patch's cells. The grade therefore
starts from synthesis, not from release 1.1's database.

2. Synthesis
============

Synthesis at the grade's clock gave 82,364 cells (18,338 registers, area
18,466 um2) against 81,548 (18,415 um2) at 3600, and met the clock by its
own estimate with 5 ps to spare. SLVT is 6.60% of the synthesized cells
(6.41% at 3600).

3. Placement and clock tree
===========================

The following table gives the worst class figures at placement (ideal
clocks) and after the clock tree and its repair (propagated clocks,
placement estimates). The release's own placement at 3600, read by the
same script, stood at -85.3 ps (-7.7% of its period) and closed at +19.7 ps
after routing (signoff-sixth).

=======================  =========================  ========================
Figure                   Placement                  After the tree
=======================  =========================  ========================
Worst setup              -61.2 ps (-5.7%)           +5.0 ps (+0.5%)
TNS                      -1,257.7 ps                0
Worst hold               +15.4 ps                   +35.2 ps
Logic cells, SLVT        91,571, 8.96%              97,751, 7.79%
=======================  =========================  ========================

=====================  ============================  =============================
Class                  Placement, worst (ps)         After the tree, worst (ps)
=====================  ============================  =============================
AXI port units         -61.2 (``u_port0`` AR entry   +5.0 (``u_port2`` read
                       from the slot state)          length from the size)
Ports                  -52.9 (``axi0_arvalid``)      +5.6 (``axi0_awvalid``)
Bank machines          -46.3 (queue entry from the   +23.5
                       count)
Arbiter loop           +75.6                         +16.3 (``beaten_q`` from a
                                                     bank's candidate stamp)
SRAM inputs            not among the worst 1,938     +18.7 (write buffer
                                                     ``wd_in``)
Clock gate enables     not among the worst 1,938     +35.1
Scan                   +239.4                        +38.0 (sequencer drain line)
Crossings              +370.7                        +219.1
Sequencer (ck_root)    +182.7                        +12.9
=====================  ============================  =============================

The placed figure was 0.7% of the period outside the aim of 5%, as the
release's own placement had been by more, and the tree's repair (46 s, 57
endpoints) took every class to a positive slack, so routing was started
without a change.

4. Routed layout of the first attempt
=====================================

Routing and the timing ECO took every class further. The ECO stage read
func setup +32.4 ps at SS and hold +4.2 ps at FF before its hold repair,
and +12.5 ps at FF after it; the shift mode's hold (-59.0 ps at SS, -36.7
ps at FF before) came to +35.4 and +12.5 ps. With the final SPEF the class
report read +32.3 ps at SS (scan input of the sequencer), ports +39.4 ps,
the arbiter loop +49.1 ps, and every AXI port unit +52.5 ps or more. SLVT
was 7.71% of the logic cells. The clock report passed at SS and FF
(insertion 411.0 ps at SS against 420), and so did every own script:
floorplan, scan shift of the placed and final netlists, four-state reset
and divider phase over 16 resets at 0.53572 ns.

The first sign-off checks on it (``--only frozen,size,placement,slack,
electrical``, own ``--out``) passed size and placement, and failed
``[frozen]``: 1,984 pins had moved and 1,571 stood in another order. The
flow's pin placer places the pins from the cells' placement, so a new
netlist moves them; release 1.0.1 and release 1.1 share one placement and
so one set of pins. The run was stopped there.

5. Change
=========

The grade now places every signal pin where release 1.1's DEF has it, in
the floorplan (``scripts/pin_placement.py``, run by ``make grade-3733-pins``
and given to the flow as its footprint script), so that the pin placer has
nothing left to place. Nothing else changed for the second attempt.

6. Second attempt: release 1.1's pins
=====================================

With every pin where release 1.1 has it, and nothing else changed, the
timing ECO stage read func setup -69.9 ps at SS and hold +5.0 ps at FF
after its repair (shift mode +810.5 and +12.9 ps), and the class report
with the final SPEF read two failing classes:

======================  =========  ===========  ===================================
Class                   Missing    Worst (ps)   Worst path
======================  =========  ===========  ===================================
Scan                    1          -70.0        ``scan_in[14]`` to the SI of
                                                ``u_clock_reset.ctl_div_q``
Ports                   19         -22.9        ``axi2_wvalid`` to a ``u_port2``
                                                W entry
Sequencer (ck_root)     0          +22.2
AXI port units          0          +38.4
Arbiter loop            0          +73.7
======================  =========  ===========  ===================================

The scan path is a new fault of the stitching, not of timing: the chain of
ck_root flops is ordered by place, and with the new placement it began at
``ctl_div_q``, one of the three flops that the tree clocks at its head,
about 300 ps before the reference of the scan port's budget. Release 1.1's
chain began at ``domain_reset_q``, a flop of the delayed branch. The
stitching now keeps those three flops away from both ends of a chain (the
nearest other flop takes the end, with its second stage where it is a
synchronizer's first stage); a chain with no such flop at an end keeps its
order, as every chain of releases 1.0.1 and 1.1 does.

The port paths carry five hold buffers (185 ps) on the shared input of
``axi2_wvalid``, which feeds 140 W entry flops whose clocks spread around
the budget's reference, and the capture side takes the 5% early derate of
the tree. The first attempt, whose pins the placer had put beside this
logic, read +39.4 ps for the same class.

7. Third attempt: head flops inside the chains
==============================================

With release 1.1's pins and the stitching change, and nothing else changed
(commit ``bb9b834``), chain 14 runs from ``domain_reset_q`` again. The
timing ECO stage read func setup +28.7 ps at SS before its hold repair and
+6.3 ps after it on the rerouted nets without parasitics, hold +11.8 ps at
FF, and in shift mode +864.0 ps and +8.7 ps at FF. The class report with the
final SPEF read every class positive:

======================  ===========  ==========================================
Class                   Worst (ps)   Worst path
======================  ===========  ==========================================
Scan                    +9.5         ``scan_in[14]`` to ``domain_reset_q``
Ports                   +31.5        ``axi1_wvalid`` to a ``u_port1`` count
AXI port units          +31.5        ``u_port1`` slot state to its offset
Sequencer (ck_root)     +32.5        drain line to the release count
Read return decode      +55.4        ``raw_data_q`` to ``u_port0.return_head``
Arbiter loop            +56.8        a bank's stamp to ``beaten_q``
Bank machines           +65.3
Write buffer decode     +65.5
Clock gate enables      +89.5
Crossings               +220.9
======================  ===========  ==========================================

SLVT is 8.12% of the logic cells (synthesis 6.60%, placement 8.96% and the
tree 7.79% in the first attempt). Every own script passed on this layout
(``make grade-3733-own-checks``): floorplan, clock report at SS and FF,
scan shift of the placed and final netlists through all 16 chains,
four-state reset and divider phase over 16 resets at 0.53572 ns, and the
SLVT share. The clock report (``runs/clock-tree-report-3733.txt``) gives:

==============================================  ========  ========  ======
Figure                                          SS (ps)   FF (ps)   Limit
==============================================  ========  ========  ======
Insertion, ck_root pin to the latest sink       396.1     261.4     420
ctl_clk skew                                    42.7      31.2      80
ctl_clk to dfi_clk skew at the crossing flops   17.6      9.1       80
``ctl_clk_out`` against its port registers      +30.3     +14.3     80
``dfi_clk_out`` against its port registers      +21.3     +11.5     80
==============================================  ========  ========  ======

Release 1.1 has 397.9 ps of insertion and 31.4 ps of ctl_clk skew at SS.

8. Sign-off checks of the third attempt
=======================================

``signoff run signoff/ddrc_3733.toml --only frozen,slack,electrical -j 8``
into its own folder (11 minutes) passed all three::

   PASS  frozen       4 of 4 items passed, 292 s
   PASS  electrical   13 of 13 items passed, 670 s
   PASS  slack        36 of 36 items passed, 674 s
   figures: period_ns=0.53571 setup_slack_ns=0.008807 hold_slack_ns=0.011646

Ports, pins, pin order and outline are release 1.1's (0 changes each). The
worst slacks in each scene were:

=====  ======  ===========  ==========  ==============================================
Mode   Corner  Setup        Hold        Worst setup path
=====  ======  ===========  ==========  ==============================================
func   SS      +8.8 ps      +33.0 ps    ``scan_in[14]`` to ``domain_reset_q``
func   TT      +121.8 ps    +21.5 ps    the same
func   FF      +183.5 ps    +11.6 ps    the same
shift  SS      +868.4 ps    +33.0 ps    ``rst_n`` to its synchronizer
shift  TT      +939.4 ps    +21.5 ps    the same
shift  FF      +975.5 ps    +11.6 ps    the same
=====  ======  ===========  ==========  ==============================================

The worst slew is 297.5 ps at SS (``rebuffer3416/A``) against 320.

The grade's views (``make grade-3733-views``, 4 threads) passed their own
check, and the LEF abstract is release 1.1's byte for byte. Read back at
each corner against the figures of this ``--only`` run (``make views-check``
with its report), 10 of the 12 figures agree within 2% of the period (10.7
ps, widest gap 5.4 ps); the Liberty model's hold at the ports reads 56.0 ps
at SS and 17.4 ps at FF against 73.3 and 29.1 ps from the netlist, gaps of
-17.4 and -11.7 ps. The model is the pessimistic side, but the readback
fails, and the cause was not found in this run (run record Whole sign-off
of the LPDDR4-3733 grade, section The model's hold at the ports, gives it).

9. Not run and open
===================

The whole sign-off of the grade (design, bench at the new period, coverage,
mutants, gate level, equivalence, crossings, power, IR, DRC, LVS, the
exception audit) has not been run; nor the ``--record`` run, nor release
1.2's run. The bench of release 1.1 passed 12 of 12 runs at 0.53572 ns in
the simulator (``make grade-3733-sim``: line cycles 8.000, starving bank
302 and 53 cycles). The change to the scan stitching leaves releases 1.0.1 and 1.1 as they
were: a clean clone of ``c4c0c32`` built both layouts (``make
eco-crossbar-layout``, 8 threads, 18 minutes) with the same scan chain list
and DEFs equal by checksum to those of ``signoff-eighth``
(``c92c6dcf6e69c28b91fa52720c939e85`` and
``79d3fa2d0363c4a70a1ed01a98fee54e``). The Liberty model's hold at the ports is open. No RTL change
was made or needed: every class met at SS with the layout alone.
