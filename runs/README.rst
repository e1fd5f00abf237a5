Runs
====

Each run that decided something has a record in this folder. Timing is at SS
with 5% OCV from the flow's own timer (ideal clocks at placement, extracted
wires after routing). Hold is at SS up to the second route and the worse of SS
and FF after it. From the sixth route on, setup and hold are those of each
corner timed alone, as sign-off times it. Overflow is that of the first global route of the stage,
DRC the count that the detailed router leaves, area the standard-cell area and
cells the placed cells without taps, fill and decap.

===============================  ==========  =========  =========  ========  ========  =====  =========  =======
run                              stage       WNS (ps)   TNS (ps)   hold      overflow  DRC    area um2   cells
===============================  ==========  =========  =========  ========  ========  =====  =========  =======
placement-first (128 queues)     place       -120.4     -15,263    -6.4      0                           148,715
placement-96                     place       -85.0      -156.1     -4.0      0                29,844     107,368
route-96, first                  finish      -162.0     -258.2     +9.5      0         92     30,417     110,358
route-96, second                 finish      -144.0     -210.9     +3.7      0         0      30,502     110,829
route-96, third                  finish      -174.9     -276.4     +5.5      0         40     31,053     117,743
route-96, fourth                 finish      -183.3     -260.4     -1.1      0         0      30,970     116,539
route-96, fifth                  finish      0          0          +2.0      0         0      30,864     114,952
route-96, sixth                  finish      +25.8      0          +2.0      0         0      30,864     114,952
resynthesized, placement         place       -40.6      -40.6      -9.8      0                29,683
resynthesized, first             route                                                 29
resynthesized, second            finish      +50.8      0          -2.0      0         0      30,590     112,221
signoff f968f23 (whole run)      finish      +61.3      0          +3.9      0         0      30,874     113,641
make signoff 6bbd79d             finish      +61.3      0          +3.9      0         0      30,874     113,641
signoff release 6bbd79d          finish      +61.3      0          +3.9      0         0      30,874     113,641
layout 1.1, 35e058c              finish      +80.9      0          +3.9      0         0      18,808     114,680
make signoff 1.1, e00b859        finish      +80.9      0          +3.9      0         0      18,808     114,680
recovery 1, 1.2 RTL              finish      0          0          +4.0      0         0      18,984     116,629
recovery 2                       finish      0          0          +7.6      0         0      18,545     112,160
recovery 3                       finish      0          0          +9.3      0         0      18,531     111,210
recovery 4                       finish      0          0          +9.8      0         0      18,556     111,249
record 1.2, 6b59a0a              finish      +43.5      0          +5.2      0         0      18,631     112,199
make signoff 1.2, 27c2554        finish      +43.5      0          +5.2      0         0      18,631     112,199
q128 placement, 980a996          place       -272.6     -147,776   -2.2      0
q128 first pass, 980a996         finish      0          0          +9.0      0         0
signoff tdc, e3e1c63             finish      +43.5      0          +5.2      0         0      18,631     112,199
signoff q128 first pass          finish      +79.1      0          +5.4      0         0      22,675     135,168
signoff q128 ECO pass, c6612fc   finish      +78.5      0          +5.4      0         0      22,677     135,175
release 2.0 tdc, 2984c3c         finish      +43.5      0          +5.2      0         0      18,631     112,199
release 2.0 q128, 2984c3c        finish      +78.5      0          +5.4      0         0      22,677     135,175
layout tdc, 7a3332c              finish      0          0          +4.8      0         0      18,532     111,403
layout q128, 7a3332c             finish      0          0          +6.0      0         0      22,663     136,242
signoff tdc, 0231b88             finish      +48.4      0          +4.7      0         0      18,532     111,403
signoff q128, 0231b88, stopped   finish      +11.5      0          +4.8      0         0      22,663     136,242
layout q128, e81ec58             finish      0          0          +6.1      0         0      22,651     135,893
signoff tdc, e81ec58             finish      +48.4      0          +4.7      0         0      18,532     111,403
signoff q128, beef2c1, stopped   finish      +32.9      0          +4.7      0         0
signoff q128, 2e6b679            finish      +32.9      0          +4.7      0         0      22,651     135,893
===============================  ==========  =========  =========  ========  ========  =====  =========  =======

The record "Testbench and CI run times" (``bench-times.rst``) holds the
twelve testbench runs of both levels on an idle machine on commit 5ccdc34,
which have no row above, and the earlier bench and CI times. The record
"Protocol model runs" (``models.rst``) holds ``make model`` and ``make
model-faults`` on the same commit.

