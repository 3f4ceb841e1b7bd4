.. =============================================================================
.. plan.rst  specification, floorplan and clocking of ddrc
.. =============================================================================

======================================
serifos-ddrc LPDDR4 channel controller
======================================

.. sectnum::
   :suffix: .

Design
======

serifos-ddrc is one channel of an LPDDR4 memory controller. It accepts reads and
writes from four AXI4 slave ports, splits them into 64-byte line requests,
queues them in eight bank machines that reorder for open-row hits, and drives
one x16 LPDDR4-3600 device through a DFI 1:4 PHY. It is implemented on ASAP7 as
one flat level (top module ``ddrc``) of 98,597 placed cells (first estimated at
about 50,000) and eight SRAM macros, with a target of 900 MHz at the SS corner
(0.63 V, 100 C).

A flat level is used because the arbiter's one-cycle pick-and-update loop fans
out to all eight bank machines. Any partition boundary would cut the most
critical path of the design.

The units are listed below in data-flow order. Each is one module in its own
file under ``rtl/``.

=================  =====================  ==================================================
Unit               Module                 Function
=================  =====================  ==================================================
AXI port x4        ``axi_port``           burst check and split into line requests, W chunk
                                          assembly, B and R response registers
Port crossbar      ``port_crossbar``      line requests to the bank queue of their bank,
                                          W chunks to the write buffer, round-robin
Bank machine x8    ``bank_machine``       ``QUEUE_DEPTH`` entry queue, open row, bank
                                          timers, one registered candidate
Command arbiter    ``command_arbiter``    channel timers, oldest-first pick over nine
                                          candidates, one command per ctl_clk cycle
Refresh scheduler  ``refresh_scheduler``  per-bank refresh, ZQ calibration, device
                                          initialization, APB maintenance requests
DFI adapter        ``dfi_adapter``        CA phases, write data drain, read capture
Write buffer       ``write_buffer``       two banks of 256x128 data and 256x32 enables and
                                          check bits
Read buffer        ``read_buffer``        two banks of 256x128 data and 256x32 check bits
                                          and status
SEC-DED            ``secded_encode``,     (72,64) Hsiao code, two codewords per 16-byte
                   ``secded_decode``      chunk
APB registers      ``apb_registers``      timing parameters, mode registers, maintenance
                                          requests, status
Clocks and resets  ``clock_reset``        dividers, test bypass, forwarded clocks, reset
                                          synchronizers and sequencer
=================  =====================  ==================================================

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``sram_256x128``, ``sram_256x32``, ``clock_gate`` and ``sync_cell``. Every flop
has a synchronous reset. The ports, the register map and every ordering rule
seen at the ports are specified in the interface specification.

Address map
-----------

A 64-byte line is the unit of every device access. The AXI byte address is
decoded as the following table gives.

===========  ================================================
Bits         Meaning
===========  ================================================
[5:0]        byte within the line (chunk c = [5:4])
[10:6]       line within the 2 KB page, column C[9:5]
[13:11]      bank
[29:14]      row, 16 bits (8 Gb per channel)
[31:30]      not decoded
===========  ================================================

Bank bits lie above the page, so a sequential stream stays in one open row for
32 lines. A line is two BL16 bursts of the x16 device. The BL16 that holds the
first chunk the request needs (``start_half``) is issued first.

Clocks and resets
=================

Clocks
------

All device-side clocks are derived from ``ck_root``, which comes from the DDR
PLL and in function mode drives only the dividers and the reset sequencer. The
clocks of both modes are given in the following table.

=========  ==============================  ===========  ========================  =============
Clock      Source                          Period (ps)  Shift mode                Uncertainty
                                                                                  setup / hold
=========  ==============================  ===========  ========================  =============
ck_root    input port, DDR PLL             555.556      5 ns                      16.7 / 10
ctl_clk    ck_root / 2, flop ctl_div_q     1111.111     bypassed to ck_root       33.3 / 10
dfi_clk    ck_root / 4, flop dfi_div_q     2222.222     bypassed to ck_root       66.7 / 10
apb_clk    input port, asynchronous        10000        muxed to ck_root          300 / 10
=========  ==============================  ===========  ========================  =============

In shift mode every clock has a 5 ns period and a setup uncertainty of 150 ps.

``ctl_div_q`` toggles on every ck_root rise, and ctl_clk is its complement.
``dfi_div_q`` toggles on the ck_root rise at which ctl_clk rises, so dfi_clk,
the complement of ``dfi_div_q``, rises together with every second ctl_clk
rise. The clocks are taken from the complements because the scan flop has only
an inverted output, so no inverter stands between the flop and its clock
buffer. While the dividers are held, both flops are set to 1 and the clocks
stop low. Each divider flop drives one clock buffer cell, and the generated
clock is defined on that cell's output because the tree builder cannot start a
tree at a register's own output. The buffer is followed by the test-mode
bypass muxes: one for ctl_clk's ungated tree, the four buffer-bank gates and
``ctl_clk_out``, one for the gates of bank machines 0 to 3 and one for those
of bank machines 4 to 7, so that each mux drives about a third of the gate
load, and one each for dfi_clk and the APB clock. In the constraints, ctl_clk
is generated with edges 1, 3 and 5 of ck_root and dfi_clk with edges 1, 5
and 9.

A ctl_clk cycle that begins with a dfi_clk rise is called even, the other odd.
Paths between ctl_clk and dfi_clk are timed both ways at their true edge
relation and are therefore single-cycle paths of 1111 ps. No false path is set
between them. A two-cycle multicycle is allowed only where the RTL holds the
data for two ctl_clk cycles, and each needs a written reason in the exception
list and a testbench assertion.

apb_clk is asynchronous to the controller. Every APB crossing is a qualified
crossing, with the data held in a register while a toggle handshake passes
through ``sync_cell`` instances. The held data paths are bounded by
``set_max_delay`` of one ctl_clk period (1.111 ns). The APB reset clears
neither a toggle nor the synchronizers of a handshake, and an APB reset that
meets a configuration copy in flight resets the held words only after its
acknowledge has returned, or at once while the controller is in reset, whose
own copy replaces the lost one.

After either reset the APB side requests one copy of the whole configuration
and holds every access until the copy is acknowledged (STATUS bit 1). The
request toggles on the first apb_clk edge at which the APB domain is out of its
own reset and sees the controller out of reset. The controller side takes it
through two ctl_clk synchronizer stages, loads the copy on the next edge and
toggles the acknowledge on the one after, at most four ctl_clk cycles (4.4 ns)
after the request and therefore within the same apb_clk cycle. The acknowledge
passes two apb_clk stages, the waiting access is decoded on the next edge and
completes on the one after. Counted in apb_clk edges from the start of the
access phase, for an access that starts in the cycle in which the APB domain
first sees the controller out of reset, the request follows on edge 1, the
acknowledge on edges 2 and 3 and the decode on edge 4, and the access completes
on edge 5, which is 4 wait states. An access that starts in the first cycle
after ``apb_presetn`` rises waits one more edge for the reset synchronizer to
release the domain, which is 5 wait states.

Reset sequence
--------------

