Releases 1.0 to 1.2 and the derivative's first pass
===================================================

This record keeps the README's account of ``tdc`` at release 1.2 and of the
derivative ``tdc_q128`` up to its recorded whole run on commit c6612fc, as the
README stood at commit e25f92b, before release 2.0. Releases 1.0 and 1.1 are in
the runs records "Closure and release 1.0" and "Bank spacing, hand-off
corrections and release 1.1", and the derivative's first pass in "The 128-queue
derivative, first full pass". Section names below refer to this record.

Targets and results of tdc
--------------------------

Figures come from release 1.2 of ``tdc``: the whole run "record 1.2", ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 6b59a0a (SIGNOFF PASS, 28 passed, excerpt ``runs/signoff-1.2-record.txt``, figures in ``runs/signoff.csv``), and the run "make signoff 1.2", ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit 27c2554 with ``build/`` a link to an empty folder, with its own checks and hand-off checks (``runs/signoff-release-1.2.txt``, ``runs/own-checks.txt``, ``runs/handoff-checks.txt``). Commit 27c2554 adds only the recorded figures to 6b59a0a. Figures resting on the typical-only SRAM views (timing through the macros, power, drop) are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - setup, core 893 MHz and configuration 500 MHz, SS 0.63 V 100 C, 5% OCV, both modes
     - slack at least 0
     - +43.5 ps at SS (func), +220.7 ps TT, +312.6 ps FF; shift +739.6 ps
     - record 1.2
   * - hold, SS and FF, both modes
     - slack at least 0
     - +5.2 ps at FF, +30.5 ps at SS, +13.7 ps at TT
     - record 1.2
   * - power at the workload
     - at most 56.5 mW (10% below 1.1)
     - 39.80 mW, estimate
     - record 1.2
   * - standard-cell area
     - at most 17,867 um2 (5% below 1.1)
     - 18,631 um2, missed (Release 1.2, Open)
     - record 1.2
   * - port budgets, drivers and loads
     - the specification's
     - passed (sdc, clocks)
     - record 1.2
   * - outline
     - 4:1, 50% starting utilization, at most 54,700 um2
     - 467.64 x 116.91 um = 54,672 um2, 50.4% at the floorplan
     - record 1.2
   * - size
     - about 50,000 instances (an estimate), at most 100,000 synthesized cells
     - 96,539 synthesized cells, 112,199 placed instances (Specification, Size)
     - record 1.2
   * - scan: 12 chains within 10%
     - 12, within 10%
     - 12 chains of 2,174 to 2,175 flops, shift simulation clean
     - record 1.2 (own checks)
   * - clock skew
     - at most 80 ps
     - core_clk 49.6 ps, cfg_clk 10.9 ps (worst corner)
     - record 1.2 (own checks)
   * - clock insertion delay
     - at most 350 ps
     - core_clk 273.8 ps, cfg_clk 216.3 ps (SS)
     - record 1.2 (own checks)
   * - macros apart by each layer's spacing
     - as planned
     - the back-to-back banks 0.074 um apart
     - record 1.2 (own checks)
   * - unpadded pin-dense cells, wire on reserved M7 tracks, clock trunk wire below M6
     - 0, 0, 0
     - 0, 0, 0
     - record 1.2 (own checks)
   * - SLVT share
     - at most 25% of instances
     - 2.6%
     - record 1.2 (own checks)
   * - static IR drop per rail
     - at most 2%
     - 0.59% (4.12 mV), worse rail, estimate
     - record 1.2
   * - scheduler latency
     - at most 6 edges
     - 5
     - record 1.2 (bench)
   * - completion latency
     - at most 4 edges
     - 2
     - record 1.2 (bench)
   * - descriptors per 1,000 cycles
     - at least 1000
     - 1000
     - record 1.2 (bench)
   * - beats per 1,000 offered cycles
     - at least 1000
     - 1000
     - record 1.2 (bench)
   * - status response
     - single read 12, reads ahead 24 ``cfg_clk`` cycles (Interface)
     - within both in every run
     - record 1.2 (bench)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (28 passed); at the release bars: SIGNOFF PASS (29 passed)
     - record 1.2, make signoff 1.2


Release 1.2
-----------

