.. =============================================================================
.. integration.rst  notes for placing ddrc in the SoC
.. =============================================================================

=================================
serifos-ddrc integration notes
=================================

.. sectnum::
   :suffix: .

Block
=====

``ddrc`` is one x16 LPDDR4-3600 channel controller, delivered as a hard macro
of about 208 x 130 um on ASAP7 with four AXI4 ports on the north edge, the DFI
1:4 interface and ck_root on the south edge, and APB, resets and test on the
west edge. The ports and their behaviour are given in the interface
specification. These notes cover what the SoC must provide and what it can
rely on at the boundary.

Clocks
======

The clocks at the boundary are given in the following table.

=============  =====  ===========  ============================================
Clock          Dir    Frequency    Relation
=============  =====  ===========  ============================================
ck_root        in     1.8 GHz      from the DDR PLL, drives every device-side
                                   clock of the block
ctl_clk_out    out    900 MHz      ck_root / 2, the phase of ctl_clk at the AXI
                                   registers
dfi_clk_out    out    450 MHz      ck_root / 4, rises with every second
                                   ctl_clk rise, the phase of dfi_clk at the
                                   DFI registers
apb_clk        in     100 MHz      asynchronous to ck_root
=============  =====  ===========  ============================================

The AXI side of the NoC must be clocked from ``ctl_clk_out`` and the PHY's
DFI side from ``dfi_clk_out``. Each forwarded clock is an endpoint of its own
tree, balanced within 80 ps of the mean arrival at its domain's port
registers at SS and at FF.

The insertion delay from the ck_root pin to any sink is at most 420 ps at every
corner, and the PHY matches its own divider to this value. Skew is at most
80 ps within each domain, and between ctl_clk and dfi_clk at the flops that
cross between them.

In shift mode (``test_mode`` = 1) both dividers are bypassed and the APB clock
is replaced by ck_root, so the whole block, including both forwarded clocks,
runs on ck_root at 200 MHz.

Resets
======

``rst_n`` resets the controller and ``apb_presetn`` the APB registers. Both are
active low and asynchronous at the pin, and each is synchronized inside the
block. ck_root must run while ``rst_n`` is low, and apb_clk while
``apb_presetn`` is low, because the reset sequence runs on those clocks.
At power-up ``rst_n`` must stay low for at least 40 ck_root cycles, which lets
every flop of the reset sequencer reach a known value. ``apb_presetn`` must stay
low for at least 3 apb_clk cycles. The resets may be released in either order.

During a controller reset the dividers stop after 32 ck_root edges, so
``ctl_clk_out`` and ``dfi_clk_out`` stop low. They restart together on a fixed
ck_root edge after the release, and the domain resets end 32 ck_root edges
later.

The recommended bring-up order is the following.

#. Hold both resets low with ck_root and apb_clk running.
#. Release ``apb_presetn`` and program the timing and mode registers. Writes
   made while the controller is still in reset complete without error and are
   used by the initialization.
#. Release ``rst_n``. The controller initializes the PHY and the device, which
   takes about 2.2 ms with the default values.
#. Poll CONTROLLER bit 0 (device ready). The AXI ready outputs rise at the same
   time, and traffic may start.

A controller reset during traffic drops the transactions in flight and
re-initializes the device, whose contents are then lost. An APB reset during
traffic returns the controller to the default timing values and leaves AXI
traffic running. The interface specification gives the full behaviour of each
reset alone.

Port budgets
============

Every data and control port is registered inside the block. The external
delays that the block allows are given in the following table. They are
counted from the mean arrival of the port's own clock at the block's
registers, which is the phase of the forwarded clock for AXI and DFI.

=============  ==========  =========  ==========  ==========  ==========
Interface      Clock       Input      Output      Driver      Load
=============  ==========  =========  ==========  ==========  ==========
AXI x4         ctl_clk     500 ps     530 ps      BUFx4       10 fF
DFI            dfi_clk     780 ps     890 ps      BUFx4       4 fF
APB            apb_clk     5 ns       5 ns        BUFx4       5 fF
Scan (shift)   ck_root     1.5 ns     1.5 ns      BUFx4       5 fF
=============  ==========  =========  ==========  ==========  ==========

The resets and ``test_mode`` are static or synchronized and carry no budget.
The driver is ``BUFx4_ASAP7_75t_R`` in each case.

Routing and power
=================

The block routes signals on M1 to M7. A third of the M7 tracks is left free
for the SoC's routes over the block, as twelve vertical bands over the full
height, each about 5.9 um wide at a pitch of about 17.7 um. The block's abstract shows these bands as open and the rest
of M7 as blocked. M8 and M9 carry only the block's power mesh.

The supply pins (VDD and VSS) are on M9, on the mesh, where the SoC grid lands
on them. The block's own static IR drop is limited to 3% of the supply on each
rail. Because the drops of the levels add, the SoC must hold its own grid's
drop to the share of the rail that is left.

Hand-off views
==============

The views handed to the SoC are listed in the following table. All are built by
the Makefile from a clean checkout.

=====================  =======================================================
View                   Contents
=====================  =======================================================
GDS                    full layout with the SRAM macros merged
LEF                    abstract with pins, blockages and the open M7 bands
Liberty                timing views at SS and FF
Netlist                routed Verilog netlist with the scan chains
SPEF                   extracted parasitics of the routed block
SDC                    constraints of the functional and shift modes
Exception list         every timing exception with its written reason
Clock-tree report      insertion delay, skew and forwarded-clock balance
=====================  =======================================================
