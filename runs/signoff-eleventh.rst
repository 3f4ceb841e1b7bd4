.. =============================================================================
.. signoff-eleventh.rst  whole sign-off of release 1.3, both grades, record
.. =============================================================================

======================================================
Whole sign-off of release 1.3, both grades, record
======================================================

.. sectnum::
   :suffix: .

Run
===

Release 1.3's RTL (release 1.1's crossbar arbiter, the mends of design
review cases 20 to 24 and the arbiter's column-first ranking of design
review S8) was laid out for both grades and signed off whole as one command
(run ``signoff-eleventh``), from a clean clone of commit ``294f082`` with
``build/`` linked to an empty folder under ``/var/cache``.

The first command asked for the record and the release bars together::

   make signoff SIGNOFF_CONFIGS="ddrc ddrc_3733" SIGNOFF_FLAGS="--release --record" SIGNOFF_JOBS=7

It built the 3600 grade through its timing ECO and then the 3733 grade,
each with 8 threads, one at a time (04:40 to 04:56 UTC), and ran the own
scripts of both layouts, which passed. The sign-off command refused both
configurations at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run with the record was then started in the same clone, whose layouts
were up to date::

   make signoff SIGNOFF_CONFIGS="ddrc ddrc_3733" SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7

It started both configurations with 7 jobs each and the own scripts of both
layouts beside them at 04:59 UTC. The parallel checks ended at 06:24 UTC
(mutants of the grade at 5,050 s), and the functional exception audits ran
on after that. The 3600 grade ended at 07:44 and the 3733 grade at 07:50
UTC, 171 minutes after the start of this command, and the target exited 0.

Beside the run there were: the hand-off views of both grades, built and
read back one at a time with one thread in the working tree (05:07 to 06:13
UTC), and the CI test of commit ``04d0fa7`` (06:25 to 06:39 UTC, 10 jobs
and 4 threads) once the parallel checks had ended, which printed ``ci: 10
passed, 0 failed`` in 839 s.

The DEFs that the clone built have the checksums
``bb09cbc3108fa9ffad9b54fa1496e78a`` (3600 grade) and
``d5fdfb1dca62ac95a817cc719ec605d1`` (3733 grade), the same as the layouts
built in the working tree at commit ``294f082`` with 8 threads.

Column slots under refresh force
================================

Case and cause
--------------

With row hits on every bank, refresh is postponed to the force level, so
the backlog stands at six and every REFpb needs a forced close of the due
bank. The older matrix of ``rtl/command_arbiter.sv`` ranked a candidate
under refresh force above the column candidates, and every candidate of
the forced bank, its PRE included, is under force. The forced PRE therefore
won cycles in which another bank's RD-1 or WR-1 was due, and that column
command moved two cycles later. The arbiter now ranks column commands above
row commands, and a forced bank's candidates first within each class
(commit ``ba640dc``). The hold of the other banks at eight postponed is
unchanged.

Bench phases
------------

The last two phases of the ``finding9`` run keep row hits on all eight
banks at the reset timing values: each port keeps eight four-line INCR
bursts outstanding to banks 2p and 2p+1 in turn, each bank in row 0x3000
plus its number with its columns in order. After 3,000 cycles the RD, WR
and MWR commands at the DFI are counted in three windows of 4,096 ctl_clk
cycles, first for writes and then for reads, read a quarter ck_root period
after a ctl_clk edge. Each window must hold 1,024, CONTROLLER must show six
postponed, and the windows must see REFpb at half the refresh rate or more. The figures
``row_hit_write_columns`` and ``row_hit_read_columns`` are the lowest
window counts, and the sign-off's goals hold them to 1,024 or more.

A first version counted at the ctl_clk edge itself. At the 3733 period,
where the simulator rounds ck_root's half period to 0.268 ns, one window
read 1,023 while the device model's command cycles showed no gap longer
than four cycles in the whole read phase: the count raced the device
model's edge. The counts are now read a quarter ck_root period after the
edge.

Results in the simulator (seed 1), the column commands of each
window, writes then reads:

====================================  ====================================  ==============================
Case                                  Previous arbiter (``0aee2e3``)        This arbiter
====================================  ====================================  ==============================
QUEUE_DEPTH 4, 0.55556 ns             1024 1022 1023, 1021 1024 1022        1,024 in every window
QUEUE_DEPTH 12, 0.55556 ns            1024 1024 1022, 1022 1022 1023        1,024 in every window
QUEUE_DEPTH 4, 0.53572 ns             1024 1024 1024, 1023 1023 1023        1,024 in every window
QUEUE_DEPTH 12, 0.53572 ns            1024 1024 1024, 1022 1023 1022        1,024 in every window
``finding9`` as committed             1023 1023 1024, 1022 1023 1024        1,024 in every window
====================================  ====================================  ==============================

