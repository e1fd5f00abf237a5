Area and power recovery and release 1.2
=======================================

Release 1.2 is the block of 1.1 with its SRAM clocks gated by their access,
``scan_en`` timed in shift mode, and a layout flow that times both sign-off
modes, keeps no placer buffers, stitches each clock gate's flops together and
moves each gate to its loads. The targets were at most 56.5 mW at the workload
and at most 17,867 um2 of standard cells, at the same outline, targets and
constraints. The power target is met with a wide margin. The area target is
missed: the best layout gives 18,556 um2 and the release 18,631 um2. The plan
and its causes are in the runs record "Power and area of release 1.1 by
cause".

Attempts
--------

Each attempt was taken through the whole layout at 8 threads and judged at
the tree and global route, then on the routed block. Area is that of the
standard cells without taps, fill and decap in the routed DEF, the flow's
figure. Power is sign-off's (``signoff run --only power``), at TT over the
workload, and rests on the typical-only SRAM views.

=====  ==================================================  =========  ========  =============================================
run    change                                              area um2   power mW  result
=====  ==================================================  =========  ========  =============================================
1.1    (release 1.1, e00b859)                              18,808     62.82     sign-off PASS
1      SRAM clocks gated by access; layout times both      18,984     39.34     routed clean; area up, kept for power
       sign-off modes
2      1, placer keeps none of its buffers, chains by      18,545               trunk confinement left 25 trunks off M6 and
       clock gate in each column                                                M7 after four rounds (134 shapes), dropped
3      2, six sites of padding at each clock gate, power   18,531               trunks still off (35 after four rounds);
       recovery on the global routes                                            the recovery was taken back, dropped
4      2, gates moved to their loads before the tree,      18,556               routed clean, rule counts 0; kept
       eight re-route rounds
1.2    4 on the outline frozen at RTL freeze               18,631     39.80     sign-off PASS, 28 passed
=====  ==================================================  =========  ========  =============================================

The first attempt carried the two largest causes of the baseline. Gating the
SRAM clocks brought the measured macro power from 25.38 to 2.53 mW (release
run), and the whole block from 62.82 to 39.80 mW, 27.0 mW of which is the
specification's fixed addition for the macros. Timing both sign-off modes
removed the false miss: the repair after the tree saw 9 failing ends and
inserted 3 buffers, against 1,265 ends and 1,970 buffers in 1.1, with 5,605
threshold-voltage swaps against 22,192. The area still rose, for two reasons.
Global placement's own repair kept 10,894 buffers as before, and the changed
RTL mapped to 7,359 um2 of logic against 7,141 um2 in 1.1 with the same
script and options (the netlist is the same at 4 and at 6 threads).

The second attempt took the placer's buffers out, so that the repair after
placement and after the tree buffered on the placed wires (4,871 and 3,673
buffers), and ordered each column of a chain by clock gate. Scan links that
cross from one gate's branch to another's fell from 19,515 to 3,574, and the
hold buffers on scan inputs from 4,606 to about 1,000. The router's
confinement loop then left 25 trunks below M6 after four rounds, all outputs
of the 96 ``u_head_writeback.g_queue[*].u_state_gate`` clock gates. These
gates share their enable source and were placed in an 18 x 10 um cluster, each
driving leaf buffers up to 26 um away.

The third attempt gave every clock gate six sites of padding and handed the
spare slack on the global routes back to area (``repair_timing
-recover_power``). The cluster grew to 18 x 18 um and the same trunks stayed
below M6. The router took the recovery back itself, since it cost 30 ps of
slack and saved no area.

The fourth attempt moved each clock gate to the middle of the pins that it
clocks before the tree, which shortens the trunks at their cause, and let the
confinement loop run up to eight rounds. The trunks off M6 and M7 fell
28, 17, 9, 5 and then to none in the compliance count, and the block routed
with no violation.

Synthesis was also tried without a layout: the goal ``area`` gave a netlist
0.05% smaller by synthesis's own figure, and effort ``high`` 80 um2 less
logic (7,280 against 7,359 um2). Neither was taken into a layout.

The outline
-----------

The first whole run of the fourth layout failed the outline goal
(``die_area_um2`` 55,178, at most 54,700). The floorplan script sized the die
from each netlist at 50% utilization, and the netlist with the clock gates
grew it to 469.80 x 117.45 um. The die is now the outline frozen at RTL freeze
(467.64 x 116.91 um), on which every macro stands where it stood in 1.1 and
the cells start at 50.4%. The layout was run again whole on it. Its area is
75 um2 above that of the fourth layout on the larger die, and the router
needed seven confinement rounds.

