===============================================
Whole sign-off of the crossbar ECO, record
===============================================

1. Run
======

The ECO layout (variant ``eco-crossbar`` of layout ``eco-q4-eighth``, RTL
``ed8eb55`` with ``eco/crossbar/rtl.patch``, ``QUEUE_DEPTH=4``) was built from
a clean clone of commit ``66f58f5`` and signed off with its own configuration
as one command, from a clean clone of ``c66d905`` (which changes only the
ECO's timing comparison script, no input of the layout)::

   make signoff SIGNOFF_CONFIGS=ddrc_eco_crossbar SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8

The sign-off and the own scripts ran 163 minutes; the layout was already
built, and the target found it up to date. The release DEF and the ECO DEF
of that clone are the same files, by checksum, as those of the
working build. The configuration ``signoff/ddrc_eco_crossbar.toml`` reads
the patched RTL and bench from ``build/eco-crossbar/src``, the synthesis of
the patched tree, and the ECO's DEF and GDS, with the same limits file as
release 1.0.1. A first start of the same command was stopped after 4 minutes
because the clone's folder had no locked limits beside it, so the lock would
not have been compared; it was started again with them in place.

2. Verdict
==========

Every check that applies passed, and so did every own check on the ECO
layout. The verdict lines were::

   PASS  frozen       7 of 7 items passed, 482 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddrc_eco_crossbar: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record
   CLOCK TREE PASS slow
   CLOCK TREE PASS fast
   DEF COMPARE PASS
   EQCHECK PASS eco-crossbar
   CHECK-SCAN PASS 16 chains shift with the listed length, inversion and flop order (scan_final)
   CHECK-XSTATE PASS every control output known on ck_root edges 72 to 2072 after the release (xstate_rtl)
   CHECK-XSTATE PASS every control output known on ck_root edges 72 to 2072 after the release (xstate_synth)
   CHECK-PHASE PASS 16 releases, ctl_clk and dfi_clk first rise together on ck_root edge 36 after each release (phase_synth)
   CHECK-PHASE PASS 16 releases, ctl_clk and dfi_clk first rise together on ck_root edge 36 after each release (phase_final)
   CHECK-SLVT PASS SLVT 7.32% of logic cells, limit 28%

The ``[frozen]`` check found no change in ports, pins, pin order and outline,
and in placement and clock tree only the excepted crossbar cells (147 and
12). The goals of the change passed: 123 cells added, 147 removed, 0 resized,
0 moved, 406 nets rerouted (run record Crossbar ECO of release 1.1, record,
section 2, gives their derivation).

3. Record
=========

``runs/signoff.csv`` gained the 18 rows of ``ddrc_eco_crossbar``, and the 16
rows of ``ddrc`` (release 1.0.1) stayed as they were. The following table
gives the ECO's figures beside the release's.

==============================  ==============  ==============
Figure                          Release 1.0.1   ECO
==============================  ==============  ==============
bench_line_cycles               8               8
bench_read_window_start_ns      6077.9          6077.9
bench_read_window_end_ns        10632.7         10632.7
bench_starve_bank_read_cycles                   306
bench_starve_bank_write_cycles                  51
synth_cells                     81,859          81,540
die_area_um2                    37,406.9        37,406.9
core_area_um2                   35,685.7        35,685.7
cell_area_um2                   14,291.3        14,289.8
wire_length_um                  732,956         734,863
power_mw                        49.751          49.754
period_ns                       0.555556        0.555556
setup_slack_ns                  0.019734        0.020426
hold_slack_ns                   0.012331        0.011807
timed_endpoints                 76,078          76,078
exceptions                      16              16
excepted_endpoints              708             708
max_delays_ns                   1.66656         1.66656
==============================  ==============  ==============

The two starving-bank figures are new with the bench patch: the cycles from
the handshake of the lone request to its first response in the bank case of
``starve`` (bounds 833 for a read and 377 for a write). ``synth_cells`` is
that of the patched tree's synthesis; the ECO netlist itself keeps the
release's cells but for the patch.

4. Other figures
================

The following table gives the sign-off's worst slack in each scene.

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +20.4 ps     +43.6 ps
func   TT      +133.2 ps    +24.5 ps
func   FF      +195.2 ps    +12.2 ps
shift  SS      +878.3 ps    +43.6 ps
shift  TT      +962.2 ps    +24.5 ps
shift  FF      +1004.4 ps   +11.8 ps
=====  ======  ===========  ==========

The worst slew is 310.2 ps at SS on ``eco_crossbar_44/B3``, a pin of the
patch, against the limit of 320 ps; it is the closest electrical figure of
the block. Power is 49.75 mW (TT, ``workload``), IR drop 1.13% on VDD and
1.05% on VSS. The bench passed 16 of 16 items, lines and branches were
99.2% and 98.2% covered, the gate-level runs passed 24 of 24 items on the
synthesized and ECO netlists, and the drc deck ran 258 rules on 80 of the
die's 400 windows with no judged marker (43,105 markers lie in 14 rules that
the sign-off does not judge, as for the release).
The mutants check caught 28 of 30 and 19 of 20 in control logic, with
survivors 7, 21 (all) and 92 (control), as in earlier draws (third bench
record). The exception audit passed sdc, constrained, exceptions and clocks
in both modes (16 exceptions, 708 endpoints).

5. Not run
==========

The release configuration was not run in this command; the run that
compares both configurations with the release bars is still to be made. The
own floorplan check and the scan shift of the placed netlist read the
release's placement, which the ECO does not change, and were not run on the
ECO layout.