The controller reset ``rst_n`` and the APB reset ``apb_presetn`` are active low
and asynchronous at the pins. Inside the units every reset is synchronous and
active high. ``rst_n`` is synchronized into ck_root by a two-stage
``sync_cell``, and a small sequencer on ck_root runs the controller reset in the
order below.

#. On assertion the ctl_clk and dfi_clk domain resets are asserted together,
   and the dividers keep running while ``rst_n`` is low, so that every
   register behind them, gated or not, sees the reset.
#. On the synchronized release both divider flops are set and held, so
   ctl_clk and dfi_clk stop low, and they restart on a fixed ck_root edge,
   with ctl_clk and dfi_clk rising together.
#. The domain resets stay asserted for 32 further ck_root edges and are then
   released through one retiming flop in each domain (``ctl_reset`` on ctl_clk,
   ``dfi_reset`` on dfi_clk).

The synchronizer and sequencer flops are reset from the synchronized
``rst_n``, so from an all-X power-up the block reaches a known state as soon as
``rst_n`` has been low for the synchronizer depth. Because the restart edge is
fixed, dfi_clk rises on the same ck_root edge after every release.

The hold is taken from the last stage of a 33-stage drain line that fills
while ``rst_n`` is low. Its last two stages are cleared while the synchronized
``rst_n`` is low, so a line that powers up full cannot stop the dividers
before the domains have taken the reset. The hold then lasts from the release
until the ones that the reset shifted in have passed.

The two divider flops and the last drain stage, which holds them, are clocked
at the head of the ck_root tree, because the divided clocks start there. Every
other sequencer flop hangs on a delayed branch that reaches it near the mean
arrival of the ctl_clk registers (397.0 against 382.6 ps at SS on
``eco-q4-eighth``). The sequencer's paths into the divided domains, the ends of
its scan chain and every path of shift mode then see balanced clocks. The drain
stage into the last one has one ck_root cycle less the branch delay, and the
last stage's paths back into the sequencer logic take hold buffers.

Every clock gate's enable is ORed with its domain reset inside the unit, so a
synchronous reset reaches a unit whose gate was off. After a controller reset
the bank machines hold every bank closed, and the refresh scheduler runs the
full device initialization before any AXI request is accepted.

``apb_presetn`` is synchronized into the APB domain clock (apb_clk, or ck_root
in shift mode) and resets only the APB domain. What each reset alone does at
the ports is specified in the interface specification.

Command scheduling
==================

One ctl_clk cycle is two tCK and holds exactly one CA command slot (two DFI
phases). A one-part command (PRE, PREA, REFpb, MPC) fills one slot. A two-part
command (ACT, RD, WR, MWR, MRW) fills two consecutive slots. Column commands
issue only in even cycles, so each BL16 fills whole dfi_clk cycles of data.
The command encoding follows JEDEC JESD209-4, LPDDR4, command truth table, and
the two-part mapping follows LiteDRAM documentation, How LPDDR4 command
translation works.

Each bank machine offers one registered candidate with a ready bit computed a
cycle ahead from its registered timers and the column slot rule. The refresh
scheduler is the ninth candidate. In each cycle the arbiter masks the ready
bits with a decode of its last issued command register as the following table
gives, picks the eligible candidate of highest rank and updates the channel and
bank timers, all within one ctl_clk cycle.

==============================  ==============================================
Last issued command             Candidates masked in the next cycle
==============================  ==============================================
any two-part command            all nine (the CAS-2, ACT-2 or MRW-2 slot)
any command                     its own candidate
REFpb                           every ACT and REFpb (tRRD, tpbR2pbR)
PRE or PREA                     every PRE and PREA (tPPD)
==============================  ==============================================

The nine candidates are ranked one cycle ahead into a 9x9 older matrix, so only
the select, the command mux and the timer update lie in the loop. The refresh
candidate at its urgent level ranks first, and column commands rank above row
commands. Within each class a bank under refresh force ranks first, and then
age decides, with equal ages going to the lower candidate number. Within a bank, an entry older
than ``age_cap`` is offered before any row hit. A bank candidate is as old as
its queue entry. The refresh candidate is as old as the scheduler's latest
event, which is a refresh interval tick, a periodic ZQ tick or the take of an
MRW or ZQ request from the APB registers, so a requested MRW or ZQCAL START is
never older than its request.

The arbiter keeps a read or write direction for column commands. A column
candidate of the other direction that has aged masks the column candidates of
the current direction until it issues, so that a steady stream of reads cannot
hold off a write indefinitely, and the reverse. After a turn, the new direction
keeps the bus for ``age_cap`` cycles before it can be turned again, to avoid
paying tWTR or tRTW on every line when both directions have aged.

Throughput
----------

The channel's full rate is one 64-byte line every 8 ctl_clk cycles. A line is
four AXI beats, four dfi_clk cycles of 128 bits and two BL16 bursts, and with
tCCD of 4 ctl_clk cycles the two column commands of a line take 8 cycles. The
channel rate is therefore

   64 B / (8 x 1.1111 ns) = 7.2 GB/s

which equals the device's own peak (2 B x 3600 MT/s). The slots of one line
period at full rate are used as the following table gives.

=====  ======  ===================================================
Cycle  Parity  CA slot
=====  ======  ===================================================
0      even    RD-1 or WR-1, first half of the line
1      odd     CAS-2
2      even    free for a one-part command or the first part of ACT
3      odd     free
4      even    RD-1 or WR-1, second half of the line
5      odd     CAS-2
6      even    free
7      odd     free
=====  ======  ===================================================

Half of the slots remain for ACT, PRE and refresh. A two-part row command is
ready only where it does not take a column slot that is due, so an ACT may use
cycles 2 and 3 or 6 and 7 but never 3 and 4. Without this rule an ACT offered
in cycle 3 would push the column command to cycle 5, and a handful of such slips
in a 512-line window is enough to exceed 8.0 cycles per line.

The AXI side is not the limit. Each port can move one 16-byte beat per ctl_clk
cycle (14.4 GB/s), twice the channel rate.

Refresh and ZQ budget
---------------------

Refresh is per bank, round-robin over the eight banks. The figures below are
the defaults for an 8 Gb channel at 900 MHz.

================================  ===============  ==============
Parameter                         Device value     ctl_clk cycles
================================  ===============  ==============
tREFIpb (tREFI / 8)               488 ns           439
tRFCpb                            140 ns           126
tpbR2pbR                          90 ns            81
tZQCAL                            1 us             900
tZQLAT                            30 ns            27
================================  ===============  ==============

One REFpb issues every 439 cycles and keeps its bank busy for 126 cycles, so
some bank is in refresh 126 / 439 = 28.7% of the time, while each single bank
is in refresh 126 / (8 x 439) = 3.6% of its own time. A refresh costs at most
four CA slots (PRE, REFpb and the two parts of the ACT that reopens the row),
which is 0.9% of all slots and comes out of the free half. Refresh therefore
costs no bandwidth as long as other banks hold row hits while one bank is
refreshed.