Release runs
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 6b59a0a gave
SIGNOFF PASS (28 passed) and wrote the figures into ``signoff.csv`` (excerpt
``signoff-1.2-record.txt``). Then ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit 27c2554, which adds only those figures, with ``build/`` a link to an empty folder, rebuilt the block from synthesis and gave SIGNOFF PASS at the release bars (29 passed, the record check among them, excerpt ``signoff-release-1.2.txt``) with every figure equal to those recorded, and every own check passed. ``make handoff handoff-checks`` in the same folder passed all eight hand-off checks (``handoff-checks.txt``): the abstract closed on every layer with all 1,827 reserved tracks free, the wrapper route on M1 to M9 (32 reserved-track nets clean on their tracks, none of 24 off-track nets clean, all 1,030 pins reached), 12,276 functional and 12,300 shift-mode arcs within 1.02 ps of the block's timer, 414 hand-off constraint slacks within 0.000 ps, and 12 chains traced.

================================  ============================  ============================
figure                            1.1                           1.2
================================  ============================  ============================
power at the workload             62.82 mW                      39.80 mW
standard-cell area                18,808 um2                    18,631 um2
placed instances                  114,680                       112,199
synthesized cells                 94,348                        96,539
setup slack SS / TT / FF          +80.9 / +243.5 / +329.3 ps    +43.5 / +220.7 / +312.6 ps
hold slack, FF                    +3.9 ps                       +5.2 ps
drop, worse rail                  0.71%                         0.59%
core_clk skew / insertion, SS     51.7 / 279.0 ps               49.6 / 273.8 ps
mutants caught, all / control     29 of 30 / 19 of 20           29 of 30 / 19 of 20
================================  ============================  ============================

The worst setup path is now the input ``desc_ready`` into
``u_sched_port.ready_q`` at SS, a port budget path; the 37.4 ps given up at SS
is the repair's aim at the smaller margin that the layout keeps once the
false miss is gone. Shift mode times ``scan_en`` with at least 739.6 ps of
setup (the worst shift setup path is a reset synchronizer).

What failed or was not checked
------------------------------

