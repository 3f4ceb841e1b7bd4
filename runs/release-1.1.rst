===========
Release 1.1
===========

1. Contents
===========

Release 1.1 is release 1.0.1 with the crossbar ECO: the port crossbar's line
request arbiter grants the port granted least recently, which bounds every
wait of a line request (design review case 19). The patch
(``eco/crossbar/``) is a functional ECO on release 1.0.1's routed database
after its timing ECO; it removes 147 cells, adds 123 and moves none. Ports,
pins, pin order, outline and the LEF abstract are those of release 1.0.1
(run record Crossbar ECO of release 1.1, record). Release 1.0.1 stays as it
was, built and signed off by the same command.

2. The comparing run
====================

Both configurations were signed off with the release bars in one command,
from a clean clone of commit ``a70bc6a`` with ``build/`` linked to an empty
folder under ``/var/cache`` (run ``signoff-eighth``)::

   make signoff SIGNOFF_FLAGS=--release

The target built both layouts first, release 1.0.1 through its timing ECO
and then the crossbar ECO on a copy of it (16 minutes, 8 threads), then
started ``signoff/ddrc.toml`` and ``signoff/ddrc_eco_crossbar.toml`` side by
side and ran the own scripts of both layouts beside them. It ran 218
minutes in all (14:55 to 18:33 UTC), and exited 0.

The threads were split so that the 15 cores were never oversubscribed, as
the following table gives. Nothing else ran on the machine but editing and
one bench run of 33 seconds.

=========================  ==============  ====================================
Step                       Threads         Beside it
=========================  ==============  ====================================
layout builds              8               nothing: one build at a time
sign-off of ``ddrc``       6 jobs          the other sign-off, the own scripts
sign-off of the ECO        6 jobs          the other sign-off, the own scripts
own scripts                1 to 2          both sign-off runs; one at a time
=========================  ==============  ====================================

The own scripts ended 30 minutes into the sign-off runs. The last 2 hours
were the four exception audits, one thread each: 12,068 s for ``ddrc`` and
11,122 s for the ECO from the start of the sign-off.

The two DEFs that the clone built are those of the record runs by checksum:
``c92c6dcf6e69c28b91fa52720c939e85`` for release 1.0.1 after its timing ECO
(``signoff-sixth``) and ``79d3fa2d0363c4a70a1ed01a98fee54e`` for the ECO
layout (``signoff-seventh``).

3. Verdicts
===========

Both configurations passed under the release bars, the record check of each
among them, and every own script on each layout passed. The verdict lines
were::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddrc: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

   PASS  frozen       7 of 7 items passed, 556 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ddrc_eco_crossbar: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Every recorded figure agreed with ``runs/signoff.csv`` at the value recorded:
the 16 figures of ``ddrc`` (run ``signoff-fifth``) and the 18 of
``ddrc_eco_crossbar`` (run ``signoff-seventh``), with no figure missing and
none left unmeasured.

The own scripts gave, on release 1.0.1's layout::

   CHECK-FLOORPLAN PASS
   CLOCK TREE PASS slow
   CLOCK TREE PASS fast
   CHECK-SCAN PASS 16 chains shift with the listed length, inversion and flop order (scan_final)
   CHECK-SCAN PASS 16 chains shift with the listed length, inversion and flop order (scan_placed)
   CHECK-XSTATE PASS every control output known on ck_root edges 72 to 2072 after the release (xstate_rtl)
   CHECK-XSTATE PASS every control output known on ck_root edges 72 to 2072 after the release (xstate_synth)
   CHECK-PHASE PASS 16 releases, ctl_clk and dfi_clk first rise together on ck_root edge 36 after each release (phase_synth)
   CHECK-PHASE PASS 16 releases, ctl_clk and dfi_clk first rise together on ck_root edge 36 after each release (phase_final)
   CHECK-SLVT PASS SLVT 7.34% of logic cells, limit 28%

and on the ECO layout::

   CLOCK TREE PASS slow
   CLOCK TREE PASS fast
   DEF COMPARE PASS
   CHECK-SCAN PASS 16 chains shift with the listed length, inversion and flop order (scan_final)
   CHECK-XSTATE PASS every control output known on ck_root edges 72 to 2072 after the release (xstate_rtl)
   CHECK-XSTATE PASS every control output known on ck_root edges 72 to 2072 after the release (xstate_synth)
   CHECK-PHASE PASS 16 releases, ctl_clk and dfi_clk first rise together on ck_root edge 36 after each release (phase_synth)
   CHECK-PHASE PASS 16 releases, ctl_clk and dfi_clk first rise together on ck_root edge 36 after each release (phase_final)
   CHECK-SLVT PASS SLVT 7.32% of logic cells, limit 28%

and the equivalence proof of the ECO netlist against the patched RTL passed
(``make eco-crossbar-equivalence``).

4. Release 1.1 against release 1.0.1
====================================

The following table gives the main figures of both layouts from this run
(clock figures from the clock reports of the same layouts,
``runs/clock-tree-report.txt`` and ``runs/clock-tree-report-eco-crossbar.txt``,
which this run's own scripts wrote again with the same figures).

=================================  ==============  ==============
Figure                             Release 1.0.1   Release 1.1
=================================  ==============  ==============
Setup, func, SS                    +19.7 ps        +20.4 ps
Hold, func, FF                     +12.3 ps        +12.2 ps
Hold, shift, FF                    +12.3 ps        +11.8 ps
Setup, func, TT                    +132.7 ps       +133.2 ps
Worst slew at SS (limit 320 ps)    260.0 ps        310.2 ps
Insertion delay, SS                397.8 ps        397.9 ps
ctl_clk skew, SS and FF            31.3, 22.2 ps   31.4, 22.3 ps
Power, TT, ``workload``            49.75 mW        49.75 mW
Static IR drop, VDD                1.13%           1.13%
Cell area                          14,291 um2      14,290 um2
Synthesized cells                  81,859          81,540
Routed wire length                 732,956 um      734,863 um
Crossbar wait, bank case           unbounded       306 and 51 cycles
of ``starve`` (read, write)        (case 19)       (bound 833, 377)
Lines, branches covered            99.2%, 98.1%    99.2%, 98.2%
Mutants caught, all and control    28/30, 19/20    28/30, 19/20
=================================  ==============  ==============

The slew of 310.2 ps lies on ``eco_crossbar_44/B3``, a pin of the patch; it
is the ECO layout's closest electrical figure. The mutant survivors of both
configurations in this run were 7, 21 (all) and 92 (control); in
``signoff-sixth`` release 1.0.1 left 7, 21 and 110 (third bench record).

5. Misses and what was not checked
==================================

No check missed in this run. Release 1.0.1 keeps design review case 19, which
release 1.1 closes. The surviving mutants 7, 21 and 92 stay listed (third
bench record): 7 is caught only by the project's RTL runs, and 21 and 92
have no effect at the ports. The merged GDS of either layout went through no
DRC or LVS of its own beyond the sign-off's, and neither LEF was tried in a
top-level layout. No tag is kept, so release 1.1 is named by commit
``a70bc6a``.
