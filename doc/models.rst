===============================
1. Ordering and arbiter models
===============================

The ordering rules of the controller and the arbiter's pick-and-update loop are
model-checked in Murphi before the bank machine and arbiter RTL is written. Two
models are kept in ``model/``. The message model follows line requests from the
AXI ports through the bank queues and the buffers. The pipeline model follows the
command arbiter cycle by cycle. Both are run by ``make model`` with rumur, outside
CI, and every run is an exhaustive search of the reachable states.

1.1 Running the models
======================

``make model`` generates each checker with rumur, compiles it with ``-O2 -mcx16``
and runs it with two threads and a 300 s limit. Logs and one result line per run
are written to ``build/model/``, with the collected lines in ``summary.txt``.

A designed model passes only when rumur reports no error and prints its state
count. A variant passes only when it stops on the error listed for it in
Section 1.5. A time-out, a crash, a missing summary, a variant that finds no error
and a variant that stops on another error all fail the target. Idle fields are
undefined in both models so that equal states compare equal.

1.2 Message model
=================

The message model (``model/message.m``) is the smallest system in which requests
collide. Its sizes are given in the following table.

=========================  ======  =================================================
item                       value   note
=========================  ======  =================================================
ports                      2       symmetric, reduced by scalarset
AXI IDs                    2       symmetric, reduced by scalarset
lines                      3       lines 0 and 1 in bank 0 (rows 0 and 1), line 2 in bank 1
banks                      2
queue depth                2       entries per bank
buffer lines               2       write lines and read lines per port
beats per line             1       the last beat is the only beat
transactions               3       AR, AW or illegal AR, over both ports
illegal bursts             1       three lines' worth of SLVERR beats
age cap                    1       younger column issues before an entry is aged
=========================  ======  =================================================

The master raises AR and AW with any ID and line. A write may be marked to hold
its W beats until every read of its port has returned, which is the master of the
write-before-data hazard. W beats follow AW order. The port allocates the lowest
free buffer line at AR or AW acceptance, sends write line requests in AW order once
the last beat is buffered, and sends read requests in any order. A write enters its
bank queue and gets its B in the same step.

A bank queue selects among its entries as the bank machine does. An entry is
selectable when no older entry in the queue has the same line and, for a write,
its data is buffered. Aged entries go first, oldest first. Otherwise open-row hits
go before misses, and any hit may be taken, so every priority encoder that the
RTL could use is covered. The chosen entry issues ACT, PRE or its column command.
A read column command fills its read line, and a write column command drains and
frees its write line. Read lines return on R when filled and when no older read of
the same ID is outstanding, and are freed then.

A message that the receiving state does not expect stops the search. The model
checks the properties in the following table.

=============  ===============================================================================
property       check
=============  ===============================================================================
data           a read or write accepted after the B of a write to its line is served after
               that write (a ghost mask of acknowledged, undrained writes must be empty)
order          same-ID reads, the illegal burst among them, and B responses return in acceptance
               order, and same-line queue entries never pass each other
ownership      every queue entry owns its buffer line, no line is held by two entries, no fill
               or drain touches a line the port does not hold, no write line is freed before
               its B
deadlock       no reachable state without an enabled step while work is outstanding, and a
               state with nothing outstanding is reachable from every state
=============  ===============================================================================

The message model leaves out the request register of the port and of the crossbar,
which only add delay, the drain-to-free latency of a write line, the multi-beat
assembly of a line, multi-line bursts (seen as consecutive reads of one ID, except
for RLAST placement), illegal write bursts, refresh, backpressure on B and R, and
buffer ECC. A fourth transaction did not finish within 300 s and was cut.

1.3 Pipeline model
==================

The pipeline model (``model/pipeline.m``) runs the arbiter loop of one ctl_clk
cycle: registered ready bits and candidates, the mask from the last-issue register,
the direction rule, the select, and the timer update. The ready bits for cycle t+1
are computed in cycle t from the registered state, so they cannot see the command
issued in cycle t, as in the RTL. Requests arrive after the cycle's issue
and are first seen by the next cycle. The scaled timing is given in the following
table, in ctl_clk cycles.

==========  =====  ==========  =====
timer       value  timer       value
==========  =====  ==========  =====
tRRD        2      tWTR        3
tPPD        2      tRTW        3
tCCD        4      tpbR2pbR    3
tRCD        2      tRFCpb      3
tRP         2      tREFIpb     16
==========  =====  ==========  =====

Two banks hold one entry each, a read or write of one of two rows. Refresh is
forced from six postponed and urgent at eight, as in the RTL. The ninth candidate
offers REFpb to the due bank and ZQCAL START, which falls due at most once in a
refresh interval. Entry ages count in units of four cycles. The age cap is two
units and the bound on waiting is ten units (40 cycles).

The model checks the properties in the following table with an independent
device model that counts cycles since each command.

=================  ==========================================================================
property           check
=================  ==========================================================================
CA slots           no command starts in the second cycle of a two-part command, and column
                   commands issue only in even cycles
device timing      tRRD (ACT and REFpb both ways), tPPD, tCCD, tRCD, tRP, tWTR, tRTW, tpbR2pbR,
                   tRFCpb, with no ACT to an open bank, no PRE to a closed one, no REFpb to an
                   open one and no column command without its row
stale grant        no REFpb with nothing postponed and no ZQCAL START with nothing due
slot rule          a due column command is never delayed by ACT-1 or ACT-2, and below eight
                   postponed by no other command
bounded wait       every entry issues within 40 cycles of its arrival
refresh            never more than eight postponed
=================  ==========================================================================

