.. =============================================================================
.. integration.rst  notes for placing ddrc in the SoC
.. =============================================================================

=================================
serifos-ddrc integration notes
=================================

.. sectnum::
   :suffix: .

Block
=====

``ddrc`` is one x16 LPDDR4-3600 channel controller, delivered as a hard macro
of 243.352 x 153.715 um on ASAP7. It holds 98,688 placed cells and eight SRAM
macros, with four AXI4 ports on the north edge, the DFI 1:4 interface and
ck_root on the south edge, and APB, resets and test on the west edge. The east
edge has no pins. The ports and their behaviour are given in the interface
specification. These notes cover what the SoC must provide and what it can
rely on at the boundary.

Every layout figure below is read from run ``eco-q4-eighth``, the layout of the
frozen RTL (commit ``ed8eb55``, flow commit ``826171d``) after the timing ECO,
unless another run is named. Power and IR drop come from its whole sign-off
(run record "Whole sign-off of the frozen design, release bars"). The outline is held at fixed
coordinates, so the M7 bands and the supply pins stay where they are given
here. The signal pins are placed by the flow within their edge regions and can
move along their edge in a later run.

Pins
====

Signal pins stand at the die edge on a grid of 0.096 um, every second track.
North and south pins are 0.024 x 0.084 um on M5 and west pins
0.084 x 0.024 um on M4. The following table groups the 2,048 signal pins by
bus, as printed by ``scripts/boundary_pins.py`` from the routed DEF.
Coordinates run along the edge from the south-west corner of the die: x for
the north and south edges, y for the west edge. Every pin of
``eco-q4-eighth`` stands where it stood on ``eco-q4-seventh``.

=====================  ====  =====  =====  =========  =======
Group                  Bits  Edge   Layer  From (um)  To (um)
=====================  ====  =====  =====  =========  =======
``axi0_w*``            147   north  M5     1.068      41.580
``axi0_aw*``           53    north  M5     1.164      24.108
``axi0_ar*``           53    north  M5     1.356      59.820
``axi0_b*``            10    north  M5     31.884     33.708
``axi0_r*``            139   north  M5     42.060     57.132
``axi1_aw*``           53    north  M5     61.932     101.676
``axi1_w*``            147   north  M5     63.276     101.484
``axi1_b*``            10    north  M5     74.604     77.292
``axi1_ar*``           53    north  M5     90.156     120.588
``axi1_r*``            139   north  M5     104.076    118.188
``ctl_clk_out``        1     north  M5     122.124
``axi2_w*``            147   north  M5     122.700    160.524
``axi2_b*``            10    north  M5     124.812    129.228
``axi2_aw*``           53    north  M5     129.900    160.716
``axi2_ar*``           53    north  M5     137.292    181.452
``axi2_r*``            139   north  M5     148.044    178.476
``axi3_aw*``           53    north  M5     183.564    241.644
``axi3_w*``            147   north  M5     184.332    241.452
``axi3_r*``            139   north  M5     187.212    220.428
``axi3_ar*``           53    north  M5     200.556    242.316
``axi3_b*``            10    north  M5     200.844    203.532
``dfi_init_start``     1     south  M5     15.180
``dfi_reset_n``        1     south  M5     15.276
``dfi_cke``            4     south  M5     15.468     15.852
``dfi_rddata_en``      4     south  M5     16.428     16.716
``dfi_init_complete``  1     south  M5     23.436
``dfi_address``        24    south  M5     23.628     31.980
``dfi_cs``             4     south  M5     29.580     134.220
``dfi_wrdata_en``      4     south  M5     91.884     92.172
``dfi_wrdata_mask``    16    south  M5     92.748     94.668
``dfi_wrdata``         128   south  M5     95.052     111.084
``ck_root``            1     south  M5     120.684
``dfi_clk_out``        1     south  M5     120.876
``dfi_rddata_valid``   4     south  M5     137.964    139.212
``dfi_rddata``         128   south  M5     148.908    184.236
``scan_in``            16    west   M4     2.316      151.884
``scan_out``           16    west   M4     2.508      151.404
``apb_clk``            1     west   M4     33.420
``apb_prdata``         32    west   M4     44.268     79.500
``apb_pwdata``         32    west   M4     44.940     80.748
``apb_pslverr``        1     west   M4     48.396
``test_mode``          1     west   M4     50.412
``apb_psel``           1     west   M4     50.988
``apb_penable``        1     west   M4     51.084
``apb_pready``         1     west   M4     51.564
``apb_pwrite``         1     west   M4     52.044
``apb_paddr``          12    west   M4     52.236     54.252
``apb_presetn``        1     west   M4     81.324
``scan_en``            1     west   M4     81.996
``rst_n``              1     west   M4     83.052
=====================  ====  =====  =====  =========  =======

