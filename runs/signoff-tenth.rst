.. =============================================================================
.. signoff-tenth.rst  whole sign-off of release 1.3, both grades
.. =============================================================================

==================================================
Whole sign-off of release 1.3, both grades, record
==================================================

.. sectnum::
   :suffix: .

Run
===

Release 1.3's RTL (the crossbar arbiter of release 1.1 and the mends of
design review cases 20 to 24) was laid out anew for both grades and signed
off whole as one command (run ``signoff-tenth``), from a clean clone of
commit ``5d1a770`` with ``build/`` linked to an empty folder under
``/var/cache``::

   make signoff SIGNOFF_CONFIGS="ddrc ddrc_3733" SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7

The target built the 3600 grade through its timing ECO and then the 3733
grade, each with 8 threads, one at a time (20:44 to 21:03 UTC), and started
both configurations with 7 jobs each and the own scripts of both layouts
beside them. The parallel checks ended at 22:33 (mutants of the grade at
5,387 s); the two functional exception audits, one thread each, ran on after
that. Both runs ended at 00:43 UTC, 239 minutes after the start, with exit 2.

Beside the run there were, from 22:08: a layout of the 3600 grade with 4
threads in the working tree (section Clock tree insertion), the grade's
layout with 4 threads, a placement of commit ``16bcb76`` with 4 threads (pin
comparison), the CI test of commit ``a7d6432`` (10 jobs and 4 threads,
22:35 to 22:53) and an early sign-off with 4 threads. The first two overlap
the run's parallel checks by 25 minutes; none of the run's checks timed out.

The DEFs that the clone built have the checksums
``558ccb54393bc5282431e574164fdbbb`` (3600 grade) and
``aa452b62813c354c3f2f61812a4b13e9`` (3733 grade). The grade's layout built
again in the working tree at commit ``a7d6432`` with 4 threads has the same
checksum.

Verdict
=======

Both configurations failed one check, sdc, on the same item, and passed
every other check that applies. The own scripts passed on both layouts but
for the 3600 grade's clock report at SS. The verdict lines were::

   FAIL  sdc          21 of 23 items passed, 13447 s
           fail input_delay/func: scan_in[14]: [0, 0.05556] ns against the mean clock arrival at SS (min at most 0, max at least 0.166667)
           fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] scan_in?14? matches no port
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ddrc (not signed off): 27 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ddrc_3733 (not signed off): 28 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults, record
   CLOCK TREE MISS slow: insertion 426.4 ps over 420     (3600 grade)
   CLOCK TREE PASS slow, fast                             (3733 grade, insertion 420.0 ps)

Every other check passed in both: lock, size, placement, grid, structure,
design, frozen (grade), lvs, crossings, equiv, macros, rtl, electrical,
parasitics, corners, slack, bench (16 of 16), coverage (99.2% lines, 98.3%
branches), power (52.31 mW at 3600, 54.04 mW at 3733, with the write window
in the workload), ir (0.98% and 1.41%), routing, gatesim (24 of 24), drc (0),
mutants (28 of 30 and 19 of 20 in both, survivors 7, 21 and 92), exceptions,
constrained, clocks and goals (write line cycles 8.000). The own scripts
passed: floorplan, scan final and placed, four-state RTL and synthesis
(outputs 0 from edge 32 after the assertion), phase synthesis and final
(edge 36), SLVT 8.30% and 8.96%.

Timing
======

The worst slacks of the sign-off's timing check are given in the following
table, in ps, against release 1.1 (``signoff-eighth``) and the grade of
release 1.1 (``signoff-ninth``).

