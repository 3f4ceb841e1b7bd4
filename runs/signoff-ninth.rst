==================================================
Whole sign-off of the LPDDR4-3733 grade, record
==================================================

1. Run
======

The grade's third layout (run record LPDDR4-3733 grade, first layout,
section 7) was built and signed off whole with its own configuration as one
command (run ``signoff-ninth``), from a clean clone of commit ``2100d4b``
with ``build/`` linked to an empty folder under ``/var/cache``::

   make signoff SIGNOFF_CONFIGS=ddrc_3733 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8

The target first built release 1.0.1 through its timing ECO, the crossbar
ECO on it (release 1.1, whose DEF is the grade's ``[frozen]`` start), and
the grade's layout through its timing ECO, each stage with 8 threads and
one at a time (20:37 to 21:02 UTC). It then started
``signoff/ddrc_3733.toml`` with 8 jobs and ran the grade's own scripts
beside it (one at a time, done by 21:04). The sign-off ended at 00:06 UTC,
208 minutes after the start; the last 2 hours were the two exception
audits of one thread each, functional mode last (10,995 s). Beside the run
there was the work of section 6: timer sessions of 1 or 2 threads, two
views readbacks of 2 threads (22:05 to 22:50), and five builds of hand-off
views with 4 threads, one at a time (22:51 to 23:20), while the audits held
two cores. The first views readback and some timer sessions ran while the
run's parallel checks were still going (to 22:18), against the plan of
keeping that time to reading and writing; the run's slack figures equal
those of the grade's ``--only`` run, and no check of the run timed out.

The three DEFs that the clone built are, by checksum, release 1.0.1's of
``signoff-eighth`` (``c92c6dcf6e69c28b91fa52720c939e85``), release 1.1's
(``79d3fa2d0363c4a70a1ed01a98fee54e``), and the grade's third layout of the
working build (``a0a1758a62720a006890df2db9fe655b``), whose ``--only`` run
is in the first layout's record.

2. Verdict
==========

Every check that applies passed, and so did every own script on the
grade's layout. The verdict lines were::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 138 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  structure    7 of 7 items passed, 178 s
   PASS  design       14 of 14 items passed, 215 s
   PASS  frozen       4 of 4 items passed, 604 s
   PASS  lvs          7 of 7 items passed, 782 s
   PASS  crossings    9 of 9 items passed, 1012 s
   PASS  equiv        6 of 6 items passed, 1665 s
   PASS  parasitics   3 of 3 items passed, 1857 s
   PASS  electrical   13 of 13 items passed, 1857 s
   PASS  corners      11 of 11 items passed, 1861 s
   PASS  slack        36 of 36 items passed, 1862 s
   PASS  coverage     3 of 3 items passed, 2048 s
   PASS  rtl          7 of 7 items passed, 2968 s
   PASS  bench        16 of 16 items passed, 3160 s
   PASS  macros       11 of 11 items passed, 3510 s
   PASS  power        4 of 4 items passed, 3708 s
   PASS  ir           2 of 2 items passed, 3977 s
   PASS  gatesim      24 of 24 items passed, 4311 s
   PASS  drc          3 of 3 items passed, 4315 s
   PASS  routing      6 of 6 items passed, 4321 s
   PASS  mutants      2 of 2 items passed, 4572 s
   PASS  exceptions   3 of 3 items passed, 10995 s
   PASS  clocks       19 of 19 items passed, 10997 s
   PASS  constrained  19 of 19 items passed, 10997 s
   PASS  sdc          23 of 23 items passed, 11002 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddrc_3733: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CLOCK TREE PASS slow
   CLOCK TREE PASS fast
   CHECK-FLOORPLAN PASS
   CHECK-SCAN PASS 16 chains shift with the listed length, inversion and flop order (scan_final)
   CHECK-SCAN PASS 16 chains shift with the listed length, inversion and flop order (scan_placed)
   CHECK-XSTATE PASS every control output known on ck_root edges 72 to 2072 after the release (xstate_rtl)
   CHECK-XSTATE PASS every control output known on ck_root edges 72 to 2072 after the release (xstate_synth)
   CHECK-PHASE PASS 16 releases, ctl_clk and dfi_clk first rise together on ck_root edge 36 after each release (phase_synth)
   CHECK-PHASE PASS 16 releases, ctl_clk and dfi_clk first rise together on ck_root edge 36 after each release (phase_final)
   CHECK-SLVT PASS SLVT 8.12% of logic cells, limit 28%

The ``[frozen]`` check found no change in ports, pins, pin order and outline
against release 1.1's DEF. The clone's clock report came out identical to
``runs/clock-tree-report-3733.txt``. Nothing failed, so nothing in the
layout changed for this run.

3. Record
=========

``runs/signoff.csv`` gained the 18 rows of ``ddrc_3733``; the rows of
``ddrc`` (release 1.0.1) and ``ddrc_eco_crossbar`` (release 1.1) stayed as
they were. The following table gives the grade's figures beside release
1.1's (``signoff-eighth``).

==============================  ==============  ==============
Figure                          Release 1.1     Grade
==============================  ==============  ==============
period_ns                       0.555556        0.535714
setup_slack_ns                  0.020426        0.008807
hold_slack_ns                   0.011807        0.011646
bench_line_cycles               8               8
bench_read_window_start_ns      6077.9          6012.6
bench_read_window_end_ns        10632.7         10403.5
bench_starve_bank_read_cycles   306             302
bench_starve_bank_write_cycles  51              51
synth_cells                     81,540          82,356
die_area_um2                    37,406.9        37,406.9
core_area_um2                   35,685.7        35,685.7
cell_area_um2                   14,289.8        14,227.5
wire_length_um                  734,863         711,372
power_mw                        49.754          51.302
timed_endpoints                 76,078          76,078
exceptions                      16              16
excepted_endpoints              708             708
max_delays_ns                   1.66656         1.60671
==============================  ==============  ==============

The bench ran at the grade's period (0.536 ns applied for a period of
0.53572 ns), so its windows end earlier in nanoseconds for the same cycles.
The largest max delay is the APB bound of two ctl_clk periods, 1.607 ns at
the grade.

