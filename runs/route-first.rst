===========================
First repair, route and GDS
===========================

1. Run
======

The ``QUEUE_DEPTH=4`` netlist (82,325 cells, 18,334 registers) was taken
through the own clock tree, repair at SS and FF together, global and detailed
routing, fill and GDS with ``make route`` and ``make final`` on 8 threads
(run ``route-q4-first``). The stages took under 5 minutes together, and no
stage needed more than 2.8 GB.

2. Repair after the tree
========================

The tree hook reads the SDC again with the built tree and repairs both
corners. Setup closed (41 endpoints, worst +13.5 ps after repair), but hold
found 10,301 failing endpoints, worst -256 ps, nearly all of them registers
that take the domain reset from the ck_root sequencer::

    [INFO RSZ-0046] Found 10301 endpoints with hold violations.
        final |  53 | 19610 | 0 | +7.8% | -187.169 | -54816.508 | u_clock_reset.ctl_reset_q$_DFF_P_/D
    [INFO RSZ-0032] Inserted 19610 hold buffers.

The sequencer flops are clocked at 75 ps and the divided domains at 470 ps,
so every path from the domain reset needs about 400 ps of delay at SS. The
hook tries to add that delay once at the sequencer flop, but its setup slack
there is only 65 ps, because the same net also feeds ``scan_out[14]`` (the
last flop of the ck_root chain), whose budget leaves little room. Repair then
pads each endpoint instead. Both corners were repaired in one session, so the
divided clocks carry the SS source latency at FF too, which adds to the hold
misses seen there.

3. Global and detailed routing
==============================

Global routing on M2 to M7, with the M7 bands kept free and the 137 clock
trunk nets on M5 and M6, started with 7,875 tracks of overflow and ended with
18, all on M6. The following table gives the figures at global route.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before repair
     - After repair
   * - worst setup slack (ps)
     - -10.2 (7 endpoints)
     - +28.8
   * - worst hold slack (ps)
     - -202.8 (7,296 endpoints)
     - +15.0
   * - hold buffers added
     - 
     - 2,935
   * - overflow (tracks)
     - 18
     - 18

The flow goes on to detailed routing unasked. It started from 8,047
violations and ended with none, and antenna checks found no violation.
The largest layer use was M6 at 41%.

4. Final database
=================

The following table gives the size of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Item
     - Count
   * - placed instances without fill and taps, macros included
     - 115,335
   * - hold buffers among them
     - 22,545
   * - clock tree buffers
     - 480
   * - well taps and end caps
     - 5,753
   * - fill and decap cells
     - 100,426
   * - standard cell area (um2)
     - 15,526
   * - utilization after the tree repair
     - 63.3%

Timing of the routed database on its own extraction, one corner a session,
gives no setup miss at SS or FF. Hold is met at SS (worst +34.9 ps) and
missed at FF by up to 4.6 ps on ten endpoints, all on paths from the domain
reset (``u_bank[0].u_bank_machine.shifted_q`` and ``u_port3.slot_arrived``).

The first final stage stopped in the drop analysis (PSM-0021), because the
platform gives M8 and M9 no resistance. ``flow/final_pre.tcl`` now sets both
layers from the extraction rules. The database, the DEF and the SPEF were
already written when it stopped, and the stage's log kept the error, so make
did not run the report again: the flow's own drop figure is missing from this
run.

5. Findings
===========

The hold buffers are a fifth of all placed instances. They come from the
domain reset's fan-out and should be replaced by one delay at the sequencer,
which needs the scan output of the ck_root chain taken off the reset net
first. The FF hold misses are left for the ECO stage.

Not run in this record: the views (written afterwards by ``make views``),
sign-off (see the sign-off record), and the flow's drop analysis.