Up to eight REFpb may be postponed, which covers 8 x 439 = 3512 cycles
(3.9 us). A postponed refresh waits for its bank to close. From six postponed
the due bank stops offering row hits and offers PRE once tRAS allows. Its last
column command ranks first among the column commands and its PRE first among
the row commands, since the other banks' traffic could otherwise hold off the
close for longer than an interval when column commands are far apart. The PRE
thus takes only a cycle in which no column command is eligible, and refresh
costs no column slot while the other banks hold row hits. At eight the REFpb
outranks every candidate, and the other banks' candidates are held from the
second cycle after the count reaches eight until the REFpb issues. A bank under refresh force
offers no ACT until its REFpb, so a bank cannot reopen while it waits for
tpbR2pbR. With REFpb at the tpbR2pbR spacing and ticks still arriving, eight
postponed refreshes are caught up in 648 x t_refipb / (t_refipb - 81) cycles,
795 at the reset value of 439 and 2,523 at 109.

A pending MRW closes every bank and waits until each is precharged, but not for
the tRFCpb of a bank just refreshed. tRFCpb (126 cycles) is longer than tREFIpb
at the 0.25 x tREFI rate that JESD209-4 asks for above 85 C (122 ns, 109
cycles), so a bank refreshed at the force level would still be in tRFCpb when
the next interval brings the force level back.

ZQ calibration is a ZQCAL START, then a ZQCAL LATCH 900 cycles later. Commands
continue during the calibration, but no command may follow the latch for 27
cycles. The default interval is 65,535 x 1024 cycles (about 75 ms), so a
latch closes the command bus for a negligible share of the time. A short
interval costs throughput: at 2048 cycles each latch would close the bus for
1.3% of the time, and a 512-line window (4096 cycles) holding a latch could not
reach 8.0 cycles per line.

Read return pipeline
--------------------

Read data must reach the R channel within 7 ctl_clk cycles of its arrival at
the DFI pins when the port's R channel is free, nothing older of its ID is
outstanding and no other port reads the read buffer. The planned pipeline takes
6 cycles, which leaves one cycle to spare. The edges are counted from the
ctl_clk edge at which the dfi_clk capture flops take the chunk, and the steps
are listed in the following table.

===============  ===========================================================
ctl_clk edge     Step
===============  ===========================================================
0                chunk captured in dfi_clk flops at the DFI pins
1                moved into ctl_clk flops (single-cycle dfi_clk to ctl_clk)
2                SEC-DED encoded and written into the read buffer line
                 allocated when the read burst was split
3                that line read from the SRAM bank of its chunk
4                SRAM output registered in the buffer channel
5                checked, corrected and loaded into the port's R register
===============  ===========================================================

The SRAM output register at edge 4 is needed because the decode after the
macro is estimated at about 1019 ps in RVT against about 1058 ps available.
The two chunks of one BL16 arrive two cycles apart and alternate between the
two SRAM banks (bank = chunk bit 0), so a line's fills never meet its own beat
reads on one macro. The testbench checks the bound on every R beat of the
``finding3`` test.

The read buffer takes one beat read a cycle, granted round-robin over the
ports that present one, and a fill is never stalled. A granted beat read that
needs the SRAM bank being filled waits, and no other beat read takes that
cycle. The round-robin lets each other port go first at most once, so a
waiting beat is passed by at most PORTS - 1 = 3 beat reads. Fills come only
in every second cycle, because a dfi_clk flop holds its chunk for two ctl_clk
cycles, and the cycle in which a beat read is first presented is one of them,
so at most one fill stands before each of the PORTS reads up to and including
the beat's own. Under contention a beat therefore leaves at most
2 x PORTS - 1 = 7 cycles later than it would alone. This bound is derived
only; ``finding3`` checks the uncontended bound.

Write response
--------------

With no other request in the way, the B response of a burst follows its last
W handshake by the steps of the following table, counted in ctl_clk edges from
that handshake. The AW of the burst must have been accepted before its last W
beat, or the burst registers take one more edge.

====  ========================================================================
Edge  Step
====  ========================================================================
0     last W beat taken into the W skid buffer
1     beat merged into the chunk register, which offers the chunk to the
      write buffer
2     chunk written into the write buffer, line request into the port's
      write queue
3     line request in the port's request register, offered to the crossbar
4     grant into the crossbar's output register, B response staged
5     BVALID raised
====  ========================================================================

The B handshake can therefore complete on edge 6. Each of the following adds
cycles: an earlier line request or error response of the port, a read that
takes the request register in turn, a chunk or line request of another port
granted first, a drain of the same write buffer bank, a full bank queue and a
full B response queue. The figure is derived and not checked by a test.

Crossbar wait
-------------

A line request waits at the crossbar from the first cycle in which its port
presents it to the cycle of its grant. The crossbar grants one request a cycle,
to a port whose bank queue has space and whose bank is not already held in the
output register, so a bank that was granted takes no request in the next cycle.
Such a port is called a candidate. Release 1.0's arbiter is described first,
because its bound is the premise of the second. Release 1.1 changed only the
arbitration of line requests, as an ECO, and release 1.3's RTL holds that
arbiter.

Release 1.0, shared pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that takes part in a grant and loses sets its port's waiting bit.
While any waiting port is a candidate, only waiting ports are granted, and a
granted port clears its bit. A port that has passed a waiting request can pass
it again only after losing once more, which needs a grant to a third port in a
cycle in which the request's bank could take a request. If the round-robin
pointer moves only with grants to the request's own bank, each of the other
PORTS - 1 ports passes the request at most once.

Each grant to the bank ahead of the request, and its own grant, needs a free
entry of the bank queue, so the request waits for at most PORTS entries to
retire from a full queue. An entry retires with its last column command. The
longest gap T_e between two retirements of a full queue is the sum of the terms
in the following table, given in ctl_clk cycles at the reset values.

=================================  ======  =============================================
Term                               Cycles  Cause
=================================  ======  =============================================
2 x age_cap                        96      the oldest entry ages and goes before row
                                           hits, and the bus direction is held after
                                           a turn
8 x (BANKS - 1) x QUEUE_DEPTH      224     one line for every older entry of the
                                           other banks
tRAS + tRP + tRCD                  72      another row is closed and the entry's row
                                           opened
tRP + tRFCpb                       143     one REFpb of the bank, with its PRE
max(tWTR, tRTW)                    22      one turn of the bus direction
T_e                                557
=================================  ======  =============================================

The longest wait is therefore

   W = PORTS x T_e + 2 x PORTS = 4 x 557 + 8 = 2236 cycles

at the reset values. A checker bound into the crossbar computes W from the
programmed values and holds every line request to it in the project's own RTL
runs, and it also checks the rule that the bound rests on, that while a port
that lost is a candidate only such ports are granted. It is left out of the
sign-off and netlist runs, which may not look inside the design.

T_e counts one REFpb. A gap holds a second one once the other terms reach
8 x tpbR2pbR - tRP - tRFCpb = 505 cycles, as derived for the lone request
below, which they do from ``QUEUE_DEPTH`` 6 (526 cycles) at the reset values.
T_e then takes n x (tRP + tRFCpb) with n as given there. The checker computes
W with one REFpb and with ``QUEUE_DEPTH`` 4 whatever depth the controller is
built with, so its bound is exact only at depth 4 and too short at larger
depths.

