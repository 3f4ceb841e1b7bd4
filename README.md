# serifos-ddrc

serifos-ddrc is one channel of an LPDDR4 memory controller for an automotive
SoC. It takes reads and writes from four 128-bit AXI4 ports, splits every
legal burst into 64-byte line requests, queues them in eight bank machines
that reorder for open-row hits, and drives one x16 LPDDR4-3600 device through
a DFI 1:4 PHY. Buffered data carries (72,64) SEC-DED. The block is one flat
level on ASAP7 with eight SRAM macros, at 900 MHz at the SS corner
(0.63 V, 100 C).

![Routed layout of the ddrc block](doc/layout.png)

The routed layout above is run `eco-q4-fifth` (RTL of commit `e112f83`,
`QUEUE_DEPTH=4`): 97,241 placed cells and the eight macros in a die of
243.3 x 153.7 um, routed on M2 to M7 with a third of M7 left free in vertical
bands.

**The block is not signed off.** On the final layout functional setup and hold
are met at SS, TT and FF, and DRC, LVS, routing, equivalence, the RTL
comparison, crossings, structure, power and static drop pass (run
`signoff-second`). The open items are shift-mode hold and slew on test nets,
one bench run that fails at gate level from random starts (22 of 24 items
pass), the checks that wait on the exception audit, and the placed count; they are
listed below and, with their figures, in `signoff/pending`.

## Targets

The following table gives each target against the measured result, with the
run record in `runs/` and the commit of the RTL it was measured on.

| Target                                          | Limit                     | Measured, SS        | Measured, FF | Run, RTL commit              | State  |
|-------------------------------------------------|---------------------------|---------------------|--------------|------------------------------|--------|
| ctl_clk setup and hold, functional mode         | 900 MHz, slack >= 0       | +35.6, +46.0 ps     | +232.2, +11.3 ps | signoff-second, `e112f83` | closed |
| Setup and hold, shift mode                      | 200 MHz, slack >= 0       | setup met, hold -4.5 ps | hold -33.2 ps | signoff-second, `e112f83` | open   |
| Insertion delay, ck_root pin to any sink        | 420 ps                    | 406.7 ps            | 266.6 ps     | clock-tree-second, `e112f83` | closed |
| Skew in each domain                             | 80 ps                     | 32.4 ps             | 42.4 ps      | clock-tree-second, `e112f83` | closed |
| Skew, ctl_clk to dfi_clk at crossing flops      | 80 ps                     | 14.8 ps             | 9.3 ps       | clock-tree-second, `e112f83` | closed |
| Forwarded clocks against their port registers   | 80 ps                     | +31.1 ps, +23.1 ps  | +19.1, +12.8 | clock-tree-second, `e112f83` | closed |
| Throughput, sustained row-hit reads             | 8.0 ctl_clk cycles a line | 8.000               |              | bench-first, `f612152`       | closed |
| Read return, DFI pins to R channel              | 7 ctl_clk cycles          | met (finding3 run)  |              | bench-first, `f612152`       | closed |
| Divider phase after 16 resets                   | same ck_root edge         | edge 36 every time  |              | own-checks, `0bf77f4`        | closed |
| Placed instances                                | about 50,000              | 97,241              |              | signoff-second, `e112f83`    | open   |
| Starting utilization                            | 52%                       | 52% (60.0% placed)  |              | placement-first, own-checks  | closed |
| SLVT share of cells                             | 28% max                   | 7.3%                |              | clock-tree-second, `e112f83` | closed |
| Static IR drop, each rail                       | 3% max                    | 1.02% (49.6 mW)     |              | signoff-second, `e112f83`    | closed |
| Electrical (slew, capacitance, fanout)          | Liberty and SDC limits    | 17 test-net pins, worst 543 ps |   | signoff-second, `e112f83`    | open   |
| Routing layers                                  | M1 to M7, third of M7 free | 0 router violations |             | signoff-second, `e112f83`    | closed |
| Bench, coverage                                 | 12 runs pass, 90% lines and branches | pass     |              | bench-first; coverage run on `0bf77f4` | closed |
| Mutants                                         | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 |             | CI test of `cb19e2d`         | closed |

The placed count is about twice the plan's estimate. The four AXI ports hold
64% of the registers, in their 32-line return and slot tables, which grew when
every legal AXI4 burst (narrow, unaligned, multi-line, WRAP and FIXED) was
accepted; `QUEUE_DEPTH` is at its smallest allowed value, 4. The clock rows
come from run `eco-q4-fourth`, the first layout with the divider buffer on the
flop's QN pin and the ctl_clk bypass split into three muxes; run
`eco-q4-fifth` rebuilt the same RTL for sign-off.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`
(`signoff run signoff/ddrc.toml`); only its SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are listed in `tools/README.rst`. Besides them the
build needs OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`, `$PDK_ROOT`), Verilator (used by the sign-off command), KLayout
for the GDS merge and pictures, and rumur for the protocol models.

## Running

The test command of the repository is `bash .ci/run`. It checks that the
tools are present and runs `scripts/ci.sh`: the bench and mutation checks of
the sign-off command, the flow to legal placement with its constraint checks,
the equivalence proofs of the synthesized and placed netlists, the early
sign-off, the floorplan check and the own scan, reset and phase checks. It
ends with a line `ci: N passed, N failed`.

The main targets of the Makefile are given in the following table. Each layout
target runs the stages before it.

| Command              | Result                                                               |
|----------------------|----------------------------------------------------------------------|
| `make synth`         | synthesis of the RTL with the functional constraints                 |
| `make final`         | floorplan, placement, clock tree, routing and the final GDS           |
| `make eco`           | timing repair on the routed database, the layout that sign-off reads |
| `make views`         | the hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC  |
| `make clock-report`  | the clock tree report at SS and FF                                   |
| `make signoff`       | the routed block, then the `signoff` command on it                   |
| `make early`         | the early sign-off run on the placed DEF                             |
| `make ci-flow`       | synthesis to legal placement, with the flow's own checks             |
| `make eqcheck`       | equivalence of the synthesized and placed netlists to the RTL        |
| `make own-checks`    | scan shift, four-state reset, divider phase and SLVT share           |
| `make model`         | the Murphi models of line ordering and the arbiter loop              |
| `make sim`           | the testbench in the simulator (`make sim-verilator` in Verilator)   |

`QUEUE_DEPTH` (default 4) and `NUM_CORES` (default 8) can be set on the make
command line. Build results go to `build/`, which is not part of the
repository.

## Documents

| Document                     | Contents                                                        |
|------------------------------|-----------------------------------------------------------------|
| `doc/plan.rst`               | specification, with the budgets, floorplan, clocking and test   |
| `doc/interface.rst`          | ports, registers and every rule seen at them                    |
| `doc/integration.rst`        | clocks, resets, budgets, routing and hand-off views for the SoC |
| `doc/design_review.rst`      | review findings with their fixes and covering tests             |
| `doc/models.rst`             | what the Murphi models check, leave out and found               |
| `constraints/exceptions.rst` | every timing exception with its reason                          |
| `runs/`                      | the table of runs and a record of each run that decided something |