The pipeline model leaves out tFAW, tRAS, tRTP, tWTP, tCCDMW, tMRW and tZQLAT,
the MRW and PREA commands, masked writes, more than one entry per bank (the queue
order is covered by the message model), the stamp matrix (age counters stand in for
it), and the initialization sequence. Only the first bank counts its wait up to the
bound, and the second stops at the age cap. The banks are symmetric, so the bound
holds for both.

1.4 Decisions
=============

The following points were not fixed by the architecture and were decided in the
models. The RTL must follow them or the models must be changed with it.

* A write line request enters its bank queue only with all its data, and B is sent
  in that step. B order therefore follows the order in which the port sends writes,
  which must be AW order.
* A read accepted before the AW of a write to its line may return the new data.
  A write may not pass an older read in the queue all the same, because the
  same-line rule holds for every pair of entries.
* Once the SLVERR beats of an illegal read burst start, the R channel of the port
  carries nothing else until its last beat.
* A line whose first column command has issued finishes its second one under
  refresh force before the bank offers PRE, so the two BL16 of a line are never
  split by a refresh.
* The refresh candidate's stamp is the time its oldest postponed REFpb fell due.
  Below six postponed it ranks below every entry, from six it ranks above every
  row command but below the column commands, and at eight it outranks every
  candidate.
* Column commands rank above row commands. Within each class a bank under
  refresh force ranks first, because its PRE has no entry stamp. Without this the
  forced bank loses to younger traffic and refresh passed eight postponed in the
  model.
* The slot rule is decided one cycle ahead, so it protects only column commands
  whose entry was in the queue when the ready bit of the row command was computed.
  An entry that arrives later can find its first slot taken by ACT. This costs
  one dfi_clk cycle and is allowed.

1.5 Results and counterexamples
===============================

The results below are from one ``make model`` run with rumur 2025.02.02 on two
threads. Both designed models pass, and every variant stops on its listed error.
The state count of a variant is the count at which its first error was found, and
it changes from run to run because the two threads search in a different order.
Each counterexample is written as a directed case in ``tests/cases/``.

=========================  =========  ======  ==========================================  ============================
run                        states     time    error reached                               directed case
=========================  =========  ======  ==========================================  ============================
message                    514,036    30 s    none
WRITE_BEFORE_DATA          102,243    1 s     deadlock                                    model_write_before_data.txt
B_BEFORE_QUEUE             55,553     1 s     read misses a write acknowledged before it  model_b_before_queue.txt
NO_SAME_LINE_ORDER         5,717      0 s     same-line entries passed in a bank queue    model_same_line_order.txt
NO_ID_ORDER                78,911     1 s     read returned out of acceptance order       model_id_order.txt
ILLEGAL_TAKES_LINES        50,072     1 s     deadlock                                    model_illegal_burst.txt
pipeline                   7,007,581  35 s    none
NO_TWO_PART_MASK           2,962      0 s     CA slot collision with a second part        model_two_part_mask.txt
NO_OWN_MASK                3,237      0 s     ZQCAL START with no calibration due         model_own_mask_zq.txt
NO_ACT_REFPB_MASK          259,984    1 s     tRRD violated by ACT after REFpb            model_refpb_then_act.txt
NO_PRE_MASK                5,772      0 s     tPPD violated                               model_pre_then_pre.txt
NO_SLOT_RULE               11,914     0 s     column slot taken by the first part of ACT  model_column_slot.txt
NO_REFRESH_FORCE           9,094,282  44 s    refresh never more than eight postponed     model_refresh_force.txt
FORCE_ABOVE_COLUMNS        5,122,188  23 s    column slot taken by a one-part command     model_column_slot.txt
SHORT_CCD                  2,480,877  11 s    every queued entry issues within the bound  model_short_ccd.txt
=========================  =========  ======  ==========================================  ============================

Each variant removes one rule. WRITE_BEFORE_DATA queues a write at AW, and the
search stops when the queue of bank 0 holds the dataless write with a read of
another port behind it, while the master holds W until its own read, which cannot
enter the full queue, returns. B_BEFORE_QUEUE sends B at the last beat, and a read
of the other port accepted after that B is served before the write reaches its
queue. NO_SAME_LINE_ORDER lets any hit go first, and two reads of one line pass
each other. NO_ID_ORDER returns reads as their data arrives. ILLEGAL_TAKES_LINES
makes the illegal burst wait for three free read lines in a port that has two.

Each of the four last-issue masks is needed. Without the two-part mask, a PRE
starts on top of the CAS-2 of a read. Without the own-candidate mask, ZQCAL START
issues twice from one request. That mask is needed only for the one-part MPC
commands, because a stale PRE or REFpb is already caught by the kind masks. Without
the ACT and REFpb mask, an ACT follows a REFpb in the next cycle. Without the PRE
mask, PRE commands to two banks issue in consecutive cycles.

Three results bear on the specification. Below eight postponed no command takes
a due column slot: the slot rule keeps two-part row commands out of it, and the
ranking of column commands above row commands keeps PRE and REFpb out, a forced
close included. FORCE_ABOVE_COLUMNS ranks a bank under refresh force and the
refresh candidate at the force level above the column commands, and a forced PRE
then takes the slot, so the read or write slips by one dfi_clk cycle. With tCCD of one dfi_clk cycle every even cycle is a column slot, and
a stream of row hits in one bank starves the ACT of another. The t_ccd register
must therefore be 4 or more, or an aged row command must override the slot rule.
NO_DIRECTION_RULE was also run (6,996,317 states, 34 s) and found no error, so at
this size oldest-first selection alone keeps both directions within the bound, and
the direction rule is not shown to be needed by the model.