The row of 2e6b679 is the whole run of ``tdc_q128`` on the layout of e81ec58, which gave SIGNOFF PASS; its record is "Raised model arcs and the sign-off of tdc_q128" (``model-arcs-signoff-q128.rst``, excerpts ``signoff-2e6b679-q128.txt`` and ``handoff-checks-2e2114a.txt``), which also covers the timing models' raised arcs. The three rows of e81ec58 and beef2c1 are the layout of ``tdc_q128`` with its state gates spread, with the area and cells of the project's cell breakdown, and the whole runs of both levels: ``tdc`` gave SIGNOFF PASS on its layout rebuilt byte for byte, and the run of ``tdc_q128`` was stopped unfinished after 21 checks had passed; their record is "State gates at 128 queues and the whole runs of the mended RTL" (``gate-spread-q128.rst``, excerpts ``signoff-e81ec58-tdc.txt``, ``own-checks-e81ec58-tdc.txt``, ``own-checks-e81ec58-q128.txt`` and ``handoff-checks-e81ec58.txt``, picture ``floorplan-q128-e81ec58.png``). The four rows of 7a3332c and 0231b88 are the layouts of the mended RTL and their whole sign-off runs, of which ``tdc`` failed gatesim on a testbench fault and ``tdc_q128`` was stopped unfinished; their record is "FIFO words across a reset and fairness at the access slot" (``fifo-fairness.rst``, excerpts ``signoff-7a3332c-tdc.txt``, ``own-checks-7a3332c-tdc.txt``, ``own-checks-7a3332c-q128.txt`` and ``handoff-checks-7a3332c.txt``, picture ``floorplan-q128-7a3332c.png``). The area and cells of these rows are the placed standard cells without taps, fill and decap, counted from the sign-off's placement survey. The records are "The 128-queue derivative, first full pass" (``derivative-q128.rst``) and "The 128-queue derivative, bench time and ECO on the routed block" (``derivative-q128-eco.rst``) for the derivative and, for ``tdc``, "First synthesis and the queue count", "First placement of the
full netlist", "Placement of the 96-queue netlist", "Power grid on M8 and M9",
"Clock trunks below M6", "Routing of the 96-queue netlist", "First whole sign-off runs", "Closure and release 1.0" and "Bank spacing, hand-off corrections and release 1.1", "Power and area of release 1.1 by cause" and "Area and power recovery and release 1.2". The row of f968f23 is the whole sign-off run on that commit (SIGNOFF PASS, excerpt ``signoff-f968f23.txt``). The two rows of 6bbd79d are release 1.0: ``make signoff`` from a clean checkout of commit 6bbd79d and the release run on its layout (excerpt ``signoff-release-6bbd79d.txt``), whose routed DEF is byte for byte that of f968f23. Their slack is sign-off's own, one corner at a time.

The rows of 35e058c and e00b859 are release 1.1: the layout with the back-to-back banks 0.074 um apart (``signoff run --only slack,electrical,macros,placement,clocks`` on commit 35e058c) and ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit e00b859 (excerpt ``signoff-release-1.1.txt``), whose routed DEF is byte for byte that of 35e058c. ``drc-windows-1.1.json`` holds the windows of the drc draws on that layout.

The last six rows are release 1.2. The four recovery rows are layouts of the flow's own timer (its slack reads 0 once met) with the area of the routed DEF: recovery 2 and 3 left clock trunks below M6 and failed the rule counts, and recovery 4 is the layout taken into the release on the frozen outline. ``record 1.2`` is the whole run with ``--record`` on commit 6b59a0a (excerpt ``signoff-1.2-record.txt``) and ``make signoff 1.2`` the run at the release bars from a clean checkout of commit 27c2554 (excerpt ``signoff-release-1.2.txt``), both with sign-off's own slack. ``floorplan.png`` (``make floorplan-picture``) shows the routed block of release 1.2 with its macros, rows, dimmed routing, clock trunks and pins, and ``layout.png`` its M6 routes (blue) and M7 routes (pink), ``cells.txt`` its cell breakdown with areas, and ``handoff-checks.txt`` its hand-off checks. ``drc-windows-1.2.json`` holds the windows of all 102 drc draws on the layout of 1.2 (default, seeds 1 to 47 and 54 chosen seeds, all passed, every window drawn).

The row "signoff tdc, e3e1c63" is the whole run of ``tdc`` once both levels are built from one main, on the routed block of 1.2 (SIGNOFF PASS, record within tolerance, excerpt ``signoff-tdc-two-levels.txt``). The other three new rows are the derivative ``tdc_q128`` at 128 queues: its placement and the flow's own timer on the routed block of commit 980a996, and the whole sign-off run on that layout with the checks of commit e3e1c63 (excerpt ``signoff-q128-first.txt``, own checks ``own-checks-q128.txt``). The row "signoff q128 ECO pass" is ``make signoff LEVEL=tdc_q128 SIGNOFF_FLAGS=--record`` on commit c6612fc, on the layout rebuilt with the ECO stage (SIGNOFF PASS, excerpt ``signoff-q128-eco.txt``, own checks ``own-checks-q128-eco.txt``), whose figures are the level's row in ``signoff.csv``. ``floorplan-q128.png`` shows that last routed block.

The two rows of release 2.0 are ``make signoff SIGNOFF_FLAGS=--release`` at each
level in one clean checkout of commit 2984c3c (runs record "Release 2.0",
excerpts ``signoff-release-2.0-tdc.txt`` and ``signoff-release-2.0-q128.txt``,
own checks ``own-checks-2.0-tdc.txt`` and ``own-checks-2.0-q128.txt``, hand-off
checks of both levels and the name check ``handoff-checks-2.0.txt``). Their
routed DEFs are byte for byte those of release 1.2 and of the row "signoff q128
ECO pass". ``drc-windows-2.0-q128.json`` holds the windows of the drc draws on
``tdc_q128``, and ``floorplan-q128.png`` shows its routed block. The record
"Releases 1.0 to 1.2 and the derivative's first pass" (``history.rst``) keeps
the README's account of those releases as it stood before release 2.0.
