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
===============================  ==========  =========  =========  ========  ========  =====  =========  =======

The records are "First synthesis and the queue count", "First placement of the
full netlist", "Placement of the 96-queue netlist", "Power grid on M8 and M9",
"Clock trunks below M6", "Routing of the 96-queue netlist", "First whole sign-off runs", "Closure and release 1.0" and "Bank spacing, hand-off corrections and release 1.1". The row of f968f23 is the whole sign-off run on that commit (SIGNOFF PASS, excerpt ``signoff-f968f23.txt``). The last two rows are release 1.0: ``make signoff`` from a clean checkout of commit 6bbd79d and the release run on its layout (excerpt ``signoff-release-6bbd79d.txt``), whose routed DEF is byte for byte that of f968f23. Their slack is sign-off's own, one corner at a time. The picture ``floorplan.png`` (``make floorplan-picture``) shows the routed block of release 1.0 with its macros, rows, dimmed routing, clock trunks and pins, and ``layout.png`` its M6 routes (blue) and M7 routes (pink).

The last two rows are release 1.1: the layout with the back-to-back banks 0.074 um apart (``signoff run --only slack,electrical,macros,placement,clocks`` on commit 35e058c) and ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit e00b859 (excerpt ``signoff-release-1.1.txt``), whose routed DEF is byte for byte that of 35e058c. ``drc-windows-1.1.json`` holds the windows of the drc draws on that layout and ``handoff-checks.txt`` the hand-off checks of release 1.1.