The pointer is shared by all banks, so W holds only under the premise above. A
port granted for another bank between two free entries of the request's bank
can turn the pointer back, and two other ports taking turns on that bank can
then each pass the request again. The random run with seed 2 (Bench fixes for
resets, assertions, crossbar wait, streams, on the RTL of ``ed8eb55``) shows
it. In Verilator a request was passed 16 times and waited 1551 cycles, 1519 of
them with its bank queue full. In the simulator a request was passed 20 times
and waited 2245 cycles, beyond the 2084 cycles of W at that run's timing.
Traffic that keeps this pattern up has no bound on the wait.

Release 1.1, least recently granted first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO replaces the pointer and the waiting bits by an order of the ports by
their last line grant. Of the candidates, the port granted least recently is
granted. The granted port then drops below every other port, and a grant
changes the order of no other pair. The order is held in one flop for each
pair of ports (six for four ports) and comes out of reset with the lower port
first. The write chunk and beat read arbiters keep their own pointers.

A waiting request therefore never drops in the order. A port granted while the
request is a candidate ranked above it and ranks below it from then on, so
each of the other PORTS - 1 ports takes at most one grant in a cycle in which
the request is a candidate, whatever the bank of that grant. A grant to the
request's own bank finds the request a candidate too, since both need the
same free entry, so at most PORTS - 1 entries of that bank go to other ports
before the request's own. The premise of release 1.0 now follows from the
rule, and traffic to other banks can no longer renew a pass.

The cycles of the wait fall into the three kinds of the following table, with
T_e as derived for release 1.0.

================================  ===========  ===========================================
Cycles of the wait                Most         Cause
================================  ===========  ===========================================
bank queue full                   PORTS x T_e  one spell before each of the at most PORTS
                                               grants of the bank, the request's own
                                               included
bank held in the output register  PORTS        the cycle after each grant of the bank to
                                               another port, and the first cycle of a
                                               request presented in the cycle after its
                                               own port's grant to the same bank
candidate that loses              PORTS - 1    one grant to each other port
================================  ===========  ===========================================

The longest wait of release 1.1 is therefore

   W_1.1 = PORTS x T_e + 2 x PORTS - 1 = 4 x 557 + 7 = 2235 cycles

at the reset values. For release 1.1 the checker holds every line request to
W_1.1 and checks the rule itself, that the candidate granted least recently is
granted and that no request loses more than PORTS - 1 times.

The testbench keeps the pattern of the random run with seed 2 up at the ports,
at the end of the ``starve`` run and alone in ``+test=starve_bank``, which is not
one of the sign-off runs because the sign-off bench takes twelve runs at most.
Two ports each stream 32 one-line reads to bank 2, each line in a new row, so
that the bank queue stays full and retires row misses only. A third port
streams one-line reads of row hits in banks 0 and 1, so that it is granted
between any two free entries of bank 2. The fourth port, alone on its port,
sends one request to bank 2 300 cycles into the streams. The lone request is a
read on port 3 (port 0 on the row hits), then a write on port 0 (port 1 on the
row hits), so that any fixed order of the ports fails one of them. With the
shared pointer, the grants of the row-hit port turn the pointer back to just
before the two streaming ports, which then take bank 2 in turns until their
streams end.

For release 1.1 the bench bounds the time from the handshake of the lone
request (AR or AW) to its first response (the first R beat or B). While the
queue holds only read row misses, bank 2 retires a line at least every line
gap L. ACT to ACT of one bank is tRAS + tRP, because both RD and tRTP fit
within tRAS (tRCD + tCCD + tRTP = 28 cycles against 38). The PRE and the ACT
each lose one cycle to their ready bit and wait up to three more for a slot
beside the column commands of the row-hit port, and the ACT can wait tRRD
behind an ACT that reopens bank 0 or 1 after a refresh, so

   L = tRAS + tRP + tRRD + 8 = 72 cycles

at the reset values. The terms of the bound are given in the following table,
in ctl_clk cycles at the reset values, ``QUEUE_DEPTH`` 4 and a PHY read latency
of 2 dfi_clk cycles. The handshake and return terms were measured on requests
of the same test.

==================  =====  =====  ===============================================
Term                Read   Write  Cause
==================  =====  =====  ===============================================
handshake to        3      8      AR through its skid and burst registers, or AW
crossbar                          with its four W beats presented at once and
                                  written into the buffer
crossbar            224    224    3 x L + 2 x PORTS, one free entry taken by each
                                  streaming port before the request's own
bank queue          288           QUEUE_DEPTH x L, QUEUE_DEPTH - 1 older entries
                                  and then its own PRE, ACT and RD-1
read return         32            2 x rd_en_lat + 2 x PHY latency + 12, of which
                                  4 cycles bring RD-1 to the DFI pins and 8 take
                                  the data from the pins to the R handshake
B                          2      BVALID in the cycle after the request entered
                                  its bank queue
refresh             286    143    tRP + tRFCpb for each of the n REFpb of bank 2,
                                  two in a read and one in a write at
                                  QUEUE_DEPTH 4
bound               833    377
==================  =====  =====  ===============================================

One bank's REFpb are at least 8 x tpbR2pbR = 648 cycles apart, because refresh
goes round the eight banks. Each REFpb in the window lengthens it by
tRP + tRFCpb = 143 cycles, so the window holds an n-th REFpb only if the
bound without refresh, B0, is at least (n - 1) x (648 - 143). The refresh
term is therefore n x (tRP + tRFCpb) with

   n = floor(B0 / (8 x tpbR2pbR - tRP - tRFCpb)) + 1

which gives one REFpb for a write (B0 = 234) and two for a read (B0 = 547) at
``QUEUE_DEPTH`` 4. At ``QUEUE_DEPTH`` 12 a read has B0 = 1123, three REFpb and
a bound of 1552 cycles, while the write's bound does not depend on the depth.
The bench computes the bound with the terms of ``QUEUE_DEPTH`` 4. The test
fails when either response takes longer than its bound, or when the two streams
end before it.

Area and outline
================

The block was planned at about 50,000 placed instances from the flop estimate
below. The frozen layout has 98,597 placed cells (run ``eco-q4-seventh``, RTL
of commit ``ed8eb55``, ``QUEUE_DEPTH`` = 4), about twice the estimate. The
count is an estimate that sizes the outline, not a target, so the planned size
is corrected here to the measured breakdown, and the first estimate is kept
beside it.

First estimate
--------------

The flop count was first estimated by unit in the following table, from the
field widths of the line request, the issued command and the timing
parameters, at the planned ``QUEUE_DEPTH`` of 8.

==========================  ==============================================  ===========
Unit                        Basis                                           Flops
==========================  ==============================================  ===========
Bank queues, 8 x 8 entries  44 bits per entry (request, stamp, state)       2800
Bank timers and open rows   about 80 per bank                               650
AXI ports, 4                skid, chunk, B and R registers, split state     2550
Command arbiter             timers, older matrix, issue register            300
Refresh scheduler           interval and initialization counters            150
DFI adapter                 CA, write and read data stages, read FIFO       800
Write and read buffers      fill and drain stages                           850
APB registers               two copies of the timing parameters, mode       700
                            registers, status
Clocks and resets           dividers, sequencer                             30
Total                                                                       about 8800
==========================  ==============================================  ===========

