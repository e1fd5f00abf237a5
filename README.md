# BASANITE-TDC

BASANITE-TDC is the transmit descriptor cache engine of one port of a dual-port 400GbE server controller. It keeps 16 descriptors for each transmit queue in eight SRAM banks, fetches them from the host rings in burst reads through the DMA engine, hands one descriptor per cycle to the transmit scheduler and posts consumed heads back to the host. It is one flat block on ASAP7 at 893 MHz (1.120 ns), a 4:1 strip with the DMA engine on its north edge and the transmit scheduler on its south edge. One RTL builds two levels, `tdc` at 96 queues and `tdc_q128` at 128 queues, and release 2.0 delivers both with their hand-off views.

<img src="runs/floorplan-q128.png" width="640" alt="Routed tdc_q128: the ten SRAM macros, the standard-cell rows, dimmed routing, the clock trunks and the pins by interface">

The picture shows the routed `tdc_q128`, drawn by `make floorplan-picture LEVEL=tdc_q128 THREADS=8` from the routed DEF of commit 88025a0, which release 2.0 rebuilt byte for byte.

## Release 2.0

Release 2.0 is commit 2984c3c. From a clean checkout of it, with `build/` a link to an empty folder, `make signoff SIGNOFF_FLAGS=--release` and `make signoff LEVEL=tdc_q128 SIGNOFF_FLAGS=--release` (both `THREADS=8`) each gave SIGNOFF PASS at the release bars with the recorded figures within tolerance and every own check passing, and `make handoff handoff-checks` at each level and `make handoff-names` in the same folder passed. In the table, "release" names those runs, "own checks" the project's checks that each ran after its sign-off run, and "hand-off checks" the checks of the views (runs record "Release 2.0", excerpts in `runs/`). The first sign-off run of `tdc_q128` in that folder stopped when the machine's disk filled, and `make signoff` was run again there, rebuilding nothing. `tdc` keeps the routed block of release 1.2 byte for byte. Every figure below comes from these runs on commit 2984c3c. Figures that rest on the typical-only SRAM views (timing through the macros, power, drop) are estimates.

| target | limit | `tdc` | `tdc_q128` | run |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C with 5% OCV, both clocks, both modes | slack at least 0 | +43.5 ps at SS (func), +220.7 TT, +312.6 FF; shift +739.6 | +78.5 ps at SS (func), +241.3 TT, +309.6 FF; shift +772.9 | release |
| hold at SS, TT and FF, both modes | slack at least 0 | +5.2 ps at FF, +30.5 SS, +13.7 TT | +5.4 ps at FF, +30.9 SS, +13.2 TT | release |
| outline | 4:1 at 50% starting utilization; at most 54,700 and 62,000 um2 | 467.64 x 116.91 um = 54,672 um2 | 497.88 x 124.47 um = 61,971 um2 | release |
| synthesized cells | at most 100,000 and 236,000 | 96,539 (112,199 placed instances) | 118,022 (135,175 placed instances) | release |
| standard-cell area | at most 17,867 um2 for `tdc`; none for `tdc_q128` | 18,631 um2, missed | 22,677 um2 | release |
| power at the workload, TT | at most 56.5 mW for `tdc`; none for `tdc_q128` | 39.80 mW | 42.02 mW | release |
| static drop, worse rail | at most 2% | 0.59% (4.12 mV) | 0.61% (4.29 mV) | release |
| clock skew, worst corner | at most 80 ps | 49.6 ps core_clk, 10.9 ps cfg_clk | 46.8 ps core_clk, 12.9 ps cfg_clk | own checks |
| clock insertion at SS | at most 350 ps | 273.8 ps core_clk, 216.3 ps cfg_clk | 289.4 ps core_clk, 197.5 ps cfg_clk | own checks |
| scan chains | 12, lengths within 10% | 12 of 2,174 to 2,175 flops, shift simulation clean | 12 of 2,633 to 2,634 flops, shift simulation clean | own checks |
| SLVT share of instances | at most 25% | 2.6% | 2.7% | own checks |
| unpadded pin-dense cells, wire on reserved M7 tracks, clock trunk wire below M6 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | own checks |
| descriptors and beats per 1,000 cycles | at least 1000 | 1000, 1000 | 1000, 1000 | release (bench) |
| scheduler and completion latency | at most 6 and 4 edges | 5, 2 | 5, 2 | release (bench) |
| mutants caught, all and in control logic | at least 85% and the configuration's count | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | release |
| line and branch coverage | the configuration's | 99.1% lines, 98.2% branches | 99.1% lines, 98.2% branches | release |
| hand-off checks | all eight pass | 8 of 8 pass | 8 of 8 pass | hand-off checks |
| sign-off verdict at the release bars | SIGNOFF PASS | SIGNOFF PASS, 29 passed, record 19 of 19 within tolerance | SIGNOFF PASS, 29 passed, record 19 of 19 within tolerance | release |