4. Timing
=========

The following table gives the worst slack of each scene, with its path,
beside release 1.1's.

=====  ======  ======  ==========  ==========  =====================================================
Mode   Corner  Check   Release     Grade       Grade's worst path
                       1.1
=====  ======  ======  ==========  ==========  =====================================================
func   SS      setup   +20.4 ps    +8.8 ps     ``scan_in[14]`` to ``u_clock_reset.domain_reset_q``/SI
func   SS      hold    +43.6 ps    +33.0 ps    ``u_port1.aw_entry[0][15]``/QN to ``[0][16]``/SI
func   TT      setup   +133.2 ps   +121.8 ps   ``scan_in[14]`` to ``domain_reset_q``/SI
func   TT      hold    +24.5 ps    +21.5 ps    ``u_port1.aw_entry[0][15]``/QN to ``[0][16]``/SI
func   FF      setup   +195.2 ps   +183.5 ps   ``scan_in[14]`` to ``domain_reset_q``/SI
func   FF      hold    +12.2 ps    +11.6 ps    ``u_port1.slot_mask[163]``/QN to ``[164]``/SI
shift  SS      setup   +878.3 ps   +868.4 ps   ``rst_n`` to ``u_rst_sync.stage1_q``/D
shift  SS      hold    +43.6 ps    +33.0 ps    as in func
shift  TT      setup   +962.2 ps   +939.4 ps   ``rst_n`` to ``u_rst_sync.stage1_q``/D
shift  TT      hold    +24.5 ps    +21.5 ps    as in func
shift  FF      setup   +1004.4 ps  +975.5 ps   ``rst_n`` to ``u_rst_sync.stage1_q``/D
shift  FF      hold    +11.8 ps    +11.6 ps    as in func
=====  ======  ======  ==========  ==========  =====================================================

Every worst path of the functional mode but one ends on a scan flop's SI
pin. Section 5 gives why the timer checks them there, and the worst paths
that are live in that mode.

The worst slew is 297.5 ps at SS on ``rebuffer3416/A`` (release 1.1: 310.2
ps on a pin of the crossbar patch), against 320 ps; the worst capacitance
is 7.9 fF against 23.0. The crossings check found the same 352 crossings,
all synchronised or qualified as listed.

5. The worst setup path in functional mode
==========================================

In every release and in the grade, the worst functional setup path at SS
is ``scan_in[14]`` to the scan input SI of ``u_clock_reset.domain_reset_q``
at ck_root (+8.8 ps in the grade), although the functional SDC holds
``scan_en`` at 0 by case analysis. The scan flop's Liberty cell
(``SDFHx1_ASAP7_75t_SL``, file ``asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib``
of the platform) gives pin SI three setup arcs to CLK: two with a condition,
``when : "(D * SE)"`` and ``when : "(!D * SE)"``, and a third with no
``when`` at all, and the same three hold arcs. Case analysis with SE at 0
disables the two conditional arcs, but the unconditional one stays, so the
timer checks every SI pin in functional mode at the functional period. The
chain's data cannot reach Q while SE is 0, so these checks are pessimistic
and no path through them is live. No constraint was changed for them: a
false path from the scan inputs would need a proof that SE is 0 in every
functional state, and the shift mode times the same pins at its own period.

