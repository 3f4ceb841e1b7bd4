=========================
Crossbar ECO, release 1.1
=========================

1. Change
=========

The ECO changes the arbitration of line requests in the port crossbar and
nothing else. Release 1.0 grants round-robin from one pointer shared by all
eight banks, and a port that lost a grant goes before the ports that did not.
A grant for another bank between two free entries of a full bank queue can
turn that pointer back, so two ports taking turns on the bank pass a waiting
request again and again (design review case 19). The wait then has no bound.

Release 1.1 grants the candidate whose port was granted least recently. The
granted port drops below all others and no other grant moves a waiting port
down, so each other port passes a waiting request at most once, whatever the
traffic to other banks. The crossbar's ports and the write chunk and beat read
arbiters are unchanged. The registers of the line request arbiter are given in
the following table.

=================  ===========  ===========  ========================================
Register           Release 1.0  Release 1.1  Function
=================  ===========  ===========  ========================================
``req_last``       2 flops      removed      pointer shared by all banks
``req_waiting``    4 flops      removed      ports that took part in a grant and lost
``req_low_first``               6 flops      one for each pair of ports, set while
                                             the lower port ranks first
=================  ===========  ===========  ========================================

2. Rule and bound
=================

Of the ports whose bank queue has space and whose bank is not held in the
output register, the one granted least recently is granted. Out of reset the
lower port ranks first. A line request then waits at most

   W_1.1 = PORTS x T_e + 2 x PORTS - 1 = 2235 ctl_clk cycles

at the reset values, as derived in the plan (section Crossbar wait). The
crossbar wait checker holds every line request to W_1.1 and checks the rule.
The bench keeps the starving pattern up at the ports, at the end of the
``starve`` run (alone as ``+test=starve_bank``), and bounds the time from the
handshake of a lone request to its first response, 833 cycles for a read and
377 for a write.

3. Files
========

The patches apply with ``patch -p1`` from the repository root, and are given
in the following table.

===============  ==========================================================
Patch            Files
===============  ==========================================================
``rtl.patch``    ``rtl/port_crossbar.sv``
``bench.patch``  ``tb/crossbar_wait_check.sv`` (new bound and rule),
                 ``tb/ddrc_tb.sv`` (bank case in ``starve``),
                 ``tb/bench_pkg.sv`` and ``tb/ref_model.sv`` (time of the
                 first response)
===============  ==========================================================

4. Make targets
===============

The frozen RTL, bench and ``design.json`` stay as they are, so that make still
rebuilds release 1.0. The targets in the following table make patched copies
under ``build/eco-crossbar`` and work there. Every patch is applied without
fuzz, so one that no longer fits the frozen files fails the target.

=======================  ===================================================
Target                   Work
=======================  ===================================================
``eco-source``           ``rtl/``, ``tb/`` and ``design.json`` patched in
                         ``src``
``eco-sim``              every bench run in the simulator on ``src``, with
                         the checkers
``eco-sim-verilator``    the same in Verilator
``eco-tree``             every tracked file patched in ``tree``
``eco-synth``            synthesis in ``tree``
``eco-signoff``          the sign-off checks of ``ECO_SIGNOFF_CHECKS``
                         (design, bench, coverage and mutants) in ``tree``,
                         into ``tree/build/so-func``
=======================  ===================================================

The layout of the ECO is made on the routed database of release 1.0.1 by the
targets in the following table (Run record of the crossbar ECO on the routed
layout gives the method).

================================  ============================================
Target                            Work
================================  ============================================
``eco-crossbar-layout``           the patch found, placed, routed and
                                  repaired, as the variant ``eco-crossbar``
``eco-crossbar-compare``          cells and wires changed between the DEFs
``eco-crossbar-timing``           slack before and after, both modes, SS, FF
``eco-crossbar-equivalence``      ECO netlist against the patched RTL
``eco-crossbar-scan``             scan shift of every chain of the ECO netlist
``own-checks-eco-crossbar``       the own scripts on the ECO layout
``clock-report-eco-crossbar``     clock tree figures of the ECO layout
``views-eco-crossbar``            hand-off views of the ECO layout
``image-eco-crossbar``            picture with the patch's cells marked
================================  ============================================

The sign-off configuration ``signoff/ddrc_eco_crossbar.toml`` reads the
patched RTL and bench from ``build/eco-crossbar/src`` through the design
description that ``eco-source`` writes beside it, the synthesis of the
patched tree and the ECO's DEF and GDS. Its ``[frozen]`` section compares the
ECO layout with the release database it starts from. ``make signoff`` runs it
beside ``signoff/ddrc.toml``.

``ECO_PATCHES`` selects a subset of the patches, with an ``ECO_DIR`` of its
own. ``ECO_PATCHES=eco/crossbar/bench.patch`` runs the new bench against the
frozen RTL.
