# BASANITE-TDC

BASANITE-TDC is the transmit descriptor cache engine of one port of a dual-port 400GbE server controller. It keeps a 16-descriptor cache for each of 96 transmit queues in eight SRAM banks, fetches descriptors from the host rings in burst reads through the DMA engine, hands one descriptor per cycle to the transmit scheduler and posts consumed heads back to the host. It is one flat block, `tdc`, on ASAP7 at 893 MHz (1.120 ns), a 4:1 strip with the DMA engine on the north edge and the transmit scheduler on the south edge.

![Routed block, M6 (blue) and M7 (pink) routes](runs/layout.png)

## Targets and results

Figures come from commit f968f23: the whole sign-off run "signoff f968f23" (recorded in `runs/signoff.csv`, excerpt in `runs/signoff-f968f23.txt`) and the project's own checks on the same layout ("own checks f968f23", `runs/own-checks.txt`). Figures resting on the typical-only SRAM views (timing through the macros, power, drop) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, core 893 MHz and configuration 500 MHz, SS 0.63 V 100 C, 5% OCV, both modes | slack at least 0 | +61.3 ps at SS (func), +231.6 ps TT, +321.6 ps FF; shift +782.4 ps | signoff f968f23 |
| hold, SS and FF, both modes | slack at least 0 | +3.9 ps at FF, +20.6 ps at SS, +13.1 ps at TT | signoff f968f23 |
| port budgets, drivers and loads | the specification's | passed (sdc, clocks) | signoff f968f23 |
| scan: 12 chains within 10% | 12, within 10% | 12 chains of 2,174 to 2,175 flops, shift simulation clean | own checks f968f23 |
| clock skew | at most 80 ps | core_clk 54.4 ps, cfg_clk 8.8 ps (SS, worst corner) | own checks f968f23 |
| clock insertion delay | at most 350 ps | core_clk 283.0 ps, cfg_clk 189.3 ps (SS) | own checks f968f23 |
| outline | 4:1, 50% starting utilization | 467.64 x 116.91 um, 50.0% at the floorplan, 56.2% placed | own checks f968f23 |
| pin edges, layers, macro orientation | as planned | all 25 placed-design items pass | own checks f968f23 |
| unpadded pin-dense cells | 0 | 0 | own checks f968f23 |
| wire on reserved M7 tracks | 0 | 0 | own checks f968f23 |
| clock trunk wire below M6 beyond pin access | 0 | 0 | own checks f968f23 |
| SLVT share | at most 25% of instances | 2.6% | own checks f968f23 |
| static IR drop per rail | at most 2% | 0.71% (4.94 mV), estimate | signoff f968f23 |
| scheduler latency | at most 6 edges | 5 | signoff f968f23 (bench) |
| completion latency | at most 4 edges | 2 | signoff f968f23 (bench) |
| descriptors per 1,000 cycles | at least 1000 | 1000 | signoff f968f23 (bench) |
| beats per 1,000 offered cycles | at least 1000 | 1000 | signoff f968f23 (bench) |
| placed instances | about 50,000 | 113,641 placed (94,348 synthesized), not met | signoff f968f23 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | signoff f968f23 |

## Status

The whole sign-off run on commit f968f23 gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), and every one of the project's own checks passed on the same layout. One target of the requirements that `signoff` does not hold, the placed instance count, is missed and stays open in `signoff/pending`, so the block is not yet handed off as meeting every target.

Open:

- Size. The block places about 113,000 instances against about 50,000 planned, with `NUM_QUEUES` at 96, the smallest count accepted. Every ASAP7 scan flop has only a QN output, so keeping each register's polarity (which register-by-register equivalence needs) costs an inverter a flop, and the per-queue state and its update logic cost about 450 cells a queue. See the runs record "First synthesis and the queue count" and `signoff/pending`.
- The mutant draw passed its bars (sign-off's mutants check), but six mutants survived and have no better test yet: a stuck bit of a response FIFO read pointer synchronizer, a stuck tail bit of queue 41, and four in the head writeback coalescer's per-queue idle and clear logic (`read_moved`, `clear_hit`). They are listed in the excerpt of the run.
- The protocol models leave out the configuration crossing, resets, out-of-range queues and the shared burst limit with its two-cycle sit-out (see the specification, Protocol models). The pipeline model counts a beat at three edges while the design counts it at two.


## RTL freeze

The RTL is frozen at commit f968f23, the commit of the whole sign-off run above. A later RTL change needs a reason from a report, a review finding or a failing test, and a new whole run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs `signoff run signoff/tdc.toml --only lock,design,bench,mutants`, the pytest tests in `tests/`, synthesis and the layout through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the placed-design and Vt checks.

| command | what it does |
|---|---|
| `make ci` | the CI steps above (about 20 minutes) |
| `make signoff` | synthesis, floorplan, placement, clock tree, routing and finish from a clean checkout, the whole sign-off run and the project's own checks |
| `make own-checks` | scan shift simulation, four-state reset simulation, skew and insertion per clock and corner, utilization and placed-design check, Vt mix and the three rule counts |
| `make handoff` | GDS, LEF abstract, Liberty per corner, final netlist, SPEF per corner and SDC in `build/handoff/` |
| `make model` | the Murphi protocol and pipeline models (outside CI, needs Debian's `rumur`) |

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
| `flow/` | floorplan, pins, rule script (`flow/rules.tcl`), power grid, scan, placement, clock tree, routing, finish and the compliance script (`flow/compliance.tcl`) |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job, views |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | runs table, run records, `signoff.csv`, report excerpts and the layout picture |
