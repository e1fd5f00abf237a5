State gates at 128 queues and the whole runs of the mended RTL
==============================================================

The layouts of the mended RTL (commit 7a3332c) had not given SIGNOFF PASS at
either level. ``tdc`` had failed only its gate-level runs on a testbench fault,
and ``tdc_q128`` kept 32 clock trunk shapes below M6. This record covers the
change to the clock tree stage that clears the trunks at ``tdc_q128``, a
testbench case for a surviving mutant, the cause of the Liberty arc misses and
the whole sign-off runs of both levels.

State gates of the head writeback
---------------------------------

The head writeback of ``tdc_q128`` has 128 per-queue state gates, each
clocking the 32 registers of its queue. The placer spreads every queue's
registers over the whole unit, so each gate's registers span about 40 x 50 um
and all their middles fall within 7 x 25 um (x 360.4 to 366.9 um, y 42.2 to
67.0 um on the placed block). The CTS stage moved every gate to the middle of
its registers, the tree builder hung three to five leaf buffers under each,
and the 128 trunks left one small spot. At ``tdc`` the same 96 gates fall
within 6 x 16 um and route clean.

A level may now name groups of clock gates (``LEVEL_SPREAD_GATES`` in
``levels.mk``). The CTS stage lays each group out on a grid over the median
box of its registers, in the order of the gates' middles, which for
``tdc_q128`` is 13 rows over 39 x 49 um (x 340.0 to 379.4 um, y 31.7 to 80.9
um). ``tdc`` names no group.

The first run of the change left the gates free during the tree. The tree
builder moved them back toward the middle of their branches, by 10.7 um on
average and up to 23.8 um, into 21 x 35 um. The route stage's rounds then left
31 trunks off M6 and M7, the trunks stage still had 39 in its eleventh round,
and the run was stopped. The stage now holds the spread gates in place
(``LOCKED``) while the tree is built and frees them for the repairs after it.

=====================================  ================  ================
figure, ``tdc_q128``                   gates free        gates held
=====================================  ================  ================
state gates after the tree             21 x 35 um        39 x 49 um
``core_clk`` latency, tree builder     232.5-258.0 ps    232.8-255.6 ps
``core_clk`` skew, tree builder        25.5 ps           22.7 ps
``core_clk`` tree wire                 122,364 um        125,712 um
trunks off M6 and M7 after the route   31                6
=====================================  ================  ================

With the gates held, six trunks stayed off M6 and M7 through the twelve
rounds of the trunks stage, each from the first buffer under a state gate to
its leaf buffers, with short M4 and M5 hops of 0.1 um or so away from any pin.
The ECO stage held those shapes as obstructions and routed the nets again,
and after three rounds no trunk was left below M6. The stage also buffered 17
nets that missed slew or capacitance on the extracted wires. One pin
(``rebuffer73242/A``) still reads 323.4 ps against 320 ps in the flow's
timer, and ``signoff run --only electrical`` on the finished block passed all
13 items. The compliance count is 0, 0, 0.

``make finish LEVEL=tdc_q128 THREADS=8`` ran from the clock tree on in 37
minutes (tree 8, route 8, trunks 4, ECO 16). The earlier attempt at these
trunks, a trial ECO that routed the signal wires beside the jogs again, made
them worse and was not kept (runs record "FIFO words across a reset and
fairness at the access slot").

``tdc``'s layout was rebuilt from synthesis on commit e81ec58 by its whole
run, and its routed DEF is byte for byte that of commit 7a3332c.

Parked lanes in the testbench
-----------------------------

Mutant 30 of the sign-off's draw at ``tdc`` (bit 0 of ``s1_bank_q`` stuck at
1 where the scheduler port selects the parked lanes) survived once the
``fill`` phase changed. A probe bound into the scheduler port showed that no
run took a descriptor from a parked lane of an even bank. A lane parks only
while its bank is read at and after the edge where it lands, and a request
can take a descriptor no earlier than the edge at which its beat is counted.
``bank_hammer`` now ends with sixteen trials in which two queues of its set
read the bank just before the last queue's descriptor is counted at the edge
of its own request, so that request can only be served from the parked lane.
The trials walk all eight banks twice (commit 7d6339b).

In the project's simulator the mutant fails ``bank_hammer`` at both levels
with 8 data errors, and the unchanged RTL passes all twelve runs at both
levels. ``signoff run --only bench,mutants`` at ``tdc`` caught mutant 30 by
``bank_hammer`` (29 of 30, 19 of 20 in control logic; mutant 91 was not set
aside there, as its set-aside run left an empty log on the loaded machine).
The case adds 987 cycles at both levels.

Liberty arcs through the full adder
-----------------------------------

Both arcs that the Liberty arc check misses run through ``FAx1`` from its
carry output to its sum output (``CON`` to ``SN``), an arc between two outputs
of one cell. ``tests/cases/liberty_full_adder`` holds a block of one full
adder, an AND gate and a register, timed at TT with the kit's Liberty in the
router, which writes its timing model and reports the hold paths from each
input with and without that arc. The hold requirement read from each:

=================  ============  ============  ===============
input, edge        timer         model         timer without
                                               ``CON`` to ``SN``
