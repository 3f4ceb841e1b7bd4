.. =============================================================================
.. interface.rst  ports, registers and ordering rules of ddrc
.. =============================================================================

======================================
serifos-ddrc interface specification
======================================

.. sectnum::
   :suffix: .

Overview
========

The block ``ddrc`` has four AXI4 slave ports on the north edge, a DFI 1:4
interface to the PHY on the south edge, and an APB3 slave port with the resets
and test inputs on the west edge. Every data and control port is registered
inside the block (inputs into a flop, outputs from a flop). Clocks, resets and
test controls are not.

The AXI ports are timed on ctl_clk, the DFI on dfi_clk and the APB port on
apb_clk. The clocks are described in the specification. An input budget is the
external delay before the clock edge, and an output budget is the external
delay after it. Both are counted from the mean arrival of the port's own clock
at the block's registers, which is the phase seen at ``ctl_clk_out`` and
``dfi_clk_out``.

Ports
=====

The interfaces are summarized in the following table, with their clocks and
budgets. The signals of each are listed after it.

=========================  =====  =======  ============  =============  =======
Interface                  Edge   Clock    Input budget  Output budget  Bits
=========================  =====  =======  ============  =============  =======
AXI4 x4                    north  ctl_clk  500 ps        530 ps         4 x 402
DFI 1:4                    south  dfi_clk  780 ps        890 ps         319
APB3                       west   apb_clk  5 ns          5 ns           81
Scan (shift)               west   ck_root  1.5 ns        1.5 ns         32
Clocks, resets, test mode  all    none     none          none           8
=========================  =====  =======  ============  =============  =======

AXI ports
---------

There are four AXI ports, ``axi0_`` to ``axi3_``, with port 0 at the west end
of the north edge. The signals of port n are listed in the following table
with the prefix ``axin_``. All are on ctl_clk, inputs with a budget of 500 ps
and outputs with a budget of 530 ps.

=============  =====  =====  ==============================================
Signal         Dir    Width  Notes
=============  =====  =====  ==============================================
awid           in     6
awaddr         in     32     bits [31:30] are not decoded
awlen          in     8
awsize         in     3
awburst        in     2
awvalid        in     1
awready        out    1      low in reset and until the device is ready
wdata          in     128
wstrb          in     16
wlast          in     1
wvalid         in     1
wready         out    1      low in reset and until the device is ready
bid            out    6
bresp          out    2      OKAY (0) or SLVERR (2)
bvalid         out    1
bready         in     1
arid           in     6
araddr         in     32     bits [31:30] are not decoded
arlen          in     8
arsize         in     3
arburst        in     2
arvalid        in     1
arready        out    1      low in reset and until the device is ready
rdata          out    128
rid            out    6
rresp          out    2      OKAY (0) or SLVERR (2)
rlast          out    1
rvalid         out    1
rready         in     1
=============  =====  =====  ==============================================

DFI port
--------

The DFI signals are listed in the following table. All are on dfi_clk, inputs
with a budget of 780 ps and outputs with a budget of 890 ps. Signals named
``_p0`` to ``_p3`` exist once for each of the four phases of a dfi_clk cycle,
and ``_w0`` to ``_w3`` once for each of the four read data words.

=========================  ====  =====  ======================================
Signal                     Dir   Width  Notes
=========================  ====  =====  ======================================
dfi_cs_p0..p3              out   1      command phase, 1 on the first phase
dfi_address_p0..p3         out   6      CA0 to CA5 in bits 0 to 5
dfi_cke_p0..p3             out   1      the same value on all four phases
dfi_reset_n                out   1      device RESET_n
dfi_wrdata_en_p0..p3       out   1
dfi_wrdata_p0..p3          out   32     bytes 4k to 4k+3 of the chunk
dfi_wrdata_mask_p0..p3     out   4      1 = byte not written
dfi_rddata_en_p0..p3       out   1
dfi_init_start             out   1
dfi_rddata_w0..w3          in    32     bytes 4k to 4k+3 of the chunk
dfi_rddata_valid_w0..w3    in    1      all four asserted together
dfi_init_complete          in    1
=========================  ====  =====  ======================================

APB port
--------

