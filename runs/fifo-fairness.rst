FIFO words across a reset and fairness at the access slot
=========================================================

Two faults of the RTL were found by tests at the ports of both levels, and
both levels were laid out again on the mended RTL (commit 7a3332c). The RTL,
constraints and flow changes went in together, and each level was laid out
once.

Faults and mends
----------------

A reset while status responses streamed out sent a wrong value under another
read's header. In ``tdc_async_fifo`` the clock gate of every storage word had
``write_rst`` in its enable, so while the write side was in reset each word
was written at every edge with whatever stood on ``write_data``. The read side
sees the same reset a few of its own cycles later, and until then it went on
loading output words from storage that was being rewritten. The response
formatter takes the header from that word, and each response pops the oldest
entry of the pending list, so one read went unanswered, the next was answered
twice and a doorbell could get a response. A core reset opens the window on
the response FIFO, and a configuration reset too, since it reaches the FIFO's
core side first. The words hold no reset state and are now clocked only by
their own write, in both configuration FIFOs.

A doorbell or an access-slot read of a queue made the fetch round-robin pass
that queue for a whole round. The queue state masks the slot's queue in the
cycle after the slot's select, while the refresh from the slot is written
back, but the read request generator let other queues be granted in that
cycle, and the arbiter's after-winner mask moved past the masked queue. At 96
queues up to 145 grants to other queues were seen, against the bound of 96.
The room register is now low in the cycle after select as well, so no queue is
granted while the slot's queue sits out. Every other sit-out follows the
queue's own grant, so an eligible queue now waits for at most ``NUM_QUEUES`` -
1 grants to other queues. The status latency stages are unchanged.

The burst limit model took the new room rule. Its cover of a doorbell's limit
written while another queue is granted could no longer be reached and now asks
for the limit written while the queue consumes. ``make model`` (five runs,
every cover hit) and ``make model-faults`` (every rule turned off fails with
its message) passed with rumur 2025.02.02.

Testbench
---------

``status_reset`` gained a sweep of two to four status reads at consecutive
``cfg_clk`` edges, and of a read followed by a doorbell, with each reset alone
at its minimum length and its fall swept over the cycles in which the
responses leave. The scoreboard now checks each response header as it leaves
against the read that is due. ``fill`` gained a fairness phase with every
queue posted, the scheduler taking one descriptor of each queue in turn and,
every 32 cycles, a doorbell or an access-slot read sent to a queue just ahead
of the arbiter's turn for it. From the ports, the read requests of other
queues that leave while a queue surely waits are counted against
``NUM_QUEUES``.

Each new case was run in the sign-off's bench (``signoff run --only
lock,design,bench``) on a copy of the RTL with one fault put back:

==================  ==============================================================
RTL                 result
==================  ==============================================================
FIFO fault,         ``status_reset`` fails at both levels: "response header
both levels         8012000100000000 where read id 91 register 1 queue 3 is due,
                    the id, register and queue of the doorbell taken at cfg_clk
                    cycle 2147"
room fault,         ``fill`` fails: "queue 25 waits for a grant since cycle 4504
``tdc``             while 97 read requests of other queues went out, bound 96"
room fault,         ``fill`` fails: "queue 120 waits for a grant since cycle 5913
``tdc_q128``        while 129 read requests of other queues went out, bound 128"
mended, both        all twelve runs pass, ``desc_per_kcycle`` and
levels              ``beats_per_kcycle`` 1000, ``sched_latency_max`` 5,
                    ``cpl_latency_max`` 2; 31.9 s at ``tdc``, 38.2 s at
                    ``tdc_q128``
==================  ==============================================================

Layouts
-------

``make finish THREADS=8`` rebuilt each level from synthesis on commit
7a3332c, side by side with the testbench runs. ``tdc`` took 24 minutes and
left no trunk off M6 and M7 after the route. ``tdc_q128`` took 70 minutes, of
which the route 24, the trunks stage 17 and the ECO stage 9.

