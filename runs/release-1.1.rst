Bank spacing, hand-off corrections and release 1.1
==================================================

Release 1.1 is commit e00b859. It moves two pairs of banks apart, which
changes the layout, so the block was run again whole. The RTL is still that of
f968f23. The hand-off gained constraints that stand alone, an abstract that
opens only the reserved M7 tracks, a scan description, shift-mode timing
models and their checks, and the testbench gained a bound on status responses.

Bank abutment
-------------

The router's design rule check on the routed block of 1.0 warned (DRT-9957)
that two pairs of macros abut with their pins or obstructions meeting, first
``u_bank4.u_ram`` and ``u_bank1.u_ram``. The floorplan placed the banks of the
two pairs on each side back to back: bank 4 (``R0``) ended at x 82.546 um
where bank 1 (``MY``) began, and bank 6 ended at x 415.098 um where bank 3
began. The banks' views obstruct M1 to M4 over their whole outline, so the
obstructions of the two banks met at 0 um on each of those layers. The M4
supply pins face each other end to end 0.096 um apart, on the same net, which
the M4 rules allow. The obstructions are what decides it: the view allows
metal up to the edge, so two banks side by side need the widest spacing that
can apply between their edges on M1 to M4.

=====  ===========================================  ===========  ===========
layer  widest rule between two edges                1.0 (um)     1.1 (um)
=====  ===========================================  ===========  ===========
M1     spacing 0.018 um                             0.000        0.074
M2     corner spacing 0.020 um                      0.000        0.074
M3     corner spacing 0.020 um                      0.000        0.074
M4     wide-metal spacing 0.072 um (width > 0.025)  0.000        0.074
=====  ===========================================  ===========  ===========

The abutment of 1.0 was therefore not legal for the macros as their views
describe them. The floorplan script now keeps the two banks of each
back-to-back pair at least 0.072 um apart on the site grid, which gives
0.074 um. Bank 1 moved from x 82.546 to 82.620 um and bank 6 from 398.378 to
398.304 um. Every other macro, the die and the channels stay where they were,
and the centre region is 0.148 um narrower. The new macro spacing check
(``checks/macro_spacing.py``, in ``make own-checks`` and in CI on the placed
DEF) fails on the DEF of 1.0 with 8 misses and passes on 1.1. The router's
check on the routed block of 1.1 reports 0 violations and no DRT-9957
warning.

The layout was run again whole at 8 threads. It routed with 0 violations, and
sign-off's timing moved as below (``signoff run --only
slack,electrical,macros,placement,clocks`` on the routed block, all five
checks passed).

==============================  ==========  ==========
figure                          1.0         1.1
==============================  ==========  ==========
setup slack, worst corner       +61.3 ps    +80.9 ps
hold slack, worst corner        +3.9 ps     +3.9 ps
die                             54,672 um2  54,672 um2
==============================  ==========  ==========

DRC coverage
------------

