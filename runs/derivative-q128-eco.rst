The 128-queue derivative, bench time and ECO on the routed block
=================================================================

The first full pass of ``tdc_q128`` (runs record "The 128-queue derivative,
first full pass") left three misses: the twelve testbench runs took 46.6 s at
128 queues against 40 s, one pin was over the slew limit at SS, and one clock
trunk kept three shapes below M6. This pass clears all three without an RTL
change. The RTL is still that of the freeze at commit 8286aae, and both
netlists are those of the first pass.

Bench time
----------

The twelve runs were timed one after another on an idle machine with the
sign-off's bench binary of the first pass: 50.4 s, of which ``wrap`` took
22.5 s. A profile of that run put about 90% of the samples in the simulator's
evaluation of the design's logic, latches and triggers, and about 2% in the
testbench's own processes. Running
``cfg_clk`` at a tenth of its rate during the ring of 65536 saved 0.6 of
21.5 s, so the time is in the ``core_clk`` edges. The ring hands 65,576
descriptors through queue 0 at about 1.2 cycles each, the rate of one queue's
fetch loop, and no other stimulus reaches bit 15 of its indices, so the ring
cannot be shortened.

The ring of 65536 is now a task of its own. ``wrap`` runs it unless
``+skip_ring_65536`` is given, and ``+test=ring_65536`` runs it alone.
``tdc_q128``'s design description gives ``wrap`` that plusarg, and
``make check-ring`` runs ``ring_65536`` at each level on the RTL in four
states in the project's simulator, in about 2 s. At 96 queues ``wrap`` keeps
the ring, and its cycle counts are those of the first pass run for run.

==================  ==========  ==========  ==========================
level               before      after       how timed
==================  ==========  ==========  ==========================
``tdc``             29.7 s      34.3 s      ``--only bench -j 3``, load about 6 to 7
``tdc_q128``        46.6 s      26.4 s      ``--only bench -j 3``, load about 6 to 7
==================  ==========  ==========  ==========================

The ``tdc`` runs are unchanged (163,288 cycles both times), so the difference
there is the machine's load. The times of each run are in the
specification's Testbench section.

The ring reaches bit 15 of the ring mask that the scheduler port merges from
the queues, and mutant 0 of the sign-off's draw (bit 15 of that merge
inverted) was caught only by ``wrap`` at both levels. In ``tdc_q128``'s
mutants check it now survives, 28 of 30 with survivor 12. The test case
``test_bench_run_finds_a_lost_ring_mask_bit`` runs ``check-ring``'s script on
an RTL that flips that bit halfway through the merge, and the run fails with
38,521 errors.

ECO on the routed block
-----------------------

The slew miss was one pin in sign-off's timer, at the input of the repair
buffer ``load_slew67323`` (341.6 ps against 320 ps at SS). The flow's own
extraction, which reads higher there, showed seven nets and nine pins over
the limit after routing::

    load_slew67323/A                      320.00  362.18  -42.18 (VIOLATED)
    _157277_/B3                           320.00  350.06  -30.06 (VIOLATED)
    _173300_/C2                           320.00  338.73  -18.73 (VIOLATED)
    _180018_/Y                            320.00  331.54  -11.54 (VIOLATED)
    _180098_/Y                            320.00  330.92  -10.92 (VIOLATED)
    _145496_/A2                           320.00  329.11   -9.11 (VIOLATED)
    _192756_/A3                           320.00  321.55   -1.55 (VIOLATED)

Each is a two-point net of 85 to 125 um and 35 to 45 fF of wire, run west
along the north side from the centre on the write-data paths to the banks and
a context RAM, and driven by a ``BUFx3`` or ``BUFx4`` repair buffer or by an
``AO32x2``. The driver's own slew is 150 to 230 ps, and the wire's resistance
adds about 70 to 190 ps at the far end. Placement and the repair after the
tree sized these drivers from estimated wires.

A first ECO script ran ``repair_design`` on the extracted block. It put 12
``BUFx2`` buffers and 10 resized cells in, but placed some of them at the
wrong end of their nets, and after routing seven pins missed, the worst at
495 ps. The ECO stage (``flow/eco.tcl``, ``5_2_eco.odb`` between the trunks
stage and finish) does it by rule instead: each net that misses slew or
capacitance gets one ``BUFx12f`` halfway between its driver and the mean of
its loads, every other cell is held in place while the new buffers are
legalized, and only the nets on either side of them are routed again. Four of
the seven buffers were legalized more than 12 rows from their spot, the
farthest (``eco_slew80584``) 10.5 um. The stage then searches the trunks as the trunks
stage does.

