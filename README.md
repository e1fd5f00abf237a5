# BASANITE-TDC

BASANITE-TDC is the transmit descriptor cache engine of one port of a dual-port 400GbE server controller. It keeps a 16-descriptor cache for each of 96 transmit queues in eight SRAM banks, fetches descriptors from the host rings in burst reads through the DMA engine, hands one descriptor per cycle to the transmit scheduler and posts consumed heads back to the host. It is one flat block, `tdc`, on ASAP7 at 893 MHz (1.120 ns), a 4:1 strip of 467.64 x 116.91 um with the DMA engine on the north edge and the transmit scheduler on the south edge.

![Floorplan of the routed block: the ten SRAM macros, the standard-cell rows, dimmed routing, the clock trunks and the pins by interface](runs/floorplan.png)

The picture is drawn by `make floorplan-picture` from the routed block of release 1.2.

## Targets and results

Figures come from release 1.2: the whole run "record 1.2", `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on commit 6b59a0a (SIGNOFF PASS, 28 passed, excerpt `runs/signoff-1.2-record.txt`, figures in `runs/signoff.csv`), and the run "make signoff 1.2", `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of commit 27c2554 with `build/` a link to an empty folder, with its own checks and hand-off checks (`runs/signoff-release-1.2.txt`, `runs/own-checks.txt`, `runs/handoff-checks.txt`). Commit 27c2554 adds only the recorded figures to 6b59a0a. Figures resting on the typical-only SRAM views (timing through the macros, power, drop) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, core 893 MHz and configuration 500 MHz, SS 0.63 V 100 C, 5% OCV, both modes | slack at least 0 | +43.5 ps at SS (func), +220.7 ps TT, +312.6 ps FF; shift +739.6 ps | record 1.2 |
| hold, SS and FF, both modes | slack at least 0 | +5.2 ps at FF, +30.5 ps at SS, +13.7 ps at TT | record 1.2 |
| power at the workload | at most 56.5 mW (10% below 1.1) | 39.80 mW, estimate | record 1.2 |
| standard-cell area | at most 17,867 um2 (5% below 1.1) | 18,631 um2, missed (Release 1.2, Open) | record 1.2 |
| port budgets, drivers and loads | the specification's | passed (sdc, clocks) | record 1.2 |
| outline | 4:1, 50% starting utilization, at most 54,700 um2 | 467.64 x 116.91 um = 54,672 um2, 50.4% at the floorplan | record 1.2 |
| size | about 50,000 instances (an estimate), at most 100,000 synthesized cells | 96,539 synthesized cells, 112,199 placed instances (Specification, Size) | record 1.2 |
| scan: 12 chains within 10% | 12, within 10% | 12 chains of 2,174 to 2,175 flops, shift simulation clean | record 1.2 (own checks) |
| clock skew | at most 80 ps | core_clk 49.6 ps, cfg_clk 10.9 ps (worst corner) | record 1.2 (own checks) |
| clock insertion delay | at most 350 ps | core_clk 273.8 ps, cfg_clk 216.3 ps (SS) | record 1.2 (own checks) |
| macros apart by each layer's spacing | as planned | the back-to-back banks 0.074 um apart | record 1.2 (own checks) |
| unpadded pin-dense cells, wire on reserved M7 tracks, clock trunk wire below M6 | 0, 0, 0 | 0, 0, 0 | record 1.2 (own checks) |
| SLVT share | at most 25% of instances | 2.6% | record 1.2 (own checks) |
| static IR drop per rail | at most 2% | 0.59% (4.12 mV), worse rail, estimate | record 1.2 |
| scheduler latency | at most 6 edges | 5 | record 1.2 (bench) |
| completion latency | at most 4 edges | 2 | record 1.2 (bench) |
| descriptors per 1,000 cycles | at least 1000 | 1000 | record 1.2 (bench) |
| beats per 1,000 offered cycles | at least 1000 | 1000 | record 1.2 (bench) |
| status response | single read 12, reads ahead 24 `cfg_clk` cycles (Interface) | within both in every run | record 1.2 (bench) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed); at the release bars: SIGNOFF PASS (29 passed) | record 1.2, make signoff 1.2 |

## Release 1.2