The APB signals are listed in the following table. All are on apb_clk with a
budget of 5 ns each way.

==============  ====  =====  =================================================
Signal          Dir   Width  Notes
==============  ====  =====  =================================================
apb_paddr       in    12     byte address, bits [1:0] must be 0
apb_psel        in    1
apb_penable     in    1
apb_pwrite      in    1
apb_pwdata      in    32
apb_prdata      out   32     0 for writes and for accesses with an error
apb_pready      out   1
apb_pslverr     out   1
==============  ====  =====  =================================================

Clocks, resets and test
-----------------------

The remaining ports are listed in the following table. They are not registered
at the boundary.

==============  ====  =====  =======  =========================================
Signal          Dir   Width  Edge     Notes
==============  ====  =====  =======  =========================================
ck_root         in    1      south    1.8 GHz from the DDR PLL
dfi_clk_out     out   1      south    dfi_clk as seen at the DFI registers
ctl_clk_out     out   1      north    ctl_clk as seen at the AXI registers
apb_clk         in    1      west     100 MHz, asynchronous
apb_presetn     in    1      west     APB reset, active low, asynchronous
rst_n           in    1      west     controller reset, active low,
                                      asynchronous
test_mode       in    1      west     1 in scan shift, 0 in function
scan_en         in    1      west     scan shift enable
scan_in         in    16     west     chain inputs
scan_out        out   16     west     chain outputs
==============  ====  =====  =======  =========================================

In shift mode every scan port has a budget of 30% of the 5 ns ck_root period
each way.

AXI ports
=========

Line requests
-------------

Every access is split into line requests, one for each 64-byte line that
consecutive beats of a burst touch. A line request carries the bank, row and
line column of the line (address map in the specification), whether it is a
write, whether the write is masked, the buffer line that holds its data, and
the half of the line that holds the first chunk the burst needs. The two BL16
bursts of a line are issued with that half first.

Every legal AXI4 burst is accepted, as the following table gives.

========  ===============  ==================  ==================================
Type      Length (beats)   Size (bytes)        Line requests
========  ===============  ==================  ==================================
INCR      1 to 256         1, 2, 4, 8, 16      one per line touched, in address
                                               order
WRAP      2, 4, 8, 16      1, 2, 4, 8, 16      one per run of consecutive beats
                                               in one line, in beat order
FIXED     1 to 16          1, 2, 4, 8, 16      one per beat
========  ===============  ==================  ==================================

A WRAP burst whose wrap region spans more than one line and that starts in
the middle of it touches its first line twice, at the start and after the
wrap, and gets two line requests for it. A wrap region within one line gets
one line request.

Narrow transfers
----------------

A beat of size below 16 bytes uses the byte lanes of its address within the
16-byte chunk, as AXI4 defines. For a write, the port merges consecutive beats
of an INCR or WRAP burst that fall in one chunk by their strobes and sends each
touched chunk once to the write buffer, with its 16 byte enables. Each FIXED
beat gets its own line request, and the beats are written in beat order.
Exactly the bytes whose strobe is set within the lanes of their beat are
written, and strobes outside those lanes are ignored. A line request is masked
when any of the 64 bytes of its line is not enabled, and is then issued as
MASKED-WRITE. For a read, each beat returns the whole chunk that holds its
address, so the requested bytes are on their own lanes.

Write response
--------------

A write is acknowledged once its data is buffered. The port sends the line
request of a line to the bank queue when the last chunk of that line is in the
write buffer, and raises BVALID in the cycle after the last line request of the
burst has entered its bank queue. With no other request in the way, and the AW
of the burst accepted before its last W beat, BVALID is raised on the fifth
ctl_clk edge after the last W handshake, so the B handshake can complete on the
sixth. B responses of a port are returned in the order in which the bursts were
accepted on AW.

Read data
---------

Each line request of a read takes one read buffer line. The beats of a line
are returned chunk by chunk, each as soon as its chunk is in the read buffer,
in the beat order of the burst. Read data is returned in AXI ID order, as the
following rules give.

