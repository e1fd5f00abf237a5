# BASANITE-TDC

BASANITE-TDC is the transmit descriptor cache engine of one port of a dual-port 400GbE server controller. It keeps a 16-descriptor cache for each of 96 transmit queues in eight SRAM banks, fetches descriptors from the host rings in burst reads through the DMA engine, hands one descriptor per cycle to the transmit scheduler and posts consumed heads back to the host. It is one flat block, `tdc`, on ASAP7 at 893 MHz (1.120 ns), a 4:1 strip of 467.64 x 116.91 um with the DMA engine on the north edge and the transmit scheduler on the south edge.

![Floorplan of the routed block: the ten SRAM macros, the standard-cell rows, dimmed routing, the clock trunks and the pins by interface](runs/floorplan.png)

The picture is drawn by `make floorplan-picture` from the routed block of the release run.

## Targets and results

Figures come from commit 6bbd79d: the release run "signoff release 6bbd79d" (`signoff run signoff/tdc.toml --release`, excerpt in `runs/signoff-release-6bbd79d.txt`), the whole run "make signoff 6bbd79d" from a clean checkout on the same commit (recorded in `runs/signoff.csv`), and the project's own checks and hand-off checks in that run ("own checks 6bbd79d", `runs/own-checks.txt`). Figures resting on the typical-only SRAM views (timing through the macros, power, drop) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, core 893 MHz and configuration 500 MHz, SS 0.63 V 100 C, 5% OCV, both modes | slack at least 0 | +61.3 ps at SS (func), +231.6 ps TT, +321.6 ps FF; shift +782.4 ps | signoff release 6bbd79d |
| hold, SS and FF, both modes | slack at least 0 | +3.9 ps at FF, +20.6 ps at SS, +13.1 ps at TT | signoff release 6bbd79d |
| port budgets, drivers and loads | the specification's | passed (sdc, clocks) | signoff release 6bbd79d |
| outline | 4:1, 50% starting utilization, at most 54,700 um2 | 467.64 x 116.91 um = 54,672 um2, 50.0% at the floorplan, 56.2% placed | signoff release 6bbd79d, own checks 6bbd79d |
| size | about 50,000 instances (an estimate), at most 100,000 synthesized cells | 94,348 synthesized cells, 113,641 placed instances (Specification, Size) | signoff release 6bbd79d |
| scan: 12 chains within 10% | 12, within 10% | 12 chains of 2,174 to 2,175 flops, shift simulation clean | own checks 6bbd79d |
| clock skew | at most 80 ps | core_clk 54.4 ps, cfg_clk 8.8 ps (SS, worst corner) | own checks 6bbd79d |
| clock insertion delay | at most 350 ps | core_clk 283.0 ps, cfg_clk 189.3 ps (SS) | own checks 6bbd79d |
| pin edges, layers, macro orientation | as planned | all 25 placed-design items pass | own checks 6bbd79d |
| unpadded pin-dense cells | 0 | 0 | own checks 6bbd79d |
| wire on reserved M7 tracks | 0 | 0, and all 1,827 reserved tracks free in the LEF abstract | own checks 6bbd79d |
| clock trunk wire below M6 beyond pin access | 0 | 0 | own checks 6bbd79d |
| SLVT share | at most 25% of instances | 2.6% | own checks 6bbd79d |
| static IR drop per rail | at most 2% | 0.64% VDD, 0.71% (4.94 mV) VSS, estimate | signoff release 6bbd79d |
| scheduler latency | at most 6 edges | 5 | signoff release 6bbd79d (bench) |
| completion latency | at most 4 edges | 2 | signoff release 6bbd79d (bench) |
| descriptors per 1,000 cycles | at least 1000 | 1000 | signoff release 6bbd79d (bench) |
| beats per 1,000 offered cycles | at least 1000 | 1000 | signoff release 6bbd79d (bench) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, at the release bars | signoff release 6bbd79d |

## Release 1.0

Release 1.0 is commit 6bbd79d. The release run on its routed block gave SIGNOFF PASS at the release bars, `make signoff` from a clean checkout of the same commit gave SIGNOFF PASS with every own check passing, and `make handoff handoff-checks` built and checked every hand-off view there. Later commits change only this README, `doc/` and `runs/`, and add `flow/drc_coverage.py`, which reads the drc runs' window files and which no build step uses.

Closed:

- Function: the twelve testbench runs pass in the sign-off bench and on the synthesized and routed netlists, and in the release run the mutant draw catches 29 of 30 mutants and all 20 in control logic, with one more proved equivalent (sign-off's mutants check).
- Layout: timing at every corner and mode, routing, LVS, DRC on the drawn windows, power grid and drop, and the three rule counts.
- Models: the protocol, pipeline and burst-limit models match the design as built and pass; every rule turned off gives its counterexample, and each counterexample is a testbench case (Specification, Protocol models).
- Hand-off: GDS, LEF abstract, Liberty at SS, TT and FF, routed netlist, SPEF per corner, SDC by mode, rule script and rule counts, each checked as the integration notes describe.

Open, each with its figure and cause:

- DRC coverage. The drc check reads a draw of 113 of the die's 564 windows of 10 um. Fourteen draws (the default and seeds 1 to 13) covered 403 windows with no violation, and the last five added 8, 5, 4, 2 and 3 windows, so the draws had nearly stopped adding windows. The 161 windows never checked lie mostly over the SRAM macros, among them most of the abutting bank pairs where the router warns (DRT-9957) of pins or obstructions close together (runs record "Closure and release 1.0").
- One mutant survives the draw: a stuck bit of the configuration response FIFO's read-pointer synchronizer only delays status responses by 2 to 6 `cfg_clk` cycles, with order and content unchanged, and the specification bounds order and content, not that latency. A stuck `stopped_q` of queue 75 was proved equivalent in the release run, but its proof ran out of time on the loaded machine of the `make signoff` run, which counted it as a survivor (19 of 20 in control logic there).
- The SRAM macros have typical-only timing views and no layout in the kit. Timing through them, power and drop are estimates, and the GDS holds the macros as empty cells that the chip fills.
- The hand-off constraints source the sign-off command's SDC helper for the port budgets, and the timing models cannot carry the reset pins' `set_max_delay` or the shift mode (Integration, Views).
- The models leave out the configuration crossing, resets, out-of-range queues, enable and disable around the burst limit, and the round-robin's fairness among many queues (Specification, Protocol models).
- The duplicates listing shows repeated port-list and instance blocks in `rtl/tdc.sv` and in the testbench, left as they are under the RTL freeze.

## RTL freeze

The RTL is frozen at commit f968f23 and has not changed since. A later RTL change needs a reason from a report, a review finding or a failing test, and a new whole run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs `signoff run signoff/tdc.toml --only lock,design,bench,mutants`, the pytest tests in `tests/`, synthesis and the layout through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the placed-design and Vt checks.

| command | what it does |
|---|---|
| `make ci` | the CI steps above (about 20 minutes) |
| `make signoff` | synthesis, floorplan, placement, clock tree, routing and finish from a clean checkout, the whole sign-off run and the project's own checks (about an hour on 8 threads; `SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | scan shift simulation, four-state reset simulation, skew and insertion per clock and corner, utilization and placed-design check, Vt mix and the three rule counts |
| `make handoff` | GDS, LEF abstract, Liberty per corner, final netlist, SPEF per corner, SDC by mode, rule script and rule counts in `build/handoff/` |
| `make handoff-checks` | the checks of the hand-off views: reserved M7 tracks, outline and pins, Liberty arcs against the block's timer, netlist against GDS and SPEF |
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
