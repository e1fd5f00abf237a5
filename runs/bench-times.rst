Testbench and CI run times
==========================

The sign-off's bench check runs the twelve testbench runs and notes a total of
more than 40 s, since its gate-level runs and mutants then take long. This
record holds the run times of the twelve runs and of CI as they were measured
on each state of the testbench. The Specification gives the present table
(Testbench).

Idle machine, commit 5ccdc34
----------------------------

``signoff run signoff/tdc.toml --only bench -v -j 1 --out DIR`` and the same
command with ``signoff/tdc_q128.toml`` ran on commit 5ccdc34, one after the
other, one run at a time, with no other job running on the 15-core machine
apart from short scripts. A sampler read the load average every 5 s: the
one-minute figure was 0.4 at the start and at most 1.19 while the runs went.
Both passed 16 of 16 items. The check took 262 s at ``tdc`` and 308 s at
``tdc_q128`` with the build, and ``rtl_simulation_s`` was 37.473 s and 31.072
s, under the 40 s. The simulator's own wall times of each run and the cycle
counts are in the Specification's table. ``python3 checks/bench_run.py`` with
``+test=ring_65536`` (the command of ``make check-ring``) then took 2.65 s at
``tdc`` and 3.11 s at ``tdc_q128`` from an empty work folder, 77,572 cycles at
both.

The whole sign-off runs on the same testbench and RTL, beside other runs, took
47.0 s at ``tdc`` (commit e81ec58, beside the whole run of ``tdc_q128``) and
40.0 s at ``tdc_q128`` (commit 2e6b679, beside CI and the hand-off runs), with
the same cycle counts.

RTL of 8286aae, testbench of a86a7d6
------------------------------------

These times come from ``signoff run signoff/tdc.toml --only bench -v --out
build/bh-bench-tdc -j 3`` and the same command with ``signoff/tdc_q128.toml``,
on the RTL of commit 8286aae with the testbench of commit a86a7d6, while other
jobs kept the load average of the 15-core machine at about 6 to 7. The cycle
counts do not depend on the load.

==================  ========  ========  ========  ========
run                 ``tdc``             ``tdc_q128``
------------------  ------------------  ------------------
\                   seconds   cycles    seconds   cycles
==================  ========  ========  ========  ========
``workload``        2.63      10,788    4.01      13,229
``fill``            2.29      11,147    3.94      14,397
``bank_hammer``     2.64      11,863    3.18      11,863
``txd_flood``       1.13      4,861     1.28      4,861
``bad_beats``       2.00      10,753    3.39      10,619
``status_reset``    0.78      3,610     0.96      3,610
``core_reset``      0.96      4,722     1.42      4,831
``reconfigure``     1.84      9,697     2.87      9,697
``out_of_range``    0.35      1,879     0.50      1,879
``reset_min``       0.71      3,885     1.18      3,885
``wrap``            17.09     80,788    0.91      2,988
``random +seed=1``  1.91      9,295     2.74      9,285
all twelve          34.3      163,288   26.4      91,144
==================  ========  ========  ========  ========

The cases of commit 9765ee7 took ``status_reset`` from 3,610 to 11,581 cycles
at both levels and ``fill`` to 11,194 cycles at 96 queues and 14,378 at 128.
Run one after the other at a load average of about 20, the twelve runs took
45.6 s before and 47.3 s after those cases at 96 queues and 34.5 s and 37.2 s
at 128, and ``status_reset`` alone 1.0 s and 3.3 s at 96 queues. In the whole
run of ``tdc`` on commit 0231b88 they took 42 s, and in CI on commit f28fd7f
39.9 s at 96 queues and 31.3 s at 128, both beside other runs. Before those
cases, with the ring in ``wrap``, the runs at 128 queues took 46.6 s at a load
average of about 6 and 50.4 s when run one after another on an idle machine.
Before the testbench changes that the Specification of commit 105795c
describes (the first pass at both queue counts), the same commands took
53.6 s at 96 queues and 74.1 s at 128 at a load average of 8 to 11, and
``fill`` failed at 128. In that testbench the ring of 65536 in ``wrap`` took about 79,000 cycles
and 21 s, half of the twelve runs' time, and a cycle cost about 40% more at
128 queues than at 96. ``make check-ring`` then passed at both levels in
2.2 s.

The parked-lane case at the end of ``bank_hammer`` (commit 7d6339b) added 987
cycles at both levels (11,885 to 12,872). Before it no run took a descriptor
from a parked lane of an even bank, so a scheduler port that read the lanes of
the odd neighbour instead passed every run at 96 queues. With ``signoff run
--only bench -v`` at a load average of 7 to 14, the twelve runs took 46.4 s
before and 49.9 s after the case at 96 queues, and 30.6 s and 39.3 s at 128.
The load moved these times by up to 30% at equal cycle counts.

Mutant 0 of the sign-off's draw (bit 15 of the ring-mask merge in
``tdc_queue_state`` inverted) was caught by ``wrap`` at both levels while the
ring of 65536 ran in ``wrap`` at 128 queues as well.

CI
--

A clean clone of commit 2984c3c ran ``.ci/run`` in 25 minutes beside one
whole run, before CI ran the coverage check. With coverage, a clean clone of
0231b88 took 52 minutes beside both whole runs and the hand-off runs, where
coverage added 5 to 9 minutes a level and the mutants check took 22 to 24
minutes a level, and a clean clone of f28fd7f took 49 minutes beside the end
of the ``tdc`` run. A clean clone of 39c8741 with an empty ``HOME`` at
``THREADS=6`` took 48 minutes beside the whole run of ``tdc_q128``: the
coverage check took 277 s and 322 s, and the mutants check 995 s at ``tdc``
and 1,243 s at ``tdc_q128`` (its log, read for this record). CI runs no
gate-level simulation. In that run the mutants check at ``tdc`` counted
mutant 91 (``g_queue[75].stopped_q`` stuck at 0) as a control survivor,
which the whole run of ``tdc`` on e81ec58 had set aside (20 of 20).

A clean clone of commit 467c87a ran ``.ci/run`` with an empty ``HOME`` at
``THREADS=6`` to exit 0 in 2,704 s (45 minutes), with no other job on the
machine: pytest passed 136 tests in 47.5 s, the coverage check took 264 s at
``tdc`` and 319 s at ``tdc_q128``, the mutants check 951 s and 1,091 s, and
the bench check passed at both levels without the 40 s note. The mutants check
again counted mutant 91 at ``tdc`` as a control survivor, with survivor 12, so
the set-aside of mutant 91 that the whole run made is not repeated in CI's
draws. An earlier clean clone of 6342f1d was stopped two minutes in to run the
later commit; one pytest test failed in it while its processes were being
killed, and its log ends before pytest's summary, so the test is not known.

Failed or unchecked
-------------------

- Mutant 91 at ``tdc`` survives in CI's mutants check on both clean clones
  above; only the whole run on e81ec58 set it aside.
- The pytest test that failed in the stopped clone of 6342f1d is not known.
- The idle measurement is one run of each level. The times under load vary
  with what runs beside them, and CI and the whole runs have no idle
  measurement.