Each AXI port takes a quarter of the north edge less 1 um at each end, port 0
from x = 1.068 to 59.820 um, port 1 from 61.932 to 120.588 um, port 2 from
122.700 to 181.452 um and port 3 from 183.564 to 242.316 um, with the five
channels of a port interleaved within its quarter. ``ctl_clk_out`` stands
between ports 1 and 2, and ``ck_root`` and ``dfi_clk_out`` at the middle of the
south edge.

Routing over the block
======================

The block routes signals on M2 to M7. A third of M7 is left to the SoC as ten
vertical bands over the full height of the die (y = 0 to 153.715 um), each
8.128 um wide (127 tracks at 0.064 um) every 21.6 um, starting at x = 8.6 um.
The bands cover 33.4% of the die width and are given in the following table.

====  ===========  =========
Band  From x (um)  To x (um)
====  ===========  =========
1     8.600        16.728
2     30.200       38.328
3     51.800       59.928
4     73.400       81.528
5     95.000       103.128
6     116.600      124.728
7     138.200      146.328
8     159.800      167.928
9     181.400      189.528
10    203.000      211.128
====  ===========  =========

The bands repeat at the mesh pitch and lie between the M7 power straps. The
routed DEF of ``eco-q4-eighth`` has 3,896 M7 signal segments (wires and
patches) and none of them inside a band, as counted by the same script against
the M7 blockages of the placed DEF. The script fails on a segment in a band. M8
and M9 carry only the block's power mesh, so the SoC can route over the block
on M7 in the bands.

Power
=====

The block's supply pins VDD and VSS are on M9. Each has eleven vertical
stripes of 1.6 um over the core height (y = 2.151 to 151.479 um), at a pitch
of 21.6 um, VSS from x = 7.56 um and VDD from x = 10.76 um (stripe centres).
The SoC grid lands on these stripes. The block's grid is given in the
following table.

======  ==========  ==========  ==========  ============================================
Layer   Width (um)  Pitch (um)  Direction   Placement (um)
======  ==========  ==========  ==========  ============================================
M1, M2  0.018       0.54        rails       along every row edge
M5      0.12        5.4         vertical    VDD and VSS pairs, also over the macros
M6      0.288       5.4         horizontal  VDD and VSS pairs, also over the macros
M7      0.544       21.6        vertical    VSS at x = 4.86, VDD at x = 5.948, 11 pairs
M8      1.6         21.6        horizontal  VSS at y = 7.56, VDD at y = 10.76, 7 pairs
M9      1.6         21.6        vertical    VSS at x = 7.56, VDD at x = 10.76, 11 pairs,
                                            supply pins
======  ==========  ==========  ==========  ============================================

The M5 and M6 straps cross the macros and reach their M4 supply pins. The M7
straps join M6 to M8, both horizontal, and take about 5% of the M7 tracks
outside the bands. The static IR drop of the block is 1.13% of the supply at
49.8 mW on the workload run of the whole sign-off of ``eco-q4-eighth``,
against a limit of 3% on each rail. The drops of the levels add, so the SoC
must hold its own grid's drop to the share of the rail that is left.

Clocks
======

The clocks at the boundary are given in the following table.

=============  =====  ===========  ============================================
Clock          Dir    Frequency    Relation
=============  =====  ===========  ============================================
ck_root        in     1.8 GHz      from the DDR PLL, drives every device-side
                                   clock of the block
ctl_clk_out    out    900 MHz      ck_root / 2, the phase of ctl_clk at the AXI
                                   registers
dfi_clk_out    out    450 MHz      ck_root / 4, rises with every second
                                   ctl_clk rise, the phase of dfi_clk at the
                                   DFI registers
apb_clk        in     100 MHz      asynchronous to ck_root
=============  =====  ===========  ============================================

The AXI side of the NoC must be clocked from ``ctl_clk_out`` and the PHY's DFI
side from ``dfi_clk_out``. Each forwarded clock is an endpoint of its own tree,
balanced within 80 ps of the mean arrival at its domain's port registers at SS
and at FF. The port budgets count from that mean arrival, which the forwarded
clock at its pin follows by the offset in the table below. A NoC or PHY clocked
from the pin must therefore launch the block's inputs within the input budget
less this offset, and hold the block's outputs, which change up to this offset
earlier against its own clock edge. The insertion delay from the ck_root pin to
any sink is at most 420 ps at every corner. The PHY matches its own divider to
the mean arrival of dfi_clk at the DFI port registers, which is 381.1 ps after
the ck_root pin at SS and 250.6 ps at FF, while ``dfi_clk_out`` leaves its pin
at 403.9 and 265.3 ps. Skew is at most 80 ps within each domain, and between
ctl_clk and dfi_clk at the flops that cross between them.

