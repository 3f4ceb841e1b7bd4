===================================
Crossbar ECO of release 1.1, record
===================================

1. Patch
========

Release 1.1 changes the line request arbiter of the port crossbar and nothing
else (``eco/crossbar/rtl.patch``, design review case 19). The flops
``req_last[1:0]`` (a pointer shared by all banks) and ``req_waiting[3:0]``
(ports that lost a grant) give way to ``req_low_first[5:0]``, one for each
pair of ports, which order the ports by their last grant. The bench patch
(``eco/crossbar/bench.patch``) holds every line request to the new bound of
2,235 ctl_clk cycles and keeps the starving pattern up at the ports in
``starve``. The RTL and bench runs of the patch are given in the run record
Crossbar ECO, RTL and bench, and the method of the layout ECO in the run
record Crossbar ECO on the routed layout.

Every figure below comes from the working build of commit ``66f58f5``
(``make eco-crossbar-layout``, 8 threads), whose release and ECO DEFs are the
same files, by checksum, as those that a clean clone of the same commit
built for the whole sign-off run ``signoff-seventh``. The release layout is
``eco-q4-eighth`` after its timing ECO; the ECO layout is the variant
``eco-crossbar``.

2. Cells and nets changed
=========================

The size of the change was derived from the patch before the sign-off run,
and entered as goals of ``signoff/ddrc_eco_crossbar.toml``. The following
table gives each figure as derived, as the DEF comparison
(``make eco-crossbar-compare``) counted it, and as the ``[frozen]`` check of
the sign-off counted it. The three agree.

=================  ==========================================  ========  ===========  ========
Figure             Derivation                                  Derived   DEF compare  frozen
=================  ==========================================  ========  ===========  ========
cells added        117 logic cells of the patch, 6 flops, no   123       123          123
                   buffer from the repair
cells removed      141 logic cells, 6 flops                    147       147          147
cells resized      the repair may resize only the patch's      0         0            0
                   cells, which count as added
cells moved        new cells go to free sites only             0         0            0
nets rerouted      107 nets that only removed cells touch,     401 to    406          406
                   294 that the patch connects anew, at most   412
                   11 that the repair routes again
=================  ==========================================  ========  ===========  ========