The first four rows are the phases run as a test of their own before they
joined ``finding9``; QUEUE_DEPTH 12 was set in copies of the design and
bench package, and the 3733 rows use the grade's period with the 3600
grade's register values, as the bench does. The backlog reached six and
never more in every case, and each phase saw 28 REFpb in its windows.

The refresh backlog phase of ``finding9`` (t_ccd 100) was also run with
t_ccd 130 and 160 at QUEUE_DEPTH 4 and 12 in copies of the bench: the
backlog reached at most six in each, and no bank took a command at eight
postponed (eight was never reached). At t_ccd 130 and 160 the device model
reported one tCCD distance of 118 cycles at 8,848 ns, at the change of the
register from its reset value while the phase before still had traffic.
The device model takes the new value when the bench sets it, before the APB write
reaches the controller, which is the likely cause; it was not traced further, and those two
values are not part of the bench.

The pipeline model now ranks as the RTL does and asserts that below eight
postponed no command takes a due column slot. It passes (7,007,581 states),
and its variant FORCE_ABOVE_COLUMNS, the previous ranking, reaches that
error (models, Results and counterexamples).

Clock tree insertion
====================

The first layouts of the new arbiter's netlist, built in the working tree
with 8 threads, missed the insertion limit at SS::

   3600 grade:  ck_root  40 sinks  418.4  419.4  420.1   ctl_clk max 418.0
                insertion, ck_root pin to the latest sink    420.1 ps (limit 420)
   3733 grade:  ck_root  40 sinks  421.5  422.3  422.9   ctl_clk max 416.0
                insertion, ck_root pin to the latest sink    422.9 ps (limit 420)

The tree to the bypass muxes was as before (204 to 207 ps at SS). The
latest sinks were on branches that the post-tree balance delays with chains
of BUFx4 toward the mean arrival of the ungated ctl_clk registers (404.6 ps
before routing on the 3600 grade). Each chain stopped on the first buffer
count past an aim 12 ps below that target, and one buffer moves a branch by
up to 22 ps, so the bank gate branches ended up to 9 ps over the target
(412.4 ps on bank 2) and the ck_root sequencer branch 5 ps over it (14
buffers, 409.5 ps), which read 419.4 ps once routed. The balance now ends
each chain on the count whose mean lies nearest the aim, taking a last
buffer out again where it overshoots by more than the branch fell short
(commit ``294f082``). The same 3600 layout then gave the bank branches
386.6 to 403.4 ps and the sequencer 387.8 ps (13 buffers) before routing,
and after routing:

=========================================  ==============  ==============
Figure (ps)                                3600 grade      3733 grade
=========================================  ==============  ==============
insertion, latest sink, SS                 415.1           410.5
insertion, latest sink, FF                 274.6           270.4
ck_root sequencer sinks, mean, SS          397.4           400.7
ctl_clk registers min / mean / max, SS     377.8 / 404.4   384.1 / 403.3
                                           / 415.1         / 410.5
ctl_clk skew, SS; FF                       37.3; 29.7      26.4; 22.2
crossing skew ctl_clk to dfi_clk, SS; FF   12.3; 11.3      15.4; 5.5
forwarded clocks, ctl; dfi, SS             +34.3; +33.9    +31.0; +31.5
=========================================  ==============  ==============

The ctl_clk registers arrive later than on the 3600 layout of commit
``a7d6432`` (mean 404.4 against 393.8 ps at SS, from a tree of the
same depth), and the cause within the tree builder was not found, so the
3600 grade keeps 4.9 ps to the limit. The builder's skew bound (40 ps) was
not changed.

Verdict
=======

Both configurations passed every check that applies, and every own script
passed on both layouts. The verdict lines were::

   SIGNOFF PASS ddrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddrc_3733: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       23 figures were written to runs/signoff.csv, not compared   (each)
   CLOCK TREE PASS slow, fast                                                     (each grade)