The clock tree figures of ``eco-q4-eighth`` are given in the following table,
from the clock tree report (``make clock-report``) at SS and FF with extracted
parasitics and the SDC derates.

==============================================  =======  =======  ==========
Figure                                          SS (ps)  FF (ps)  Limit (ps)
==============================================  =======  =======  ==========
Insertion, ck_root pin to the latest sink       397.8    262.9    420
Divider flops at the head of the tree           79.1     58.6
Mean arrival, ctl_clk registers (17,602 sinks)  382.6    248.9
Mean arrival, dfi_clk registers (309 sinks)     381.1    250.6
Mean arrival, apb_clk registers (392 sinks)     224.6    145.4
Mean arrival, ck_root sequencer (40 sinks)      397.0    262.0
Skew, ctl_clk                                   31.3     22.2     80
Skew, dfi_clk                                   4.1      4.9      80
Skew, ctl_clk to dfi_clk at 319 crossing pairs  10.4     8.5      80
``ctl_clk_out`` at the pin                      411.2    261.7
Mean of its 2,748 port registers                383.5    249.1
``ctl_clk_out`` against its port registers      +27.8    +12.6    80
``dfi_clk_out`` at the pin                      403.9    265.3
Mean of its 308 port registers                  381.1    250.6
``dfi_clk_out`` against its port registers      +22.8    +14.7    80
==============================================  =======  =======  ==========

The sinks of ctl_clk include the eight SRAM clock pins. Each SRAM pair has its
own branch below its clock gate: delay buffers and a feed buffer beside the
gate, and a ``BUFx16f`` at the pins. The pins are reached at 372.4 to 384.0 ps
at SS and 241.0 to 248.1 ps at FF, as given by ``flow/sram_paths.tcl``, within
11 ps of the ctl_clk mean. On ``eco-q4-seventh`` the ECO's strong drivers
brought them to 328.9 to 357.2 ps at SS, which set its ctl_clk skew of 67.7 ps.
The divider flops and the drain stage that holds them are clocked at the head
of the tree and are not counted as sinks.

In shift mode (``test_mode`` = 1) both dividers are bypassed and the APB clock
is replaced by ck_root, so the whole block, including both forwarded clocks,
runs on ck_root at 200 MHz.

Port budgets
============

Every data and control port is registered inside the block. The external
delays that the block allows are counted from the mean arrival of the port's
own clock at the block's registers, which is the phase of the forwarded clock
for AXI and DFI. Every minimum delay is 0, and every input is driven by
``BUFx4_ASAP7_75t_R``. The budgets of the functional mode are given in the
following table.

===================================  =======  ==============  ===============  =========
Ports                                Clock    Input max (ps)  Output max (ps)  Load (fF)
===================================  =======  ==============  ===============  =========
``axi0_*`` to ``axi3_*``             ctl_clk  500             530              10
DFI data and control                 dfi_clk  780             890              4
APB data and control                 apb_clk  5000            5000             5
``scan_in``, ``scan_out`` 1 to 13    ctl_clk  333.3           333.3            5
``scan_in``, ``scan_out`` 0          apb_clk  3000            3000             5
``scan_in``, ``scan_out`` 14         ck_root  166.7           166.7            5
``scan_in``, ``scan_out`` 15         dfi_clk  666.7           666.7            5
``rst_n`` to its synchronizer        none     555.6 (bound)
``apb_presetn`` to its synchronizer  none     1111 (bound)
===================================  =======  ==============  ===============  =========

The scan ports carry no data in the functional mode and keep 30% of the
period of their chain's clock. The budgets of the shift mode, in which every
port is timed on ck_root at 5 ns, are given in the following table.

==========================  =======  ==============  ===============  ===============
Ports                       Clock    Input max (ps)  Output max (ps)  Load (fF)
==========================  =======  ==============  ===============  ===============
every data and scan port    ck_root  1500            1500             10 on AXI, 5 on
                                                                      the others
``rst_n``, ``apb_presetn``  none     1111 (bound)
==========================  =======  ==============  ===============  ===============

``test_mode`` and ``scan_en`` are static in each mode and carry no budget. The
reset pins are bounded only from the pin to the first synchronizer stage. The
exceptions behind these bounds are listed in the exception list.

Resets
======