At ``tdc_q128`` the route stage's rounds left 35 trunks with wire below M6
(26 to 39 after each round). The trunks stage brought them to 7 in twelve
rounds and the ECO stage to 4 in eight rounds of held obstructions, so 32
shapes stay below M6 (M4 and M5 jogs with their vias, at x 362 to 369 um and y
62 to 64 um). All four nets leave clock gates of the head writeback's
per-queue state. The flow moves each gate to the middle of the clock pins that
it drives, and the registers of every queue spread over the whole unit, so 127
of the 128 gates stand within 22 x 35 um right of ``u_ctx1``, and their trunks
to three to five leaf buffers each fill M6 and M7 there (the dense star in
the picture ``floorplan-q128-7a3332c.png``). The first pass of the derivative
had its one stray trunk close by, at 355.5, 73.4 um.

A trial ECO stage also took out the signal nets with M6 or M7 wire within 2 um
of each jog and routed them after the trunks. It made things worse: 92 to 402
signal nets were routed again per round, and the stray trunks grew from 5 to
at least 13 in three rounds, since the router moved trunks that had been on
M6 and M7. It was stopped in its fourth round and not kept, and the layout
was restored from the copy taken before it. The rule count stays open for
``tdc_q128`` in the pending list. Spreading the gates over their unit before
the tree is the next step, which needs the clock tree and every later stage
to run again.