The area estimate that set the first outline is given in the following table.
The standard-cell area uses the LEF sizes of ``SDFHx1_ASAP7_75t_R``
(0.3645 um\ :sup:`2`) for every flop and an average of 0.085 um\ :sup:`2` for
the remaining cells, which is the mean of the common two-input, AOI and buffer
cells of the kit.

===========================  ===========================================  ================
Item                         Basis                                        Estimate
===========================  ===========================================  ================
Flops                        table above                                  8,000 to 8,800
Instances after synthesis    flops and logic                              about 44,600
Hold buffers and clock tree  about 12% (720 macro inputs, flops, tree)    about 5,400
Placed instances                                                          50,000
Tap and end cells            25 um tap spacing, row breaks at the macros  about 5,000
Flop area                    8,000 x 0.3645 um2                           2,916 um2
Other standard-cell area     42,000 x 0.085 um2                           3,570 um2
Standard-cell area                                                        about 6,500 um2
Macro area                   4 x 1404.5 um2 + 4 x 351.1 um2               7,022 um2
Core area at 52%             13,522 um2 / 0.52                            about 26,000 um2
===========================  ===========================================  ================

``QUEUE_DEPTH`` (8 planned, 4 to 12 allowed) was to be set from the first
placed count to come nearest 50,000 placed instances. The placed count
excludes tap, end, decap and filler cells, which serve no function of the
design.

Measured size by unit
---------------------

The following table gives the flops and cells of each unit in the synthesized
netlist of the frozen RTL and in the final netlist of run ``eco-q4-seventh``
(RTL ``ed8eb55``, ``QUEUE_DEPTH`` = 4). The figures are printed by
``scripts/unit_breakdown.py`` from ``1_2_yosys.v`` and the ECO's
``6_final.v``. Every flop keeps its RTL name, so the flop counts are exact and
equal in both netlists. The other logic cells lose their hierarchy in
synthesis and are counted with the unit whose registers or outputs they feed.
Counted with the unit that drives them instead, the four ports hold 54,628
synthesized cells rather than 55,213, so the split does not depend on this
rule. Cells added by the layout flow carry generated names and are counted
apart from the units. Macros are not counted as cells. The script stops with a
failure on a line it cannot read or a cell it cannot attribute, as it does on
the bad netlists among its test cases.

=========================  ======  ===========  ===========  ======
Unit                       Flops   Cells,       Cells,       Macros
                                   synthesized  placed
=========================  ======  ===========  ===========  ======
AXI port 0                 3,153   14,146       14,059
AXI port 1                 3,153   13,996       13,896
AXI port 2                 3,153   13,522       13,432
AXI port 3                 3,153   13,549       13,494
Port crossbar              49      309          201
Bank machines, 8           2,456   11,793       11,877
Command arbiter            272     2,400        2,383
Refresh scheduler          187     1,261        1,285
DFI adapter                766     2,492        2,512
Write buffer               997     4,787        4,734        4
Read buffer                159     861          838          4
APB registers              793     2,603        2,603
Clocks and resets          47      124          116
Units                      18,338  81,843       81,430       8
Clock tree                                      496
Port buffers                                    2,001
Timing and slew repair                          14,652
Scan and test                      16           18
Total                      18,338  81,859       98,597       8
=========================  ======  ===========  ===========  ======

Each bank machine has 307 flops and between 1,415 and 1,667 synthesized cells.
The crossbar's own registers are few, and most of its multiplexers feed the
bank queues and the write buffer and are counted there. Scan and test holds
the tie cells of ``scan_out`` (in the placed netlist, 16 that the stitched
chains leave unloaded), the driver of ``test_mode`` and one inverter that
repair left feeding ``scan_out[12]`` alone. Timing and slew repair is 7,498
hold buffers, 7,069 buffers and inverters of setup repair, and 85 slew
buffers. The final
DEF also holds 5,756 tap cells, 56,645 decap cells and 49,136 filler cells,
which the placed count leaves out.

The estimate is compared with the synthesized flops by its own groups in the
following table.

==================================  ========  ===========
Group                               Estimate  Synthesized
==================================  ========  ===========
Bank queues                         2,800     1,408
Bank timers, open rows, candidates  650       1,048
AXI ports, 4                        2,550     12,612
Port crossbar                                 49
Command arbiter                     300       272
Refresh scheduler                   150       187
DFI adapter                         800       766
Write and read buffers              850       1,156
APB registers                       700       793
Clocks and resets                   30        47
Total                               8,800     18,338
==================================  ========  ===========

The bank queues are half the estimate because ``QUEUE_DEPTH`` is 4 rather than
8, at 44 flops an entry as planned. All groups other than the AXI ports hold
5,726 flops against 6,250 estimated at depth 8, or 4,850 at depth 4. The ports
hold 12,612 flops, about five times their estimate and 68.8% of all flops, and
55,213 of the 81,859 synthesized cells. Their flops are divided as the following table gives, for one port.

=============================================================  =====
Part of one AXI port                                           Flops
=============================================================  =====
Read slot table, 32 lines of 42 bits (ID, beat offset, size,   1,344
wrap mask, beat count, arrived chunks, previous line of the
same ID, state)
R return registers, three of 143 bits                          429
AW, W and AR skid buffers, two entries each                    484
W chunk assembly, held first chunk and write queue             490
Free write lines and beat read pipeline                        62
Burst split, B response and other state                        344
Total                                                          3,153
=============================================================  =====

The estimate was low because it held only the skid, chunk and response
registers of each port, about 640 flops, and no table over the lines in
flight. The read slot table keeps, for each of the 32 read-buffer lines a
port can have in flight, the burst state needed to rebuild its beats and the
link that puts lines of one ID back in order when banks return them out of
order. This state exists because the port accepts every legal AXI4 burst
(narrow, unaligned, multi-line, WRAP and FIXED) and splits it into lines. The
slot tables alone hold 5,376 flops, 29% of the block's flops. The R return
registers, the two-entry W skid buffer and the 128-bit held chunk of wrapping
writes add most of the rest.

Logic per flop was not underestimated: synthesis gives 4.46 cells a flop
against the estimate's 5.1. The size follows the flop count. After synthesis
the layout added 20.4% (16,738 cells) against the planned 12%, mostly hold
buffers and setup repair, while repair removed or merged 413 cells of unit
logic.

``QUEUE_DEPTH`` is at its floor of 4. The first placement at 8 had 105,852
cells against 96,486 at 4 (runs ``first-placement-q8`` and ``placement-q4``),
so no allowed depth brings the count near 50,000. The planned size of the
block is therefore 18,338 flops, 81,859 synthesized cells and 98,597 placed
cells, as measured on run ``eco-q4-seventh`` with RTL ``ed8eb55``.

Outline
-------

The first outline, near 1.6:1 with an area of 26,000 um\ :sup:`2`, was
204 x 127.5 um, and the floorplan figures below use a core of about
208 x 130 um, which kept a margin over the estimate. The flow then set the
core from the synthesized area at 52% utilization and a height of 0.625 times
the width, with the long edges north and south and a die margin of 2.16 um on
each side.