``rst_n`` resets the controller and ``apb_presetn`` the APB registers. Both are
active low and asynchronous at the pin, and each enters a two-flop
synchronizer, ``rst_n`` on ck_root and ``apb_presetn`` on the APB clock
(ck_root in shift mode). ck_root must run while ``rst_n`` is low, and apb_clk
while ``apb_presetn`` is low, because the reset sequence runs on those clocks.
apb_clk must also run from the assertion of ``rst_n`` until STATUS bit 1 reads
0 after it, because the initialization starts only after the configuration copy
that follows the controller reset. Otherwise apb_clk may stop while
``apb_presetn`` is high, no APB transfer is in progress and STATUS bit 1 is 0.
``rst_n`` must stay low for at least 40 ck_root cycles at every assertion,
which at power-up also lets every flop of the reset sequencer reach a known
value. The synchronizer takes 2 ck_root edges, and the first 31 stages of the
drain line fill in 31 more, so the last sequencer flop is known 33 edges after
the assertion. The last two stages, which hold the dividers, are cleared by
the fourth edge, and the dividers run from the fifth. Every control output is
0 within 32 edges, so 40 cycles leave a margin of 7 edges.
``apb_presetn`` must stay low for at least 3 apb_clk cycles.

The controller reset runs in the following order on ck_root.

#. The synchronized ``rst_n`` asserts the ctl_clk and dfi_clk domain resets
   through one retiming flop in each domain, and a 33-stage drain line starts
   to fill.
#. The dividers keep running while ``rst_n`` is low, so every register behind
   them, gated or not, sees the reset.
#. After the synchronized release both divider flops are held at 1, and
   ``ctl_clk_out`` and ``dfi_clk_out`` stop low. The drain line empties and
   the dividers restart on a fixed ck_root edge, with ctl_clk and dfi_clk
   rising together.
#. The domain resets stay asserted for 32 further ck_root edges and are then
   released, ``ctl_reset`` on ctl_clk and ``dfi_reset`` on the dfi_clk edge that
   starts an even cycle.

In shift mode the drain and release counts are skipped, and the domain resets
follow the synchronized ``rst_n`` one ck_root edge behind.

The effect of each reset alone is given in the following table, after the
interface specification (section Resets).

==================  ==========================================================
Reset               Effect while asserted and during its sequence
==================  ==========================================================
``rst_n`` alone     ctl_clk and dfi_clk domains reset, forwarded clocks
                    running while ``rst_n`` is low and stopped low from its
                    release to the restart, every AXI ready and valid 0
                    within 32 ck_root edges, transactions in flight dropped
                    without a response,
                    ``dfi_cs``, ``dfi_cke``, ``dfi_reset_n``,
                    ``dfi_wrdata_en``, ``dfi_rddata_en`` and
                    ``dfi_init_start`` 0, APB registers kept, accesses that
                    need the controller end with PSLVERR. The device is then
                    initialized again and its contents are lost.
``apb_presetn``     APB registers to their reset values, no APB transfer
alone               completes, the controller runs on its own copy of the
                    configuration until the copy after the reset brings the
                    default timing. A write whose copy is in flight still
                    reaches the controller, and the registers are reset once
                    it is acknowledged. AXI traffic, refresh and ZQ
                    calibration continue, and the ECC counts and status are
                    kept.
Both                the block starts as after a power-up once both are
                    released, in either order
==================  ==========================================================

Because the copy after an APB reset brings the default timing into the
running controller, software must write the timing registers again at once
after an APB reset alone, and should keep ``apb_presetn`` high while traffic
runs with values that the defaults would break (the 0.25 x tREFI refresh rate
above 85 C, or the LPDDR4-3733 grade).

The recommended bring-up order is the following.

#. Hold both resets low with ck_root and apb_clk running.
#. Release ``apb_presetn`` and program the timing and mode registers. Writes
   made while the controller is still in reset complete without error and are
   used by the initialization.
#. Release ``rst_n``. The controller initializes the PHY and the device, which
   takes about 2.2 ms with the default values.
#. Poll CONTROLLER bit 0 (device ready). The AXI ready outputs rise at the same
   time, and traffic may start.

SRAM timing
===========

The eight SRAM macros have a typical timing view only (0.7 V, 25 C), and it is
used at SS and at FF alike. The SDC of both modes derates the macros' cell
delays by 10% (0.90 early, 1.10 late) against 5% on every other cell.

The setup and hold slack of every path into or out of an SRAM rests on this
view and is less certain than the rest of the timing. The worst of these paths
are printed by ``flow/sram_paths.tcl``, which loads the final database with the
functional SDC, the Liberty of one corner and the extracted parasitics. It is
run once a corner with ``CORNER`` (``slow`` or ``fast``), ``DB_IN``, ``SDC_IN``
and ``SPEF_IN`` set, through the binary that ``OPENROAD_EXE`` names with
``-threads 2 -no_init -exit``, and fails when a macro, its clock or a path is
missing. The figures of ``eco-q4-eighth`` are given in the following table,
beside those of ``eco-q4-seventh`` from the same script. They are not part of
the sign-off.

