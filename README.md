# BASANITE-TDC

BASANITE-TDC is the transmit descriptor cache engine of one port of a dual-port 400GbE server controller. It keeps 16 descriptors for each transmit queue in eight SRAM banks, fetches them from the host rings in burst reads through the DMA engine, hands one descriptor per cycle to the transmit scheduler and posts consumed heads back to the host. It is one flat block on ASAP7 at 893 MHz (1.120 ns), a 4:1 strip with the DMA engine on its north edge and the transmit scheduler on its south edge. One RTL builds two levels, `tdc` at 96 queues and `tdc_q128` at 128 queues.

<img src="runs/floorplan-q128-7a3332c.png" width="640" alt="Routed tdc_q128: the ten SRAM macros, the standard-cell rows, dimmed routing, the clock trunks and the pins by interface">

The picture shows the routed `tdc_q128` of commit 7a3332c, drawn by `make floorplan-picture LEVEL=tdc_q128 THREADS=8`. The dense star of clock trunks right of `u_ctx1` leaves the head writeback's per-queue clock gates (Open below).

## State

Release 2.0 is commit 2984c3c (runs record "Release 2.0"). Since then two faults of the RTL were mended in commit 7a3332c: a reset while status responses stream out could send one read's value under another read's header, because the configuration FIFOs' storage words were clocked in reset, and a doorbell or access-slot read of a queue at its turn made the fetch round-robin pass that queue for a whole round. The testbench has a case for each (`status_reset` and `fill`), seen to fail on the RTL with either fault put back and to pass on the mended RTL at both levels. Both levels were laid out again from commit 7a3332c, and the Interface document now states eleven limits and outcomes that it left open.

Neither level is signed off on its new layout. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ran at both levels on commit 0231b88. At `tdc` 27 checks passed and gatesim failed on a testbench fault: the new response scoreboard checked the words that the netlist's flops show at power-up, before the reset reaches them. Commit 556e67d fixes the testbench, and its twelve runs pass on the RTL from the same power-up states, but the gate-level runs were not repeated. The run of `tdc_q128` was stopped after 19 of its checks had passed, when its gate-level runs had failed the same way and no time was left for its clock check, drc, mutants and the rest to finish. In the table, "0231b88" names those runs and the own checks and hand-off checks in the same build. Figures that rest on the typical-only SRAM views (timing through the macros, power, drop) are estimates.

| target | limit | `tdc` | `tdc_q128` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 27 passed, gatesim failed (testbench fault, fixed in 556e67d, not rerun) | not finished: 19 checks passed, run stopped (gatesim failing as at `tdc`) | 0231b88 |
| setup at SS 0.63 V 100 C with 5% OCV, both clocks, both modes | slack at least 0 | +48.4 ps at SS (func), +246.1 TT, +332.6 FF; shift +760.8 | +11.5 ps at SS (func), +215.4 TT, +309.6 FF; shift +775.8 | 0231b88 |
| hold at SS, TT and FF, both modes | slack at least 0 | +4.7 ps at FF, +33.2 SS, +14.3 TT | +4.8 ps at FF, +29.2 SS, +13.2 TT | 0231b88 |
| outline | 4:1 at 50% starting utilization; at most 54,700 and 62,000 um2 | 467.64 x 116.91 um = 54,672 um2 | 497.88 x 124.47 um = 61,971 um2 | 0231b88 |
| synthesized cells | at most 100,000 and 236,000 | 96,630 (111,403 placed instances) | 117,549 (136,242 placed instances) | 0231b88; for `tdc_q128` counted from its netlist and placement survey |
| standard-cell area | at most 17,867 um2 for `tdc`; none for `tdc_q128` | 18,532 um2, missed | 22,663 um2 | placement survey of 0231b88 |
| power at the workload, TT | at most 56.5 mW for `tdc`; none for `tdc_q128` | 39.7 mW | 41.3 mW | 0231b88 |
| static drop, worse rail | at most 2% | 0.51% (3.60 mV, VSS) | 0.87% (6.06 mV, VSS) | 0231b88 |
| clock skew, worst corner | at most 80 ps | 49.2 ps core_clk, 15.7 ps cfg_clk | 47.9 ps core_clk, 13.9 ps cfg_clk | own checks |
| clock insertion at SS | at most 350 ps | 293.7 ps core_clk, 198.1 ps cfg_clk | 287.7 ps core_clk, 189.0 ps cfg_clk | own checks |
| scan chains | 12, lengths within 10% | 12 of 2,174 to 2,175 flops, shift simulation clean | 12 of 2,633 to 2,634 flops, shift simulation clean | own checks |
| SLVT share of instances | at most 25% | 2.5% | 2.6% | own checks |
| unpadded pin-dense cells, wire on reserved M7 tracks, clock trunk wire below M6 | 0, 0, 0 | 0, 0, 0 | 0, 0, 32 shapes, missed | own checks |
| descriptors and beats per 1,000 cycles | at least 1000 | 1000, 1000 | 1000, 1000 | 0231b88 (bench) |
| scheduler and completion latency | at most 6 and 4 edges | 5, 2 | 5, 2 | 0231b88 (bench) |
| mutants caught, all and in control logic | at least 85% and the configuration's count | 28 of 30, 20 of 20 | 28 of 30, 19 of 20 | CI on 0231b88 |
| line and branch coverage | the configuration's | 99.1% lines, 98.2% branches | 99.1% lines, 98.2% branches | 0231b88 |
| hand-off checks | all eight pass | 6 of 8: the Liberty arc checks of both modes miss `cfg_in_valid` hold (up to 5.4 ps) | 6 of 8: the Liberty arc checks of both modes miss `rdreq_ready` setup (up to 7.5 ps) | hand-off checks |