The checks that passed in both: lock, size, placement, design, structure,
grid, lvs, crossings, equiv, bench (16 of 16 items, the 12 runs among them),
parasitics, electrical, slack, corners, macros, rtl, power, coverage, ir,
routing, gatesim (24 of 24), drc, mutants, exceptions, clocks, constrained,
sdc (23 of 23) and goals (5 of 5, the row-hit column counts among them), and
frozen in the grade (ports, pins, pin order and outline, 0 changes). The own
scripts passed: floorplan, clock report at SS and FF, scan shift of 16
chains on the final and the placed netlist, four-state reset on the RTL and
the synthesized netlist (control outputs 0 on ck_root edges 32 to 400 after
the assertion), divider phase on the synthesized and the final netlist (edge
36 after each of 16 releases), SLVT 7.68% (3600) and 8.04% (3733) of the
logic cells. ``runs/signoff.csv`` holds the 23 figures of each
configuration that this run wrote.

Figures
=======

The following table gives the main figures against ``signoff-tenth``
(commit ``5d1a770``), whose record rows were not committed.

=================================  ==============  ==============  ==============  ==============
Figure                             3600, this run  3600, tenth     3733, this run  3733, tenth
=================================  ==============  ==============  ==============  ==============
func setup, SS (ps)                +19.7           +32.4           +34.6           +26.8
func hold, SS (ps)                 +44.8           +48.6           +46.6           +36.8
func setup, FF (ps)                +245.1          +241.2          +225.1          +228.4
func hold, FF (ps)                 +12.7           +13.5           +13.1           +13.2
shift setup, SS (ps)               +917.4          +927.3          +880.5          +899.8
shift hold, FF (ps)                +8.8            +12.1           +9.4            +13.2
power, TT, workload (mW)           52.34           52.31           54.29           54.04
IR drop, VDD; VSS (%)              1.22; 1.10      0.98            1.32; 1.15      1.41
worst slew, SS (ps, limit 320)     293.7           -               294.4           -
synthesized cells                  82,473          82,245          82,057          -
cell area (um2)                    14,309          -               14,266          -
wire length (um)                   727,467         -               723,430         -
line cycles, reads; writes         8.000; 8.000    8.000; 8.000    8.000; 8.000    8.000; 8.000
row-hit column commands, lowest    1,024; 1,024    not measured    1,024; 1,024    not measured
window, writes; reads
starving bank, read; write         306; 51         306; 51         302; 51         300; 51
(cycles)
coverage, lines; branches (%)      99.2; 98.3      99.2; 98.3      99.2; 98.3      99.2; 98.3
mutants, all; control              28/30; 20/20    28/30; 19/20    28/30; 20/20    28/30; 19/20
=================================  ==============  ==============  ==============  ==============

The mutant survivors are 7 (a decoder flip bit, caught only by the error
injector of the project's RTL runs) and 21 (a reset condition with no effect
at the ports), in both grades; survivor 92 of earlier runs is now caught.
The 3600 grade's setup at SS is the same figure as release 1.1's record
(+19.7 ps); its shift hold at FF, +8.8 ps, is the least hold margin of
this release.

Hand-off views
==============

The views of both grades were built from layouts equal by checksum to this
run's, in the working tree at commit ``184ab0b`` (``make views`` and ``make
grade-3733-views``, one thread; ``VIEWS PASS``, and ``GRADE VIEWS LEF the
same as the 3600 grade's``), and read back against the sign-off's slack
check of the same layouts (``make views-check`` with ``SIGNOFF_REPORT``
naming the report of ``signoff run --only slack,electrical`` on each; its
slacks equal this run's). All 24 figures agree, the widest gap 4.1 ps
against limits of 11.1 and 10.7 ps (integration notes, Hand-off views).
The model's hold at the ports reads 23 ps below the netlist's on the AXI
outputs at SS, the divided clocks' common path, as before.

Not run or not met
==================

- The run with the release bars was not made. The sign-off command refuses
  ``--release`` and ``--record`` in one run (section Run), and a second
  whole run of about three hours did not fit after this one.
- The views were read back against the sign-off's slack check run with
  ``--only`` on equal layouts, not against this run's report, which was
  written after they were read.
- The merged GDS of the views had no DRC or LVS of its own, and the views
  were not tried in a top-level layout.
- The hold of the other banks at eight postponed was never exercised by a
  run: the backlog reached six and never more in every run of this record.
- The 3733 rows of the column count used the 3600 grade's register values,
  as the bench does; the grade's own register values were not simulated.
- Pin positions moved against release 1.1 (integration notes, Release 1.3
  against release 1.1); no check holds release 1.3's pins to release 1.1's.