The frozen outline follows from the synthesis of the frozen RTL in the same
way. The floorplan read 18,569.4 um\ :sup:`2` of cells and macros at their LEF
sizes (synthesis reports 18,426.7 um\ :sup:`2` from Liberty), which at 52%
gives a core of 35,685.7 um\ :sup:`2` after the core is rounded to whole sites
and rows. The outline is given in the following table.

=======  =============================  ==========  ===========  ==========
Outline  Corners (um)                   Width (um)  Height (um)  Area (um2)
=======  =============================  ==========  ===========  ==========
Die      0, 0 to 243.352, 153.715       243.352     153.715      37,407
Core     2.16, 2.16 to 241.164, 151.47  239.004     149.310      35,685.7
=======  =============================  ==========  ===========  ==========

The core holds 553 rows of 0.27 um, each of 4,426 sites of 0.054 um, and the
die is 1.58:1. On the frozen layout the placed cells fill 60.2% of the core.

The floorplan now takes the outline as these absolute coordinates instead of
``CORE_UTILIZATION`` = 52 from the synthesized area. The area of a netlist
moves with every synthesis, and the outline is held fixed so that a later
netlist cannot move it, nor the pins, macros and M7 bands placed from it.

Floorplan
=========

Placement of units
------------------

The data flow runs from north to south through the buffers. Each AXI port's
logic is placed under its own pins in the north band, port 0 to port 3 from
west to east. The DFI adapter is placed above the DFI pins in the south band,
and the APB registers and the reset logic on the west edge near their pins.

The eight macros sit in the middle band in two clusters, the write buffer west
of centre and the read buffer east of centre. The macro pins are on one edge,
on M4 (the west edge in R0), so every macro is placed with R0 or MY to face its
logic. Within a cluster, each SRAM bank has its own channel, with the 256x128
macro on the outer side and the 256x32 macro on the inner side, both with their
pins toward the channel. The channel holds that bank's SEC-DED and buffer
logic. The two 256x32 macros of a cluster stand back to back at its middle.
The bank machines and the arbiter sit at the centre of the block, between the
clusters and in the north and south bands next to them, where the arbiter's
fan-out to the eight bank machines is shortest. The dividers sit at the centre
of the clock sinks, fed by a buffered ck_root trunk from the south pin.

The widths across the macro band are given in the following table, from west
to east. The figures are planning values, and the floorplan script sets the
final coordinates.

=====================================================  ==========
Part                                                   Width (um)
=====================================================  ==========
West margin                                            6
Write cluster: 256x128, channel, 256x32, gap, 256x32,  82.2
channel, 256x128 (16.72 + 14 + 8.36 + 4 + 8.36 + 14 +
16.72)
Centre column, bank machines and arbiter               31.6
Read cluster, as the write cluster                     82.2
East margin                                            6
Total                                                  208
=====================================================  ==========

A channel of 14 um leaves rows of 10 um inside the 2 um halos. Wider channels
close the centre column, and two clusters with 20 um channels (94.2 um each)
leave less than 20 um for the column and both margins together. The macros
are 84 um tall. With 2 um halos the macro band takes 88 um of the 130 um
height. It is placed a little south of the middle, because the four AXI ports
in the north band hold more logic than the DFI adapter in the south band.

Pins
----

Every top port bit is counted by edge in the following table.

==========================  ========  ==========================================
Edge and group              Bits      Breakdown
==========================  ========  ==========================================
North, each AXI port        402       AW 53, W 147, B 10, AR 53, R 139
North, four ports           1608
North, ctl_clk_out          1
North total                 1609
South, DFI outputs          186       cs 4, address 24, cke 4, reset_n 1,
                                      wrdata_en 4, wrdata 128, wrdata_mask 16,
                                      rddata_en 4, init_start 1
South, DFI inputs           133       rddata 128, rddata_valid 4,
                                      init_complete 1
South, clocks               2         ck_root, dfi_clk_out
South total                 321
West, APB                   83        clock 1, reset 1, paddr 12, psel 1,
                                      penable 1, pwrite 1, pwdata 32, prdata 32,
                                      pready 1, pslverr 1
West, rst_n                 1
West, test                  34        test_mode 1, scan_en 1, scan_in 16,
                                      scan_out 16
West total                  118
All edges                   2048
==========================  ========  ==========================================

North and south pins are on M5 (vertical, 0.048 um pitch) and west pins on
M4 (horizontal, 0.048 um pitch). The density each edge needs is derived in the
following table, for a 208 um north and south edge and a 130 um west edge.

=====  ====  ===========  ==========  =================  ==================
Edge   Pins  Pins per um  um per pin  Tracks per pin      Share of tracks at
                                                          one pin every two
=====  ====  ===========  ==========  =================  ==================
North  1609  7.74         0.129       2.7 (M5)           74%
South  321   1.54         0.648       13.5 (M5)          15%
West   118   0.91         1.10        22.9 (M4)          9%
=====  ====  ===========  ==========  =================  ==================

The north edge is the dense one. Each port gets a quarter of it less 1 um at
each end (about 51 um for 402 pins), with ``ctl_clk_out`` at the middle
between ports 1 and 2. Pins are placed on every second M5 track, which leaves a
free track beside every pin for its via. The ports' W and R data buses are then routed
south to the buffer clusters on M3, M5 and the free part of M7.

Routing layers
--------------

Signals route on M2 to M7. A third of the M7 tracks is reserved for the SoC's
routes over the block, as routing blockages in evenly spaced vertical bands
over the full height. The bands repeat at the 21.6 um pitch of the power mesh
and sit between the M7 power straps, so their number follows from the die
width. The frozen die is 243.352 um wide and holds about 3,800 M7 tracks at a
pitch of 0.064 um. It takes ten bands from x = 8.6 um, each a third of the die
width divided by ten and rounded up to whole tracks, 8.128 um or 127 tracks,
which reserve 1,270 tracks or 33.4% of the width. The bands are vertical, so
the north-south buses keep M3, M5 and two thirds of M7, and the east-west
signals keep M2, M4 and M6. M8 and M9 carry only power.

Power grid
----------

The grid has followpin rails on M1 and M2 along the cell rows, straps on M5,
M6 and M7, and a mesh on M8 and M9, as the following table gives. The M5 and M6
straps also cross the macros and connect their M4 supply pins. M6 and M8 both
run east-west, so narrow M7 straps join them between the reserved M7 bands.
The block's supply pins are on M9, where the SoC grid lands on them.

=====  ==========  ===========  ==========  ===================================
Layer  Width (um)  Pitch (um)   Direction   Share of the layer's tracks
=====  ==========  ===========  ==========  ===================================
M1     0.018       0.54         rails       one rail a row edge
M2     0.018       0.54         rails       one rail a row edge
M5     0.12        5.4          vertical    about 6% (a VDD and VSS pair)
M6     0.288       5.4          horizontal  about 12% (a VDD and VSS pair)
M7     0.544       21.6         vertical    about 5% (a VDD and VSS pair)
M8     1.6         21.6         horizontal  mesh
M9     1.6         21.6         vertical    mesh and supply pins
=====  ==========  ===========  ==========  ===================================

Static IR drop is limited to 3% on each rail with 3.5 mW per 256x128 macro and
1.2 mW per 256x32 macro (18.8 mW for the eight macros). The standard-cell
power for the analysis is taken from the activity of the workload run.