## Closed and open

Closed for both levels on the new layouts: the twelve testbench runs on RTL with the new cases, coverage, timing at every corner and mode, routing, LVS, power grid and drop, equivalence, crossings, macro spacing, scan and the placement checks; for `tdc` also the clock check and the constraint checks of its whole run. The Interface document carries the limits and outcomes that it left open (coalescing threshold, pointers after a ring size change, the response header's zero bits, out-of-range writes, saturating counters, unlisted bits, the writeback age, `cpl_error` on a discarding tag, packets across a core reset, counters across a configuration reset, the scheduler latency).

Open for both levels:

- Sign-off on the new layouts: gatesim failed at `tdc` on the testbench fault fixed in 556e67d, and the gate-level runs were not repeated; the whole run of `tdc_q128` was stopped after 19 checks had passed.
- Hand-off: the Liberty arc check misses one arc at each level, where the timing model is easier to meet than the block's timer (`cfg_in_valid` hold at `tdc`, up to 5.4 ps; `rdreq_ready` setup at `tdc_q128`, up to 7.5 ps). The integration notes give the margin that the chip must add (pending list).
- Mutant 12 survives at both levels (a read-pointer synchronizer bit of the response FIFO, latency only). Mutant 30 (a parked-lane select bit of the scheduler port) now survives at `tdc`, since the changed traffic of `fill` no longer reaches it. At `tdc_q128` mutant 0 (ring-index bit 15, covered by `make check-ring`) survives and mutant 91 counts as a control survivor (19 of 20).
- Bench time: the twelve runs took 42 s at `tdc` in its whole run, over the 40 s that sign-off asks for, beside other runs; no quiet measurement was made.
- DRC: only the default draw of the whole run at `tdc` (passed), none at `tdc_q128`; the macros' contents are empty cells in the GDS.
- The SRAM macros have typical-only timing views and no layout in the kit, so timing through them, power and drop are estimates. The timing models cannot carry the reset pins' `set_max_delay` (Integration, Timing models). The protocol models leave out the configuration crossing, resets, out-of-range queues, enable and disable around the burst limit, and the round-robin's fairness among many queues, which the testbench's `fill` now checks (Specification, Protocol models).

Open for `tdc`: the standard-cell area, 18,532 um2 against the target of 17,867 um2 (four layouts tried, runs record "Area and power recovery and release 1.2").

Open for `tdc_q128`: its rows in `runs/signoff.csv` are still those of release 2.0, since its run was stopped before the record. 32 clock trunk shapes below M6 on four trunks of the head writeback's per-queue clock gates, where 127 gates stand within 22 x 35 um (pending list, runs record "FIFO words across a reset and fairness at the access slot"). Its setup slack at SS is down to +11.5 ps.

The runs records are listed in `runs/README.rst`; "FIFO words across a reset and fairness at the access slot" covers the work since release 2.0, and "Release 2.0" and "Releases 1.0 to 1.2 and the derivative's first pass" the history before it.

## Commands

Every target builds `tdc` by default and `tdc_q128` with `LEVEL=tdc_q128`, in `build/` and `build/tdc_q128/`. The layouts were made at `THREADS=8` and repeat exactly at that count, and any other count rebuilds them.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: pytest, then for both levels the sign-off checks `lock,design,bench,coverage,mutants`, synthesis and layout through placement, the placed netlist's equivalence, `signoff run --early`, the placed-design and Vt checks and the ring of 65536 |
| `make signoff THREADS=8` | synthesis, layout to GDS, the whole sign-off run and the own checks (for `tdc` layout 24 minutes and a sign-off run of more than two hours at `SIGNOFF_JOBS=4`, for `tdc_q128` layout 70 minutes and a sign-off run of more than 100 minutes at `-j 3`, both beside each other and CI; `SIGNOFF_FLAGS=--record` or `--release`) |
| `make own-checks` | scan shift, reset, the ring of 65536, clock tree, floorplan, macro spacing, Vt mix and rule counts |
| `make handoff handoff-checks` | the hand-off views in `build/handoff/` (or `build/tdc_q128/handoff/`) and their eight checks (Integration, Views) |
| `make handoff-names` | both levels' views in one library: no shared cell, via, site or library name |
| `make equivalence`, `make equivalence-placed` | the equivalence proofs of the synthesized and placed netlists against the RTL |
| `make cell-breakdown`, `make floorplan-picture` | cells and area by kind and unit; the picture of the routed block |
| `make model` | the Murphi models (outside CI, needs Debian's `rumur`) |

`.ci/run` on a clean clone of commit 0231b88 with an empty `HOME` at `THREADS=6` passed in 52 minutes, beside both whole sign-off runs and the hand-off runs, so CI does not keep its aim of 20 minutes on a loaded machine. Coverage added 5 to 9 minutes a level there, and the mutants check took 22 to 24 minutes a level. Before coverage, a clean clone of 2984c3c passed in 25 minutes beside one whole run. A clean clone of f28fd7f passed in 49 minutes beside the end of the `tdc` run. Neither clone holds the testbench fix of 556e67d, which CI does not reach, since CI runs no gate-level simulation.

The project needs `signoff` (the sign-off command), the synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the installed ASAP7 kit under `$FLOW_HOME/platforms/asap7`. The documents are in `doc/` (specification, interface, integration notes, design review), the runs records in `runs/`.