============================  ==============  ==============
figure (flow's timer)         ``tdc``         ``tdc_q128``
============================  ==============  ==============
setup WNS at SS               0 (met)         0 (met)
hold at SS                    +4.8 ps         +6.0 ps
design area with macros       30,689 um2      34,837 um2
trunk shapes below M6         0               32
pin-dense cells unpadded      0               0
reserved M7 track shapes      0               0
============================  ==============  ==============

A first sign-off run of ``slack``, ``clocks``, ``electrical`` and
``crossings`` on ``tdc`` beside the layout runs passed slack (setup +48.4 ps,
hold +4.7 ps), electrical and crossings, and failed ``clocks``: its timing
audit at SS had not finished after the 60-minute time-out. Both levels' sign-off
configurations now set ``patience = 3``.

Sign-off runs
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran at both levels side by
side on commit 0231b88 (``SIGNOFF_JOBS=4`` for ``tdc``, 3 for
``tdc_q128``), with the hand-off runs and two CI runs beside them. Neither
gave SIGNOFF PASS.

At ``tdc`` 27 checks passed and ``gatesim`` failed (excerpt
``signoff-7a3332c-tdc.txt``): drc, clocks, the constraint checks and mutants
(28 of 30, 20 of 20) among them, with 96,630 synthesized cells, 111,403 placed
cells of 18,532 um2 and 39.66 mW. Its figures were written to
``signoff.csv`` by ``--record``, since the layout is new; the rows of ``tdc_q128`` are still those of release
2.0. The 24 items of ``gatesim`` failed at cycle 3 or 7 of each
gate-level run on a response word with no read outstanding. The new response
scoreboard checked every word that left the block, and at power-up the
netlist's flops show their random or all-ones state on ``cfg_out_*`` for the
few edges before the synchronized reset reaches them. The old scoreboard had
skipped every word while ``cfg_rst_n`` was low. Commit 556e67d checks the port
from the first edge at which both resets are high. The bench of f28fd7f fails
``status_reset`` on the RTL from a random start (``+verilator+rand+reset+2``,
seed 2) and from all ones, and the fixed bench passes all twelve runs from
both. The gate-level runs were not repeated.

At ``tdc_q128`` 19 checks had passed (lock, design, size, structure,
placement, crossings, grid, lvs, equiv, coverage, rtl, bench, electrical,
parasitics, corners, slack, macros, power and ir) when the run was stopped
after 100 minutes. Its gate-level runs had failed as at ``tdc`` in 29 of the
58 that had ended, and its clock check, drc, mutants, gatesim, the constraint
checks, goals, faults and record had not finished. Its own checks all passed
but the rule count (``own-checks-7a3332c-q128.txt``): 12 chains of 2,633 to
2,634 flops shift clean, 11 control outputs known after reset, ``core_clk``
skew 47.9 ps and insertion 287.7 ps at SS, SLVT 2.6%.

============================  ====================  ====================
figure                        ``tdc``               ``tdc_q128``
============================  ====================  ====================
setup slack SS / TT / FF      +48.4 / +246.1 /      +11.5 / +215.4 /
                              +332.6 ps             +309.6 ps
setup slack, shift, SS        +760.8 ps             +775.8 ps
hold slack FF / SS / TT       +4.7 / +33.2 /        +4.8 / +29.2 /
                              +14.3 ps              +13.2 ps
============================  ====================  ====================

The slack of ``tdc_q128`` at SS fell from +78.5 ps to +11.5 ps. Its worst
paths now run in the completion unit, from ``c0_lower_q`` to ``c1_lanes_q``
and ``c1_landed_q``, and the flow's own timer met them with no margin shown
(WNS 0 once met).

Hand-off
--------

``make handoff handoff-checks`` ran at ``tdc`` and, since the rule count stops
the hand-off target of ``tdc_q128``, ``make -k handoff`` and ``make
handoff-checks -o build/tdc_q128/handoff/compliance.txt`` at ``tdc_q128``,
then ``make handoff-names`` (``handoff-checks-7a3332c.txt``). Six of the
eight checks passed at each level: all 1,827 and 1,945 reserved tracks free,
the wrapper route clean, 414 constraint slacks within 0.000 ps, 12 scan chains,
the netlist matching the GDS and every SPEF. The Liberty arc check failed in
both modes at both levels on one port each, where the model is the easier side
to meet: the hold arc of ``cfg_in_valid`` at ``tdc`` (2.80 ps at SS, 5.38 ps at
TT) and the setup arc of ``rdreq_ready`` at ``tdc_q128`` (7.49, 5.20 and 3.49
ps at SS, TT and FF). Both timer paths run through full adder cells, and on
the blocks of release 2.0 no arc was more than 1.17 ps off. The integration
notes give the chip the margin to add. ``make handoff-names`` read 504 names
and found none in both levels.

CI
--

The CI target now runs the sign-off's coverage check at both levels. A clean
clone of commit 0231b88 ran ``.ci/run`` with an empty ``HOME`` at
``THREADS=6`` to exit 0 in 52 minutes (3,100 s), beside both whole sign-off
runs and the hand-off runs. A clean clone of f28fd7f ran it again beside the
end of the ``tdc`` run and the own checks of ``tdc_q128``, to exit 0 in 49
minutes (2,937 s). Coverage passed at
both levels in both (lines 99.1%, branches 98.2%). The mutants check passed at
both levels, 28 of 30 with 20 of 20 in control logic at ``tdc`` and 28 of 30
with 19 of 20 at ``tdc_q128``. At ``tdc`` mutant 30 (``s1_bank_q[0]`` of the
scheduler port stuck at 1 in the choice of a parked lane) now survives; it was
caught in the release run of 2.0, so the changed traffic of ``fill`` no longer
reaches it. At ``tdc_q128`` mutant 91 is no longer set aside and counts as the
control survivor.

Failed or unchecked
-------------------

- Neither level gave SIGNOFF PASS on its new layout: ``tdc`` failed gatesim on
  the testbench fault that 556e67d fixes, and the run of ``tdc_q128`` was
  stopped unfinished. Gate-level runs of the fixed testbench were not made.
- ``tdc_q128`` keeps 32 clock trunk shapes below M6 (pending list).
- The Liberty arc check fails at both levels on one port each (pending list).
- Mutant 30 survives at ``tdc``, mutants 0 and 12 at ``tdc_q128`` and 12 at
  ``tdc``; mutant 91 counts as a control survivor at ``tdc_q128``.
- The twelve runs take over 40 s at ``tdc`` on a loaded machine; no quiet
  measurement was made.
- An RTL assertion in ``tdc_head_writeback`` fails 1 ns into a run that starts
  the RTL from random state with seed 3, before the reset reaches it. The
  sign-off's RTL runs start from zero, and its gate-level runs carry no
  assertions.
- DRC on the new layouts: only the whole run's default draw at ``tdc``
  (passed, 97,310 markers in the rules that stock blocks break too); no draw
  at ``tdc_q128``.
- The slack of ``tdc_q128`` at SS is down to +11.5 ps, in the completion unit.
