Closure and release 1.0
=======================

Release 1.0 is commit 6bbd79d. Its RTL, constraints and layout scripts are
those of f968f23. Since then the testbench gained the phases below, the
pipeline model was brought to the design as built and a burst-limit model was
added, the hand-off views gained their checks, the cell models for gate
simulation are written by the synthesis tool, and the locked limits gained the
outline goal (``die_area_um2`` at most 54,700 um2).

============================================  ========  ==========================================  ==========================
run                                           commit    result                                      time
============================================  ========  ==========================================  ==========================
``make signoff``, clean checkout              be9c46c   SIGNOFF PASS (29 passed), own checks pass   63 min, 8 threads, shared
``make signoff``, clean checkout, recorded    6bbd79d   SIGNOFF PASS (28 passed, record wrote its   53 min, 8 threads
                                                        figures), own checks pass
``make handoff handoff-checks``, same folder  6bbd79d   every view built, four checks pass          4 min
``signoff run --release``, same layout        6bbd79d   SIGNOFF PASS (29 passed) at the release     40 min, 8 threads
                                                        bars
``.ci/run``, clean clone, empty ``HOME``      6bbd79d   exit 0                                      17 min, ``THREADS=4``
============================================  ========  ==========================================  ==========================

Both clean checkouts were built with ``build/`` a link to an empty folder, the
second with ``SIGNOFF_FLAGS=--record``.
Synthesis and layout are repeatable at a fixed thread count: the routed DEF of
both runs is byte for byte that of the f968f23 run, and its GDS differs only in
the date records, so the layout, its timing
and the own checks did not move, and ``runs/signoff.csv`` kept its figures.
The slack of the fetch loop in the specification was read on that same layout.

Mutants
-------

The draw is the same as for f968f23. A phase added to the ``reconfigure`` run
takes queues 4 to 95 through one life cycle: the tail register written with
0x5555 and 0xaaaa and read back, one descriptor and one transmit-done so that
each queue times out once in its window, then more descriptors, a disable and
the drain, checked step by step. It catches five of the six survivors.

=====================================  ==========  ==========
mutants check                          f968f23     6bbd79d
=====================================  ==========  ==========
all modules                            26 of 30    29 of 30
control logic                          18 of 20    19 of 20,
                                                   20 of 20 at
                                                   release
survivors                              12, 19,     12, and 91
                                       21, 29,     in ``make
                                       101, 103    signoff``
=====================================  ==========  ==========

Survivor 12 holds bit 2 of the response FIFO's synchronized read pointer at
0. The ingress keeps at most four reads pending, so the FIFO never holds more
than four responses, and the write side only sees it full too early and waits.
In a scratch copy of the bench that logged every response, 98 of 114 responses
of ``out_of_range`` came 2 to 6 ``cfg_clk`` cycles later, in the same order and
with the same content. The specification bounds order and content, not that
latency, so no test was added. Survivor 91 holds ``stopped_q`` of queue 75 at
0 in its count logic. A stopped queue has both tags discarding and lands no
lanes, so by reasoning nothing changes at the outputs. The f968f23 run and the
release run proved it equivalent, the first in 34.8 s of its 40 s limit, and
the ``make signoff`` run of 6bbd79d, on a loaded machine, ran out of time and
left it a survivor.

Models
------

The model counterexamples became phases of the twelve runs: a single post and
a post of nine with completions held back, a wrap and a full cache in
``wrap``, and two sweeps of the configuration access slot against grants in
``bank_hammer``. The second sweep, a doorbell against a scheduler request at
every offset from -10 to +40 cycles, also catches the fault with no grant in
the access slot, which no earlier run caught. The bench took 32.5 s in the
``make signoff`` run of 6bbd79d and 34.0 s in the release run, under the limit
of 40 s.

DRC coverage
------------

