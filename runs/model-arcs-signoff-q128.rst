Raised model arcs and the sign-off of tdc_q128
==============================================

``tdc`` had SIGNOFF PASS on its new layout (runs record "State gates at 128
queues and the whole runs of the mended RTL"), but the whole run of
``tdc_q128`` on that layout had been stopped unfinished, and the Liberty arc
check of the hand-off missed one arc at each level. This record covers the
change to the hand-off's timing models, the hand-off checks on it, the whole
sign-off run of ``tdc_q128`` and a CI run from a clean clone. No RTL,
constraint or layout script changed, and neither layout was rebuilt.

Timing models
-------------

The model writer times a path through a full adder from its carry output to
its sum output (``FAx1``, ``CON`` to ``SN``) unlike the timer. In
``tests/cases/liberty_full_adder`` the hold at the carry input is -34.32 ps
in the model and -31.62 ps in the timer, so the model is 2.7 ps easier to
meet. At the levels, the same arc lies on the timer's path of
``cfg_in_valid`` hold at ``tdc`` (into ``u_cfg_ingress.word_count_q[0]``) and
of ``rdreq_ready`` setup at ``tdc_q128`` (into ``u_read_request.room_q``).

The session that writes a model of one corner and mode now also writes the
timer's setup and hold requirement at every data input, by clock and data
edge, read from the path ends of that same timing (``flow/liberty_timer.tcl``,
commit 2e2114a). A requirement is the path delay plus the register's setup
minus the capture clock's latency, or the latency plus the hold minus the
path delay, without the clock uncertainty. ``flow/liberty_offsets.py``
(commit c628a94) reads the written model and raises every setup or hold table
whose value at zero slews is easier than that requirement by more than 1 ps,
the whole table by the difference. Harder arcs stay as written. The model's
header comment and ``offsets_CORNER.txt`` list the raised arcs.

``tests/test_liberty_offsets.py`` writes the full adder case's model and
requirements in the router. Of its twelve arcs only the carry input's falling
hold is raised, by 2.71 ps to the timer's -31.61 ps, and the setup arcs that
the model makes 10 ps harder than the timer stay as written. A requirement
for a port or an arc that the model lacks, or an unreadable line, fails the
step.

``make handoff handoff-checks`` at both levels and ``make handoff-names`` ran
on commit 2e2114a, on the layouts of e81ec58 (``handoff-checks-2e2114a.txt``).
The models' requirements agreed with the Liberty arc check's readings of the
timer (72.38 against 72.4 ps for ``cfg_in_valid`` at SS). Raised arcs, the
same in the functional and the shift-mode models:

========================  ===============================  ==========  ==========  ==========
level                     arc                              SS          TT          FF
========================  ===============================  ==========  ==========  ==========
``tdc``                   ``cfg_in_valid`` hold, rising    +2.80 ps    +5.38 ps    none
``tdc_q128``              ``rdreq_ready`` setup, rising    +9.19 ps    +6.23 ps    +3.92 ps
``tdc_q128``              ``rdreq_ready`` setup, falling   +2.80 ps    +1.83 ps    +3.02 ps
========================  ===============================  ==========  ==========  ==========

All eight hand-off checks passed at both levels. The largest difference left
between a model and the timer is 1.09 ps at ``tdc`` and 1.07 ps at
``tdc_q128``, both at a ``scan_out`` clock-to-output arc at SS, over 12,276
functional and 12,300 shift-mode arcs a level. ``make handoff-names`` read 501
names and found none defined by both levels.

Whole run of tdc_q128
---------------------

``make signoff LEVEL=tdc_q128 THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
ran on commit 2e6b679 from 02:47 to 05:26 UTC. The layout stamps matched, so
the layout of e81ec58 was taken as built. It gave SIGNOFF PASS with 28 checks
passed (excerpt ``signoff-2e6b679-q128.txt``), and ``--record`` wrote its
figures to ``signoff.csv``. The hand-off changes were committed while it ran;
they touch no file that sign-off reads.

============================  ==========================================
figure                        ``tdc_q128``
============================  ==========================================
setup slack SS / TT / FF      +32.9 / +211.6 / +310.0 ps
setup slack, shift, SS        +765.6 ps
hold slack FF / SS / TT       +4.7 / +31.4 / +13.5 ps
power at the workload, TT     41.07 mW (macros 29.45 mW, estimate)
drop VSS / VDD                0.85% (5.92 mV) / 0.46% (3.22 mV)
mutants                       28 of 30, 19 of 20 in control logic
coverage                      99.14% of lines, 98.20% of branches
standard-cell area            22,651 um2
drc                           default draw, 130 of 650 windows, passed
twelve runs                   40.0 s
============================  ==========================================

The survivors are mutant 0 (bit 11 of the ring mask in the scheduler lookup,
ring-index bit 15, which only the ring of 65536 reaches and which the twelve
runs leave out at 128 queues), mutant 12 (the response FIFO's read-pointer
synchronizer) and, in control logic, mutant 91 (a queue's stop flag), as in
the CI runs of earlier commits. The
clock check's timing audits at SS, which run one corner and mode at a time,
took about 65 minutes each and ran side by side. The own checks after the
run all passed, with the same figures as those of
``own-checks-e81ec58-q128.txt``.

CI
--

``.ci/run`` on a clean clone of commit 39c8741 with an empty ``HOME`` and
``THREADS=6`` passed in 48 minutes, beside the whole run above; pytest passed
136 tests.

Failed or unchecked
-------------------

- A raised table moves by one amount at every slew. It matches the timer at
  zero slews only; at other input and clock slews it was not compared. For
  the raised arcs the Liberty arc check compares two readings of the same
  timer, so it shows that the raise was applied, not that the writer was
  right. The writer's own handling of the arc is not corrected.
- Mutants 0 and 12 and control mutant 91 survive at ``tdc_q128``. The ring
  of 65536 that reaches mutant 0 runs in ``make check-ring`` outside the
  sign-off's draw (runs record "The 128-queue derivative, bench time and ECO
  on the routed block"); the mutant was not run against it here.
- The twelve runs took 40.0 s at ``tdc_q128``, at the 40 s that sign-off
  notes, beside CI; no quiet measurement was made.
- DRC ran on the default draw only (130 of 650 windows); the macros'
  contents are empty cells in the GDS.
- Power, drop and timing through the SRAMs rest on their typical-only views
  and are estimates.
