=================================
First synthesis and placement
=================================

1. Runs
=======

The full RTL was synthesized at SS with RVT and SLVT and placed with the
designed floorplan, first at the default queue depth of 8 and then at 4. Every
run used ``make place`` with 8 threads. Timing is at SS with ideal clocks,
placement parasitics, 5% derates on cells and nets, 10% on the macros and 3%
setup uncertainty, from ``flow/report_placed.tcl``.

The following table gives the figures of the three placements.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Synthesized cells
     - Registers
     - Placed instances
     - Worst setup (ps)
     - Total negative (ps)
     - Worst hold (ps)
   * - ``QUEUE_DEPTH=8``
     - 89,794
     - 19,501
     - 105,852
     - -0.8
     - -1.4
     - 16.2
   * - ``QUEUE_DEPTH=4``
     - 81,548
     - 18,229
     - 96,486
     - -24.9
     - -54.9
     - 21.2
   * - ``QUEUE_DEPTH=4``, halo blockages
     - 81,548
     - 18,229
     - 96,507
     - -13.8
     - -106.4
     - 19.0

Placed instances include 5,746 well taps and end caps, the repair buffers and
the 16 scan chains. The worst setup paths are all in ctl_clk, against a target
of -56 ps at placement. The die of the last run is 242.52 x 153.19 um
(ratio 1.58) with a placed utilization of 58%. SLVT cells are 15.5% of all
placed instances.

2. Size and queue depth
=======================

The first synthesis gave 89,794 cells and 19,501 registers at a queue depth of
8, against the plan's estimate of about 8,000 registers and 50,000 placed
instances. The four AXI ports hold 3,129 registers each (per-slot return and
prediction tables of 32 lines kept in flops), 64% of all registers, while the
eight bank machines hold 468 each. A queue depth of 4 takes 8,266 cells off
the synthesized netlist and 9,345 instances off the placed one, so it comes
nearest 50,000 within the allowed range of 4 to 12. The flow now builds with
``QUEUE_DEPTH=4``. The remaining excess lies in the AXI ports, not in the
queues, and the queue depth cannot close it.

3. Cause and fix of the halo violations
=======================================

The first placements left 612 cells inside the 2 um macro halos after global
placement, since the halos only cut the rows and global placement does not
see rows. Hard placement blockages over each macro and its halo were added to
the macro placement script. Detailed placement is now free of halo
violations (``make check-floorplan`` passes), and the placed worst slack went
from -24.9 to -13.8 ps, while the total negative slack grew from -54.9 to
-106.4 ps over more endpoints.

4. Worst paths
==============

The worst path of the last run lies inside one bank machine, from the entry
count to an entry register of the queue, 21 cells deep with a ripple of five
full adders (FAx1) in the middle::

    u_bank[1].u_bank_machine.count_q[1]  ->  u_bank[1].u_bank_machine.entry_q[2][0]
    arrival 1061.7 ps, required 1047.9 ps, slack -13.8 ps

The other failing endpoints are in the AXI ports (``u_port1.return_used``,
``u_port1.read_pred_valid``, ``u_port3.read_error``,
``u_port3.slot_returned``), in the read buffer's raw data register after the
SRAM (``u_read_buffer.raw_data_q``, -5.6 ps) and in the bank machine queue
entries. At a depth of 8 the worst path was in ``u_port1.slot_returned``
(-0.8 ps), and without blockages in ``u_port2.current_offset`` (-24.9 ps).

5. Checks
=========

``make check-floorplan`` passes on the detailed placement. It was seen to
fail on the global placement (612 cells in halos, and the supply pins taken
for signal pins before that was corrected), and on a copy of the placed DEF
with ``axi0_awid[0]`` moved to the south edge and the west data macro of the
write buffer turned from FN to N, where it named both faults.

The checks of ``make ci-flow`` (``flow/ci_checks.tcl``) pass on the last
placement. They were seen to fail on two edited copies of the functional
SDC: one whose dfi_clk definition names a missing pin (the script stops at
the SDC error, and the timer's "not found" warning is in the log), and one
without the AXI output delays ("600 unconstrained endpoints, such as
axi0_arready"). The check first counted the forwarded clock ports and the
two reset synchronizer inputs as unconstrained, which sign-off does not. It
now leaves out endpoints with a clock defined on them or a path bounded by
set_max_delay.

Not run: global routing (overflow), detailed routing and DRC, timing at the
fast corner, and equivalence of the placed netlist.