The GDS of 1.1 is a new layout, so the draws began again. Each draw was a
``signoff run --only drc`` with its own ``--out``, three at a time at 3 jobs
each, on the routed block of commit 35e058c, whose DEF is byte for byte that
of the release build. Twenty-four draws ran, the default and seeds 1 to 23,
and every one passed with no violation. One window of seed 19 holds no shape
of a window's size and its place could not be found, so that draw counts 112
windows::

  run                       windows   new  covered of 564
  default draw                  113   113      113
  --seed 1                      113    76      189
  --seed 2                      113    58      247
  --seed 3                      113    42      289
  --seed 4                      113    24      313
  --seed 5                      113    28      341
  --seed 6                      113    18      359
  --seed 7                      113    13      372
  --seed 8                      113    11      383
  --seed 9                      113     7      390
  --seed 10                     113     3      393
  --seed 11                     113     2      395
  --seed 12                     113     2      397
  --seed 13                     113     3      400
  --seed 14                     113     3      403
  --seed 15                     113     5      408
  --seed 16                     113     1      409
  --seed 17                     113     3      412
  --seed 18                     113     2      414
  --seed 19                     112     6      420
  --seed 20                     113     1      421
  --seed 21                     113     2      423
  --seed 22                     113     0      423
  --seed 23                     113     0      423

  windows checked (#) and never checked (.), north at the top, west at the left
  .################################.#...##....#..
  .###################################.####..##.#
  .##.########.###################..###.###..##.#
  ###..##...##.#######################..##..###..
  ###..##...##.########################.##...####
  ####.##..############################.##...#...
  .....##...##.########################.##..##...
  ....###...##.########################.##...##..
  .....##...##.#######################..##..####.
  .....###..##.########################.###..##..
  ....###############################...##.####..
  ##.#...########################...#.........#..

The draws favour windows with more shapes, so the windows over the banks are
seldom drawn. Of the 20 windows that contain the two back-to-back bank gaps
(columns 8 and 41, rows 1 to 10), 4 were drawn: column 8 rows 1, 9 and 10, and
column 41 row 1. The draws were stopped after seed 23 to leave the machine to
the release runs, with the last two draws adding no window and the six before
them 1 to 6 windows each, so neither stopping rule (both gaps drawn, or ten
draws in a row adding none) was reached. 141 windows stay unchecked, most of
them over the banks, where the GDS holds the macros as empty cells and the
deck sees only the block's routing. The window lists are in
``drc-windows-1.1.json``.

Hand-off
--------

The hand-off constraints are written by mode and corner, with each port
budget resolved to the reference register that the SDC helper picks at that
corner, because the helper picks another register at each corner. A check
loads each file alone with the hand-off netlist, that corner's SPEF and the
Liberty views, refuses any ``source`` outside the folder, and compares setup
and hold slack at 36 ports of every interface with the block's own timing.
On the copies of 1.0, which source the helper, it fails with 6 misses.

The abstract closes M7 over the block except a 0.096 um channel along each of
the 1,827 reserved tracks, the M7 wire width plus the M7 spacing on each
side. The obstructions carry the M7 minimum width as their design-rule width,
since without it the router kept the wide-metal spacing from the 0.16 um
strips between channels and a wire on a reserved track left 16 spacing
violations. The converse track check fails on the abstract of 1.0 with
31,764 um2 of M7 open off the reserved tracks. A wrapper route places the
block by its abstract and routes 32 nets pinned on reserved tracks and 24 on
tracks between them, with detailed routing held to M7. On the abstract of
1.0, 8 off-track nets crossed the block clean. On that of 1.1 every reserved
net routes on its track with no violation and no off-track net crosses
without a violation.

The scan description is a scan DEF with one ordered chain per clock segment
(14 for the 12 chains, since chain 0 changes clock twice at its lockup
latches) and a chain file with each chain's segments, lockups and parity. A
check rebuilds every chain from the routed netlist and compares. OpenROAD's
``read_def`` reads the scan DEF back with all 14 chains.

Status responses and mutants
----------------------------

The interface notes bound a status response at 12 ``cfg_clk`` cycles for a
single read and 24 with reads ahead (Interface, Status response latency), and
the testbench checks both in every run that reads status. Every run gave
exactly 12 and 24 as its worst. Lowered by one, either bound fails the bench.

Survivor 12 (bit 2 of the response FIFO's synchronized read pointer held at
0) survives the bound. Access-slot reads, which set both bounds, write their
responses 10.08 ns apart, by which time the read pointer's step has reached
the core, so they are never delayed. Only block-register, invalid-register
and head writeback reads close behind another response wait, 1 to 4 cycles
in the bench, and stay under the bound. Survivor 91 (``stopped_q`` of queue 75
held at 0 in its count logic) is equivalent at the ports: a stop clears the
pending count and marks both tag entries discarding at the same edge, a
stopped queue gets no grant, and every later beat lands no lane, so counting
its events changes nothing. A scratch bench with invariant checks counted
stopped queues 213 times with the invariant holding.

Release runs
------------

=============================================  ========  =============================================  ===================
run                                            commit    result                                         time
=============================================  ========  =============================================  ===================
``make signoff SIGNOFF_FLAGS=--release``,      e00b859   SIGNOFF PASS (29 passed) at the release bars,  47 min, 8 threads
clean checkout                                           every own check passes
``make handoff handoff-checks``, same folder   e00b859   every view built, seven checks pass            5 min, 3 threads
=============================================  ========  =============================================  ===================

The clean checkout's layout was built first at 8 threads and its routed DEF is
byte for byte that of 35e058c. The sign-off command refuses ``--record`` in a
release run, so one run at the release bars stands for both the ``make
signoff`` run and the release run, and its record check passed against the
figures of 1.0 in ``signoff.csv``. A first start of the hand-off build with
another thread count began the layout stages again, since the stamps hold the
thread count. It was stopped before routing, the rebuilt floorplan, placement
and tree databases were byte for byte the earlier ones, and the hand-off was
built with the layout at 8 threads.

=====================================  ==============  ==============
figure                                 1.0             1.1
=====================================  ==============  ==============
setup slack SS / TT / FF (func)        +61.3 / +231.6  +80.9 / +243.5
                                       / +321.6 ps     / +329.3 ps
setup slack, shift, SS                 +782.4 ps       +769.9 ps
hold slack FF / SS / TT                +3.9 / +20.6    +3.9 / +20.0
                                       / +13.1 ps      / +12.0 ps
placed instances                       113,641         114,680
cell area                              18,717 um2      18,808 um2
static drop, worse rail                0.71%           0.71%
power, workload at TT                  62.9 mW         62.8 mW
core_clk skew / insertion, SS          54.4 / 283.0    51.7 / 279.0
cfg_clk skew / insertion, SS           8.8 / 189.3     9.9 / 190.0
SLVT                                   2.6%            2.5%
mutants, all / control                 29 of 30 /      29 of 30 /
                                       20 of 20        19 of 20
=====================================  ==============  ==============

Mutant 91 ran out of time in its equivalence proof again in the release run
of 1.1 and counts as a survivor there. Excerpts are in
``signoff-release-1.1.txt``, ``own-checks.txt`` and ``handoff-checks.txt``.
