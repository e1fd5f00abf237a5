Release 2.0
===========

Release 2.0 delivers the 128-queue block ``tdc_q128`` with its hand-off views,
beside ``tdc`` at 96 queues, whose routed block is that of release 1.2. Neither
level's RTL changed. The release commit is 2984c3c. Later commits touch only the README, the
documents and ``runs/``.

Changes for the release
-----------------------

The hand-off targets ran only at ``tdc``. They now run at both levels and name
every view after the level's top: ``tdc_q128.lef``, ``tdc_q128_SS.lib`` with
the library ``tdc_q128_SS`` and the cell ``tdc_q128``, ``tdc_q128_func_SS.sdc``
and so on. The views wait for the final database, which the first try at
``tdc_q128`` showed they did not: at ``-j 2`` the abstract was written from the
old database while synthesis ran again.

A chip library must hold both blocks. The new check ``make handoff-names``
reads the GDS, LEF, Liberty files and netlists of both levels and fails on a
cell, via, site or library name that both define outside the kit and the two
SRAM macros. On the GDS files of the c6612fc layout of ``tdc_q128`` and of
``tdc`` it found 25 names in both, all via cells: the six technology vias
(``VIA_VIA12`` to ``VIA_VIA67``) and 19 vias that the DEF-to-GDS step makes
from the power grid's via arrays (such as ``VIA_via8_9_88_120_1_1_114_114``).
The GDS merge of ``tdc_q128`` now gives every cell of its own, which is every
cell other than its top, the kit's cells and the macros, the prefix
``tdc_q128_`` (32 cells), and ``tdc`` keeps the names of its 1.2 hand-off. The
views check then counted the renamed vias as cells missing from the netlist
(32 misses), and now leaves out the via cells under the level's prefix. The
test cases show the name check failing on a pair that shares a via cell, a
module and a library name, and the views check counting prefixed vias as
misses without the prefix.

The synthesis stamp held the whole make include of the tools, so a change to
the views' rules in it ran synthesis again. It now holds both synthesis
commands instead. The level's limits hold the outline goal of at most 62,000
um2 for ``tdc_q128``.

Release runs
------------