=================  ============  ============  ===============
``a`` rise         -19.95 ps     -19.95 ps     -19.95 ps
``a`` fall         -34.19 ps     -34.55 ps     -35.46 ps
``b`` rise         -18.69 ps     -18.69 ps     -18.69 ps
``b`` fall         -6.05 ps      -6.05 ps      -6.05 ps
``ci`` rise        -19.86 ps     -19.86 ps     -19.86 ps
``ci`` fall        -31.62 ps     -34.32 ps     -35.23 ps
=================  ============  ============  ===============

The timer's shortest path from a falling ``ci`` runs through ``CON`` and then
``SN``. The model's value lies between the timer's with and without that arc,
so the model writer times a path through the output-to-output arc unlike the
timer, and on the easier side. The pending rows give this cause. The check's
2 ps stays the bar, and the integration notes give the chip the margin.

Whole runs
----------

A first whole run of ``tdc`` on commit 3d891c7 was stopped after 22 checks
had passed, because the parked-lane case was written into the testbench while
it ran, so its later checks could have read either testbench. Only the runs
below count.

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on commit
e81ec58 rebuilt ``tdc``'s layout from synthesis, since the flow's make
include had changed, and gave SIGNOFF PASS with 28 checks passed in 145
minutes (excerpt ``signoff-e81ec58-tdc.txt``). The gate-level runs passed 24
of 24 with the power-up fix of 556e67d, mutants 29 of 30 (survivor 12) and 20
of 20 in control logic, coverage 99.1% of lines and 98.2% of branches, and
the default drc draw (113 windows). The figures equal those of the run on
0231b88, so ``--record`` left ``signoff.csv`` unchanged. The twelve runs took
47 s, over the 40 s that sign-off notes. The own checks after it all passed
(``own-checks-e81ec58-tdc.txt``).

``make signoff LEVEL=tdc_q128 THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``
ran on commit beef2c1 beside it, on the layout of e81ec58.
When the session's time ran out it had passed 21 checks and failed none: lock,
design, size, structure, placement, crossings, grid, equiv, lvs, coverage,
rtl, macros, electrical, parasitics, slack, corners, power, bench, ir, routing
and gatesim (24 of 24). Its clock check (whose timing audit at SS had run for
about an hour), drc, mutants, the constraint checks and the record had not
finished, and the run was stopped. Its slack, read from the timing check's
own tables, and its drop from the drop check's logs:

============================  ====================  ====================
figure                        ``tdc``               ``tdc_q128``
============================  ====================  ====================
setup slack SS / TT / FF      +48.4 / +246.1 /      +32.9 / +211.6 /
                              +332.6 ps             +310.0 ps
setup slack, shift, SS        +760.8 ps             +765.6 ps
hold slack FF / SS / TT       +4.7 / +33.2 /        +4.7 / +31.4 /
                              +14.3 ps              +13.5 ps
drop, worse rail              0.51% (3.60 mV)       0.85% (5.92 mV)
============================  ====================  ====================

The setup slack of ``tdc_q128`` at SS rose from +11.5 ps on the layout of
7a3332c to +32.9 ps. Its worst paths at SS are still in the completion unit.

Own checks and hand-off
-----------------------

``make -k own-checks cell-breakdown LEVEL=tdc_q128 THREADS=8`` passed every
check (``own-checks-e81ec58-q128.txt``): rule counts 0, 0 and 0, 12 chains of
2,633 to 2,634 flops shift clean, 11 control outputs known after reset,
``core_clk`` skew 44.8 ps and insertion 289.6 ps at SS, SLVT 2.9% of 135,893
cells. The cell breakdown gives 22,651 um2 of standard cells.

``make -k handoff handoff-checks`` ran at both levels and ``make
handoff-names`` after them (``handoff-checks-e81ec58.txt``). Six of the eight
checks passed at each level, and the hand-off target of ``tdc_q128`` no longer
stops at the rule counts. The Liberty arc check misses the same arcs as before,
``cfg_in_valid`` hold at ``tdc`` (2.80 ps at SS, 5.38 ps at TT) and
``rdreq_ready`` setup at ``tdc_q128``, now up to 9.19 ps at SS, 6.23 ps at TT
and 3.92 ps at FF, since the new layout's path to ``u_read_request.room_q`` is
longer. ``make handoff-names`` read 501 names and found none in both levels.

Failed or unchecked
-------------------

- ``tdc_q128`` has no SIGNOFF PASS on its new layout: its whole run was
  stopped unfinished, with its clock check, drc, mutants, constraint checks
  and record not done. Its ``signoff.csv`` rows are still
  those of release 2.0.
- The Liberty arc check fails at both levels on one port each (pending list).
  The model writer's handling of the full adder's carry-to-sum arc was shown
  on a one-cell case, not corrected.
- One pin of ``tdc_q128`` reads 323.4 ps of slew against 320 ps in the flow's
  timer after the ECO stage. Sign-off's electrical check passed it, in the
  trial run and in the whole run.
- Mutant 12 survives at both levels. The set-aside run for mutant 91 at
  ``tdc`` left an empty log on the loaded machine in the helper run of
  ``--only bench,mutants``, where it counted as a survivor; the whole run
  caught 20 of 20 in control logic.
- The twelve runs took 47 s at ``tdc``, over the 40 s that sign-off notes;
  no quiet measurement was made.
- DRC: only the default draw at ``tdc`` (113 of 564 windows).