===================  ===========  ===========  ===========  ===========
Scene                3600, 1.3    3600, 1.1    3733, 1.3    3733, 1.1
===================  ===========  ===========  ===========  ===========
func setup, SS       +32.4        +20.4        +26.8        +8.8
func hold, FF        +13.5        +12.2        +13.2        +11.6
func setup, FF       +241.2       +195.2       +228.4       +183.5
shift setup, SS      +927.3       +878.3       +899.8       +868.4
shift hold, FF       +12.1        +11.8        +13.2        +11.6
func hold, SS        +48.6        +43.6        +36.8        +33.0
===================  ===========  ===========  ===========  ===========

The timing ECO printed, before and after its repair (rerouted nets without
parasitics), func SS setup +28.8 and +28.8 ps and FF hold -2.2 and +13.8 ps
on the 3600 grade, and +23.6 and +23.6 ps, +9.9 and +13.7 ps on the 3733
grade. It inserted 1,319 hold buffers and routed 2,676 nets again on the
3600 grade.

Two layouts of the same RTL before this run, with scan_in[14] at 30% of the
ck_root period in the functional mode, left the path from scan_in[14] to the
ck_root chain's first flop (``u_clock_reset.domain_reset_q``) at +2.5 ps of
functional setup at SS (3600 grade) and -0.35 ps of shift hold at FF (3733
grade) after the ECO: that flop's sequencer clock arrives 277 ps after the
ck_root pin at FF against 181 ps for the port budget's reference, so its SI
needs about 100 ps of hold padding, which the functional setup at the
ck_root period could no longer carry. The functional budget of scan_in[14]
became 10% of the ck_root period (commit ``5d1a770``).

Clock tree insertion
====================

The 3600 grade's clock report failed at SS::

   insertion, ck_root pin to the latest sink    426.4 ps (limit 420)
   ctl divider buffer                         185.5 ps
   CLOCK TREE MISS slow: insertion 426.4 ps over 420

The grade's layout gave 159.5 ps at the same buffer. On the 3600 grade the
ctl divider's QN reached its clock buffer through an INVx1 that synthesis
left and a second INVx1 that placement repair added
(``rebuffer8943``), 26 ps together. The clock root script now takes out an
even run of inverters between a divider flop and its clock buffer and moves
their loads to the flop's output (commit ``a7d6432``). The 3600 grade's
layout of that commit, built in the working tree with 4 threads, gives::

   ctl divider buffer                         160.6 ps
   insertion, ck_root pin to the latest sink    401.0 ps (limit 420)
   CLOCK TREE PASS slow
   insertion, ck_root pin to the latest sink    263.4 ps (limit 420)
   CLOCK TREE PASS fast

with func setup +42.3 ps at SS before the ECO's extraction, and DEF
checksum ``226403eef81600ead1e3792506163b5e``. Its pins are those of this
run's 3600 layout. The grade's layout has no such pair and is unchanged.
That layout has had no sign-off run.

Not run or not met
==================

- The sdc check of both configurations fails on ``scan_in[14]`` (section
  Verdict): the port entry of commit ``5d1a770`` named it by a pattern that
  matches no port. Commit ``1a15021`` names the port; the early sign-off of
  the CI test of that commit passes sdc 23 of 23 with it. No whole run has
  had it.
- The 3600 grade's clock report fails at SS (section Clock tree insertion).
  The layout of commit ``a7d6432`` mends it and passes the sign-off's size,
  placement, grid, structure, macros, equiv, lvs, electrical, parasitics,
  corners, slack, routing and drc checks (``signoff run --only``, 13 checks
  in 1,180 s, working tree): functional setup +45.2 ps at SS and hold
  +12.9 ps at FF, shift hold +7.6 ps at FF. Its bench, coverage, mutants,
  gate-level, power, IR, crossings, rtl and audit checks were not run on it.
- The record rows that this run wrote are not committed, because the 3600
  grade's layout has changed since and a record of a failing run is no
  reference for the release bars.
- Release 1.3's hand-off views were not built or read back.
- Pin positions moved against release 1.1 (integration notes, Release 1.3
  against release 1.1); no check holds release 1.3's pins to release 1.1's.
