.. =============================================================================
.. design_review.rst  review findings, fixes and covering tests
.. =============================================================================

==============================
serifos-ddrc design review
==============================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix now in the specification and the test or run that covers it.
A covering test is named by its testbench test (``+test=NAME``) and is marked
run only when a run record in ``runs/`` names it; the record is given by name.

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - 1
     - REFpb to bank 5 issues in cycle t. Bank 2's ACT ready bit, computed
       during t, lets ACT-1 issue at t+1, 1.1 ns after the REFpb against a
       tRRD of 10 ns. A second REFpb can follow the same way against a
       tpbR2pbR of 90 ns.
     - high
     - Ready bits are masked by a decode of the last issued command register.
     - device-model timing checks in every test, ``finding1``
     - run, bench-first
   * - 2
     - Port 1 raises AW and AR to line X together and sends W only after R
       returns. AW is queued without data, AR waits behind it by the same-line
       rule, and the bank deadlocks.
     - high
     - A write's line request enters its bank queue only when its data is
       buffered, and B follows.
     - ``finding2``
     - run, bench-first
   * - 3
     - Port 0 sends AR id 1 (row miss), then AR id 2 (row hit). Returned in
       acceptance order, id 2's data waits about 33 cycles with R idle,
       against the 7-cycle bound.
     - medium
     - Same-ID reads keep their order, and different IDs return as data
       arrives.
     - ``finding3``, with the R latency assertion
     - run, bench-first
   * - 4
     - With no slot rule, an ACT ready in cycle 3 takes cycles 3 and 4 and
       pushes the RD due in cycle 4 to cycle 5. About 5 such slips in 512
       lines give 8.01 cycles per line.
     - medium
     - Column slot eligibility is part of the ready bits.
     - ``workload``, FIGURE line_cycles at most 8.0
     - run, bench-first
   * - 5
     - Divider, generated-clock cell, mux and gate take about 178 ps in SLVT
       and 268 ps in RVT before any tree. With a 300 ps tree the farthest
       gated flop sees 478 to 568 ps against 420 ps.
     - high
     - Budget re-split from SS Liberty, SLVT on every clock-path cell, gates
       at the first level below the mux, H-tree from the centre, trial tree on
       the first floorplan.
     - clock-tree report and insertion check at SS and FF
     - run: missed in clock-tree (484 ps at SS), met in clock-tree-second (406.7 ps)
   * - 6
     - The decode after the read buffer SRAM needs about 1019 ps in RVT
       against about 1058 ps available, before the skew between the gated
       SRAM clock and the R register.
     - low
     - The SRAM output is registered in the buffer channel, and the return
       takes 6 of its 7 cycles.
     - placed timing at SS, ``finding3``
     - run, placement-first
   * - 7
     - Placed instances exceed the synthesized count by about 12% (hold
       buffers on 720 macro inputs and on flops, clock tree), so a depth set
       from synthesis overshoots 50,000.
     - low
     - QUEUE_DEPTH is set from the first placed count.
     - first placed run
     - run, placement-first
   * - 8
     - At power-up the dividers are X, the counter meant to hold them runs on
       their X clocks, and every control output stays X.
     - high
     - A ck_root sequencer runs the reset, holds the dividers, restarts them
       on a fixed edge and releases the domain resets through retiming flops.
     - four-state simulation from an all-X start, netlist phase check over
       16 resets
     - run: bench-first from unknown registers, own-checks (four-state and phase on netlists)
   * - 9
     - Bank 5 holds row 0x1A3 open with an empty queue and its gate off. It
       keeps its open-row state through a controller reset, and the next read
       to that row is sent as a hit to a precharged bank.
     - high
     - Every gate enable is ORed with its domain reset, and all banks are
       closed before the first access.
     - ``finding9``
     - run, bench-first
   * - 10
     - Four ports read within one row of bank 0. Hits are always served first,
       so bank 0 is never precharged and its refresh is postponed without end.
     - high
     - From six postponed the due bank stops offering hits and closes, and at
       eight the REFpb outranks every candidate.
     - ``finding10``, device-model refresh interval check
     - run, bench-first
   * - 11
     - ARLEN=255 needs 256 SLVERR beats, but a port has 32 read lines
       (128 beats), so ARREADY stays low and the port hangs.
     - medium
     - An illegal burst takes no buffer line. Its read beats come from the R
       register and its W beats are dropped, in order.
     - ``finding11``
     - run, bench-first
   * - 12
     - The divider and bypass mux take about 80 ps in SLVT and 138 ps in RVT
       against the 60 ps first allowed.
     - medium
     - Merged into the budget of finding 5.
     - as finding 5
     - as finding 5