Release 1.2 is commit 27c2554, which adds only the recorded figures to 6b59a0a. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of that commit, with ``build/`` a link to an empty folder, gave SIGNOFF PASS at the release bars (29 passed) with every figure equal to the recorded ones and every own check passing, and ``make handoff handoff-checks`` in the same folder built every view and passed all eight hand-off checks. Later commits build the derivative beside it (Derivative tdc_q128). They set the queue count and the top by a define in each level's design description and change the flow for both levels, and with them ``tdc`` synthesizes to the netlist of 27c2554 byte for byte, and ``make finish THREADS=8`` on commit 980a996 in an empty build folder gave the routed DEF of 1.2 byte for byte, so the figures of 1.2 stand. The trunks and ECO stages added for the derivative find nothing on ``tdc``'s routed block and leave its DEF byte for byte (runs record "The 128-queue derivative, bench time and ECO on the routed block"). The whole run ``signoff run signoff/tdc.toml -j 2`` on commit e3e1c63, on that routed block, gave SIGNOFF PASS (29 passed, ``record`` 19 of 19 within tolerance, mutants 29 of 30 and 19 of 20; ``runs/signoff-tdc-two-levels.txt``). Release 1.1 stays buildable from commit e00b859.

What changed from 1.1 (runs records "Power and area of release 1.1 by cause" and "Area and power recovery and release 1.2"):

- Each SRAM clock is gated by its access (RTL change). The macros' views charge every clock edge, which took 24.0 of the 35.8 mW measured in 1.1, while a bank is accessed in about 4% of the workload's cycles.
- ``scan_en`` is timed in shift mode against the 100 MHz clocks with the scan ports' budget, instead of being held at 1, and the shift-mode models carry its arcs.
- The layout times both sign-off modes. Up to 1.1 it timed the functional constraints with ``scan_en`` free, which chased a false -1,150 ps miss into the ``cfg_clk`` SE pins. Global placement keeps none of its own buffers, the chains keep each clock gate's flops together within a column, clock gates move to the middle of their loads before the tree, and the trunk re-route loop has up to eight rounds.
- The die stays at the outline frozen at RTL freeze instead of being sized from each netlist.
- The LEF abstract is closed on every layer but the signal pins, the supply straps and the reserved M7 channels, shown by a closure check on every layer and a wrapper route with all nine layers. The shift-mode models are compared with the block's timer. The views script and the timed-block check read the parasitics before the constraints.
- The hand-off SDC writer and its check share one Liberty list. The scan description check keeps its own DEF and LEF readers, and says why at the code.