==================================  =======  =======  ==============  ==============
Worst SRAM path, functional mode    SS (ps)  FF (ps)  SS, seventh     FF, seventh
                                                      (ps)            (ps)
==================================  =======  =======  ==============  ==============
Setup, into an SRAM input           +94.6    +549.5   +87.8           +525.1
Setup, from an SRAM output          +618.1   +727.7   +641.3          +751.2
Hold, into an SRAM input            +77.2    +19.1    +107.0          +43.7
Hold, from an SRAM output           +189.7   +182.0   +152.6          +148.8
==================================  =======  =======  ==============  ==============

The later SRAM clock of ``eco-q4-eighth`` takes 25 to 30 ps from the hold slack
into the SRAMs and adds 33 to 37 ps to the hold slack out of them. The
smallest, +19.1 ps into ``u_read_buffer.g_bank[0].u_data`` at FF, is counted
after the 10 ps hold uncertainty of the SDC.

The block's own Liberty views do not rest on the SRAM view, because every
port is registered and no port path passes through an SRAM. The clock tree
figures depend only on the SRAM clock pin loads.

ECO stage
=========

The layout that sign-off reads and the views hand off is the routed database
after a timing ECO (``make eco``). The ECO times both modes at SS and FF
together on the routed extraction and makes the following changes, each
limited to the cells it needs.

- Each buffer that drives an SRAM or sequencer clock pin with more than
  60 ps of slew at SS becomes a ``BUFx16f``. None did on ``eco-q4-eighth``,
  whose tree already ends those branches on a ``BUFx16f``.
- The slew and capacitance limits of the ``test_mode`` and ``scan_en`` nets are
  repaired with the case analysis lifted, because the timer gives a constant
  net no slew.
- Hold is repaired with a margin of 5 ps, then setup with a margin of 15 ps.
- An input port that lost its buffer in timing repair gets one back beside its
  pin (``axi0_rready`` on ``eco-q4-eighth``, as on ``eco-q4-seventh``).
- A ``scan_out`` port short of hold in shift mode gets delay at its buffer while
  its functional setup keeps the margin (none on ``eco-q4-eighth``).
- The moved and new cells are legalized, their nets are routed again, and fill
  is placed.

The worst slack of each scene before and after the ECO of ``eco-q4-eighth``
(release 1.0.1) is given in the following table, in ps, as the ECO prints it.
Release 1.3's are in the run record of its sign-off
(``runs/signoff-tenth.rst``). The figures after the ECO leave out the parasitics of the rerouted nets. The last two columns are the
sign-off's timing check of the same layout, with its own extraction of every
net. The ECO inserted 1,644 hold buffers and rerouted 3,425 nets.

=========  =======  =======  ======  ======  ========  ========
Scene      Setup    Setup    Hold    Hold    Setup,    Hold,
           before   after    before  after   sign-off  sign-off
=========  =======  =======  ======  ======  ========  ========
func, SS   +30.4    +16.3    +36.2   +44.8   +19.7     +43.7
func, FF   +238.2   +193.6   +6.1    +12.2   +194.8    +12.3
shift, SS  +878.0   +878.0   -30.9   +44.8   +878.8    +43.7
shift, FF  +1004.5  +1004.5  -40.6   +11.4   +1004.6   +12.3
=========  =======  =======  ======  ======  ========  ========

At TT the sign-off gives a setup slack of +132.7 ps and a hold slack of
+24.6 ps in the functional mode, and +962.4 and +24.5 ps in shift mode. The sign-off
figures come from its size, placement, corners, parasitics, slack and
electrical checks on this layout, which all passed (run record "SRAM clock
branches, third tree", section Run).

A change to either SDC needs the ECO to run again, and the views
must be built from its result.

Release 1.3 against release 1.1
===============================

Release 1.3 mends five defects of release 1.1's RTL (design review cases 20
to 24) and is laid out anew for both grades, with release 1.1's crossbar
arbiter in the RTL. Four of the mends change what is seen at the ports: the
CS-low edge of ACT-1 now carries R16 on CA3 and R11 on CA5, as JESD209-4
defines it; the forwarded clocks run while ``rst_n`` is low; an APB reset that
meets a configuration copy holds the APB port until the copy is acknowledged;
and an MRW no longer waits out tRFCpb. The refresh backlog is held to eight
by a forced close of the due bank from six postponed, which takes only
cycles that no column command takes, so row hits on every bank keep one line
every eight ctl_clk cycles (design review S8). The following table gives
what the SoC takes again.