Release 1.2 is commit 27c2554, which adds only the recorded figures to 6b59a0a. `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with `build/` a link to an empty folder, gave SIGNOFF PASS at the release bars (29 passed) with every figure equal to the recorded ones and every own check passing, and `make handoff handoff-checks` in the same folder built every view and passed all eight hand-off checks. Later commits change only this README, `doc/`, `runs/`, and the drc coverage report (`flow/drc_coverage.py`) with its test, which no build step runs. Release 1.1 stays buildable from commit e00b859.

What changed from 1.1 (runs records "Power and area of release 1.1 by cause" and "Area and power recovery and release 1.2"):

- Each SRAM clock is gated by its access (RTL change). The macros' views charge every clock edge, which took 24.0 of the 35.8 mW measured in 1.1, while a bank is accessed in about 4% of the workload's cycles.
- `scan_en` is timed in shift mode against the 100 MHz clocks with the scan ports' budget, instead of being held at 1, and the shift-mode models carry its arcs.
- The layout times both sign-off modes. Up to 1.1 it timed the functional constraints with `scan_en` free, which chased a false -1,150 ps miss into the `cfg_clk` SE pins. Global placement keeps none of its own buffers, the chains keep each clock gate's flops together within a column, clock gates move to the middle of their loads before the tree, and the trunk re-route loop has up to eight rounds.
- The die stays at the outline frozen at RTL freeze instead of being sized from each netlist.
- The LEF abstract is closed on every layer but the signal pins, the supply straps and the reserved M7 channels, shown by a closure check on every layer and a wrapper route with all nine layers. The shift-mode models are compared with the block's timer. The views script and the timed-block check read the parasitics before the constraints.
- The hand-off SDC writer and its check share one Liberty list. The scan description check keeps its own DEF and LEF readers, and says why at the code.

Before and after (sign-off runs of 1.1 and 1.2; power at TT over the workload, estimate):

| figure | 1.1 | 1.2 |
|---|---|---|
| power at the workload | 62.82 mW | 39.80 mW |
| of which the fixed addition for the macros (specification's limits) | 27.00 mW | 27.00 mW |
| macros, measured | 25.38 mW | 2.53 mW |
| clock network | 5.35 mW | 5.26 mW |
| registers | 3.18 mW | 3.08 mW |
| clock gates | 0.91 mW | 0.98 mW |
| combinational and ports | 1.00 mW | 0.95 mW |
| standard-cell area | 18,808 um2 | 18,631 um2 |
| flops | 9,639 um2 | 9,539 um2 |
| synthesized logic and polarity inverters | 6,843 um2 | 7,050 um2 |
| clock gates | 415 um2 | 467 um2 |
| repair, slew and port buffers | 1,059 um2 | 919 um2 |
| hold buffers | 575 um2 (7,323) | 392 um2 (4,710) |
| clock tree | 277 um2 | 264 um2 |
| synthesized cells | 94,348 | 96,539 |
| placed instances | 114,680 | 112,199 |
| setup slack SS / TT / FF | +80.9 / +243.5 / +329.3 ps | +43.5 / +220.7 / +312.6 ps (37.4, 22.8 and 16.7 ps given up) |
| hold slack, worst (FF) | +3.9 ps | +5.2 ps |
| drop, worse rail | 0.71% | 0.59% |

Closed:

- Function: the twelve testbench runs pass in the sign-off bench and on the synthesized and routed netlists. The mutant draw catches 29 of 30 mutants and 19 of 20 in control logic.
- Layout: timing at every corner and mode, `scan_en` included, routing, LVS, DRC on the drawn windows, power grid and drop, the three rule counts and the macro spacing.
- Power: 39.80 mW against at most 56.5 mW.
- Hand-off: GDS, LEF abstract closed on every layer, Liberty at SS, TT and FF in both modes with the shift models compared, routed netlist, SPEF per corner, SDC by mode and corner, scan DEF and chain file, rule script and rule counts, each checked as the integration notes describe (`runs/handoff-checks.txt`).

Open, each with its figure and cause:

- Standard-cell area 18,631 um2 against the target of 17,867 um2 (0.9% below 1.1, where 5% was asked). Four layouts were tried (runs record "Area and power recovery and release 1.2"); the best gave 18,556 um2 on the die that the netlist would have sized, and the release keeps the frozen outline. Flops (9,539 um2) and synthesized logic with its polarity inverters (7,050 um2) are 89% of the area, and the layout now adds 1,575 um2. The target needs 764 um2 more, 83% of all repair, slew and port buffers, and the register count is set by the per-queue state of the register map. Gating the SRAM clocks also cost 219 um2 of synthesized logic, since the same script mapped the changed RTL differently. A higher synthesis effort gave 80 um2 less logic and was not taken into a layout for lack of time.
- DRC coverage. On the layout of 1.2 (rebuilt with `make finish THREADS=8` on commit 36f7b46, whose build files are those of 27c2554), 64 draws, each `signoff run --only drc --seed N` with its own `--out`, all passed: the default draw of the release runs, seeds 1 to 47, and 16 seeds chosen by the windows that they draw, known from draws stopped once their window files were written. They drew all 20 windows over the two back-to-back bank gaps, the first stopping rule, and 495 of the die's 564 windows of 10 um (runs record "Area and power recovery and release 1.2", section "DRC draws on the block of 1.2"; `runs/drc-windows-1.2.json`). The 69 windows never drawn are unchecked: 39 over or beside the SRAM macros, which the GDS holds as empty cells, 27 along the die's edges and 3 in the channels between macros; drawing them all would take 39 more chosen draws of about 19 minutes at 5 cores. The coverage report first missed windows over the banks; the window counts of the 1.0 and 1.1 series were made before its correction and may be low.
- Mutant survivor 12, a stuck bit of the response FIFO's read-pointer synchronizer, delays block-register and head writeback reads that follow another response by 1 to 4 `cfg_clk` cycles and stays under the status bound. Survivor 91 (`stopped_q` of queue 75 held at 0 in its count logic) is equivalent at the ports by the reasoning of release 1.1, and its proof ran out of time again, so it counts as a survivor (19 of 20 in control logic).
- The SRAM macros have typical-only timing views and no layout in the kit. Timing through them, power and drop are estimates, and the GDS holds the macros as empty cells that the chip fills.
- The timing models cannot carry the reset pins' `set_max_delay` (Integration, Timing models).
- The integration notes' pin, netlist, clock and model figures and some of the specification's figures name earlier runs, as each says (the pins and the floorplan are those of 1.1).
- The models leave out the configuration crossing, resets, out-of-range queues, enable and disable around the burst limit, and the round-robin's fairness among many queues (Specification, Protocol models). They were not run again for 1.2, whose RTL change touches only the SRAM clocks.
- The duplicates listing shows repeated port-list and instance blocks in `rtl/tdc.sv` and in the testbench, and the reserved-track arithmetic of the views script and of the checks, which the checks keep on purpose.

## RTL changes

The RTL was frozen at commit f968f23. Release 1.2 changes it once, at commit 4a83537, to gate the SRAM clocks, for the reason given by the runs record "Power and area of release 1.1 by cause", with the testbench passing on RTL and netlists and the whole run of release 1.2. A later RTL change again needs a reason from a report, a review finding or a failing test, and a new whole run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs `signoff run signoff/tdc.toml --only lock,design,bench,mutants`, the pytest tests in `tests/`, synthesis and the layout through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the placed-design and Vt checks.

| command | what it does |
|---|---|
| `make ci` | the CI steps above (about 20 minutes) |
| `make signoff THREADS=8` | synthesis, floorplan, placement, clock tree, routing and finish from a clean checkout, the whole sign-off run and the project's own checks (about 80 minutes; `SIGNOFF_FLAGS=--record` records the figures). The layout repeats exactly at a fixed thread count and the released layouts were made at 8, so other make targets that touch the layout need `THREADS=8` or `LAYOUT_THREADS=8`, or they rebuild it |
| `make own-checks` | scan shift simulation, four-state reset simulation, skew and insertion per clock and corner, utilization and placed-design check, macro spacing, Vt mix and the three rule counts |
| `make handoff` | GDS, LEF abstract, Liberty per corner and mode, final netlist, SPEF per corner, SDC by mode and corner, scan DEF and chain file, rule script and rule counts in `build/handoff/` |
| `make handoff-checks` | the checks of the hand-off views: reserved M7 tracks and the wrapper route across the abstract, outline and pins, Liberty arcs and the hand-off SDC against the block's timer, scan description against the netlist, netlist against GDS and SPEF |
| `make equivalence`, `make equivalence-placed` | the equivalence proofs of the synthesized and the placed netlist against the RTL |
| `make cell-breakdown` | where the cells and their area go, by kind and by unit, in the synthesized and the routed netlist |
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