* Reads with the same ID on one port return in the order they were accepted.
* Reads with different IDs may interleave, at line boundaries only.
* An R beat leaves within 7 ctl_clk cycles of its data at the DFI pins when
  its port's R channel is free, nothing older of its ID is outstanding, and
  no other port reads the read buffer. Each beat of another port read first,
  and each fill of the buffer bank that the granted beat needs, adds one
  cycle, at most 7 in all.
* RRESP is SLVERR for a beat whose chunk had an uncorrectable error in the read
  buffer. The beat still carries the data as stored.

Buffers and flow control
------------------------

Each port owns 32 write buffer lines and 32 read buffer lines. A write buffer
line is freed when the last chunk of its line has been read out for the
device. A read buffer line is freed when the last beat taken from it has been
accepted on R. A burst whose line requests exceed the free lines is split as
lines become free, and the port holds WREADY or stops splitting meanwhile. A
port keeps taking requests while the other ports stall, except where they
share a full bank queue.

Buffer errors
-------------

Every 16-byte chunk is held in the buffers as two (72,64) SEC-DED codewords. A
single-bit error is corrected on the way out and counted in the ECC register.
A double-bit error in the read buffer gives SLVERR on that R beat. A double-bit
error in the write buffer is counted, and the chunk is written to the device as
stored, because its B response has already been sent. Byte enables are not
covered by the code.

Error responses
---------------

The bursts in the following table are answered with SLVERR. They read and
write nothing and take no buffer line.

====================================================  ==============================
Burst                                                 Reason
====================================================  ==============================
AxBURST = 3                                           reserved burst type
AxSIZE above 4                                        wider than the 16-byte bus
WRAP with a length other than 2, 4, 8 or 16           illegal in AXI4
WRAP with a start address not aligned to AxSIZE       illegal in AXI4
FIXED longer than 16 beats                            illegal in AXI4
INCR that crosses a 4 KB boundary                     illegal in AXI4
====================================================  ==============================

For such a read the port drives ARLEN+1 beats with zero data and SLVERR, with
RLAST on the last, in the place of the burst in the return order of its ID.
For such a write the port takes and drops every W beat of the burst, and
returns one SLVERR response after the B responses of the port's earlier
bursts.

DFI
===

Command phases
--------------

A command occupies two DFI phases. On the first, ``dfi_cs`` is 1 and
``dfi_address`` holds the CA of the CS-high edge. On the second, ``dfi_cs`` is
0 and ``dfi_address`` holds the CA of the CS-low edge. A phase without a
command has ``dfi_cs`` = 0 and ``dfi_address`` = 0, so ``dfi_cs_p1`` and
``dfi_cs_p3`` are always 0.

A command of an even ctl_clk cycle is on phases p0 and p1 and a command of an
odd cycle on p2 and p3. A two-part command fills two consecutive command slots,
and its second part is on the next slot. RD, WR and MWR start only in even
cycles, so a column command fills all four phases of one dfi_clk cycle.

CA encoding
-----------

The CA values of each command are given in the following table, with CA0 first,
following JEDEC JESD209-4, LPDDR4, command truth table. H is 1, L is 0, R is a
row bit, BA a bank bit, C a column bit, MA a mode-register address bit and OP
an operand bit.

=======  ========================  ==========================
Command  CS-high edge, CA0 to CA5  CS-low edge, CA0 to CA5
=======  ========================  ==========================
ACT-1    H L R12 R13 R14 R15       BA0 BA1 BA2 R16 R10 R11
ACT-2    H H R6 R7 R8 R9           R0 R1 R2 R3 R4 R5
PRE      L L L L H L               BA0 BA1 BA2 L L L
PREA     L L L L H H               L L L L L L
REFpb    L L L H L L               BA0 BA1 BA2 L L L
WR-1     L L H L L L               BA0 BA1 BA2 L C9 L
MWR-1    L L H H L L               BA0 BA1 BA2 L C9 L
RD-1     L H L L L L               BA0 BA1 BA2 L C9 L
CAS-2    L H L L H C8              L L C4 C5 C6 C7
MRW-1    L H H L L OP7             MA0 MA1 MA2 MA3 MA4 MA5
MRW-2    L H H L H OP6             OP0 OP1 OP2 OP3 OP4 OP5
MPC      L L L L L OP6             OP0 OP1 OP2 OP3 OP4 OP5
=======  ========================  ==========================