============================  ================================================
Item                          Release 1.3 against release 1.1
============================  ================================================
Ports, pin sides, die and     unchanged: the same ports on the same edges and
core outline                  layers, placed under the same pin constraints,
                              and the same outline (floorplan check)
Pin positions                 moved along their edges: the pin placer follows
                              the new cell placement, so 1,967 of the 2,048
                              signal pins stand elsewhere on their edge (81
                              keep their places, ``ck_root`` among them, and
                              no pin changes edge; placed DEF of commit
                              ``16bcb76`` against the routed DEF of
                              ``signoff-eleventh``)
LEF abstract                  a new one, from ``make views``
M7 bands, supply pins, grid   built by the same floorplan scripts
Netlist, SPEF, DEF, GDS,      taken again from ``make views``
Liberty models, hand-off SDC
Constraints                   the same, but for ``scan_in[14]``, which keeps
                              10% of the ck_root period in the functional mode
============================  ================================================

The LPDDR4-3733 grade of release 1.3 keeps the pins of release 1.3's 3600
grade, so the SoC's floorplan takes either grade of release 1.3.

Hand-off views
==============

``make views`` builds the hand-off views into ``build/views`` from the
database after the ECO, with a manifest that names the layout run, the commit
and a checksum of each file. Release 1.3's views were built from the layouts
of run ``signoff-eleventh`` (DEFs equal by checksum, built in the working
tree at commit ``184ab0b`` with 8 threads), the 3600 grade's into
``build/views`` and the 3733 grade's into ``build/views-3733``, whose LEF is
the 3600 grade's byte for byte. They are listed in the following table, and
none of them is committed.

=======================  ================================================  =============  ==============
View                     Contents                                          Corner         Target
=======================  ================================================  =============  ==============
Routed database and DEF  placed and routed block after the ECO, fill                      ``make views``
                         included
GDS                      full layout with the SRAM abstracts merged                       ``make views``
LEF                      abstract with pins, blockages, supply pins and                   ``make views``
                         the open M7 bands
Liberty                  timing model of the block                         SS and FF,     ``make views``
                                                                           one each
Netlist                  final Verilog netlist with the scan chains, with                 ``make views``
                         and without the physical-only cells
SPEF                     extracted parasitics of the routed block          slow and fast  ``make views``
                                                                           extraction
SDC                      functional and shift modes as in this                            ``make views``
                         repository
Hand-off SDC             the constraints with the clock reference of                      ``make views``
                         every port budget resolved for this layout
=======================  ================================================  =============  ==============

The exception list, with every timing exception, its reason and the paths it
matches, and the clock tree report (``make clock-report``) go with the views.

ASAP7 has one set of RC rules, so the slow and the fast SPEF are the same
extraction. Each Liberty model is written in a session of its corner alone,
from the functional SDC without ``set_driving_cell``. The SRAMs have no layout
in the platform, so the GDS carries their LEF abstracts.

``make views-check`` reads each view back in a plain timer at its corner and
compares its worst setup and hold with the sign-off run of the same layout
(limit 2% of the ck_root period, 11.1 ps at 3600 and 10.7 ps at 3733). A
model carries no register to register hold check, so the model's hold is
compared with the netlist's port paths. Release 1.3's views were compared
with the sign-off's slack check of the same layouts (``signoff run --only
slack,electrical`` in the working tree, DEFs equal by checksum to
``signoff-eleventh``'s); all 24 figures agree, the widest gap 4.1 ps, as the
following table gives (sign-off or netlist port figure in brackets).

=====================  ======  =================  =================  =================  =================
View                   Corner  Setup, 3600 (ps)   Hold, 3600 (ps)    Setup, 3733 (ps)   Hold, 3733 (ps)
=====================  ======  =================  =================  =================  =================
Netlist, SPEF, func    SS      +17.6 (+19.7)      +43.1 (+44.8)      +30.6 (+34.6)      +46.3 (+46.6)
Netlist, SPEF, shift   SS      +913.3 (+917.4)    +43.1 (+44.8)      +882.5 (+880.5)    +46.3 (+46.6)
Liberty model, func    SS      +17.6 (+19.7)      +50.7 (+54.8)      +30.6 (+34.6)      +52.4 (+50.4)
Netlist, SPEF, func    FF      +242.7 (+245.1)    +13.3 (+12.7)      +223.8 (+225.1)    +13.2 (+13.1)
Netlist, SPEF, shift   FF      +1010.9 (+1012.7)  +10.7 (+8.8)       +977.4 (+975.7)    +9.6 (+9.4)
Liberty model, func    FF      +242.6 (+245.1)    +13.0 (+14.5)      +223.5 (+225.1)    +13.9 (+13.2)
=====================  ======  =================  =================  =================  =================

