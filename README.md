# BASANITE-TDC

BASANITE-TDC is the transmit descriptor cache engine of one port of a dual-port 400GbE server controller. It keeps a 16-descriptor cache for each of 96 transmit queues in eight SRAM banks, fetches descriptors from the host rings in burst reads through the DMA engine, hands one descriptor per cycle to the transmit scheduler and posts consumed heads back to the host. It is one flat block, `tdc`, on ASAP7 at 893 MHz (1.120 ns), a 4:1 strip of 467.64 x 116.91 um with the DMA engine on the north edge and the transmit scheduler on the south edge.

![Floorplan of the routed block: the ten SRAM macros, the standard-cell rows, dimmed routing, the clock trunks and the pins by interface](runs/floorplan.png)

The picture is drawn by `make floorplan-picture` from the routed block of release 1.0, whose floorplan differs from that of 1.1 only in two banks moved 0.074 um.

## Targets and results

Figures come from commit e00b859, release 1.1: the run "make signoff 1.1", `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with `build/` a link to an empty folder, whose sign-off run is `signoff run signoff/tdc.toml --release` (excerpt in `runs/signoff-release-1.1.txt`), and the project's own checks and hand-off checks of that checkout ("own checks 1.1", `runs/own-checks.txt`, and `runs/handoff-checks.txt`). Figures resting on the typical-only SRAM views (timing through the macros, power, drop) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, core 893 MHz and configuration 500 MHz, SS 0.63 V 100 C, 5% OCV, both modes | slack at least 0 | +80.9 ps at SS (func), +243.5 ps TT, +329.3 ps FF; shift +769.9 ps | make signoff 1.1 |
| hold, SS and FF, both modes | slack at least 0 | +3.9 ps at FF, +20.0 ps at SS, +12.0 ps at TT | make signoff 1.1 |
| port budgets, drivers and loads | the specification's | passed (sdc, clocks) | make signoff 1.1 |
| outline | 4:1, 50% starting utilization, at most 54,700 um2 | 467.64 x 116.91 um = 54,672 um2 | make signoff 1.1 |
| size | about 50,000 instances (an estimate), at most 100,000 synthesized cells | 94,348 synthesized cells, 114,680 placed instances (Specification, Size) | make signoff 1.1 |
| scan: 12 chains within 10% | 12, within 10% | 12 chains of 2,174 to 2,175 flops, shift simulation clean | own checks 1.1 |
| clock skew | at most 80 ps | core_clk 51.7 ps, cfg_clk 9.9 ps (SS, worst corner) | own checks 1.1 |
| clock insertion delay | at most 350 ps | core_clk 279.0 ps, cfg_clk 190.0 ps (SS) | own checks 1.1 |
| macros apart by each layer's spacing | as planned | the back-to-back banks 0.074 um apart, every layer's spacing kept | own checks 1.1 |
| unpadded pin-dense cells, wire on reserved M7 tracks, clock trunk wire below M6 | 0, 0, 0 | 0, 0, 0 | own checks 1.1 |
| SLVT share | at most 25% of instances | 2.5% | own checks 1.1 |
| static IR drop per rail | at most 2% | 0.71% (4.94 mV), worse rail, estimate | make signoff 1.1 |
| scheduler latency | at most 6 edges | 5 | make signoff 1.1 (bench) |
| completion latency | at most 4 edges | 2 | make signoff 1.1 (bench) |
| descriptors per 1,000 cycles | at least 1000 | 1000 | make signoff 1.1 (bench) |
| beats per 1,000 offered cycles | at least 1000 | 1000 | make signoff 1.1 (bench) |
| status response | single read 12, reads ahead 24 `cfg_clk` cycles (Interface) | 12 and 24 at worst in every run | make signoff 1.1 (bench) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed), at the release bars | make signoff 1.1 |

## Release 1.1

Release 1.1 is commit e00b859. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with `build/` a link to an empty folder, gave SIGNOFF PASS at the release bars and every own check passing, and `make handoff handoff-checks` in the same folder built every view and passed all seven hand-off checks. The sign-off command cannot record figures in a release run, so the whole run at the release bars stands for both the `make signoff` run and the release run. Its routed DEF is byte for byte that of the layout of commit 35e058c, on which the drc draws ran. Later commits change only this README, `doc/` and `runs/`.

What changed from 1.0 (commit 6bbd79d):

- Floorplan. The back-to-back bank pairs (banks 4 and 1, banks 6 and 3) abutted, with the banks' M1 to M4 obstructions meeting at 0 um where wide M4 metal needs 0.072 um. They now stand 0.074 um apart, and a macro spacing check holds every two neighbouring macros to each layer's widest spacing (runs record "Bank spacing, hand-off corrections and release 1.1"). The layout was run again whole.
- Hand-off constraints stand alone: one SDC by mode and corner with the port budgets resolved to reference registers, checked alone against the block's own timing.
- The LEF abstract opens a channel along each reserved M7 track and closes the rest of M7 over the block, shown by a wrapper route with the router.
- Scan: a scan DEF and a chain file of the routed block, checked against the routed netlist, and shift-mode timing models per corner.
- Status responses are bounded (Interface, Status response latency) and the testbench checks the bound in every run that reads status.
- The phony `layout-picture` target without a rule is gone.

Closed:

- Function: the twelve testbench runs pass in the sign-off bench and on the synthesized and routed netlists. In the release run the mutant draw catches 29 of 30 mutants and 19 of 20 in control logic (sign-off's mutants check).
- Layout: timing at every corner and mode, routing, LVS, DRC on the drawn windows, power grid and drop, the three rule counts and the macro spacing.
- Models: the protocol, pipeline and burst-limit models match the design as built and pass (Specification, Protocol models). They were not run again for 1.1, which changed no RTL.
- Hand-off: GDS, LEF abstract, Liberty at SS, TT and FF in both modes, routed netlist, SPEF per corner, SDC by mode and corner, scan DEF and chain file, rule script and rule counts, each checked as the integration notes describe (`runs/handoff-checks.txt`).

Open, each with its figure and cause:

- DRC coverage. The drc check reads a draw of 113 of the die's 564 windows of 10 um. On the layout of 1.1, 24 draws (the default and seeds 1 to 23) covered 423 windows with no violation. Of the 20 windows over the two back-to-back bank gaps, 4 were drawn. The draws were stopped to leave the machine to the release runs, with the last two adding no window, so neither stopping rule (both gaps drawn, or ten draws in a row adding none) was reached, and 141 windows, mostly over the banks, were never checked.
- Mutant survivor 12, a stuck bit of the response FIFO's read-pointer synchronizer, delays block-register and head writeback reads that follow another response by 1 to 4 `cfg_clk` cycles and stays under the status bound. Access-slot reads, which set the bound, are never delayed by it. Survivor 91 of earlier draws (`stopped_q` of queue 75 held at 0 in its count logic) is equivalent at the ports: a stop clears the pending count and marks both tag entries discarding at one edge, the queue gets no grant while stopped, and every later beat lands no lane, so counting its events changes nothing. Its equivalence proof finished in 34.8 s of its 40 s limit in the release run of 1.0 and ran out of time in the `make signoff` run of 6bbd79d and in the release run of 1.1, which count it as a survivor (19 of 20 in control logic).
- The abstract writer does not close M1 to M6 and M9 whole. About 16,600 um2 of M8 and the gaps between the M9 straps are open over the block and 63% of M5 is covered, so a chip router allowed those layers could cross the block there (Integration, LEF abstract).
- The shift-mode models are not compared with the block's timer, and the hand-off constraints' reference registers are the block timer's picks, whose latency lies up to about 3 ps from the registers that sign-off picked.
- The SRAM macros have typical-only timing views and no layout in the kit. Timing through them, power and drop are estimates, and the GDS holds the macros as empty cells that the chip fills.
- The timing models cannot carry the reset pins' `set_max_delay` (Integration, Timing models).
- `runs/signoff.csv` holds the figures of 1.0. A release run compares with it and cannot record, and the figures of 1.1 lie within its 2% (the record check passed in the release run).
- The integration notes' pin, drop, clock and model figures and the specification's figures name the runs of 1.0, whose layout differs from that of 1.1 only in the two bank moves.
- The models leave out the configuration crossing, resets, out-of-range queues, enable and disable around the burst limit, and the round-robin's fairness among many queues (Specification, Protocol models).
- The duplicates listing shows repeated port-list and instance blocks in `rtl/tdc.sv` and in the testbench, left as they are under the RTL freeze, and, new in 1.1, the library list of the hand-off SDC writer and its check, the DEF and LEF readers of the scan writer and its check, and the track arithmetic of the wrapper route and the views script, each written twice.

## RTL freeze

The RTL is frozen at commit f968f23 and has not changed since. A later RTL change needs a reason from a report, a review finding or a failing test, and a new whole run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs `signoff run signoff/tdc.toml --only lock,design,bench,mutants`, the pytest tests in `tests/`, synthesis and the layout through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the placed-design and Vt checks.

| command | what it does |
|---|---|
| `make ci` | the CI steps above (about 20 minutes) |
| `make signoff` | synthesis, floorplan, placement, clock tree, routing and finish from a clean checkout, the whole sign-off run and the project's own checks (about an hour on 8 threads; `SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | scan shift simulation, four-state reset simulation, skew and insertion per clock and corner, utilization and placed-design check, macro spacing, Vt mix and the three rule counts |
| `make handoff` | GDS, LEF abstract, Liberty per corner and mode, final netlist, SPEF per corner, SDC by mode and corner, scan DEF and chain file, rule script and rule counts in `build/handoff/` |
| `make handoff-checks` | the checks of the hand-off views: reserved M7 tracks and the wrapper route across the abstract, outline and pins, Liberty arcs and the hand-off SDC against the block's timer, scan description against the netlist, netlist against GDS and SPEF |
| `make equivalence`, `make equivalence-placed` | the equivalence proofs of the synthesized and the placed netlist against the RTL |
| `make cell-breakdown` | where the cells go, by kind and by unit, in the synthesized and the routed netlist |
| `make floorplan-picture` | the floorplan picture of the routed block |
| `make model` | the Murphi protocol, pipeline and burst-limit models (outside CI, needs Debian's `rumur`) |

`build/` holds every generated file and is never committed.

Tools the project needs: `signoff` (the sign-off command), the synthesis, place-and-route, simulation and equivalence tools described with their versions in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the installed ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/models/` for the two SRAM models |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | pytest tests; `tests/cases/` holds the bad inputs that each check is seen to fail on |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, rule script (`flow/rules.tcl`), power grid, scan, placement, clock tree, routing, finish, the compliance script (`flow/compliance.tcl`), hand-off rules, cell breakdown and pictures |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job, cell models, views |
| `checks/` | the project's own checks, those of the hand-off views among them |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | runs table, run records, `signoff.csv`, report excerpts and the pictures |