The 107 nets were counted in the release netlist from the patch's list of
removed cells, and the 294 from the patch's list of touched nets, before
routing. The DEF comparison splits the 406 into 107 deleted, 83 new, 211 with
changed pins and 5 drawn again without a change of pins. The 5 are existing
nets with no pin on a patch cell (flop output, scan and scan enable nets in
AXI ports 0 and 1, and one inverter pair's net), whose wires the router drew
again beside the new ones. The derivation's allowance of 11 nets for the
repair's routing covers them, but they are not the repair's nets, so the
upper bound is an allowance and not a count. Fill cells are
counted apart (448 added, 144 removed under the new and resized cells) and
are not part of ``[frozen]`` placement.

The ``[frozen]`` check kept ports, pins, pin order, outline, placement and
clock tree against the release database. It found no change in the first
four. In placement it found the 147 removed cells, and in the clock tree the
six removed and six added flops, all on ``clknet_leaf_71_ctl_clk_root10747``;
each of them is named in ``except`` with its reason, no other change was
found, and every name in ``except`` matched a change (first tried with
``--only logic,gatesim``, 147 and 12 unlisted changes, then with ``--only
frozen,goals``, 0).

The special nets, blockages and pins sections of the two DEFs are the same
bytes. The ECO layout has 3,912 M7 signal segments (3,896 before) and none
in an M7 band (``scripts/boundary_pins.py``).

3. Worst paths before and after
===============================

``make eco-crossbar-timing`` timed both layouts on their own extraction, in
both modes at SS and FF. The following table gives the worst path of the
whole layout in each scene. The worst paths are the same paths before and
after, none of them through the patch.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 12 54

   * - Scene
     - Check
     - Before
     - After
     - Path (the same before and after)
   * - func, SS
     - setup
     - +15.7 ps
     - +16.3 ps
     - ``scan_in[14]`` to ``u_clock_reset.domain_reset_q`` (SI)
   * - func, SS
     - hold
     - +44.8 ps
     - +44.7 ps
     - ``u_port0.read_mask[10]`` to ``u_port0.read_address[9]`` (SI)
   * - func, FF
     - setup
     - +193.4 ps
     - +193.8 ps
     - ``scan_in[14]`` to ``u_clock_reset.domain_reset_q`` (SI)
   * - func, FF
     - hold
     - +12.1 ps
     - +12.1 ps
     - ``axi0_wdata[56]`` to ``u_port0.w_entry[1][73]`` (D)
   * - shift, SS
     - setup
     - +878.0 ps
     - +877.1 ps
     - ``rst_n`` to ``u_clock_reset.u_rst_sync.stage1_q`` (D)
   * - shift, SS
     - hold
     - +44.8 ps
     - +44.7 ps
     - ``u_port0.read_mask[10]`` to ``u_port0.read_address[9]`` (SI)
   * - shift, FF
     - setup
     - +1004.5 ps
     - +1004.1 ps
     - ``rst_n`` to ``u_clock_reset.u_rst_sync.stage1_q`` (D)
   * - shift, FF
     - hold
     - +11.6 ps
     - +11.3 ps
     - ``scan_in[14]`` to ``u_clock_reset.domain_reset_q`` (SI)

The following table gives the worst path through the patch in each scene:
before, through the 147 cells it removes; after, through the 123 it adds.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 12 54

   * - Scene
     - Check
     - Before
     - After
     - Path, before / after
   * - func, SS
     - setup
     - +78.0 ps
     - +18.1 ps
     - ``u_bank[1].count_q[0]`` to ``u_port1.slot_returned[9]`` /
       ``u_port2.req[15]`` to ``u_port2.slot_returned[12]``
   * - func, SS
     - hold
     - +76.9 ps
     - +66.6 ps
     - ``u_crossbar.req_waiting[3]`` to ``u_dfi.write_queue_q[13]`` (SI) /
       ``u_crossbar.req_low_first[4]`` to ``u_arbiter.issue_q[21]`` (SI)
   * - func, FF
     - setup
     - +523.8 ps
     - +500.8 ps
     - ``u_bank[1].count_q[0]`` to ``u_port3.wqueue_entry[1][4]`` /
       ``u_port2.req[15]`` to ``u_port2.wqueue_entry[2][21]``
   * - func, FF
     - hold
     - +24.9 ps
     - +21.9 ps
     - ``u_port1.req_id[1]`` to ``u_port1.bresp_stage_id[1]`` /
       ``u_crossbar.req_low_first[4]`` to ``u_arbiter.issue_q[21]`` (SI)
   * - shift, SS
     - setup
     - +3849.1 ps
     - +3790.1 ps
     - as func, SS
   * - shift, FF
     - hold
     - +24.9 ps
     - +21.9 ps
     - as func, FF

The patch takes 60 ps of the margin of the slowest crossbar path at SS, and
stays 1.8 ps above the block's worst path. Neither layout has a slew or
capacitance miss in this timer.

4. Clock tree before and after
==============================

``make clock-report`` (release) and ``make clock-report-eco-crossbar`` (ECO)
read each database at SS and FF with its own extraction. The following table
gives the figures against the specification's limits; both reports pass.
The ECO keeps 17,602 ctl_clk sinks, since each new flop replaces one.

=================================================  ===============  ===============  =====
Figure                                             SS before/after  FF before/after  Limit
=================================================  ===============  ===============  =====
insertion, ck_root pin to the latest sink (ps)     397.8 / 397.9    262.9 / 263.0    420
skew, ctl_clk (ps)                                 31.3 / 31.4      22.2 / 22.3      80
ctl_clk to dfi_clk at 319 crossing pairs (ps)      10.4 / 10.5      8.5 / 8.5        80
ctl_clk_out against its port registers (ps)        +27.8 / +27.9    +12.6 / +12.6    80
dfi_clk_out against its port registers (ps)        +22.8 / +22.8    +14.7 / +14.7    80
worst slew at a ctl_clk pin (ps)                   47.9 / 47.8      35.5 / 35.5
=================================================  ===============  ===============  =====

The release report is ``runs/clock-tree-report.txt``, the ECO's
``runs/clock-tree-report-eco-crossbar.txt``.

5. Gate level and logic
=======================

``signoff run signoff/ddrc_eco_crossbar.toml --only logic,gatesim`` (into its
own folder) was the first run of the configuration. Size, structure,
crossings (9 items), equiv (18,342 registers and 822 outputs proved equal to
the patched synthesis) and rtl (against the patched RTL, 16,629 registers
proved and 64 random runs of 20,000 cycles with no difference) passed, and
the gate-level runs of the patched bench passed 24 of 24 items on the
synthesized and the ECO netlists, from three random starts and from ones.
Frozen failed there on the names not yet excepted, as given in section 2.

6. Sign-off
===========

One whole run of ``signoff/ddrc_eco_crossbar.toml`` with ``--record`` from a
clean clone (run ``signoff-seventh``, 163 minutes) ended ``SIGNOFF PASS
ddrc_eco_crossbar: 29 passed``, with every own script on the ECO layout
passing; its record is Whole sign-off of the crossbar ECO, record. Its worst
slacks are +20.4 ps setup at SS and +11.8 ps hold at FF (shift mode), against
+19.7 and +12.3 ps for release 1.0.1 (run ``signoff-sixth``). The closest
electrical figure is the slew at ``eco_crossbar_44/B3``, 310.2 ps against
320 ps at SS, at an input of a patch cell.

The run that compares both configurations with the release bars has not
been made.

7. Hand-off views
=================

``make views-eco-crossbar`` wrote the ECO's views (``VIEWS PASS``), and
their LEF abstract is the same file as that of release 1.0.1's views. ``make
views-check-eco-crossbar`` read each view back at SS and FF against the
whole sign-off run ``signoff-seventh``: twelve of twelve figures agree, the
widest gap 3.1 ps (model hold at SS against the netlist's port paths) against
the limit of 11.1 ps. The integration notes, section Hand-off views, give
every figure.

8. Not checked
==============

The DEF comparison covers components and regular net wiring; special nets,
blockages and pins were compared as whole sections. The ECO's merged GDS
went through no DRC or LVS of its own beyond the sign-off's, and its views
were not tried in a top-level layout.