Both release runs ran side by side in one clean checkout of commit 2984c3c,
with ``build/`` a link to an empty folder, each at ``THREADS=8`` for its
layout: ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` for
``tdc`` (four checks at a time instead of eight, to leave memory for the other
level) and ``make signoff LEVEL=tdc_q128 THREADS=8 SIGNOFF_FLAGS=--release``
(``-j 3``). Then ``make handoff handoff-checks`` ran at each level and ``make
handoff-names`` once, in the same folder. The hand-off runs read only the
routed blocks, and ran while the other level's sign-off run went on.

Each level rebuilt its block from synthesis. ``tdc`` gave the routed DEF of
release 1.2 byte for byte (synthesis under a minute, layout 9 minutes), and ``tdc_q128`` the
routed DEF of its whole run on commit c6612fc byte for byte (23 minutes).

==============================  ==============================  ==============================
figure                          ``tdc``                         ``tdc_q128``
==============================  ==============================  ==============================
verdict at the release bars     SIGNOFF PASS, 29 passed         SIGNOFF PASS, 29 passed, record 19 of 19 within tolerance
record check                    19 of 19 within tolerance       19 of 19 within tolerance
setup slack SS / TT / FF        +43.5 / +220.7 / +312.6 ps      +78.5 / +241.3 / +309.6 ps
setup slack, shift, SS          +739.6 ps                       +772.9 ps
hold slack FF / SS / TT         +5.2 / +30.5 / +13.7 ps         +5.4 / +30.9 / +13.2 ps
synthesized / placed cells      96,539 / 112,199                118,022 / 135,175
standard-cell area              18,631 um2                      22,677 um2
power at the workload, TT       39.80 mW                        42.02 mW
drop, worse rail                0.59% (4.12 mV)                 0.61% (4.29 mV)
mutants, all / control          29 of 30 / 20 of 20             28 of 30 / 20 of 20
lines / branches                99.1% / 98.2%                   99.1% / 98.2%
twelve bench runs               28.0 s                          22.7 s
whole make signoff              69 minutes                      23 + 100 minutes
hand-off views and checks       4 minutes, 8 of 8 pass          4 minutes, 8 of 8 pass
==============================  ==============================  ==============================

Every own check passed at both levels (``own-checks-2.0-tdc.txt``,
``own-checks-2.0-q128.txt``). Clock skew and insertion, scan chains, Vt mix,
macro spacing and the rule counts are those of the earlier runs of the same
blocks: ``core_clk`` 49.6 ps of skew and 273.8 ps of insertion at SS for
``tdc``, 46.8 ps of skew (FF) and 289.4 ps of insertion at SS for ``tdc_q128``. The hand-off checks
(``handoff-checks-2.0.txt``) closed every layer of each abstract with all
reserved tracks free (1,827 and 1,945), routed the wrapper on M1 to M9 with the
32 reserved-track nets clean, none of the 24 off-track nets clean and all 1,030
pins reached, found 12,276 functional and 12,300 shift-mode arcs within 1.02 ps
(``tdc``) and 1.17 ps (``tdc_q128``) of the block's timer and 414 hand-off
constraint slacks within 0.000 ps, traced 12 chains at each level and matched
the netlist with the GDS and every SPEF. ``make handoff-names`` read 507 names
(256 of ``tdc``, 251 of ``tdc_q128``) and found none that both define outside
the kit and the SRAMs.

Mutant 91 of ``tdc`` (``stopped_q`` of queue 75 held at 0) no longer counts
as a survivor. Sign-off now sets it aside by its rule for control mutants,
without proof, and draws another, so the control figure reads 20 of 20
against 19 of 20 at release 1.2. Its equivalence at the ports still rests on
the reasoning of release 1.1. Survivor 12 stays at both levels, and survivor
0 at ``tdc_q128`` (the ring of 65536, which its twelve runs leave to ``make
check-ring``).


DRC draws on tdc_q128
---------------------

The whole run's drc check draws 130 of the die's 650 windows of about 10 um
(50 columns by 13 rows). On ``tdc_q128`` two pairs of banks stand back to back
0.074 um apart (banks 4 and 1, banks 6 and 3), and the 18 windows over those
gaps are columns 8 and 44, rows 2 to 10. Draws were chosen as for release 1.2:
seeds 1 to 22, 93 and 94 were started at ``-j 1`` and stopped once their window
files were written (nothing was checked in them), and the coverage
report (``flow/drc_coverage.py``) placed their windows. Seeds were then run in full, each ``signoff run
signoff/tdc_q128.toml --only drc --seed N -j 3`` with its own ``--out``,
those with a gap window first (5, 6, 13 and 94), then those adding the most
edge, channel and macro windows (7, 12, 16 and 21), two at a time beside the
release run. Most of the screening planned could not run: one screen and
two full draws were stopped by the memory guard that kept the release runs
alive, and 71 screens failed when the disk filled.

All eight full draws passed (``drc`` 3 of 3 items, 121,016 to 129,276 markers
in the rules that stock blocks break too, 25.7 to 27.6 minutes each). They ran
on the GDS of the first release build, whose bytes differ from the final
release GDS only in the structures' time stamps (984 bytes, same length), on
the same DEF. With the release run's default draw they cover 430 of the 650
windows and 4 of the 18 gap windows (8:3, 8:8, 44:7 and 44:9);
``drc-windows-2.0-q128.json`` holds the windows of each draw.

========  =======  ===  =======  ==========
draw      windows  new  covered  gap windows
========  =======  ===  =======  ==========
default   130      130  130      0
5         130      99   229      1
6         130      56   285      2
13        130      38   323      3
7         130      34   357      3
12        130      24   381      3
16        130      21   402      3
94        130      15   417      4
21        130      13   430      4
========  =======  ===  =======  ==========

The 220 windows never drawn lie mostly over and beside the banks, in columns 0
to 10 and 38 to 49, where a window holds few shapes and the draw seldom picks
it, and 14 of them are gap windows. Neither stopping rule of 1.2 was reached.


Failed or unchecked
-------------------

- Both release runs were first started from commit 7808901 and stopped after
  about 35 minutes, when the views check failed on the renamed vias of
  ``tdc_q128`` in a trial build of its views. They began again from commit
  2984c3c in an emptied folder.
- The first sign-off run of ``tdc_q128`` in the release folder failed when the
  machine's disk filled, mostly with the folders of earlier drc draws, beside
  the screens and CI's build: the mutant run and
  three shift-mode timing sessions at SS stopped with ``No space left on
  device``, and the record check found 14 of 15 items. After space was freed,
  ``make signoff LEVEL=tdc_q128`` ran again in the same folder and rebuilt
  nothing. The second start was also preceded by a stray sign-off run without
  ``--release``, which a dry run of the make target had started (its recipe
  holds ``$(MAKE)``, which make runs even with ``-n``); it was stopped after 31
  minutes and its output folder emptied. Only the last run counts.
- ``tdc`` ran its sign-off with four checks at a time instead of eight, so
  that both levels fitted in memory side by side.
- DRC of ``tdc_q128``: eight seeded draws and the default draw passed and cover 430 of 650 windows and 4 of the 18 windows over the bank gaps (section "DRC draws on tdc_q128"); 220 windows are unchecked. The macros' contents are empty cells in the
  GDS and unchecked at both levels.
- Mutant 12 survives at both levels and mutant 0 at ``tdc_q128``, and mutant 91
  is set aside without proof, as the README states.
- ``tdc``'s cell-area target stays missed (18,631 against 17,867 um2, four
  attempts in the runs record "Area and power recovery and release 1.2").
- The SRAM views are typical only and the macros have no layout, so timing
  through them, power and drop are estimates. The timing models cannot carry
  the reset pins' ``set_max_delay``. The protocol models leave out what the
  specification lists.
- The integration notes keep two figures of the block of release 1.0 that were
  not measured again: the ``scan_in`` hold at FF and the wrapper's
  ``sreq_ready`` timing.
- The picture ``floorplan-q128.png`` was drawn from the routed DEF of commit
  88025a0 and not drawn again, since the release rebuilt that DEF byte for
  byte.
- CI: a clean clone of commit 2984c3c ran ``.ci/run`` with an empty ``HOME``
  at ``THREADS=6`` to exit 0 in 25 minutes, beside the first sign-off run of
  ``tdc_q128`` and two drc draws.