Further cases
=============

Six further cases were found by reading the plan after the first review. They
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - 13
     - A steady read stream holds off a write forever. Every read restarts
       tRTW, and oldest-first sees only ready candidates, so the aged write is
       never ready when a pick is made.
     - high
     - The arbiter keeps a read or write direction and switches it when an
       aged column candidate of the other direction waits.
     - ``starve``
     - run, bench-first
   * - 14
     - The last-command mask covers only the issuing candidate, so another
       bank's command can take the CAS-2 slot of a two-part command.
     - high
     - All nine candidates are masked in the cycle after any two-part
       command.
     - device-model command sequence check in every test
     - run, bench-first
   * - 15
     - After ``rst_n`` alone, AXI traffic can reach the device before its
       banks are closed and before it is initialized.
     - high
     - A device-ready bit is cleared by ``rst_n``. AXI ready stays low and
       only initialization commands issue until the controller's own
       initialization ends. ``dfi_reset_n`` and CKE are low in reset.
     - ``reset_ctl``
     - run, bench-first
   * - 16
     - Legal AXI4 accesses (narrow, single-beat, spanning several lines) are
       answered with SLVERR.
     - high
     - Every legal burst is split into line requests. SLVERR is kept for
       reserved or illegal encodings.
     - ``random``, against the reference model
     - run, bench-first
   * - 17
     - Precharges to different banks can issue 2 tCK apart against a tPPD of
       4 tCK.
     - high
     - A tPPD channel timer, and a PRE mask in the cycle after a PRE.
     - device-model tPPD check in every test
     - run, bench-first
   * - 18
     - The forwarded clocks have no timing limit, so the NoC and the PHY could
       see a phase far from that of the port registers.
     - medium
     - ``ctl_clk_out`` and ``dfi_clk_out`` are balanced tree endpoints within
       80 ps of the mean arrival at their port registers, at SS and FF.
     - clock-tree report at SS and FF
     - run: clock-tree, clock-tree-second

Cases found after RTL freeze
============================

The following cases were found by bench probes after the RTL freeze at
``ed8eb55``. They are given in the following table. Rows marked ECO or test
propose a change for release 1.1, which is kept as patches beside the frozen
RTL and bench. The frozen release keeps the case, and release 1.1 closes it
with the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - 19
     - The crossbar's round-robin pointer is shared by all banks. A port
       granted for another bank between two free entries of a bank queue
       turns the pointer back, so two ports taking turns on that bank can
       pass a waiting request again and again. In the simulator a request of
       the ``random`` run with seed 2 was passed 20 times and waited 2,245
       ctl_clk cycles against the 2,084 cycles derived for that run's
       timing. Traffic that keeps this pattern up has no bound on the wait.
     - medium
     - None in the frozen RTL. A pointer per bank, or a waiting bit that
       blocks grants to the request's bank from ports that already passed
       it, would bound the wait as the plan derives.
     - crossbar wait checker of the project's RTL runs (``random`` seed 2
       fails in the simulator)
     - open
   * - 19, ECO
     - As case 19.
     - medium
     - Proposed for release 1.1 as a functional ECO on the frozen layout.
       The pointer and the waiting bits give way to an order of the ports by
       their last grant, least recent first, held in six flops. Each other
       port then passes a waiting request at most once, and the plan's bound
       becomes PORTS x T_e + 2 x PORTS - 1, 2,235 cycles at the reset
       values (corrected by review case R1).
     - crossbar wait checker with the new rule, in every RTL run of the
       patched copy in both simulators (Crossbar ECO, RTL and bench); the
       whole sign-off of the ECO layout, run ``signoff-seventh``: bench
       16 of 16 with ``starve`` (306 and 51 cycles against 833 and 377),
       gate-level 24 of 24 on the ECO netlist, SIGNOFF PASS; the same
       figures again under the release bars in run ``signoff-eighth``
     - closed by release 1.1: both configurations signed off with the
       release bars in one run (``signoff-eighth``, SIGNOFF PASS for each,
       record agreeing); release 1.0.1 keeps the case
   * - 19, test
     - The sign-off bench cannot see case 19, because the checker looks
       inside the design and runs only in the project's own RTL runs.
     - medium
     - A directed case keeps the starving pattern up at the ports and bounds
       the time from the handshake to the first response of the waiting
       request (833 cycles for a read, 377 for a write).
     - ``starve`` (its bank case, alone as ``starve_bank``), fails on the
       frozen RTL and passes on the patched copy (Crossbar ECO, RTL and
       bench)
     - added in the release 1.1 bench patch

