The 128-queue derivative, first full pass
=========================================

``tdc_q128`` is the RTL of ``tdc`` at ``NUM_QUEUES`` = 128, built with
``make ... LEVEL=tdc_q128 THREADS=8`` in ``build/tdc_q128/`` on commit 980a996.
Both levels take the queue count and the top from their design descriptions
(``TDC_NUM_QUEUES``, ``TDC_TOP``). With that change ``tdc`` synthesizes to the
netlist, register record and equivalence reference of release 1.2 byte for
byte, so it needs no new whole run.

Synthesis
---------

Synthesis at 1.120 ns gave 118,032 cells, 31,604 of them registers, and
29,997 um2 with the macros. The estimate was about 118,000, and the locked
ceiling is 236,000. The breakdown comes from ``flow/cell_breakdown.py`` on the
synthesized netlist (``make cell-breakdown LEVEL=tdc_q128``):

=====================================  =========  ============  ==========
synthesized cells                      ``tdc``    ``tdc_q128``  difference
=====================================  =========  ============  ==========
total                                  96,549     118,032       +21,483
flops and latches                      26,094     31,604        +5,510
register polarity inverters            9,750      10,856        +1,106
other synthesized logic                59,649     74,196        +14,547
clock gates                            1,046      1,366         +320
queue state, per queue                 405.5      416.7
head writeback coalescer, per queue    85.4       83.9
head writeback coalescer, shared       11,056     14,289        +3,233
fetch arbiter                          1,467      2,044         +577
read request generator                 2,453      3,185         +732
=====================================  =========  ============  ==========

The 32 more queues cost 671 cells each, against about 490 in the plan's
estimate. The queue state and the coalescer's per-queue part grow with the
count as expected (about 500 cells a queue), and the rest is shared logic that
grows with it: the coalescer's round-robin and request registers, the
arbiter's prefix over 256 bits and the read request generator's slot room.

Floorplan
---------

The floorplan sizes the die from the netlist as a 4:1 outline on the row grid
whose core holds cells and macros at 50% or less: 497.88 x 124.47 um
(61,971 um2), 49.9% at the floorplan (18,301 um2 of cells and 11,958 um2 of
macros). The plan's arrangement scales with it. The centre between the bank
groups is 259.8 um wide (229.6 um for ``tdc``), the banks stand at x = 31.1 to
166.1 um and 393.8 to 496.8 um, and the context macros 12 um below the north
edge at x = 174.3 and 336.9 um, beside the north pin band. Power grid, reserved
M7 tracks, padding and clock trunks are those of ``tdc``. ``floorplan-q128.png``
(``make floorplan-picture LEVEL=tdc_q128``) shows the routed block.

Placement and the fetch loop
----------------------------

Placement swapped all 31,604 flops to scan flops and stitched 12 chains of
2,633 to 2,634 flops with two lockup latches. Placed utilization is 56%
(33,675 um2). The first global route has no overflow, with M4 at 39.5% and M6
at 37.2%.

The worst paths at SS, with scan flops, clock gates, 5% OCV and uncertainty,
were read with ``flow/paths.tcl`` on the saved placement (ideal clocks, the
placement stage repairs only slew and capacitance) and after the clock tree
(propagated clocks, after the stage's setup and hold repair, before routing).
The same script on the stages of ``tdc`` gives the comparison:

==========================================  =========  ============  =========  ============
worst setup slack at SS (ps)                placed     placed        tree       tree
                                            ``tdc``    ``tdc_q128``  ``tdc``    ``tdc_q128``
==========================================  =========  ============  =========  ============
fetch loop, queue state endpoints           -177.3     -242.2        +58.8      +32.5
fetch loop, arbiter endpoints               -19.9      -35.7         +191.6     +166.8
shared refresh registers, to any endpoint   -50.4      -200.4        +84.1      +110.4
slot room registers, to any endpoint        -177.3     -242.2        +58.8      +111.4
whole block                                 -231.4     -272.6        +42.3      +32.5
==========================================  =========  ============  =========  ============

After the tree, the worst path of the block is a queue's own next state (queue
111, its free count into its fetch pointer, 32.5 ps), not the grant. Before
repair the shared refresh lost 150 ps against ``tdc``, which is the fanout to
128 queues and the longer centre that the design review expected, and the
repair after the tree recovers it. The worst placed path of the block, the
coalescer's transmit-done queue into its select registers (-272.6 ps), has
the same cause. Since every path meets at SS after the tree, the pass called
for no RTL change.

First full pass
---------------