The drc check runs the deck on a draw of 113 of the die's 564 windows of 10 um.
Each further draw was a ``signoff run --only drc --seed N`` with its own
``--out`` on the routed block of f968f23, whose GDS equals that of 6bbd79d but
for its date records. ``flow/drc_coverage.py`` reads the window GDS
files of each run and finds each window's place. Every draw passed with no
violation::

  run                       windows   new  covered of 564
  default draw                  113   113      113
  --seed 1                      113    78      191
  --seed 2                      113    55      246
  --seed 3                      113    45      291
  --seed 4                      113    25      316
  --seed 5                      113    25      341
  --seed 6                      113    15      356
  --seed 7                      113    13      369
  --seed 8                      113    12      381
  --seed 9                      113     8      389
  --seed 10                     113     5      394
  --seed 11                     113     4      398
  --seed 12                     113     2      400
  --seed 13                     113     3      403

  windows checked (#) and never checked (.), north at the top, west at the left
  .#######.########################......#.#..#..
  ####################################.##...##..#
  .##.##.#####.###################..##..###..##..
  ###..##...##.####################.##..##..###..
  ###..##...##.########################.##...##..
  ...#.##..############################.###..#...
  .....#....##.########################.##...#...
  ....###...##.########################.##...#...
  ....###...##.########################.#...###..
  .....##...##.########################.###..##..
  ......##########################.##...##.####..
  .#.....########################...#.........#..

The draws favour windows with more shapes, so the windows over the SRAM banks
(columns 3 to 9 and 37 to 46) are seldom drawn. The last five draws added 8, 5,
4, 2 and 3 windows, so the draws had nearly stopped adding windows, and 161
windows were never checked. Most of those lie over the banks, among them most
of the windows of the abutting bank pairs (x 82.5 um and 415.1 um), where the
router warned (DRT-9957) of macro pins or obstructions close together. They
stay open. The window lists are in ``drc-windows.json``, written by
``flow/drc_coverage.py --save`` and drawn again with ``--saved``.

Hand-off views
--------------

The abstract writer covers the reserved M7 tracks with every option tried: by
default with one M7 rectangle over the block, with ``-bloat_factor 0`` by
writing the block's track reservations as obstructions, and with
``-bloat_factor 1`` by joining wires across the tracks (935 tracks covered even
with the reservations removed). The views script therefore draws the M7
obstructions again from the 218,288 M7 shapes of the block as drawn, merged into
71,058 rectangles. The nearest is 0.032 um from a reserved wire, which is the
M7 spacing. A first version grew each shape by that spacing, which leaves a
router that keeps its own spacing from obstructions no room on the tracks.

The Liberty models agree with the block's own timer within 0.94 ps over 12,276
arcs at the three corners (``handoff-checks.txt``). Excerpts of the runs are in
``own-checks.txt``, ``handoff-checks.txt``, ``cells.txt`` and
``signoff-release-6bbd79d.txt``.

Figures of the routed block in the Specification
------------------------------------------------

The Specification gave these figures of the routed block of whole run 6bbd79d
until the layouts of commit e81ec58 replaced them there. The fetch loop's
worst endpoint at SS was a queue's fetch pointer, with 72.8 ps of slack in the
router's timer on the flow's extraction, and sign-off's worst setup slack at
SS, on another path, was 61.3 ps. The 96-queue netlist had 26,708 um2 of cells
and macros (14,750 um2 of cells and 11,958 um2 of macros), the routed block a
placed utilization of 56.2% (29,995 um2), and 468 supply via stacks within one
spacing of a reserved M7 track were left out of the grid. ``make
cell-breakdown`` on the synthesized and routed netlists of that run, with the
categories of the breakdown script of then:

==================================  ===========  ===========
cells by kind                       synthesized  placed
==================================  ===========  ===========
flops and lockup latches            26,094       26,096
inverters after a flop's QN output  9,866        8,807
other synthesized logic             57,352       57,270
clock gates                         1,036        1,036
clock tree buffers                               1,971
timing repair buffers and remaps                 11,014
hold buffers                                     6,328
port, slew and scan-out buffers                  1,119
total standard cells                94,348       113,641
SRAM macros                         10           10
==================================  ===========  ===========

==================================================  ===========  ===========
placed cells by unit                                cells        per queue
==================================================  ===========  ===========
queue state, per queue (``u_queue_state.g_queue``)  43,068       448.6
head writeback coalescer, per queue                 9,837        102.5
head writeback coalescer, shared                    12,625
completion path and bank write ports                19,842
configuration target and ingress, resets            8,812
scheduler port and its output buffer                7,810
read request generator                              4,122
fetch arbiter and shared burst-limit unit           2,567
top-level port logic and unowned buffers            4,968
==================================================  ===========  ===========