Burst length is always BL16 (CA5 of the CS-high edge is L) and auto-precharge
is never used. The column of a BL16 has C[9:5] from address bits [10:6] and C4
equal to the half of the line, with C3 to C0 zero. ZQCAL START is MPC with
OP[6:0] = 0x4F and ZQCAL LATCH is MPC with OP[6:0] = 0x51. Row bit R16 is
always 0.

Write data
----------

For every WR or MWR, ``dfi_wrdata_en_p0..p3`` are all 1 for exactly two
consecutive dfi_clk cycles, starting ``wr_lat`` dfi_clk cycles after the
dfi_clk cycle that holds WR-1 or MWR-1 (``wr_lat`` of at least 2). The first
cycle carries chunk 2 x half of the line and the second chunk 2 x half + 1.
``dfi_wrdata_pk`` carries bytes 4k to 4k+3 of the chunk, the lowest byte in
bits [7:0]. Bit j of ``dfi_wrdata_mask_pk`` is 1 when byte 4k+j is not written,
as the LPDDR4 data mask defines. For WR every mask bit is 0. A chunk of a
masked line that no beat wrote is sent with every mask bit 1.

Read data
---------

For every RD, ``dfi_rddata_en_p0..p3`` are all 1 for two consecutive dfi_clk
cycles, starting ``rd_en_lat`` dfi_clk cycles after the dfi_clk cycle that
holds RD-1. The PHY returns each chunk with ``dfi_rddata_valid_w0..w3`` all 1
in one dfi_clk cycle. The two chunks of a BL16 need not be in consecutive
cycles. ``dfi_rddata_wk`` carries bytes 4k to 4k+3 of the chunk. Read data must
return in the order of the RD commands. A cycle in which only some of the four
valid bits are 1 is not supported.

CKE, RESET_n and initialization
-------------------------------

``dfi_cke_p0..p3`` and ``dfi_reset_n`` are 0 while the controller is in reset.
After the controller reset ends, the device is initialized by the sequence in
the following table. The initialization starts with the configuration copied
when the reset ended, including values written during the reset. A
configuration write while it runs takes effect at once, in every step and
distance that has not yet begun.

====  ==========================================================  ==============
Step  Action                                                      Default time
====  ==========================================================  ==============
1     ``dfi_init_start`` = 1 until ``dfi_init_complete`` = 1
2     ``dfi_reset_n`` held 0 for init_reset_cycles x 1024 cycles  200 us
3     ``dfi_reset_n`` = 1, then wait init_cke_cycles x 1024       2.0 ms
4     CKE = 1, then wait init_mrw_cycles x 64 cycles              2.1 us
5     MRW of MR1, MR2, MR3, MR11, MR13 and MR22, t_mrw apart
6     ZQCAL START, then ZQCAL LATCH after t_zqcal                 1 us
7     device ready after t_zqlat
====  ==========================================================  ==============

The sequence takes about 2.2 ms with the default values. Until it ends the
arbiter issues only the initialization commands, and the AXI ready outputs stay
low. The first REFpb goes to bank 0, t_refipb cycles after the device is
ready.

APB registers
=============

Access
------

The APB port is an APB3 slave. A read completes with one wait state. After
either reset, an access first waits for the configuration copy that follows it
(STATUS bit 1), up to 4 wait states after the controller reset and up to 5 for
an access that starts in the first apb_clk cycle after ``apb_presetn`` rises. A
write that changes controller state (a configuration, MRW or ZQ register) holds
``apb_pready`` low until the ctl_clk side has copied every configuration
register, which takes a few APB cycles. Other writes complete with one wait
state. Every write to a configuration register copies the whole configuration,
so the controller never sees a partly written set.

An access completes with ``apb_pslverr`` and changes nothing in the cases of
the following table.

=======================================================  ====================
Access                                                   While
=======================================================  ====================
Any access to an unmapped offset                         always
Any access with ``apb_paddr[1:0]`` not 0                 always
A write to STATUS, CONTROLLER or ECC                     always
A write to MRW or ZQ                                     controller in reset
A read of CONTROLLER or ECC                              controller in reset
=======================================================  ====================