Clock tree and insertion budget
===============================

The insertion delay from the ck_root pin to any sink is limited to 420 ps at
every corner, because the PHY matches its own divider to this block. Skew is
limited to 80 ps within each domain and between ctl_clk and dfi_clk at the
crossing flops. Every cell on the clock path (input buffer, divider flops, the
cells after them, the bypass mux, clock gates and tree buffers) is SLVT. These
are a few hundred cells against a limit of 28% SLVT. The RTL names the RVT
cells for the divider buffers (``BUFx4``), the bypass muxes (``AO22x2``, as the
kit has no clock mux) and the clock gate (``ICGx1``), and the flow replaces each
with the SLVT cell of the same footprint.

Clock gates are placed at the first level below a bypass mux, so they take
the place of a buffer level. The tree below them is an H-tree from the centre
on M5 and M6. The budget is split by stage in the following table, from SS
Liberty at 0.63 V and 100 C.

==============================================  ===========  ======================================
Stage                                           Budget (ps)  SS SLVT Liberty check (ps)
==============================================  ===========  ======================================
ck_root input buffer and trunk to the centre    65           29 for BUFx12f at 30 fF, then wire
Divider flop and the clock buffer after it      75           46 for DFFHQNx1 CLK to QN at 1 fF,
                                                             25 for BUFx4 at 3 fF
Bypass mux                                      35           33 to 36 for AO22x2 at 6 fF
Clock gate                                      30           28 to 30 for ICGx1 at 4 fF
Tree buffers and wire to the farthest sink      215          36 per level for BUFx8 at 20 fF
Total                                           420
==============================================  ===========  ======================================

In RVT the divider flop alone takes 103 ps at 4 fF, so the budget holds only
with SLVT on the clock path. The three flops at the head of the tree are
stages of the divided trees and are not ck_root sinks in the skew figure. The sinks on the ungated
ctl_clk see a tree buffer in place of the gate. A trial tree on the first
floorplan proves the budget before the outline is locked.

The four buffer-bank gates each clock one pair of SRAMs, and each pair has its
own branch below its gate. Delay buffers (``BUFx4``) as the balance needs and a
feed buffer (``BUFx8``) stand beside the gate, and a ``BUFx16f`` at the mean of
the two clock pins ends the branch, so no delay buffer drives the pins. The
ck_root sequencer branch is built in the same order. On ``eco-q4-eighth`` (flow
``826171d``) the SRAM clock pins are reached at 372.4 to 384.0 ps at SS against
a ctl_clk mean of 382.6 ps, and the ctl_clk skew is 31.3 ps at SS and 22.2 ps
at FF. On ``eco-q4-seventh`` the delay buffers were inserted after the branch's
last stage, so a ``BUFx4`` drove the SRAM pins with up to 122 ps of slew. The
ECO turned those drivers into ``BUFx16f``, which brought the pins to 328.9 to
357.2 ps against a mean of 383.4 ps and set the ctl_clk skew at 67.7 ps on that
layout.

Forwarded clocks
----------------

``ctl_clk_out`` and ``dfi_clk_out`` are built as endpoints of their trees and
balanced within 80 ps of the mean arrival at their domain's port registers,
at SS and at FF. This is checked in the clock-tree report. The NoC and the PHY
therefore see the phase of each divided clock at the block boundary, and the
port budgets are counted from the mean arrival of the port's own clock at the
block's registers.

Test
====

Every flop is a scan flop (``SDFHx1``, which has only a QN output, so every
chain inverts at each flop). There are 16 chains between ``scan_in[15:0]`` and
``scan_out[15:0]``. Each chain stays within one clock domain, so no chain needs
a lockup latch, and no chain ends on the first stage of a synchronizer. In
shift mode (``test_mode`` = 1) both dividers are bypassed and the APB domain's
clock mux selects ck_root, so every chain shifts on ck_root at 200 MHz.
``scan_en`` drives the test enable of every clock gate, so gated flops shift.

The scan ports are present in the RTL with ``scan_out`` tied low. The flow
swaps the flops for scan flops after the floorplan and stitches the chains by
location after the first global placement. The planned split by domain is
given in the following table. The flop counts are estimates.

========  ======  =====================  ========================
Domain    Chains  Flops (estimate)       Flops per chain
========  ======  =====================  ========================
ctl_clk   13      about 7,100            about 550
dfi_clk   1       about 450              about 450
apb_clk   1       about 450              about 450
ck_root   1       about 30               about 30
========  ======  =====================  ========================

One load of the longest chain takes about 550 x 5 ns = 2.75 us. A scan shift
simulation flushes a pattern through every chain and checks the inversion count
of each.

LPDDR4-3733 grade
=================

Clocks
------

The LPDDR4-3733 grade runs the same block, RTL and outline at the next data
rate. Its clocks are given in the following table. The shift mode, the
uncertainty rule (3% of each period for setup, 10 ps for hold) and every
limit in picoseconds (insertion, skew, port budgets) stay those of the 3600
grade.

=========  ===========  ===========  ====================  =================
Clock      3600 (ps)    3733 (ps)    Setup uncertainty      Change per cycle
=========  ===========  ===========  ====================  =================
ck_root    555.556      535.714      16.1 (was 16.7)        -19.2
ctl_clk    1111.111     1071.429     32.1 (was 33.3)        -38.5
dfi_clk    2222.222     2142.857     64.3 (was 66.7)        -77.0
apb_clk    10000        10000        300                    0
=========  ===========  ===========  ====================  =================

The change per cycle is the loss of a single-cycle path within the clock:
the shorter period less the smaller uncertainty. The crossing bound of the
APB words and of ``apb_presetn`` follows the ctl_clk period, 1071 ps.

Budgets at 933 MHz
------------------

Each budget of the 3600 grade is re-derived below from the worst endpoint of
its class in the sign-off of the crossbar ECO at SS, functional mode (run
``signoff-seventh``), less the change per cycle of its clocks. A margin
below zero is what the grade's layout must win back; the layout of release
1.1 itself is not re-timed here.

==============================  =========  =========  ==========================================
Class                           3600 (ps)  3733 (ps)  Worst endpoint at 3600
==============================  =========  =========  ==========================================
ctl_clk register to register    +34.8      -3.7       ``u_port2`` slot state from its request
                                                      register
Arbiter pick-and-update loop    +45.5      +7.0       ``u_arbiter.beaten_q`` from the stamps
Read return decode              +59.6      +21.1      ``u_port0.return_head`` from the SRAM
                                                      output register (edge 4 to 5)
SRAM output register            >= +188    >= +149    ``u_read_buffer.raw_data_q`` (edge 3 to
                                                      4; no SRAM path is its worst)
ctl_clk into an SRAM input      +105.8     +67.3      write buffer ``wd_in``
ctl_clk to dfi_clk crossing     +430.7     +393.4     ``u_dfi.dfi_wrdata`` from the drain flag
Sequencer (ck_root)             +36.7      +17.5      sequencer drain line
Divider flops at 535.7 ps       +78.2      +59.0      ``dfi_div_q`` from the drain line
AXI inputs, 500 ps outside      +63.5      +25.0      ``axi0_wvalid``
AXI outputs, 530 ps outside     +178.6     +140.1     ``axi0_rdata``
DFI inputs, 780 ps outside      +1085.5    +1008.5    ``dfi_rddata_w2``
DFI outputs, 890 ps outside     +919.4     +842.4     ``dfi_reset_n``
Scan input, chain 14            +20.4      +7.1       sequencer flop; 30% of ck_root outside
APB words into ctl_clk, bound   +753.9     +713.9     APB timing word; bound 1111 then 1071
==============================  =========  =========  ==========================================

