# BASANITE-TDC

BASANITE-TDC is the transmit descriptor cache engine of one port of a dual-port 400GbE server controller. It keeps 16 descriptors for each transmit queue in eight SRAM banks, fetches them from the host rings in burst reads through the DMA engine, hands one descriptor per cycle to the transmit scheduler and posts consumed heads back to the host. It is one flat block on ASAP7 at 893 MHz (1.120 ns), a 4:1 strip with the DMA engine on its north edge and the transmit scheduler on its south edge. One RTL builds two levels, `tdc` at 96 queues and `tdc_q128` at 128 queues.

<img src="runs/floorplan-q128-e81ec58.png" width="640" alt="Routed tdc_q128: the ten SRAM macros, the standard-cell rows, dimmed routing, the clock trunks and the pins by interface">

The picture shows the routed `tdc_q128` of commit e81ec58, drawn by `make floorplan-picture LEVEL=tdc_q128 THREADS=8`. The mesh of clock trunks right of `u_ctx1` leaves the head writeback's per-queue clock gates, which the clock tree stage spreads over their registers.

## State

The tree is the RTL of release 2.0 (commit 2984c3c, runs record "Release 2.0") with two mends, laid out again at both levels: the configuration FIFOs' storage words are clocked only by their own writes, and no fetch grant is taken in the cycle after an access slot's select.

Both levels are signed off: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for `tdc` on commit e81ec58 and, with `LEVEL=tdc_q128`, for `tdc_q128` on commit 2e6b679, each with 28 checks passed and every own check passing (runs records "State gates at 128 queues and the whole runs of the mended RTL" and "Raised model arcs and the sign-off of tdc_q128"). The hand-off raises each timing model's setup and hold arcs that are easier than the block's own timer to the timer's requirement, and all eight hand-off checks pass at both levels. Figures that rest on the typical-only SRAM views (timing through the macros, power, drop) are estimates.

| target | limit | `tdc` | `tdc_q128` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | e81ec58 (`tdc`), 2e6b679 (`tdc_q128`) |
| setup at SS 0.63 V 100 C with 5% OCV, both clocks, both modes | slack at least 0 | +48.4 ps at SS (func), +246.1 TT, +332.6 FF; shift +760.8 | +32.9 ps at SS (func), +211.6 TT, +310.0 FF; shift +765.6 | e81ec58, 2e6b679 |
| hold at SS, TT and FF, both modes | slack at least 0 | +4.7 ps at FF, +33.2 SS, +14.3 TT | +4.7 ps at FF, +31.4 SS, +13.5 TT | e81ec58, 2e6b679 |
| outline | 4:1 at 50% starting utilization; at most 54,700 and 62,000 um2 | 467.64 x 116.91 um = 54,672 um2 | 497.88 x 124.47 um = 61,971 um2 | e81ec58, 2e6b679 |
| synthesized cells | at most 100,000 and 236,000 | 96,630 (111,403 placed instances) | 117,549 (135,893 placed instances) | e81ec58, 2e6b679 |
| standard-cell area | at most 17,867 um2 for `tdc`; none for `tdc_q128` | 18,532 um2, missed | 22,651 um2 | e81ec58, 2e6b679 |
| power at the workload, TT | at most 56.5 mW for `tdc`; none for `tdc_q128` | 39.7 mW | 41.1 mW | e81ec58, 2e6b679 |
| static drop, worse rail | at most 2% | 0.51% (3.60 mV, VSS) | 0.85% (5.92 mV, VSS) | e81ec58, 2e6b679 |
| clock skew, worst corner | at most 80 ps | 49.2 ps core_clk, 15.7 ps cfg_clk | 44.8 ps core_clk, 13.3 ps cfg_clk | own checks, e81ec58 |
| clock insertion at SS | at most 350 ps | 293.7 ps core_clk, 198.1 ps cfg_clk | 289.6 ps core_clk, 202.5 ps cfg_clk | own checks, e81ec58 |
| scan chains | 12, lengths within 10% | 12 of 2,174 to 2,175 flops, shift simulation clean | 12 of 2,633 to 2,634 flops, shift simulation clean | own checks, e81ec58 |
| SLVT share of instances | at most 25% | 2.5% | 2.9% | own checks, e81ec58 |
| unpadded pin-dense cells, wire on reserved M7 tracks, clock trunk wire below M6 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | own checks, e81ec58 |
| descriptors and beats per 1,000 cycles | at least 1000 | 1000, 1000 | 1000, 1000 | e81ec58, 2e6b679 (bench) |
| scheduler and completion latency | at most 6 and 4 edges | 5, 2 | 5, 2 | e81ec58, 2e6b679 (bench) |
| mutants caught, all and in control logic | at least 85% and the configuration's count | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | e81ec58, 2e6b679 |
| line and branch coverage | the configuration's | 99.1% lines, 98.2% branches | 99.1% lines, 98.2% branches | e81ec58, 2e6b679 |
| hand-off checks | all eight pass | 8 of 8 | 8 of 8 | hand-off checks on 2e2114a, layouts of e81ec58 |

## Closed and open