A configuration write during a controller reset completes without error. It is
copied to the controller when the reset ends, before the initialization starts.

Register map
------------

The registers are given in the following table. Offsets are byte offsets, every
register is 32 bits wide, and unused bits read as 0.

======  ==========  =======  ===========  =======================================
Offset  Name        Access   Reset        Fields
======  ==========  =======  ===========  =======================================
0x000   TIMING0     RW       0x09261111   [7:0] t_rcd, [15:8] t_rp,
                                          [23:16] t_ras, [31:24] t_rrd
0x004   TIMING1     RW       0x04111624   [7:0] t_faw, [15:8] t_wtr,
                                          [23:16] t_rtw, [31:24] t_ccd
0x008   TIMING2     RW       0x021D0710   [7:0] t_ccdmw, [15:8] t_rtp,
                                          [23:16] t_wtp, [31:24] t_ppd
0x00C   TIMING3     RW       0x1B0D517E   [7:0] t_rfcpb, [15:8] t_pbr2pbr,
                                          [23:16] t_mrw, [31:24] t_zqlat
0x010   REFRESH     RW       0x038401B7   [15:0] t_refipb, [31:16] t_zqcal
0x014   ZQ_AGE      RW       0x0030FFFF   [15:0] zq_interval, [23:16] age_cap
0x018   LATENCY     RW       0x00000804   [3:0] wr_lat, [11:8] rd_en_lat
0x01C   INIT0       RW       0x06DE00B0   [15:0] init_reset_cycles,
                                          [31:16] init_cke_cycles
0x020   INIT1       RW       0x0000001D   [15:0] init_mrw_cycles
0x030   MODE0       RW       0x04313664   [7:0] MR1, [15:8] MR2, [23:16] MR3,
                                          [31:24] MR11
0x034   MODE1       RW       0x00000000   [7:0] MR13, [15:8] MR22
0x040   MRW         RW       0x00000000   [5:0] MA, [15:8] OP; a write requests
                                          one MRW
0x044   ZQ          WO       0x00000000   [0] 1 requests one ZQ calibration;
                                          reads as 0
0x080   STATUS      RO       0x00000000   [0] controller in reset, [1] 1 while a
                                          copy to the controller is outstanding,
                                          from the start of either reset until
                                          the copy after it, and from a
                                          configuration, MRW or ZQ calibration
                                          request until its copy
0x084   CONTROLLER  RO       0x00000000   [0] device ready, [1] initialization
                                          busy, [4] a requested MRW has not yet
                                          issued, [5] a requested ZQ calibration
                                          has not yet issued its ZQCAL LATCH
                                          (periodic calibrations are not shown),
                                          [11:8] refreshes postponed
0x088   ECC         RO       0x00000000   [15:0] corrected errors,
                                          [31:16] uncorrected errors
======  ==========  =======  ===========  =======================================

STATUS is held in the APB domain and can be read at any time. CONTROLLER and
ECC are snapshots of controller state that are refreshed every few APB cycles,
so a value read can be a few cycles old. The ECC counts cover both buffers,
saturate at 0xFFFF and are cleared only by the controller reset.

The mode register reset values select BL16, nWR 34, RL 32 and WL 16 for 3200
to 3733 Mb/s (set A, DBI off), with a 40 ohm drive and 60 ohm DQ ODT.

Timing parameters
-----------------

The timing parameters are given in the following table. Every value is in
ctl_clk cycles (2 tCK) unless the table says otherwise. Software programs each
from the device data sheet, rounded up, except t_refipb and zq_interval,
which are maxima and are rounded down. A channel timer applies across all
banks and a bank timer to one bank. Each distance is counted from the first
slot of the earlier command to the first slot of the later one.