## Closed and open

Closed for both levels: function (the twelve testbench runs on RTL, synthesized and routed netlists), timing at every corner and mode, routing, LVS, DRC on the drawn windows, power grid and drop, the rule counts, macro spacing, scan, and every hand-off view with its checks. The two levels share no cell, via, site or library name outside the kit and the SRAMs (`make handoff-names`), since `tdc_q128`'s GDS gives its own via cells the prefix `tdc_q128_`.

Open for `tdc`:

- Standard-cell area 18,631 um2 against the target of 17,867 um2. Four layouts were tried (runs record "Area and power recovery and release 1.2"). Flops and synthesized logic are 89% of the area, and the target needs 764 um2 more than the layout's repair and buffers leave.
- Mutant 12, a stuck bit of the response FIFO's read-pointer synchronizer, survives. It delays block-register and head writeback reads that follow another response by 1 to 4 `cfg_clk` cycles and stays under the status bound. Mutant 91 (`stopped_q` of queue 75 held at 0) was set aside by sign-off's rule for control mutants, without proof, and redrawn, so the control figure of 20 of 20 does not include it. Its equivalence at the ports rests on the reasoning of release 1.1 alone.
- DRC: 102 draws covered all 564 windows of the die. The macros' contents are not checked (empty cells), and the second stopping rule (ten draws in a row adding none) was not reached.

Open for `tdc_q128`:

- Mutant 0, bit 11 of the queue state's `sched_mask` merge (ring-index bit 15), survives in sign-off's draw. Only the ring of 65536 reaches that bit, and at 128 queues it runs outside the twelve runs (`+skip_ring_65536`) to keep them under 40 s. `make check-ring` runs it at each level, and its test case shows that run failing on an RTL that loses the bit. Mutant 12 survives and mutant 91 is set aside as for `tdc`.
- DRC: the default draw and eight chosen seeds passed and cover 430 of the die's 650 windows, but only 4 of the 18 windows over the two back-to-back bank gaps. The 220 windows never drawn lie mostly over and beside the banks (runs record "Release 2.0", `runs/drc-windows-2.0-q128.json`), and the macros' contents are not checked.

Open for both: the SRAM macros have typical-only timing views and no layout in the kit, so timing through them, power and drop are estimates and the GDS holds them as empty cells. The timing models cannot carry the reset pins' `set_max_delay` (Integration, Timing models). The protocol models leave out the configuration crossing, resets, out-of-range queues, enable and disable around the burst limit, and the round-robin's fairness among many queues (Specification, Protocol models).

The history of releases 1.0 to 1.2 and the derivative's first pass is in the runs records "Releases 1.0 to 1.2 and the derivative's first pass", "Closure and release 1.0", "Bank spacing, hand-off corrections and release 1.1", "Area and power recovery and release 1.2", "The 128-queue derivative, first full pass" and "The 128-queue derivative, bench time and ECO on the routed block" (`runs/README.rst`).

## Commands

Every target builds `tdc` by default and `tdc_q128` with `LEVEL=tdc_q128`, in `build/` and `build/tdc_q128/`. The layouts were made at `THREADS=8` and repeat exactly at that count, and any other count rebuilds them.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: pytest, then for both levels the sign-off checks `lock,design,bench,mutants`, synthesis and layout through placement, the placed netlist's equivalence, `signoff run --early`, the placed-design and Vt checks and the ring of 65536 |
| `make signoff THREADS=8` | synthesis, layout to GDS, the whole sign-off run and the own checks (69 minutes at `SIGNOFF_JOBS=4` beside the other level for `tdc`, about 2 hours: layout 23 minutes, sign-off run 100 minutes at `-j 3` for `tdc_q128`; `SIGNOFF_FLAGS=--record` or `--release`) |
| `make own-checks` | scan shift, reset, the ring of 65536, clock tree, floorplan, macro spacing, Vt mix and rule counts |
| `make handoff handoff-checks` | the hand-off views in `build/handoff/` (or `build/tdc_q128/handoff/`) and their eight checks (Integration, Views) |
| `make handoff-names` | both levels' views in one library: no shared cell, via, site or library name |
| `make equivalence`, `make equivalence-placed` | the equivalence proofs of the synthesized and placed netlists against the RTL |
| `make cell-breakdown`, `make floorplan-picture` | cells and area by kind and unit; the picture of the routed block |
| `make model` | the Murphi models (outside CI, needs Debian's `rumur`) |

`.ci/run` on a clean clone of commit 2984c3c with an empty `HOME` at `THREADS=6` passed in 25 minutes.

The project needs `signoff` (the sign-off command), the synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the installed ASAP7 kit under `$FLOW_HOME/platforms/asap7`. The documents are in `doc/` (specification, interface, integration notes, design review), the runs records in `runs/`.