Releases 1.0.1 and 1.1 and the grade of release 1.1 had their views read
back in the same way (run records Hand-off views of the eighth layout,
Crossbar ECO of release 1.1, record, and Whole sign-off of the LPDDR4-3733
grade, record).

The merged GDS went through no DRC or LVS of its own, and the LEF and the
models were not tried in a top-level layout. The models have no pin for the
divided clocks, so their port constraints time the ctl_clk and dfi_clk ports
against ck_root with multicycles of 2 and 4, and a top must do the same.

Two properties of the Liberty models hold for every release and the grade
(run record Whole sign-off of the LPDDR4-3733 grade, section The model's
hold at the ports):

- The models' check arcs (setup and hold at the inputs, minimum period)
  carry the block's on-chip variation derates (early 0.95, late 1.05); their
  delay arcs (clock to output) carry none, and the model SDC leaves derates
  out. A top applies its own global derate to the model's delay arcs, as
  ``make views-check`` does with the block's. Without it, hold at the
  outputs reads up to 5% of their clock-to-output delay optimistic.
- The models are pessimistic at hold on every ctl_clk and dfi_clk port, by
  the spread between the late and early clock arrival on the path that all
  those registers share, from ck_root through the divider to the divided
  clock's root: 22.0 ps at SS and 14.2 ps at FF on the grade's layout. The
  netlist and sign-off remove it as clock reconvergence pessimism, since a
  port budget's reference register and the port's own registers are on
  that path, and the SoC's AXI and DFI registers are clocked from
  ``ctl_clk_out`` and ``dfi_clk_out`` behind it. A model has one clock pin
  and no clock tree, and the budgets hold the reference register's arrival
  as a number, so no arc can carry that credit. ``make views-check`` writes
  each port's hold in both views and compares them by interface
  (``scripts/port_gaps.py``).

LPDDR4-3733 grade: what the SoC takes
=====================================