Cases found in release 1.1
==========================

The following cases were found by probes of release 1.1. Each is mended in
the RTL of release 1.3, which is laid out anew, and each covering test fails
on release 1.1's RTL and passes on release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - 20
     - ACT-1 carries row bit 11 on CA3 and 0 on CA5, so rows that differ
       only in bit 11 are one row of a JESD209-4 device (ACT-1 of row 0x0800
       is CA 0x0D in place of 0x25).
     - high
     - The CS-low edge of ACT-1 is BA0 BA1 BA2 R16 R10 R11 (Interface
       specification, CA encoding), and the device model decodes it so.
     - ``finding1``: rows 0x0800 and 0x0000 of bank 5 written and read
       back, each ACT-1 checked at the pins
     - closed in release 1.3
   * - 21
     - With t_ccd of 100 and row hits on every bank, the other banks' column
       commands rank above the due bank's close, and CONTROLLER reads 9 to
       15 postponed.
     - high
     - A bank under refresh force ranks first among the column commands for
       its last column command and first among the row commands for its
       PRE, and at eight postponed the other banks are held until the REFpb.
     - ``finding9``, refresh backlog phase
     - closed in release 1.3
   * - 22
     - With t_refipb 109 (below t_rfcpb 126), a pending MRW never issues,
       because each forced REFpb takes the slot and leaves its bank within
       tRFCpb, which counted as open. Every AXI request stalls.
     - high
     - The MRW waits for every bank to be precharged, and a bank within
       tRFCpb of its REFpb counts as closed.
     - ``finding10``, MRW phase at t_refipb 109
     - closed in release 1.3
   * - 23
     - An APB reset while the controller loads the held configuration words
       changes them under the copy, so one ctl_clk edge can take a bit-wise
       mix and raise an MRW that nobody wrote.
     - high
     - An APB reset that meets a copy in flight takes effect once the
       acknowledge has returned, or at once while the controller is in
       reset. The held-word checker holds through the APB reset.
     - ``reset_apb``, cut configuration and MRW writes, with the held-word
       checker of the project's RTL runs
     - closed in release 1.3
   * - 24
     - With the reset sequencer's drain line holding 1 at power-up, the
       dividers are held from the first edge, and the domains never see the
       reset while ``rst_n`` is low.
     - medium
     - The two stages that hold the dividers are cleared while the
       synchronized ``rst_n`` is low, so the clocks run for the whole reset
       and stop only between the release and the restart on a fixed edge.
     - four-state check (``make check-xstate-rtl``), judged from 32 ck_root
       edges after the assertion with the drain line full
     - closed in release 1.3

Review of the release 1.3 changes
=================================