The trunk ``_033751_`` had kept an M5 jog of 0.15 um at (355.5, 73.4) um in
every round, where some twenty other trunks run within 2 um. On
the first-pass block the stage's trunk step held each shape below M6 as an
obstruction and routed the net again, four rounds, each with the jog at
another place (355.5, 356.1, 356.0 and 356.5 um), until it ran on M6 and M7
alone, with no route violation and no other trunk pushed off. On the block of
this pass the reroute of the buffered nets, trunks first, already took the
trunk off M5, so the step had nothing to do.

====================================  ============  ============
flow's timer, SS and FF, both modes   before ECO    after ECO
====================================  ============  ============
nets over slew or capacitance         7             0
pins over the slew limit              9             0
worst setup slack                     +66.83 ps     +66.86 ps
worst hold slack                      +8.97 ps      +9.13 ps
route violations                                    0
trunks with shapes below M6           1             0
stage time at 8 threads                             49 s
====================================  ============  ============

On ``tdc`` the trunks and ECO stages find nothing: run on its routed block of
release 1.2, both wrote the DEF of the route byte for byte.

The layout of ``tdc_q128`` was built again from synthesis on commit 88025a0
(``make finish LEVEL=tdc_q128 THREADS=8``, 31 minutes). Its route again
closed with no violation, and the ECO stage wrote the same DEF, byte for byte,
as its trial on the first pass's block. The compliance count of the finished
block is 0, 0 and 0.

Whole run
---------

``make signoff LEVEL=tdc_q128 THREADS=8 SIGNOFF_FLAGS=--record`` on commit
c6612fc, which empties the pending list, ran the whole sign-off run at
``-j 3`` (97 minutes, beside two drc draws of ``tdc``) and then the project's
own checks. The layout stages were up to date from the build above, since the
commit changes only the pending list. An earlier start of the same run on
commit 88025a0 was stopped after 45 minutes: its ``electrical`` check passed
every limit but failed the two pending rows of the first pass, since nothing
failed under them any more. The record row went with them, since this run
records the level's figures.

The run gave SIGNOFF PASS with 28 checks passed (excerpt
``signoff-q128-eco.txt``), and wrote the level's 17 figures to
``runs/signoff.csv``. Every own check passed (excerpt
``own-checks-q128-eco.txt``), the rule counts with 0, 0 and 0.

==========================  ====================  ====================
figure                      first pass            this pass
==========================  ====================  ====================
setup SS / TT / FF (func)   +79.1 / +241.1 /      +78.5 / +241.3 /
                            +312.4 ps             +309.6 ps
setup SS (shift)            +772.9 ps             +772.9 ps
hold FF / SS / TT           +5.4 / +30.9 ps       +5.4 / +30.9 / +13.2 ps
slew and capacitance        1 pin over            none over
standard-cell area          22,675 um2            22,677 um2
placed cells                135,168               135,175
power at the workload       42.02 mW              42.02 mW
drop, worse rail            0.61%                 0.61% (4.29 mV)
clock skew / insertion      46.8 / 289.3 ps       46.8 / 289.4 ps
rule counts                 0, 0, 3               0, 0, 0
mutants, all / control      28 of 30 / 20 of 20   28 of 30 / 20 of 20
lines / branches            99.1% / 98.2%         99.1% / 98.2%
bench, twelve runs          48.7 s                22.4 s
verdict                     SIGNOFF FAIL          SIGNOFF PASS
==========================  ====================  ====================

Power and drop rest on the typical-only SRAM views and are estimates. The
drc check drew 130 of the die's 650 windows and passed. The survivors are
mutant 0 (the ring-mask bit that only the ring of 65536 reaches, above) and
mutant 12 (the response FIFO's read-pointer synchronizer, as for ``tdc``).
The worst setup slack moved by -0.6 ps at SS and -2.8 ps at FF against the
first pass.

What failed or went unchecked
-----------------------------

- Mutant 0 survives in the sign-off's draw at 128 queues, because the ring
  of 65536 runs outside the twelve runs there. ``make check-ring`` runs it at
  both levels, and its test case shows it failing on an RTL that loses the
  bit halfway through the merge; the sign-off's mutants check cannot see that
  run.
- Mutant 12 survives at both levels, as in every release.
- ``tdc`` was not run whole again. Its netlist and routed DEF are unchanged
  (the trunks and ECO stages leave its block byte for byte), and its twelve
  runs have the cycle counts of its last whole run, so its record of release
  1.2 stands. Its coverage and mutants were not run on the testbench of
  commit a86a7d6. CI's mutants check on commit 88025a0 caught 29 of 30 and 19
  of 20 at 96 queues, with survivors 12 and 91 as before.
- No hand-off views are built for ``tdc_q128``, and its outline is not yet
  among its locked limits.