Closed for both levels: SIGNOFF PASS with every own check passing, the hand-off views with all eight of their checks, the twelve testbench runs, timing at every corner and mode, routing, LVS, power grid and drop, equivalence, crossings, macro spacing, scan, the clock tree, the rule counts and the placement checks. The Interface document states the limits and outcomes of the coalescing threshold, pointers after a ring size change, the response header's zero bits, out-of-range writes, saturating counters, unlisted bits, the writeback age, `cpl_error` on a discarding tag, packets across a core reset, counters across a configuration reset and the scheduler latency.

Open for both levels:

- Timing models: the model writer times a path through a full adder from its carry output to its sum output differently from the block's timer (`tests/cases/liberty_full_adder`). The hand-off raises each setup and hold arc that is easier than the timer by more than 1 ps to the timer's value at zero slews, the whole table by the same amount: `cfg_in_valid` hold at `tdc` (up to 5.38 ps) and `rdreq_ready` setup at `tdc_q128` (up to 9.19 ps). At other slews the raised tables were not compared with the timer, and for these arcs the Liberty arc check compares two readings of the same timer (Integration, Timing models).
- Mutant 12 survives at both levels (a read-pointer synchronizer bit of the response FIFO, latency only). At `tdc_q128` mutant 0 (ring-index bit 15) survives in the sign-off's draw and is covered by `make check-ring` outside it, and mutant 91 (a queue's stop flag) is the one control mutant not caught there (19 of 20). At `tdc` the whole run set mutant 91 aside (20 of 20), but CI's mutants check counted it as a control survivor on commits 39c8741 and 467c87a (runs record "Testbench and CI run times").
- Bench time: the twelve runs take 37.5 s at `tdc` and 31.1 s at `tdc_q128` on an idle machine, under the 40 s that sign-off notes, but 47.0 s and 40.0 s in the whole runs beside other jobs (Specification, Testbench).
- DRC: only the default draw of each whole run (113 of 564 windows at `tdc`, 130 of 650 at `tdc_q128`), both passed; the macros' contents are empty cells in the GDS.
- The SRAM macros have typical-only timing views and no layout in the kit, so timing through them, power and drop are estimates. The timing models cannot carry the reset pins' `set_max_delay` (Integration, Timing models). The protocol models leave out the configuration crossing, resets, out-of-range queues, enable and disable around the burst limit, and the round-robin's fairness among many queues, which the testbench's `fill` checks (Specification, Protocol models).

Open for `tdc`: the standard-cell area, 18,532 um2 against the target of 17,867 um2 (four layouts tried, runs record "Area and power recovery and release 1.2").

The runs records are listed in `runs/README.rst`; "FIFO words across a reset and fairness at the access slot", "State gates at 128 queues and the whole runs of the mended RTL", "Raised model arcs and the sign-off of tdc_q128", "Testbench and CI run times" and "Protocol model runs" cover the work since release 2.0, and "Release 2.0" and "Releases 1.0 to 1.2 and the derivative's first pass" the history before it.

## Commands

Every target builds `tdc` by default and `tdc_q128` with `LEVEL=tdc_q128`, in `build/` and `build/tdc_q128/`. The layouts were made at `THREADS=8` and repeat exactly at that count, and any other count rebuilds them.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: pytest, then for both levels the sign-off checks `lock,design,bench,coverage,mutants`, synthesis and layout through placement, the placed netlist's equivalence, `signoff run --early`, the placed-design and Vt checks and the ring of 65536 |
| `make signoff THREADS=8` | synthesis, layout to GDS, the whole sign-off run and the own checks (for `tdc` layout 24 minutes and a sign-off run of 145 minutes at `SIGNOFF_JOBS=4` beside the run of `tdc_q128`, for `tdc_q128` layout 70 minutes and a sign-off run of 159 minutes at `SIGNOFF_JOBS=4` beside CI and the hand-off runs; `SIGNOFF_FLAGS=--record` or `--release`) |
| `make own-checks` | scan shift, reset, the ring of 65536, clock tree, floorplan, macro spacing, Vt mix and rule counts |
| `make handoff handoff-checks` | the hand-off views in `build/handoff/` (or `build/tdc_q128/handoff/`), with the models' arcs that are easier than the block's timer raised to it, and their eight checks (Integration, Views) |
| `make handoff-names` | both levels' views in one library: no shared cell, via, site or library name |
| `make equivalence`, `make equivalence-placed` | the equivalence proofs of the synthesized and placed netlists against the RTL |
| `make cell-breakdown`, `make floorplan-picture` | cells and area by kind and unit; the picture of the routed block |
| `make model` | the Murphi models (outside CI, needs Debian's `rumur`) |

`.ci/run` on a clean clone of commit 467c87a with an empty `HOME` at `THREADS=6` passed in 45 minutes with no other job on the machine, and on 39c8741 in 48 minutes beside the whole sign-off run of `tdc_q128`, so CI does not keep its aim of 20 minutes: on 467c87a the coverage check took 4 to 5 minutes a level, and the mutants check 16 minutes at `tdc` and 18 at `tdc_q128` (runs record "Testbench and CI run times"). CI runs no gate-level simulation.

The project needs `signoff` (the sign-off command), the synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the installed ASAP7 kit under `$FLOW_HOME/platforms/asap7`. The documents are in `doc/` (specification, interface, integration notes, design review), the runs records in `runs/`.
