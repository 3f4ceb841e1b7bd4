.. =============================================================================
.. rtl-defects-1.3.rst  five RTL defects of release 1.1 and their tests
.. =============================================================================

==========================================
RTL defects mended in release 1.3
==========================================

.. sectnum::
   :suffix: .

Runs
====

Five defects of release 1.1's RTL (design review cases 20 to 24) are mended in
one change set, together with the crossbar arbiter of release 1.1, which now
stands in ``rtl/port_crossbar.sv``. Each defect got a phase of the testbench
or a judgement of the four-state check first, seen to fail on release 1.1's
RTL (commit ``16bcb76`` with the crossbar patch) and then to pass on the
mended RTL. The benches ran as ``make eco-sim`` (the simulator, with the
checkers that look inside the design), ``make sim-verilator`` and
``signoff run signoff/ddrc.toml --only lock,design,bench`` on each branch of
the work, and once more on the merged RTL of commit ``bdb52c8``. The
layout and the whole sign-off of the result are in the run record of
release 1.3's sign-off.

The testbench keeps its twelve runs. The new phases are given in the
following table with the messages they gave on release 1.1's RTL.

=======  ================  ===========================================  ===========================================
Case     Run               Phase                                        Release 1.1 RTL
=======  ================  ===========================================  ===========================================
20       ``finding1``      rows 0x0800 and 0x0000 of bank 5 written     ``ca ACT with row bit 16 set`` (device
                           with different data and read back; the       model of JESD209-4), ``data byte 02002800
                           CS-low CA of each ACT-1 of bank 5 checked    read 1c, expected 09``; with the old model
                           at the pins                                  ``ACT-1 of bank 5 has CS-low CA 0d,
                                                                        expected 25``
21       ``finding9``      t_ccd 100, every port keeps eight reads      ``CONTROLLER shows 9 REFpb postponed`` (up
                           and writes in flight as row hits to random   to 15), ``no REFpb within 439 cycles of
                           banks, CONTROLLER read every 100 to 400      CONTROLLER showing eight postponed``
                           cycles for 9,000 cycles
22       ``finding10``     t_refipb 109, four lines in flight a port,   ``MRW not issued within 403 cycles at
                           then MRW = 0x0000A40C; the MRW within 403    t_refipb 109``
                           cycles and 16 requests answered after it
23       ``reset_apb``     a TIMING0 write and an MRW write queued      held-word checker: ``timing registers
                           behind a pending MRW, each cut by            changed while the configuration request
                           ``apb_presetn``; registers, copy and the     was in flight`` (and the MRW words and
                           MRWs at the device checked after each        reload flag); ``8 MRWs at the device ...
                                                                        expected 9``
24       four-state check  drain line full, ``rst_n`` low for 400       ``control axi0_awready not 0 in 369 of
                           ck_root edges, outputs judged from edge 32   369 samples from edge 32 after the
                           after the assertion                          assertion`` (all 36 outputs)
=======  ================  ===========================================  ===========================================

Causes and mends
================

Case 20. The first part of ACT drove ``{0, row[10], row[11], bank}`` on CA5 to
CA0. It now drives ``{row[11], row[10], 0, bank}``, so CA3 carries R16 (always 0
on an 8 Gb channel) and CA5 R11, as JESD209-4's command truth table has it. The
interface specification's CA table had the same order and is corrected. The
device model of the testbench is replaced by one that decodes the standard's
order.

Case 21. At eight postponed the arbiter ranked only the refresh candidate
first, which is not ready until the due bank is closed, and a PRE under refresh
force kept its entry's stamp. The bank machine now flags a forced candidate, the
older matrix ranks urgent refresh, then forced candidates, then column commands,
then age, and at eight postponed the refresh scheduler holds every other bank
(ready and aged bits cleared) until the REFpb. The phase then saw at most six
postponed. No run reached eight with the hold in place, so the hold itself is
not shown to be needed by any run.

Case 22. The MRW waited for every bank to report closed, which included the
tRFCpb of a bank just refreshed. At t_refipb 109 each forced REFpb brought the
owed count back to six before its bank left tRFCpb. The MRW now waits for every
bank to be precharged, and a bank within tRFCpb counts as closed. The MRW of the
phase issued 20 to 24 cycles after the write. The device model checks no MRW
against tRFCpb, and JESD209-4's rule for an MRW during tRFCpb was not read here.

Case 23. An APB reset that meets a configuration copy in flight is now held in
one flop until the acknowledge returns, or ends at once when the APB side sees
the controller in reset. The APB reset no longer clears the request toggle, the
acknowledge synchronizer or the status handshake, which the controller reset
clears. The held-word checker keeps its assertions through the APB reset and
fails the run unless an APB reset met a copy with the controller loading the
words. In the phase the first MRW of the pair waits behind an ACT held open by
t_ras 255. RTL simulation has no arrival skew, so the bit-wise mix of case 23
itself cannot be seen; the checker and the device's timing and mode-register
checks stand for it.

Case 24. The two drain stages that hold the dividers are cleared while the
synchronized ``rst_n`` is low, so the dividers run during the whole reset and
are held only from the synchronized release until the restart on a fixed edge
(edge 36 after the release, as before). The four-state check now fills the line
through a first reset, then asserts ``rst_n`` again for 400 edges. A power-up
with ``rst_n`` low from the first edge is still judged only after the release,
because a free-running divider that starts unknown stays unknown in a
four-state simulator.

Results
=======

The results on the merged RTL are given in the following table.

==============================================  =========================================
Check                                           Result
==============================================  =========================================
``make eco-sim`` (12 runs, checkers)            12 of 12 pass; line cycles 8.000 for
                                                reads and writes
``make sim-verilator`` (each branch)            12 of 12 pass
``make check-xstate-rtl``, both periods         pass; outputs 0 from edge 9 after the
                                                assertion
``make check-phase-rtl``, both periods          restart on edge 36 after each of 16
                                                releases
``make model``                                  both models pass, unchanged
``signoff lock``                                pass, with the new device model
==============================================  =========================================

Before the change the root ``make sim`` ran the locked bench files as they
stand, whose crossbar checker holds release 1.0's rule: on release 1.3's RTL
four runs failed on it (``crossbar granted 1000 while ports 0000 that lost
were candidates``). ``make sim`` and its Verilator targets now run the patched
copy, as ``make eco-sim`` does, and pass 12 of 12.