Clock tree, routing and finish ran in 24 minutes at 8 threads. The route
closed with no violations, but its loop ended with 9 clock trunks partly below
M6 after eight rounds (22, 22, 20, 16, 15, 19, 15, 9), where ``tdc`` reaches
none in seven. A trunks stage on the routed block now routes them again, trunks
first, up to twelve times: 3 trunks became 1, and the last one, the net
``_033751_`` from the clock gate of queue 26's coalescer state to three leaf
buffers, keeps a 0.15 um M5 jog at (355.5, 73.4) um in every round. It leaves
3 shapes below M6 (a wire and two vias) in the compliance count. Rerouting the
nets around the jog as well (116 and 706 nets within 0.4 and 3 um) pushed 21
and 43 other trunks off M6, so it was not kept. A second build of the same
commit gave the routed DEF byte for byte.

The whole run, ``signoff run signoff/tdc_q128.toml`` with its own ``--out``
at ``-j 3`` (113 minutes), ran on this layout with the RTL, testbench and
configuration of commit e3e1c63. That commit writes the top's name out per
level instead of through the macro, which leaves both netlists byte for byte
the same, so the layout was not built again. It gave SIGNOFF FAIL with 27
checks passed and two failed: ``electrical``, where one pin (the input of the
repair buffer ``load_slew67323``, at the end of a long net) has a slew of
341.6 ps at SS against 320 ps in both modes, and ``record``, because
``runs/signoff.csv`` holds no row for ``tdc_q128`` yet. Both stand in the
pending list now, with the rule count below. The excerpt is
``signoff-q128-first.txt``.

==========================  ====================  ====================
figure                      ``tdc``, release 1.2  ``tdc_q128``, first pass
==========================  ====================  ====================
synthesized cells           96,539                118,022
placed cells                112,199               135,168
standard-cell area          18,631 um2            22,675 um2
die                         467.64 x 116.91 um    497.88 x 124.47 um
utilization, floorplan      50.4%                 49.9%
utilization, placed         55.6%                 55.5%
setup SS / TT / FF (func)   +43.5 / +220.7 /      +79.1 / +241.1 /
                            +312.6 ps             +312.4 ps
setup SS (shift)            +739.6 ps             +772.9 ps
hold, worst (FF)            +5.2 ps               +5.4 ps
power at the workload       39.80 mW              42.02 mW
drop, worse rail            0.59%                 0.61%
clock skew / insertion      49.6 / 273.8 ps       46.8 / 289.3 ps
mutants, all / control      29 of 30 / 19 of 20   28 of 30 / 20 of 20
bench, twelve runs          32.5 to 34.0 s        48.7 s
lines / branches            99.1% / 98.2%         99.1% / 98.2%
==========================  ====================  ====================

Utilization, skew and insertion are the own checks' (skew at the worst corner, insertion at SS). The power and
drop figures rest on the typical-only SRAM views and are estimates. The drc check drew 130 of the die's 650 windows and passed.

The project's own checks (``make own-checks LEVEL=tdc_q128``, excerpt
``own-checks-q128.txt``) pass but for the rule counts: 12 scan chains of 2,633
to 2,634 flops shift clean, every control output is known after both resets,
skew is at most 46.8 ps and insertion at most 289.3 ps (``core_clk`` at SS),
utilization is 49.9% at the floorplan and 55.5% placed, the macros keep each
layer's spacing, SLVT is 2.7% of the cells, and no pin-dense cell is
unpadded and no shape lies on a reserved M7 track. The three trunk shapes
below M6 fail the count.

Since the pass called for no RTL change, the RTL is frozen at commit 8286aae,
the last RTL change, whose netlists are byte for byte those of 980a996, with
the outline above (497.88 x 124.47 um, 61,971 um2).

What failed or went unchecked
-----------------------------

- Slew at one pin, 341.6 ps against 320 ps at SS (``electrical``), and 3
  clock trunk shapes below M6 on net ``_033751_`` (rule counts). Both are for
  the closure of the derivative, by a scripted change on the routed block.
- The record check has no figures to compare until the level is recorded.
- The twelve testbench runs take 46.6 to 48.7 s at 128 queues, over the 40 s
  that sign-off asks for. ``wrap`` alone takes about 21 s, since the ring of
  65536 hands every descriptor through one queue (Specification, Testbench).
- Mutant survivors 12 (response FIFO synchronizer, latency only) and 27 (a
  status flag mux bit of queue 117) in this run. The final testbench of commit
  039718d catches 27 and 29 of 30 in all, but that was run by ``--only
  coverage,mutants``, not in a whole run.
- The layout was not built again after commit 980a996; the netlists of the
  later commits are byte for byte the same.
- The first whole run of the pass, started before the header change, was
  stopped when the change reached its RTL checks; only this run counts.
- No hand-off views are built for ``tdc_q128`` before its release.

The bench time, the slew pin and the trunk shapes were cleared afterwards
(runs record "The 128-queue derivative, bench time and ECO on the routed
block").