===============  ========  ==================================================  =======
Parameter        Kind      Minimum distance                                    Reset
===============  ========  ==================================================  =======
t_rcd            bank      ACT to a column command                             17
t_rp             bank      PRE to ACT or REFpb                                 17
t_ras            bank      ACT to PRE                                          38
t_rrd            channel   ACT to ACT, REFpb to ACT, ACT to REFpb              9
t_faw            channel   window holding at most four ACT or REFpb            36
t_wtr            channel   write command to read command                       22
t_rtw            channel   read command to write command                       17
t_ccd            channel   column command to column command                    4
t_ccdmw          bank      MWR to MWR                                          16
t_rtp            bank      RD to PRE                                           7
t_wtp            bank      write to PRE (WL + BL/2 + 1 + tWR)                  29
t_ppd            channel   PRE or PREA to PRE or PREA                          2
t_rfcpb          bank      REFpb to ACT                                        126
t_pbr2pbr        channel   REFpb to REFpb                                      81
t_mrw            channel   MRW to any command                                  13
t_zqlat          channel   ZQCAL LATCH to any command                          27
t_refipb         refresh   interval between per-bank refreshes                 439
t_zqcal          refresh   ZQCAL START to ZQCAL LATCH                          900
zq_interval      refresh   ZQ calibration interval, in 1024 cycles             65535
age_cap          queue     age after which an entry is served first            48
wr_lat           DFI       WR-1 to ``dfi_wrdata_en``, in dfi_clk cycles        4
rd_en_lat        DFI       RD-1 to ``dfi_rddata_en``, in dfi_clk cycles        8
init_reset       init      ``dfi_reset_n`` low, in 1024 cycles                 176
init_cke         init      ``dfi_reset_n`` high to CKE high, in 1024 cycles    1758
init_mrw         init      CKE high to the first MRW, in 64 cycles             29
===============  ========  ==================================================  =======

The full names of the last three are init_reset_cycles, init_cke_cycles and
init_mrw_cycles. A t_refipb of 0 stops refresh and a zq_interval of 0 stops the
periodic ZQ calibration, which is meant only for testing. A nonzero t_refipb
written later starts refresh again within 65,536 cycles of the write. Any other
parameter of 0 is not supported.

Resets
======

The controller reset ``rst_n`` resets the ck_root, ctl_clk and dfi_clk domains,
and ``apb_presetn`` resets the APB domain. No port accepts a transfer while the
logic behind it is in reset. The effect of each reset alone is given below.

Controller reset alone
----------------------

While ``rst_n`` is low, and for the reset sequence after it rises, the
following holds.

* The ctl_clk and dfi_clk domains are reset. The dividers keep running while
  ``rst_n`` is low. After it rises, ``ctl_clk_out`` and ``dfi_clk_out`` stop
  low until the reset sequence restarts them.
* Every AXI ready and valid output is 0 within 32 ck_root edges of the
  assertion, at power-up too. AXI
  transactions in flight are dropped without a response, and buffered write
  data that had not reached the device is lost.
* ``dfi_cs``, ``dfi_cke``, ``dfi_reset_n``, ``dfi_wrdata_en``,
  ``dfi_rddata_en`` and ``dfi_init_start`` are 0.
* Every bank machine returns to all banks closed, whatever its clock gate
  state was.
* The APB registers keep their values. STATUS bit 0 reads 1. An access that
  needs the controller completes with PSLVERR, as the APB error table gives,
  and configuration writes complete without error.

After the reset sequence, the controller runs the full initialization of the
DFI and the device. Device contents are not kept, because the device is reset
too. AXI ready outputs stay 0 until the device is ready (CONTROLLER bit 0), and
only initialization commands reach the device before then. An AXI access
presented in the first cycle after the ready outputs rise is accepted as
normal.

APB reset alone
---------------

While ``apb_presetn`` is low, and for two apb_clk cycles after it rises, the
following holds.

* Every APB register returns to its reset value, and ``apb_pready`` and
  ``apb_pslverr`` are 0, so no APB transfer completes.
* The controller keeps running with its own copy of the configuration until
  the copy that follows the APB reset. That copy carries the reset values, so
  the controller then runs with the default timing. It takes effect as any
  timing change during traffic does.
* AXI traffic, refresh and ZQ calibration continue. No maintenance request is
  issued because of the APB reset.
* The ECC counts and the controller status are kept, as they are held in the
  controller.

An APB access in the first cycle after the APB reset completes without error.