- The area target is missed, as the README states with its cause.
- DRC coverage: the 64 draws of the release's stop on the block of 1.2 all
  passed and drew all 20 windows over the two back-to-back bank gaps, the
  first stopping rule, and left 69 of the 564 windows undrawn. The later
  chosen draws, 102 in all, drew every window and passed (section "DRC draws
  on the block of 1.2"). The macros' contents are empty cells and unchecked.
- The hand-off constraints' reference registers were compared with sign-off's
  picks on the block of 1.1 only (at most 2.5 ps at SS on sign-off's
  parasitics, once the timers read parasitics first).
- The first three attempts were not taken to sign-off.

DRC draws on the block of 1.2
-----------------------------

The draws continued on the layout of 1.2 to follow the stopping rules of the
series: every one of the 20 windows over the two back-to-back bank gaps
(columns 8 and 41, rows 1 to 10) drawn, or ten draws in a row adding no
window. The layout was rebuilt on a new machine with ``make finish THREADS=8``
on commit 36f7b46, whose build files are those of 27c2554; ``make
cell-breakdown`` on it gave the synthesized and routed netlists of
``cells.txt`` line for line (96,549 and 112,209 cells). The routed DEF of the
release run was not kept, so no byte comparison was made. Seeds 3 to 47 then
ran three at a time, each as ``signoff run signoff/tdc.toml --only drc --seed
N --out build/signoff-drc12-N -j 5``, in 18.0 to 20.7 minutes a draw. Every
draw passed (``drc`` 3 of 3 items), with 94,564 to 103,749 markers in the
rules that stock blocks break too, which the check does not judge.

The 48 draws of seed order stopped with 7 of the 20 gap windows drawn and one
to four new windows a draw. Two changes then reached the first rule.

The coverage report missed windows. Its first version placed a window file
by the layers that fill about 10 um both ways, and a window over an SRAM bank
has none: the bank is an empty cell, so only vias, M9 straps and the wires
that cross it are there. Such a file was left out with a note on the error
output, so draws 19 and 36 counted 112 windows, and other series counted less
than they drew. ``flow/drc_coverage.py`` now places each window on the grid
that the window files show (the die cut into 47 x 12 equal windows of 9.95 x
9.74 um, vias clipped to a window with about 0.6 um of margin), by the area of
the layers that fit one window, and fails on a file it cannot place or on two
files in one window; its tests include a window over a macro and cells across
a window's edge. On the window files of 11 full draws and two stopped draws
(1,469 files), every window that the first version placed is placed the same
way, and the file it could not place is placed too. The lists of draws 3 to
47 were made by the first version, which placed all 113 files of each of them
but 19 and 36; their window files had been deleted, so 19 and 36 were listed
again from a stopped rerun (below), which adds windows 37:5 and 8:4. The
series of 1.0 and 1.1 (``drc-windows.json``, ``drc-windows-1.1.json``) were
counted by the first version and may miss windows over the banks; their
layouts were not rebuilt to count them again.

The gap windows are rarely drawn. A draw takes a fifth of the windows, and
the windows over the macros come up far less often than the others: of the
108 windows whose centre lies over a bank or a context RAM, the median one was
drawn in none of the 48 draws of seed order (the most in 16), and of the other
456 windows the median one in 12. A draw's windows are known about three
minutes after it starts, when its 113 window files are written, and they
depend only on the seed: for the 16 seeds that also ran in full, and seed 47,
the windows of the stopped draw equal those of the full draw. Seeds 48 to 400,
1001 to 1112, 2001 to 2142 and 3001 to 3056 (663 seeds) were started at ``-j
1`` and stopped when their window files were written; nothing was checked in
them. A seed was then run in full when its stopped draw held a gap window that
no full draw had drawn. The stopped draws that the first version of the report
could not place in full, and six that an intermediate version of the
correction placed in doubt, were started again after the correction (37 seeds
with 19 and 36), and only the corrected report's lists were used. The 13 full
draws so chosen (50, 53, 52, 54, 93, 94, 125, 142, 1007, 1024, 250, 113 and
341) ran as before, two at a time at ``-j 4`` beside the stopped ones, in 19.0
to 34.7 minutes each, and passed (``drc`` 3 of 3 items, 95,357 to 102,066
markers in the rules that stock blocks break too).

With the first rule reached, three more seeds (3013, 239 and 2062) were run in
full, three at a time at ``-j 5`` in 18.0 minutes, the three whose stopped
draws add the most windows not yet drawn. They passed too (98,021 to 100,556
markers of the stock rules). Every full draw here ran on the same GDS and DEF
as seed 47 (sign-off's input hashes).

``flow/drc_coverage.py --watch 8:1-10 --watch 41:1-10`` on
``drc-windows-1.2.json`` gives the windows of each draw: the default draw of
the release runs, seeds 1 to 47 in order, then the chosen seeds in the order
they started. The column "none in a row" follows the second rule, which only
the draws of seed order can test.

========  =======  ===  =======  =======  =============
draw      windows  new  covered  watched  none in a row
========  =======  ===  =======  =======  =============
default       113  113      113        0              0
1             113   81      194        0              0
2             113   52      246        0              0
3             113   40      286        1              0
4             113   20      306        1              0
5             113   25      331        3              0
6             113   13      344        3              0
7             113   14      358        3              0
8             113   12      370        3              0
9             113    6      376        3              0
10            113    4      380        4              0
11            113    2      382        4              0
12            113    3      385        4              0
13            113    1      386        4              0
14            113    2      388        4              0
15            113    5      393        4              0
16            113    1      394        4              0
17            113    3      397        4              0
18            113    3      400        5              0
19            113    5      405        5              0
20            113    1      406        5              0
21            113    4      410        5              0
22            113    1      411        5              0
23            113    2      413        6              0
24            113    2      415        6              0
25            113    2      417        6              0
26            113    5      422        6              0
27            113    3      425        6              0
28            113    4      429        6              0
29            113    1      430        6              0
30            113    1      431        6              0
31            113    2      433        6              0
32            113    2      435        6              0
33            113    3      438        6              0
34            113    3      441        6              0
35            113    0      441        6              1
36            113    1      442        7              0
37            113    3      445        7              0
38            113    1      446        8              0
39            113    1      447        8              0
40            113    1      448        8              0
41            113    4      452        8              0
42            113    1      453        8              0
43            113    3      456        8              0
44            113    2      458        8              0
45            113    1      459        8              0
46            113    1      460        8              0
47            113    1      461        8              0
50            113    3      464        9              0
53            113    2      466       10              0
52            113    1      467       11              0
54            113    2      469       12              0
93            113    2      471       13              0
94            113    2      473       14              0
125           113    1      474       15              0
142           113    1      475       16              0
1007          113    2      477       17              0
1024          113    1      478       18              0
250           113    2      480       19              0
113           113    1      481       19              0
341           113    2      483       20              0
3013          113    4      487       20              0
239           113    4      491       20              0
2062          113    4      495       20              0
398           113    3      498       20              0
271           113    3      501       20              0
3012          113    3      504       20              0
2004          113    2      506       20              0
1058          113    2      508       20              0
157           113    2      510       20              0
3045          113    2      512       20              0
99            113    4      516       20              0
280           113    2      518       20              0
257           113    2      520       20              0
2066          113    2      522       20              0
290           113    2      524       20              0
184           113    2      526       20              0
283           113    1      527       20              0
85            113    1      528       20              0
199           113    3      531       20              0
84            113    2      533       20              0
255           113    2      535       20              0
1014          113    2      537       20              0
1069          113    2      539       20              0
89            113    2      541       20              0
2014          113    2      543       20              0
114           113    2      545       20              0
2005          113    2      547       20              0
1064          113    1      548       20              0
2105          113    1      549       20              0
152           113    2      551       20              0
374           113    1      552       20              0
208           113    1      553       20              0
2054          113    1      554       20              0
1044          113    1      555       20              0
107           113    1      556       20              0
218           113    2      558       20              0
220           113    1      559       20              0
121           113    1      560       20              0
2027          113    1      561       20              0
210           113    1      562       20              0
161           113    2      564       20              0
========  =======  ===  =======  =======  =============

The first rule is reached: all 20 windows over the two back-to-back bank gaps
are drawn, the last of them (column 8 row 3) by seed 341, and every draw
passed. The second rule was not reached: in seed order only draw 35 added no
window. The 64 draws cover 495 of the
564 windows; 86 windows were drawn in one draw only. The windows checked (#)
and never checked (.), north at the top:

::

  #.##############################..#.#.##.#.###.
  ####################################.########.#
  ###############################################
  ###.###.###########################.#.#######..
  ##..###.####.#############################.####
  #.#####.############################..####.##.#
  ....#.#.############################.###.####..
  #..##.#.#.###########################.####.##..
  ##..#####.##.########################.##.#####.
  ##..######################################.###.
  ##..##########################################.
  ########.#####################.##.#...###.###..

The 69 windows never drawn are unchecked: 39 lie over or touch an SRAM bank
or a context RAM, which the GDS holds as empty cells, so a window there holds
only the block's vias, wires and supply straps over the macro; 27 lie along
the die's edges (rows 0 and 11, and columns 0 to 2 west of the first bank);
3 lie in the channels between macros (windows 5:4, 5:5 and 35:8). Each of
them is among the windows of some stopped draw (leaving out the 87 stopped
during the report's correction), so a chosen seed can draw it; a greedy
choice over the stopped draws needs 39 more full draws to draw them all,
which were not run. The macros' own contents are not
checked by any draw. The window lists of all draws are in
``drc-windows-1.2.json``, written by ``flow/drc_coverage.py --save``.

Eight more chosen draws then ran on spare cores beside the layouts of the
128-queue derivative, one at a time at ``-j 4`` (20.7 to 24.3 minutes each),
on the same GDS and DEF: seeds 398, 271, 3012, 2004, 1058, 157, 3045 and 99,
taken in that order from a greedy choice over the stopped draws that puts
windows along the edges first. All passed (``drc`` 3 of 3 items, 98,014 to
103,732 markers in the rules that stock blocks break too). They drew 21 of the
69 windows (12 along the edges, 8 over or beside a macro, and 5:4 in a
channel), so 72 draws cover 516 windows:

::

  #.##############################.#######.#####.
  ####################################.########.#
  ###############################################
  ###.###.###########################.#.#######.#
  ##..###.####.##################################
  #.#####.############################..####.##.#
  #...#.#.############################.###.#####.
  #..####.#.###########################.#######..
  ##.######.##.########################.##.######
  ##..##########################################.
  ##..###########################################
  #################################.###.#########

The 48 windows never drawn stay unchecked: 31 over or beside a macro, 15
along the edges (10 of them west of the first bank in the configuration
ingress, 1:4 to 2:7) and 2 in channels (5:5 and 35:8). The greedy choice
needs 30 more full draws for them; they were stopped to leave the machine to
the whole sign-off runs.

The 29 draws of that greedy choice then ran on spare cores beside the ECO
pass of the 128-queue derivative, two and later three at a time at ``-j 3``
(21.3 to 25.7 minutes each), on the same GDS and DEF, in the order of the
table from seed 280 to seed 210. Edge and channel windows came first, then
windows beside a macro, then windows over one. All passed (``drc`` 3 of 3
items, 93,342 to 103,972 markers in the rules that stock blocks break too).
Each drew the windows that its stopped draw had shown, and together they drew
46 of the 48, so 101 draws covered 562 windows. The other two, 7:7 over bank
4 and 46:5 over bank 7 at the east edge, were in none of the 29
stopped draws. Both are among the windows of the stopped draw of seed 161.
It ran last, alone at ``-j 12`` in 7.2 minutes, passed (95,814 markers of
the stock rules) and drew both, so 102 draws, every one passed, cover all 564
windows. The macros' own contents are not checked by any draw, since the GDS
holds them as empty cells, and the second stopping rule was not reached in
seed order.