The changes of release 1.3 to the reset sequence, refresh against traffic,
MRW during traffic and the APB reset were reviewed against the requirements
and the specification alone. The review worked power-up from any sequencer
state, a 40-cycle reset and a reset during the hold, a forced bank waiting
for tpbR2pbR at t_refipb 109, a pending MRW against queued reads, and APB
resets during a copy, during the controller reset and at power-up. The
following table gives each case and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Case
     - Severity
     - Outcome or fix
     - Covering test or run
     - Status
   * - S1
     - The reset sequence from any power-up state, with ``rst_n`` low for 40
       cycles and asserted again during the hold.
     - none
     - Every control output is 0 by edge 11, and the restart edge is fixed.
     - four-state and phase checks
     - no fault
   * - S2
     - A forced bank that reopens while its REFpb waits for tpbR2pbR would
       let the count reach nine at t_refipb 109. The specification did not
       say that a forced bank offers no ACT.
     - high
     - The RTL offers only PRE under force. The specification now says so
       for refresh force and for a pending MRW.
     - ``finding9``, ``finding10``
     - fixed in the specification
   * - S3
     - A pending MRW could be starved by a bank that reopens each time all
       banks close.
     - high
     - As S2: every bank under a pending MRW offers no ACT.
     - ``finding10``
     - fixed in the specification
   * - S4
     - The time to catch up eight postponed refreshes left out the ticks
       that keep arriving.
     - low
     - The specification gives 648 x t_refipb / (t_refipb - 81) cycles.
     - none (derivation)
     - fixed in the specification
   * - S5
     - t_refipb and zq_interval are maxima, so rounding them up as the
       other values makes refresh slower than the data sheet allows.
     - low
     - They are rounded down (Interface specification, Timing parameters).
     - none (derivation)
     - fixed in the specification
   * - S6
     - After an APB reset the copy that follows it loads the reset values
       into the controller under traffic, so a hot device refreshed at
       t_refipb 109 returns to 439, and the 3733 grade returns to values
       that break its DRAM timing until software writes them again.
     - medium
     - None in release 1.3. This is the APB reset's behaviour since release
       1.0. Software must write the configuration again before traffic
       needs it, or keep ``apb_presetn`` high while the controller runs.
     - ``reset_apb``
     - open
   * - S7
     - The wait of an APB reset for the acknowledge of a copy in flight has
       no bound if the controller is in reset.
     - none
     - The wait ends when the APB side sees the controller in reset, and the
       copy after that reset replaces the lost one. The specification now
       says so.
     - ``reset_ctl``, ``reset_apb``
     - fixed in the specification
   * - S8
     - With row hits on every bank, refresh sits at six postponed and each
       REFpb needs a forced close. A bank under refresh force ranked above
       the column commands, so its PRE took cycles in which another bank's
       RD-1 or WR-1 was due: 1,021 to 1,023 column commands in 4,096 cycles
       against 1,024 (8.016 cycles a line).
     - medium
     - Column commands rank above row commands, and a bank under refresh
       force ranks first within each class, so a forced close takes only a
       cycle that no column command takes.
     - ``finding9``, row-hit phases; pipeline model, variant
       FORCE_ABOVE_COLUMNS
     - closed in release 1.3

Review of the crossbar ECO
==========================

The release 1.1 arbitration was reviewed before the ECO, against the
specification and the patch alone, with a unit testbench of the crossbar that
models the port and bank queue sides. The review worked the starving pattern,
a full bank, a reset in mid-wait and the read and write paths through the
crossbar, and checked each step of the derivation of W_1.1. It found one fault,
in the derivation, and none in the RTL. The following table gives each case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Case
     - Severity
     - Outcome or fix
     - Figures
     - Status
   * - R1
     - All four ports stream line requests to one bank, each presenting its
       next request in the cycle after its own grant. The first cycle of the
       request then finds its bank held, a cycle that the bound did not
       count, so the bound's held term is PORTS and not PORTS - 1.
     - low
     - W_1.1 becomes PORTS x T_e + 2 x PORTS - 1 (Specification, section
       Crossbar wait), and the checker of the bench patch holds requests to
       it.
     - 2,235 cycles waited against the 2,234 first derived, with T_e = 557
       for each full spell (4 x 557 full, 4 held, 3 lost)
     - fixed in the specification and the bench patch
   * - R2
     - Starving pattern: two ports keep bank 2 full, a third streams row
       hits to other banks, the fourth presents one read to bank 2.
     - none
     - The lone request is passed at most twice. Release 1.0 passed it 56
       times.
     - 212 cycles against W_1.1 = 294 at that T_e (release 1.0: 4,099)
     - no fault
   * - R3
     - Full bank: bank 2 frees one entry each 557 cycles while two ports
       keep it full, one streams to banks 3 to 7 and one sends single
       requests.
     - none
     - At most two passes of any request.
     - 1,676 cycles against 2,235 (release 1.0: 6,707)
     - no fault
   * - R4
     - Reset in mid-wait, for five cycles and for one.
     - none
     - The order flops return to the lower port first, no bank request is
       held, and the first grants go 0, 1, 2, 3.
     - order 001011 before, 111111 after
     - no fault
   * - R5
     - Read and write line requests with write chunks and beat reads beside
       them, five seeds; random traffic, 20 seeds of 40,000 cycles.
     - none
     - One line grant a cycle, only to candidates, the bank request equal to
       the granted port's, no bank granted twice running. Chunk, beat and
       notification outputs equal release 1.0's cycle for cycle. The grant
       equals a least-recent reference model in every cycle.
     - longest random wait 211 against 214 at that run's T_e
     - no fault