The path's input delay counts from the sequencer register nearest the mean
ck_root arrival (``u_clock_reset.release_count[2]``, 391.7 ps at SS), and it
runs through four hold buffers that the flow added for the shift mode's
hold, 288.7 ps from the port to SI against a required 852.1 ps.

With every endpoint on an SI pin left out, the worst live paths of the
functional mode in the grade are the following, read from the sign-off's
own endpoint table (``timing/func/*/sta.tsv`` of the run).

======  ======  ==========  ===========================================================================
Corner  Check   Slack       Path
======  ======  ==========  ===========================================================================
SS      setup   +39.1 ps    ``u_clock_reset.drain_line[24]``/QN to ``u_clock_reset.release_count[0]``/D
SS      hold    +54.5 ps    ``u_clock_reset.domain_reset_q``/QN to ``u_clock_reset.ctl_reset_q``/D
FF      setup   +242.5 ps   ``u_clock_reset.u_rst_sync.stage2_q``/QN to ``scan_out[14]``
FF      hold    +12.8 ps    ``u_dfi.prev_slot_q[9]``/QN to ``u_dfi.dfi_address_p2[3]``/D
======  ======  ==========  ===========================================================================

The live setup margin at SS is therefore +39.1 ps (7.3% of the period), on
the reset sequencer's drain line at ck_root, where release 1.1's was +34.8
ps on a port 2 slot path at ctl_clk.

6. The model's hold at the ports
================================

Release 1.1's Liberty models read back within 3.1 ps of the netlist; the
grade's read the worst port hold 17.4 ps (SS) and 11.7 ps (FF) below it,
outside the readback limit of 2% of the ck_root period (10.7 ps). The
endpoints were read one port and one sink at a time in both views (netlist
with SPEF and hand-off SDC, model with its SDC, both in the plain timer),
and in a session of the router's timer set up as the one that writes the
model (database, SPEF, functional SDC without drivers). Three causes were
found.

The first cause is the common path of the divided clocks, and it is the
whole of the failing figure. The worst port in both views is
``axi2_bready`` (netlist 73.3 ps, model 56.0 ps before the change below).
Its netlist path credits 22.0 ps of clock reconvergence pessimism: the
spread between the late and the early arrival at the divided clock's root
(``u_clock_reset.u_ctl_div_buf``), on the path from ck_root through the
divider that the budget's reference register and the port's registers
share. Sign-off reads the same port at 71.8 ps, so it gives the same
credit. The model has one clock pin and no clock tree, and its SDC holds
the reference register's arrival as a number, so no arc can carry that
credit. ``axi2_wvalid``, which fans out to 291 registers, reads 71.8 ps in
the model against 91.0 ps at its worst sink in the netlist, a gap of -19.2
ps, of which the common path is 22.0 ps. At FF the figures are 28.5 and
41.4 ps, with a credit of 14.2 ps. The model's constraint for a port does
not pair the late clock of one sink with the early data of another: in the
writer's session, the worst sink of ``apb_pwdata[29]`` needs 85.36 ps, and
the model's hold table at ideal transitions holds 85.36 ps. The model is
the pessimistic side.

The second cause is the derates, and it hides at the outputs. The model's
check arcs carry the block's derates (``axi2_wvalid``: 233.1 ps in the
model against 236.2 ps with the derates and 194.3 ps without them in the
writer's session), but its delay arcs carry none: ``apb_prdata[15]``'s
clock to output in the model is 380.59 ps, the underated path of the
writer's session exactly (361.56 ps derated). The readback gave the model
no derate, so every output read optimistic at hold, up to 27.7 ps at SS
(``scan_out[14]``). The readback now gives the model the block's global
derates from the hand-off SDC, as a top's own derate would
(``flow/views_readback.tcl``; it fails when the SDC has no early and late
derate). The views themselves are unchanged.

The third cause is a scatter at the inputs where no divided clock enters.
APB inputs read from -13.8 ps to +3.6 ps at SS; on ``apb_pwdata[29]`` the
router's timer gives the fall arc of an ``AO32x1_ASAP7_75t_R`` 32.6 ps
where sign-off's timer gives 49.6 ps with the same input slew and load, so
the model, which the router's timer writes, is pessimistic there too.

With the derates applied, ``make views-check`` against this run (4 threads)
gives the following readback and port figures (``scripts/port_gaps.py``,
gap = model minus netlist, by interface).

::

   VIEWS CHECK netlist func  SS setup      12.3 ps, sign-off            8.8 ps, gap    +3.5 ps (limit 10.7) agrees
   VIEWS CHECK netlist func  SS hold       33.5 ps, sign-off           33.0 ps, gap    +0.6 ps (limit 10.7) agrees
   VIEWS CHECK netlist shift SS setup     864.0 ps, sign-off          868.4 ps, gap    -4.4 ps (limit 10.7) agrees
   VIEWS CHECK netlist shift SS hold       33.5 ps, sign-off           33.0 ps, gap    +0.6 ps (limit 10.7) agrees
   VIEWS CHECK model   func  SS setup      14.1 ps, sign-off            8.8 ps, gap    +5.3 ps (limit 10.7) agrees
   VIEWS CHECK model   func  SS hold       55.0 ps, netlist ports      73.3 ps, gap   -18.3 ps (limit 10.7) DIFFERS
   VIEWS CHECK netlist func  FF setup     185.7 ps, sign-off          183.5 ps, gap    +2.2 ps (limit 10.7) agrees
   VIEWS CHECK netlist func  FF hold       12.0 ps, sign-off           11.6 ps, gap    +0.4 ps (limit 10.7) agrees
   VIEWS CHECK netlist shift FF setup     974.0 ps, sign-off          975.5 ps, gap    -1.5 ps (limit 10.7) agrees
   VIEWS CHECK netlist shift FF hold       12.0 ps, sign-off           11.6 ps, gap    +0.4 ps (limit 10.7) agrees
   VIEWS CHECK model   func  FF setup     186.3 ps, sign-off          183.5 ps, gap    +2.8 ps (limit 10.7) agrees
   VIEWS CHECK model   func  FF hold       17.3 ps, netlist ports      29.1 ps, gap   -11.8 ps (limit 10.7) DIFFERS

::

   Port hold, model against netlist, func slow (ps)
   interface  direction ports     mean    least     most  least at (netlist, model ps)
   apb        input        47     -0.4    -13.8     +3.6  apb_pwdata[29] (110.7, 96.9)
   apb        output       34     -0.0     -0.1     +0.0  apb_prdata[2] (131.8, 131.6)
   axi0       input       247    -19.1    -25.3    -13.0  axi0_arvalid (107.0, 81.7)
   axi0       output      150    -22.2    -22.7    -21.9  axi0_rdata[12] (304.4, 281.7)
   axi1       input       247    -19.1    -27.2    -17.6  axi1_awaddr[6] (130.1, 102.9)
   axi1       output      150    -22.3    -22.6    -22.1  axi1_rvalid (240.0, 217.4)
   axi2       input       247    -18.6    -24.8    -16.0  axi2_araddr[28] (127.0, 102.1)
   axi2       output      150    -22.3    -22.6    -22.0  axi2_rdata[87] (226.8, 204.2)
   axi3       input       247    -18.8    -30.4    -12.4  axi3_arid[5] (116.4, 86.1)
   axi3       output      150    -22.3    -22.6    -22.1  axi3_rdata[28] (181.1, 158.5)
   dfi        input       133    -17.8    -17.8    -16.9  dfi_rddata_w0[7] (146.1, 128.2)
   dfi        output      184    -21.9    -22.1    -21.7  dfi_wrdata_p0[25] (148.4, 126.4)
   scan       input        16    -14.1    -19.2     +4.2  scan_in[6] (122.2, 103.0)
   scan       output       16    -19.5    -22.6     -0.1  scan_out[1] (221.9, 199.3)
   worst port hold: netlist 73.3 ps at axi2_bready, model 55.0 ps at axi2_bready

   Port hold, model against netlist, func fast (ps)
   interface  direction ports     mean    least     most  least at (netlist, model ps)
   apb        input        47     -0.0     -7.2     +1.7  apb_pwdata[29] (40.9, 33.7)
   apb        output       34     -0.0     -0.1     +0.0  apb_prdata[2] (60.4, 60.3)
   axi0       input       247    -12.7    -15.9     -8.0  axi0_arvalid (56.1, 40.2)
   axi0       output      150    -14.4    -14.6    -14.1  axi0_rdata[21] (141.8, 127.2)
   axi1       input       247    -12.7    -17.3    -11.4  axi1_awaddr[6] (45.1, 27.8)
   axi1       output      150    -14.3    -14.5    -14.2  axi1_rvalid (118.1, 103.6)
   axi2       input       247    -12.1    -15.8     -9.9  axi2_rready (39.6, 23.8)
   axi2       output      150    -14.3    -14.5    -14.2  axi2_rdata[127] (89.3, 74.8)
   axi3       input       247    -12.2    -17.0     -7.6  axi3_rready (45.7, 28.7)
   axi3       output      150    -14.3    -14.5    -14.2  axi3_rdata[127] (91.6, 77.1)
   dfi        input       133    -12.4    -12.4    -11.7  dfi_rddata_w3[8] (53.6, 41.2)
   dfi        output      184    -14.2    -14.3    -14.2  dfi_wrdata_p0[24] (68.5, 54.2)
   scan       input        16     -9.2    -12.9     +2.2  scan_in[6] (41.5, 28.6)
   scan       output       16    -12.6    -14.5     -0.1  scan_out[12] (182.1, 167.6)
   worst port hold: netlist 29.1 ps at apb_pwdata[31], model 17.3 ps at axi1_wdata[126]

Release 1.1's model has the same gaps: read port by port at SS in the same
way, before the derate change, its AXI inputs are 17.6 to 19.7 ps
pessimistic on average by interface and its outputs 2.5 to 19.2 ps
optimistic. Its worst figure agreed (-3.1 ps) only because its worst
netlist port hold was an APB input, ``apb_pwdata[20]`` at 56.6 ps, against
the model's worst, an AXI input at 53.5 ps. The readback check stays as it
is and fails on the grade: the gap is a listed miss, pessimistic, in the
README and the integration notes.

The readback with the derates leaves release 1.1's views within the limit
(model hold -4.5 ps at SS, -1.2 ps at FF against the netlist ports). The
GDS merge now writes no dates into the library and cell headers, so a
rebuild gives the same file. Releases 1.0.1's and 1.1's views and the
grade's were built again and compared with ``make views-compare``: 17
files of each equal by checksum, and each GDS equal record by record but
for the header dates of the earlier build (``scripts/gds_same.py``); two
merges of release 1.0.1's GDS gave the same checksum.

7. Other figures
================

================================  ==================  ==================
Figure                            Release 1.1         Grade
================================  ==================  ==================
Power (TT, workload)              49.75 mW            51.30 mW
IR drop VDD, VSS                  1.13%, 1.05%        1.21%, 1.07%
Cells: synthesis, placed, logic   81,540, 98,664,     82,356, 98,355,
                                  81,378              82,138
SLVT share of logic cells         7.32%               8.12%
Insertion delay SS, FF            397.9, 263.0 ps     396.1, 261.4 ps
ctl_clk skew SS, FF               31.4, 22.3 ps       42.7, 31.2 ps
ctl_clk to dfi_clk skew SS        10.5 ps             17.6 ps
ctl_clk_out offset SS             +27.9 ps            +30.3 ps
dfi_clk_out offset SS             +22.8 ps            +21.3 ps
Lines, branches covered           99.2%, 98.2%        99.2%, 98.2%
Mutants caught: all, control      28 of 30, 19 of 20  28 of 30, 19 of 20
Gate-level runs                   24 of 24            24 of 24
DRC: judged, unjudged markers     0, 43,105           0, 40,646
LVS: shorts, open nets            0, 0 of 100,829     0, 0 of 100,829
================================  ==================  ==================

Power is at TT on the ``workload`` run at the grade's clock; the SRAMs'
share is 23.7 mW. The IR drop's worst point is a ctl_clk leaf buffer. The
bench passed its 12 runs at 0.536 ns (line cycles 8, the starving bank's
lone read answered after 302 cycles and its write after 51, against bounds
of 833 and 377). The mutant survivors are 7 (all:
``secded_decode.sv`` line 37, ``data_flip[33]`` stuck at 0), 21 (all:
``bank_machine.sv`` line 272, the configuration request synchroniser's
reset stuck at 0) and 92 (control: ``command_arbiter.sv`` line 349,
``beaten_q`` stuck at 1), the same as release 1.1's; 13 and 16 were set
aside by rule. The gate-level runs are the 12 bench runs on the synthesized
and on the final netlist, each from four start states. The DRC deck ran 258
rules on 80 of the die's 400 windows. ASAP7 has no LVS deck: the check
traced the GDS's metal and vias to the cells' pins and extracted no device.
The rtl check is not a full proof: 1,770 of 56,568 compare points (SRAM
write data) rest on 64 random runs of 20,000 cycles.

8. Not run and open
===================

- Release 1.2's run (``make signoff SIGNOFF_CONFIGS=ddrc_3733
  SIGNOFF_FLAGS=--release`` from a clean clone of the commit with this
  record) has not been run.
- The views readback of the grade fails on the model's hold at the ports,
  pessimistic by the divided clocks' common path (section 6); no fix fits
  the model's form.
