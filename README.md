# serifos-ddrc

serifos-ddrc is one channel of an LPDDR4 memory controller for an automotive
SoC. It takes reads and writes from four 128-bit AXI4 ports, queues them as
64-byte line requests in eight bank machines that reorder for open-row hits,
and drives one x16 LPDDR4-3600 device through a DFI 1:4 PHY. Buffered data
carries (72,64) SEC-DED. The block is implemented on ASAP7 as one flat level of
about 50,000 placed instances and eight SRAM macros, at 900 MHz at the SS
corner (0.63 V, 100 C).

The block is not signed off. No implementation run has been recorded yet.

## Targets

The targets and the measured results are given in the following table. A
result is entered only from a run record in `runs/`.

| Target                                         | Limit                        | Measured, SS | Measured, FF |
|------------------------------------------------|------------------------------|--------------|--------------|
| ctl_clk frequency, setup and hold met          | 900 MHz                      | not yet run  | not yet run  |
| Insertion delay, ck_root pin to any sink       | 420 ps max                   | not yet run  | not yet run  |
| Skew in each domain and at ctl/dfi crossings   | 80 ps max                    | not yet run  | not yet run  |
| Forwarded clocks against mean port arrival     | 80 ps max                    | not yet run  | not yet run  |
| Throughput, sustained row-hit reads            | 8.0 ctl_clk cycles a line    | not yet run  |              |
| Read return, DFI pins to R channel             | 7 ctl_clk cycles             | not yet run  |              |
| Divider phase after 16 resets                  | same ck_root edge            | not yet run  |              |
| Placed instances                               | about 50,000                 | not yet run  |              |
| Starting utilization                           | 52%                          | not yet run  |              |
| SLVT share of cells                            | 28% max                      | not yet run  |              |
| Static IR drop, each rail                      | 3% max                       | not yet run  |              |
| Routing layers                                 | M1 to M7, a third of M7 free | not yet run  | not yet run  |

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are listed in `tools/README.rst`. The open tools needed
besides them are OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`, `$PDK_ROOT`), KLayout for pictures and the GDS merge, and
rumur for the protocol models.

## Running

The main targets of the Makefile are given in the following table. Each layout
target runs the stages before it.

| Command           | Result                                                             |
|-------------------|--------------------------------------------------------------------|
| `make synth`      | synthesis of the RTL with the functional constraints               |
| `make final`      | floorplan, placement, clock tree, routing and the final GDS and DEF |
| `make views`      | the abstract views handed to the SoC                               |
| `make signoff`    | the routed block, then the `signoff` command on it                 |
| `make early`      | the early sign-off run on the placed DEF                           |
| `make ci-flow`    | synthesis through global placement, with the flow's own checks     |
| `make model`      | the protocol models of the bank queue and the return order         |
| `make sim`        | the testbench                                                      |

`QUEUE_DEPTH` (default 8) and `NUM_CORES` (default 8) can be set on the make
command line. Build results go to `build/`, which is not part of the
repository.

## Documents

| Document                  | Contents                                                         |
|---------------------------|------------------------------------------------------------------|
| `doc/plan.rst`            | specification, with the budgets, floorplan, clocking and test    |
| `doc/interface.rst`       | ports, registers and every rule seen at them                     |
| `doc/integration.rst`     | clocks, resets, budgets, routing and hand-off views for the SoC  |
| `doc/design_review.rst`   | review findings with their fixes and covering tests              |
| `constraints/exceptions.rst` | every timing exception with its reason                        |