The grade is a drop-in for the 3600 grade of the same release. Its layout
keeps that layout's ports, pins, pin order and outline (the grade's sign-off
configuration holds them frozen against the 3600 grade's DEF, and found no
change in runs ``signoff-ninth`` for release 1.1 and ``signoff-tenth`` for
release 1.3), and ``make grade-3733-views`` writes a LEF abstract that must
be the 3600 grade's byte for byte, so the SoC's floorplan, M7 bands and
supply pins stay as they are.
The SoC takes the grade's own netlist, SPEF, Liberty models and SDC of both
modes (``build/views-3733``), and programs the timing registers of the next
section before the controller reset ends. Port budgets are the same in
picoseconds as the 3600 grade's, against the grade's clocks. The grade of
release 1.1 is signed off whole (run ``signoff-ninth``), and its views were
read back against that run with ``make views-check``: 10 of 12 figures
agree. The
Liberty model's worst hold at the ports reads 18.3 ps (SS) and 11.8 ps (FF)
below the netlist's, outside the readback limit of 2% of the period (10.7
ps), and this stays a listed miss. The model is the pessimistic side: every
ctl_clk and dfi_clk port reads the divided clocks' common-path spread (22.0
ps at SS, 14.2 ps at FF on this layout) as hold pessimism, which the netlist
and sign-off remove and no Liberty arc can carry (Hand-off views, above).
A top that times the grade with the models sees hold at those ports up to
22 ps worse than it is. It may time them with the netlist and SPEF, or give
their hold checks that credit; it must not take the credit at the APB
ports, which agree within 0.3 ps at the outputs and read up to 13.8 ps
pessimistic at the inputs (run record Whole sign-off of the LPDDR4-3733
grade, section The model's hold at the ports).

LPDDR4-3733 grade: timing registers
===================================

At 3733 MT/s a ctl_clk cycle is 1.0714 ns (2 tCK of 0.5357 ns). The reset
values of the timing registers are those of the 3600 grade (interface
specification, Timing parameters). The following table gives each parameter
for 3733 MT/s and whether the 3600 reset value would break a DRAM timing at
3733. Each value is the device minimum divided by 1.0714 ns and rounded up,
except the refresh interval, which is a maximum and is rounded down.

The reference documents give only the column-to-column distances of a BL16
device, 8 tCK for WRITE and READ and 32 tCK for MASKED-WRITE (LiteDRAM
Documentation, How LPDDR4 command translation works). The other device
values are the LPDDR4 minimums for an 8 Gb channel that the 3600 grade's
reset values were set from (interface specification, Timing parameters;
design plan, Refresh and ZQ budget). They are not taken from a device data
sheet here, and software must check each against the data sheet of the
device it drives.

The controller counts every distance from the first slot of the earlier
command to the first slot of the later one (interface specification, Timing
parameters), and the values below assume that the device counts the same way.
JESD209-4 is not among the reference documents, so its reference edges were
not checked. If it counts a distance from the second part of a two-part
command, the device sees one ctl_clk cycle (2 tCK) less than the programmed
value wherever a two-part command is followed by a one-part one: t_ras, t_rtp
and t_wtp to PRE, t_rrd and t_faw from an ACT to a REFpb, and t_mrw before a
one-part command. Each of these would then need one cycle more. A distance
from a one-part command to a two-part one would be one cycle longer than
needed, and a distance between two commands of the same kind is unchanged.

===============  ===========================  =====  =====  ==================
Parameter        Device minimum               3600   3733   3600 value at 3733
===============  ===========================  =====  =====  ==================
t_rcd            tRCD 18 ns                   17     17     18.2 ns, holds
t_rp             tRPpb 18 ns                  17     17     18.2 ns, holds
t_ras            tRAS 42 ns                   38     40     40.7 ns, breaks
t_rrd            tRRD 10 ns                   9      10     9.6 ns, breaks
t_faw            tFAW 40 ns                   36     38     38.6 ns, breaks
t_wtr            WL + BL/2 + 1 + tWTR         22     22     44 tCK, holds
                 (10 ns): 43 and 44 tCK
t_rtw            RL + BL/2 - WL + tWPRE +     17     17     34 tCK, holds
                 tDQSCK (7 tCK): 34 tCK
t_ccd            8 tCK                        4      4      holds
t_ccdmw          32 tCK                       16     16     holds
t_rtp            BL/2 + tRTP (7.5 ns) - 8:    7      7      holds
                 14 tCK
t_wtp            WL + BL/2 + 1 + tWR (18      29     30     58 tCK, breaks
                 ns): 58 and 59 tCK
t_ppd            tPPD 4 tCK                   2      2      holds
t_rfcpb          tRFCpb 140 ns                126    131    135.0 ns, breaks
t_pbr2pbr        tpbR2pbR 90 ns               81     84     86.8 ns, breaks
t_mrw            tMRW 14 ns                   13     14     13.9 ns, breaks
t_zqlat          tZQLAT 30 ns                 27     28     28.9 ns, breaks
t_refipb         tREFIpb 488 ns, maximum      439    455    470.4 ns, holds
                                                            (3.5% more REFpb)
t_zqcal          tZQCAL 1 us                  900    934    964 ns, breaks
init_reset       tINIT1 200 us, 1024 cycles   176    183    193.1 us, breaks
init_cke         tINIT3 2 ms, 1024 cycles     1758   1823   1.929 ms, breaks
init_mrw         tINIT5 2 us, 64 cycles       29     30     1.989 us, breaks
===============  ===========================  =====  =====  ==================

The latencies do not change: RL 32, WL 16 and nWR 34 of the mode register
reset values serve 3200 to 3733 Mb/s (interface specification, Register
map), so MODE0, MODE1 and LATENCY keep their reset values, and so do
ZQ_AGE and the column distances. The registers to write for the grade are
given in the following table.

========  ======  ===========  ===========
Register  Offset  3600 reset   3733 value
========  ======  ===========  ===========
TIMING0   0x000   0x09261111   0x0A281111
TIMING1   0x004   0x04111624   0x04111626
TIMING2   0x008   0x021D0710   0x021E0710
TIMING3   0x00C   0x1B0D517E   0x1C0E5483
REFRESH   0x010   0x038401B7   0x03A601C7
INIT0     0x01C   0x06DE00B0   0x071F00B7
INIT1     0x020   0x0000001D   0x0000001E
========  ======  ===========  ===========

Each initialization count is loaded when its step starts, and a configuration
write during the initialization takes effect in every step and distance not
yet begun (interface specification, CKE, RESET_n and initialization). INIT0
and INIT1, like the timing registers, must therefore be written while
``rst_n`` holds the controller in reset, so that the whole initialization uses
them (a configuration write during the reset is copied when it ends; interface
specification, Access). With the
3600 reset values, nine of the timing parameters and all three
initialization counts would break a DRAM timing at 3733, so software must
write these seven registers before the controller reset is released and
before any traffic starts.

The testbench programs its own values (the 3600 reset values, in ctl_clk
cycles) and runs at the period it is given. Its device model checks every
command against those cycle counts, not against the DRAM's nanosecond
timings, so a bench pass at the grade's period shows the controller keeps
the programmed distances, not that the values above meet a device.