Before and after (sign-off runs of 1.1 and 1.2; power at TT over the workload, estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - power at the workload
     - 62.82 mW
     - 39.80 mW
   * - of which the fixed addition for the macros (specification's limits)
     - 27.00 mW
     - 27.00 mW
   * - macros, measured
     - 25.38 mW
     - 2.53 mW
   * - clock network
     - 5.35 mW
     - 5.26 mW
   * - registers
     - 3.18 mW
     - 3.08 mW
   * - clock gates
     - 0.91 mW
     - 0.98 mW
   * - combinational and ports
     - 1.00 mW
     - 0.95 mW
   * - standard-cell area
     - 18,808 um2
     - 18,631 um2
   * - flops
     - 9,639 um2
     - 9,539 um2
   * - synthesized logic and polarity inverters
     - 6,843 um2
     - 7,050 um2
   * - clock gates
     - 415 um2
     - 467 um2
   * - repair, slew and port buffers
     - 1,059 um2
     - 919 um2
   * - hold buffers
     - 575 um2 (7,323)
     - 392 um2 (4,710)
   * - clock tree
     - 277 um2
     - 264 um2
   * - synthesized cells
     - 94,348
     - 96,539
   * - placed instances
     - 114,680
     - 112,199
   * - setup slack SS / TT / FF
     - +80.9 / +243.5 / +329.3 ps
     - +43.5 / +220.7 / +312.6 ps (37.4, 22.8 and 16.7 ps given up)
   * - hold slack, worst (FF)
     - +3.9 ps
     - +5.2 ps
   * - drop, worse rail
     - 0.71%
     - 0.59%


Closed:

- Function: the twelve testbench runs pass in the sign-off bench and on the synthesized and routed netlists. The mutant draw catches 29 of 30 mutants and 19 of 20 in control logic.
- Layout: timing at every corner and mode, ``scan_en`` included, routing, LVS, DRC on the drawn windows, power grid and drop, the three rule counts and the macro spacing.
- Power: 39.80 mW against at most 56.5 mW.
- Hand-off: GDS, LEF abstract closed on every layer, Liberty at SS, TT and FF in both modes with the shift models compared, routed netlist, SPEF per corner, SDC by mode and corner, scan DEF and chain file, rule script and rule counts, each checked as the integration notes describe (``runs/handoff-checks.txt``).

Open, each with its figure and cause:

- Standard-cell area 18,631 um2 against the target of 17,867 um2 (0.9% below 1.1, where 5% was asked). Four layouts were tried (runs record "Area and power recovery and release 1.2"); the best gave 18,556 um2 on the die that the netlist would have sized, and the release keeps the frozen outline. Flops (9,539 um2) and synthesized logic with its polarity inverters (7,050 um2) are 89% of the area, and the layout now adds 1,575 um2. The target needs 764 um2 more, 83% of all repair, slew and port buffers, and the register count is set by the per-queue state of the register map. Gating the SRAM clocks also cost 219 um2 of synthesized logic, since the same script mapped the changed RTL differently. A higher synthesis effort gave 80 um2 less logic and was not taken into a layout for lack of time.
- DRC coverage. On the layout of 1.2 (rebuilt with ``make finish THREADS=8`` on commit 36f7b46, whose build files are those of 27c2554), 102 draws, each ``signoff run --only drc --seed N`` with its own ``--out``, all passed: the default draw of the release runs, seeds 1 to 47, and 54 seeds chosen by the windows that they draw, known from draws stopped once their window files were written. They drew all 20 windows over the two back-to-back bank gaps, the first stopping rule, and all 564 windows of 10 um of the die (runs record "Area and power recovery and release 1.2", section "DRC draws on the block of 1.2"; ``runs/drc-windows-1.2.json``). The macros' own contents are not checked by any draw, since the GDS holds them as empty cells. The second stopping rule (ten draws in a row adding none) was not reached in seed order. The coverage report first missed windows over the banks; the window counts of the 1.0 and 1.1 series were made before its correction and may be low.
- Mutant survivor 12, a stuck bit of the response FIFO's read-pointer synchronizer, delays block-register and head writeback reads that follow another response by 1 to 4 ``cfg_clk`` cycles and stays under the status bound. Survivor 91 (``stopped_q`` of queue 75 held at 0 in its count logic) is equivalent at the ports by the reasoning of release 1.1, and its proof ran out of time again, so it counts as a survivor (19 of 20 in control logic).
- The SRAM macros have typical-only timing views and no layout in the kit. Timing through them, power and drop are estimates, and the GDS holds the macros as empty cells that the chip fills.
- The timing models cannot carry the reset pins' ``set_max_delay`` (Integration, Timing models).
- The integration notes' pin, netlist, clock and model figures and some of the specification's figures name earlier runs, as each says (the pins and the floorplan are those of 1.1).
- The models leave out the configuration crossing, resets, out-of-range queues, enable and disable around the burst limit, and the round-robin's fairness among many queues (Specification, Protocol models). They were not run again for 1.2, whose RTL change touches only the SRAM clocks.
- The duplicates listing shows repeated port-list and instance blocks in ``rtl/tdc.sv`` and in the testbench, and the reserved-track arithmetic of the views script and of the checks, which the checks keep on purpose.

Derivative tdc_q128
-------------------

``tdc_q128`` is the RTL of ``tdc`` at 128 queues, the count of the product plan, as a level of its own (``signoff/tdc_q128.toml``, build folder ``build/tdc_q128/``). Its RTL is frozen at commit 8286aae, whose netlist is byte for byte that of the first pass on commit 980a996, with the outline that the floorplan sized from that netlist, 497.88 x 124.47 um = 61,971 um2 (4:1, 49.9% at the floorplan); that outline becomes the level's locked goal on ``die_area_um2``. Stage reached: a whole sign-off run with SIGNOFF PASS, its figures recorded in ``runs/signoff.csv``, and every own check passing; closure into a release, with its hand-off views, comes next. Figures are from the run "whole run q128 ECO" unless a row names another run.

.. list-table::
   :header-rows: 1

   * - item
     - limit or target
     - measured
     - run
   * - setup, both clocks, SS 0.63 V 100 C, 5% OCV, both modes
     - slack at least 0
     - +78.5 ps at SS (func), +241.3 ps TT, +309.6 ps FF; shift +772.9 ps
     - whole run q128 ECO
   * - hold, SS and FF, both modes
     - slack at least 0
     - +5.4 ps at FF, +30.9 ps at SS, +13.2 ps at TT
     - whole run q128 ECO
   * - fetch loop at SS, placed with scan, clock gates, OCV and uncertainty
     - within about 5% of the period
     - every path met after the tree (worst +32.5 ps); before repair -272.6 ps, the shared refresh -200.4 ps
     - placement q128 (``flow/paths.tcl``)
   * - size
     - at most 236,000 synthesized cells (estimate about 118,000)
     - 118,022 synthesized cells, 135,175 placed instances
     - whole run q128 ECO
   * - outline
     - 4:1, 50% starting utilization
     - 497.88 x 124.47 um = 61,971 um2, 49.9% at the floorplan
     - whole run q128 ECO
   * - standard-cell area, power, drop
     - none set
     - 22,677 um2; 42.02 mW and 0.61% (estimates)
     - whole run q128 ECO
   * - electrical
     - the kit's slew and capacitance limits
     - none over (one pin at 341.6 ps against 320 ps in the first pass, cleared by the ECO stage)
     - whole run q128 ECO
   * - scan
     - 12 chains within 10%
     - 12 chains of 2,633 to 2,634 flops, shift simulation clean
     - own checks q128 ECO
   * - clock skew and insertion
     - at most 80 and 350 ps
     - 46.8 ps (worst corner), 289.4 ps (SS)
     - own checks q128 ECO
   * - the three rule counts
     - 0, 0, 0
     - 0, 0, 0
     - own checks q128 ECO
   * - SLVT share
     - at most 25%
     - 2.7%
     - own checks q128 ECO
   * - bench figures and latencies
     - as for ``tdc``
     - 1000, 1000, 5, 2
     - whole run q128 ECO
   * - bench time, twelve runs
     - under 40 s
     - 22.4 s in the whole run, 26.4 s at a load average of 6 to 7 (46.6 s in the first pass)
     - whole run q128 ECO, bench times (Specification, Testbench)
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 28 of 30 and 20 of 20
     - whole run q128 ECO
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (28 passed), figures recorded
     - whole run q128 ECO


The runs: "placement q128" is the placement of commit 980a996 (``make place LEVEL=tdc_q128 THREADS=8``, then ``flow/paths.tcl`` on the saved placement and clock tree); "whole run q128 ECO" is ``make signoff LEVEL=tdc_q128 THREADS=8 SIGNOFF_FLAGS=--record`` on commit c6612fc, on the layout that ``make finish LEVEL=tdc_q128 THREADS=8`` built on commit 88025a0 (``runs/signoff-q128-eco.txt``), and "own checks q128 ECO" the own checks that it ran after the sign-off run (``runs/own-checks-q128-eco.txt``). The first pass and its whole run (SIGNOFF FAIL on the slew pin and the missing record) are in the runs record "The 128-queue derivative, first full pass"; what changed since is in the runs record "The 128-queue derivative, bench time and ECO on the routed block":

- The ring of 65536 in ``wrap`` took about 21 s of the 46.6 s. It is now a test of its own; at 128 queues ``wrap`` leaves it out (``+skip_ring_65536``) and ``make check-ring`` runs it at each level in the simulator, in about 2 s.
- An ECO stage on the routed block buffers each net that misses slew or capacitance halfway along it, with every other cell held, and routes only the nets beside the new buffers. It cleared the seven long nets that missed in the flow's timer (one pin in sign-off's), and its trunk step holds a trunk's shapes below M6 as obstructions while it is routed again. On ``tdc`` both stages leave the block byte for byte.

.. image:: floorplan-q128.png
   :alt: Floorplan of the routed tdc_q128

Open for ``tdc_q128``:

- Mutant 0, bit 15 of the ring-mask merge, survives in the sign-off's draw, since only the ring of 65536 reaches that bit and it runs outside the twelve runs at 128 queues. ``make check-ring`` runs it, and its test case shows that run failing on an RTL that loses the bit halfway through the merge. Mutant 12 survives as for ``tdc``.
- No hand-off views yet, and the SRAM figures are estimates as for ``tdc``.

RTL changes
-----------

The RTL was frozen at commit f968f23. Release 1.2 changes it once, at commit 4a83537, to gate the SRAM clocks, for the reason given by the runs record "Power and area of release 1.1 by cause", with the testbench passing on RTL and netlists and the whole run of release 1.2. Commits 980a996 and 8286aae take the queue count from the level's define ``TDC_NUM_QUEUES`` and give the top the level's name (``tdc``, or ``tdc_q128`` under ``TDC_Q128``), so that the testbench, which instantiates ``TDC_TOP``, follows the level. Neither changes ``tdc``'s synthesized netlist. Commit 8286aae is the RTL freeze of ``tdc_q128``. A later RTL change again needs a reason from a report, a review finding or a failing test, and a new whole run of each level that it changes.