Only the ctl_clk register paths fall short with the layout as it stands, by
3.7 ps on one endpoint; 3 endpoints have less than 38.5 ps at 3600 and 25
less than 60 ps. The grade therefore starts from the same flow with the new
periods, and takes its margin from the layout (SLVT on the critical paths,
placement, sizing, useful skew within the skew limits) before any RTL
change.

The read return pipeline keeps its six cycles. The decode after the SRAM
output register was estimated at about 1019 ps in RVT against about 1058 ps
at 3600 (Read return pipeline); at 3733 about 1019 ps is available, so the
estimate leaves nothing in RVT and the path needs faster cells, as the
measured +21.1 ps shows it already has. The SRAM output register stays
necessary: without it the macro's clock to output would come on top of the
decode.

The insertion budget of 420 ps is unchanged in picoseconds; at SS it is 39%
of the ctl_clk period against 38% at 3600. The insertion of release 1.1 is
397.9 ps at SS (clock report of the ECO layout). Hold budgets do not depend on
the period and stay as they are.

Verification
============

The specification, a reference model and a self-checking testbench written
from the specification come before or beside the RTL. The testbench
(``tb/ddrc_tb.sv``) drives the four AXI ports and the APB port, and models the
PHY and the device. The device model checks every command against the timing
parameters, every bank's refresh interval and the data of every read. The bank
queue ordering and the per-port return order are also model-checked, as
described at the end of this section.

The testbench runs are selected with ``+test=NAME`` and listed in the
following table. Each ends with ``BENCH PASS`` or ``BENCH FAIL``, and every run
also applies the device model's checks and the reference model's data check.

==============  ==============================================================
Test            Traffic and what it shows
==============  ==============================================================
``workload``    sustained row-hit reads from all four ports with refresh
                running, then mixed writes and reads to the same rows, then
                sustained full-line row-hit writes from all four ports
``random``      mixed random traffic on every port with every burst type,
                size and strobe pattern
``reset_ctl``   controller reset alone in mid-traffic, APB accesses during
                it, and AR, AW and W transfers waiting at the release, each
                taken in the first cycle of its ready and checked
``reset_apb``   APB reset alone in mid-traffic, and an APB access in the
                first cycle after it ends, then APB resets that cut a TIMING0
                write and an MRW write queued behind another MRW, with the
                MRWs at the device counted
``finding1``    REFpb followed at once by ready ACTs to other banks, then
                rows 0x0800 and 0x0000 of bank 5 written with different data
                and read back, with the CS-low edge of each ACT-1 checked
``finding2``    AW and AR to one line, with W held until R returns, then 48
                lines written with a single-bit error in every write buffer
                chunk, read back as written and counted as corrected
``finding3``    a row miss then a row hit on one port with two IDs, with the
                R latency bound checked on every beat, then reads to four
                closed banks and a ZQ request that wait out the t_mrw of one
                MRW, with an ACT of the older reads issued before ZQCAL START
``finding9``    controller reset with an idle bank holding an open row, then
                row hits on every bank at a t_ccd of 100, with the postponed
                refresh count read from CONTROLLER held to eight, then
                sustained row-hit writes and then reads on all eight banks at
                the reset timing values, with the column commands at the DFI
                counted in windows of 4,096 cycles
``finding10``   four ports hammering one row of bank 0 while refresh falls due,
                then an MRW during traffic at a t_refipb of 109
``finding11``   illegal 256-beat bursts, then legal traffic on the same port
``starve``      one write waiting in one bank while reads stream to two
                others, and the reverse, then one read of port 3 to a bank
                that port 2 streams reads to while ports 0 and 1 stream to
                two others, with its latency held to 416 ctl_clk cycles
==============  ==============================================================

The workload run measures the channel rate of row hits for reads and for
writes, each from all four ports with refresh running. ``FIGURE line_cycles N``
gives the ctl_clk cycles per 64-byte line over a window of 512 lines of
sustained reads, and ``FIGURE write_line_cycles N`` the same over 512 lines of
sustained full-line writes. Both windows start after 64 lines and are taken at
the DFI pins, from read data returned by the PHY and from write data enable
respectively. The limit of each is 8.0, and each of the two phases must see at
least three REFpb. The activity of the whole run, write phase included, is also used
for the power and IR-drop analysis.

Those windows see refresh below the force level, since each port keeps to its
own banks and the other banks fall idle in turn. The last two phases of the
finding9 run keep row hits on all eight banks: each port keeps eight four-line
INCR bursts outstanding to its two banks in turn, each bank in one row with its
columns in order. Refresh is then postponed to the force level, so that every
REFpb needs a forced close, and CONTROLLER, read throughout, must show six
postponed. After 3,000 cycles the RD, WR and MWR commands at the DFI are
counted in three windows of 4,096 ctl_clk cycles, first for writes and then for
reads. ``FIGURE row_hit_write_columns N`` and ``FIGURE row_hit_read_columns N``
give the lowest window count, and each must be 1,024, one column command every
four cycles.

The sign-off bench holds at most twelve runs, so later cases are added as
phases of existing runs. Three files look inside the design and are therefore
compiled only by the project's own RTL runs, never by the sign-off or netlist
runs. The crossbar wait checker is described under Crossbar wait. The held-word
checker asserts that every word held for an APB crossing stays stable while
its toggle is in flight, through an APB reset too, as ddrc timing exceptions,
Multicycle paths and assertions, gives. In the ``reset_apb`` run it also
fails unless an APB reset met a copy that the controller was loading. The write buffer error injector flips one stored bit of every
chunk written in the error phase of ``finding2``, stepping through the 128 data
and 16 check bit positions of the chunk, and the run expects exactly that many
corrected errors in the ECC register. Without the injector the phase is a
plain write and read back, and the ECC counts must stay at zero.

Every assertion of the RTL and the testbench is held off until ``rst_n`` has
been low for 48 ck_root edges, so that runs from random register values keep
them on after the first reset. Each random stream of the testbench has its own
generator, seeded from ``+seed`` and a fixed stream number, and each run prints
a digest of every stream, so a run draws the same stimulus from any start.

Besides the testbench, the project's own scripts run a scan shift simulation
through every chain, a four-state simulation in which the control outputs are
0 from 32 ck_root edges after an assertion that meets a full drain line and no
control output is unknown after the release, and the netlist check of the
divider phase over 16 resets. Dividers that run from an unknown state stay
unknown in a four-state simulation, so the reset check raises ``rst_n`` for
two ck_root edges before that assertion, which sets them through the hold. A
power-up with ``rst_n`` low from the start is therefore judged only after the
release.

A figure measured on a layout names its run and RTL commit. The other
figures in this document are estimates and Liberty checks.

.. include:: models.rst