A configuration, MRW or ZQ write whose copy to the controller is in flight
when the APB reset takes effect gets no APB response, but the controller still
takes its words whole and issues the MRW or ZQ calibration that it requests.
The APB registers take their reset values once the controller has acknowledged
that copy, or at once if the controller is in reset, whose own copy then
replaces it. No APB transfer completes before then, even after
``apb_presetn`` has risen.

Both resets
-----------

When both resets are asserted, the block starts as after a power-up once both
are released. The order of their release is free.

Ordering and conflicts
======================

Each case in which two requests can meet on one address or resource is listed
below with its outcome, or with the statement that the order is free.

Same line
---------

A bank queue keeps the order of any two entries to the same line. A later
entry issues no command for the line until the earlier one has issued both of
its column commands, so each line of a read returns either wholly the data
before a write or wholly the data after it.

* A read accepted on AR after BVALID of a write to the same line (from any
  port) returns the new data.
* A read accepted before that B response may return the old or the new data.
* Two writes to the same line are applied in the order in which their line
  requests for that line entered the bank queue. A write accepted on AW after
  BVALID of the other is applied after it. Otherwise the order is free, and
  each byte holds the value of one of the two writes.
* A masked write changes only its enabled bytes, and a later read returns the
  other bytes unchanged.

Same port and AXI ID
--------------------

* Reads with the same ID return in acceptance order. Reads with different IDs
  have no order between them.
* Writes of one port are acknowledged in AW order, whatever their IDs. Two
  writes of one port to the same line are applied in AW order.
* A read and a write of the same port have no order between them until the
  write's B response, as for two ports.

Refresh and ZQ against traffic
------------------------------

Refresh and ZQ calibration never change data and never reorder requests. They
only delay commands. A bank being refreshed is unavailable for tRFCpb after its
REFpb, and a REFpb waits for its bank to close. A due bank with an empty queue
is closed at once. Up to eight REFpb may be postponed. From six postponed, the
due bank stops serving row hits and is closed ahead of the other banks' row
commands, in a cycle that no column command takes, and it offers no ACT until
its REFpb has issued. At eight, the other banks take no command from the second
cycle after the count reaches eight until the REFpb has issued. After a ZQCAL LATCH
no command issues for t_zqlat.

Timing changes during traffic
-----------------------------

A write to a configuration register takes effect in the controller before the
write completes on APB. A distance is counted with the value in effect when the
earlier of its two commands issued, so every distance that starts after
``apb_pready`` uses the new value. wr_lat and rd_en_lat must be changed only
while no read or write command is outstanding, because a change moves the data
of commands in flight, and their data is then undefined. t_refipb and
zq_interval take effect at the next interval. The init parameters and the mode
register values are used by the initialization, in every step that has not yet
begun when they are written, and otherwise at the next initialization.

Illegal bursts
--------------

An illegal burst takes no buffer line and reaches no bank queue, so it meets no
other request. Its response keeps its place, after the port's earlier B
responses for a write and in ID order for a read.

Mode register writes during traffic
-----------------------------------

A write to the MRW register asks for one MRW command. While it is pending,
every bank stops serving row hits, is closed and offers no ACT, and the MRW
issues once all banks are closed. A bank within tRFCpb of its REFpb counts as closed. No
command issues for t_mrw after it, and traffic then resumes. Its order against
AXI requests accepted before or after the APB write is free. A second MRW or
ZQ request waits, with ``apb_pready`` low, while the previous one of its kind
is pending (CONTROLLER bits 4 and 5). A mode register change that alters the
latencies or the burst must be made only while the AXI ports are idle, with
wr_lat and rd_en_lat updated to match before traffic resumes.

Bank queues and ports
---------------------

Entries to different lines of one bank may issue in any order. Open-row hits
are served first, and an entry older than age_cap cycles is served before any
hit. Requests of different ports to one bank queue enter it one per cycle,
round-robin over the ports whose target queue has space. A port that took
part in a grant and lost is served before every port that did not, so a
steady stream of one port to a bank cannot hold off another port's request
to the same bank. Release 1.1 (the crossbar ECO) serves these ports in the
order of their last grant instead, least recent first, so each other port can
place at most one request in a bank ahead of a waiting one. A full bank queue
stalls only the ports whose next request targets it.
