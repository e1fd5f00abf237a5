Routing of the 96-queue netlist
===============================

The placed 96-queue netlist (see "Placement of the 96-queue netlist") was taken
through the clock tree, routing and finish six times, and a resynthesized
netlist twice more. Each run changed what the run before it had shown.

First route: context macros under the north pins
------------------------------------------------

The first route ended with 92 violations, 58 of them shorts, nearly all on M6
and M4 over the two context macros. The router named the cause::

  [WARNING DRT-9910] 92 violations are left after 8 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_ctx0.u_ram)

The context macros stood at the north edge at a quarter and three quarters of
the centre, right under the band of 690 north pins (182 to 318 um), so the
completion, read request and writeback buses came down onto the macros, where
only M5 to M7 are free and the supply stacks stand in columns. A route that
does not close also gives up the layer range of some trunks: 25 nets were
reported off their layers, and the compliance script counted 152 trunk shapes
below M6.

The floorplan script now puts the context macros on either side of the pin
band, 4 um clear of it (160.2 and 322.9 um). The second route closed with no
violation, no trunk off its layers and every rule count at zero.

Third route: hold at the fast corner
------------------------------------

The second route met hold at SS only. Timed at FF on its extracted wires, it
missed hold by up to 17 ps (TNS -1,564 ps), worst at the macro inputs, whose
views are typical::

  u_ctx0.u_ram/addr_in[4]            -17.2 ps
  u_bank5.u_ram/wd_in[126]           -16.1 ps
  u_cfg_ingress.spare_word_q[57]/D    -5.6 ps

The flow now loads the FF libraries as a second corner, so that every repair
holds hold at both corners. With a hold margin of 10 ps the repairs added 8,427
hold buffers (5,416 after the tree, 3,011 on global routes). The extra cells
beside the first context macro left the route open at 40 violations, and with
it 28 trunks off their layers (149 shapes below M6).

Fourth to sixth route: trunks routed again
------------------------------------------

The hold margin was cut to 2 ps, which closed the route in one call. Even a
closed route left 14 to 19 trunks off M6 and M7, each with a few short jogs on
M5 next to a reserved M7 track, so the route stage now takes out the wires of
every such trunk and routes them again, for up to four rounds. In the fifth run
one round left one trunk with 9 shapes on M5; in the sixth the rounds went 14,
1, 2, 1 and none. From the fifth run on, the functional constraints bound the
scan lockup paths.

Results
-------

All timing is from the flow's own timer on the extracted wires of the sixth
run, one corner loaded at a time, with 5% OCV. Earlier runs are given at SS as
their finish reported them.

=====================  ========  ========  ========  ========  ========  ========
figure                 first     second    third     fourth    fifth     sixth
=====================  ========  ========  ========  ========  ========  ========
router violations      92        0         40        0         0         0
trunk shapes below M6  152       0         149       0         9         0
reserved M7 shapes     0         0         0         0         0         0
unpadded dense cells   0         0         0         0         0         0
WNS, SS (ps)           -162.0    -144.0    -174.9    -183.3    0         +25.8
TNS, SS (ps)           -258.2    -210.9    -276.4    -260.4    0         0
hold, worst (ps)       +9.5      +3.7      +5.5      -1.1      +2.0      +2.0
placed cells           110,358   110,829   117,743   116,539   114,952   114,952
cell area (um2)        30,417    30,502    31,053    30,970    30,864    30,864
=====================  ========  ========  ========  ========  ========  ========

Up to the fourth run, WNS and TNS come from the two scan lockup paths (see the
placement record). Hold is at SS for the first two runs and the worse of SS
and FF after that.

Sixth run by corner:

===========  ===========  ===========  ===================  ===================
corner       setup WNS    hold WNS     core_clk insertion   cfg_clk insertion
===========  ===========  ===========  ===================  ===================
SS           +25.8 ps     +21.6 ps     214 to 278 ps        199 to 223 ps
TT           +225.8 ps    +9.8 ps      165 to 218 ps        161 to 181 ps
FF           +319.2 ps    +2.0 ps      137 to 187 ps        141 to 160 ps
===========  ===========  ===========  ===================  ===================

TNS is zero at every corner. The insertion columns give the earliest and
latest clock arrival at the register clock pins without derates, so the skew is
64 ps for ``core_clk`` and 25 ps for ``cfg_clk`` at SS. With the 5% OCV derates
applied to both ends, the spread at SS is 88 ps and 46 ps. The worst hold at FF
is ``u_cfg_ingress.head_word_q[47]/D`` (+2.0 ps), and the worst setup at SS
``u_queue_state.g_queue[46].fetch_q[15]/D`` (+25.8 ps).

The router's own check on the final database finds no violation. The tree has
1,961 clock buffers and 1,035 clock gates, all SLVT, and SLVT cells are 2,996
of the 114,952 placed cells (2.6%). The drop estimate of the sixth run is 1.13%
on VDD and 0.97% on VSS at 138 mW (see "Power grid on M8 and M9"). Stage times
on 8 threads: floorplan 9 s, placement 27 s, clock tree 47 s, routing 129 s,
finish 9 s, then about two minutes each for the GDS merge and the rule counts.

Resynthesized netlist
---------------------

A new synthesis at the same queue count (94,358 cells, 26,094 registers) was
taken through the same flow. With the context macros at the north edge, the
first routing call left 65 violations over the first context macro and a
further call 29, after eight minutes, and the run was stopped. The buses that
run along the north edge from the pin band toward the banks crossed the macro,
where only M5 to M7 are free. The context macros now stand 12 um below the
north edge (at 82.08 um), and the route closed in one call with no violation
and no trunk off M6 and M7. Every rule count is zero, and the drop estimate is
0.73% on VDD and 1.00% on VSS at 136 mW.

===========  ===========  ===========  ===================  ===================
corner       setup WNS    hold WNS     core_clk insertion   cfg_clk insertion
===========  ===========  ===========  ===================  ===================
SS           +50.8 ps     +14.6 ps     228 to 292 ps        171 to 196 ps
TT           +226.3 ps    +5.4 ps      178 to 232 ps        134 to 154 ps
FF           +315.6 ps    -2.0 ps      151 to 200 ps        115 to 133 ps
===========  ===========  ===========  ===================  ===================

The skew without derates is 64 ps for ``core_clk`` at SS (90 ps with the OCV
derates on both ends) and 25 ps for ``cfg_clk``. One endpoint misses hold at
FF, ``u_cfg_ingress.head_word_q[18]/D`` from ``cfg_in_data[18]`` by 2.0 ps,
since the last hold repair ran on global-route parasitics with a margin of
2 ps. The block has 112,221 placed cells, 2,936 of them SLVT (2.6%), with 1,900
clock buffers, 1,036 clock gates, 10,081 repair buffers and 6,428 hold
buffers. Stage times: floorplan 15 s, placement 29 s, clock tree 61 s, routing
188 s, finish 11 s.

What failed or was not checked
------------------------------

The placed cell count is over the specification's ceiling of 100,000 in every
run, 112,221 on the resynthesized netlist. Of the sixth run's 114,952 cells, 94,701 come from the netlist, 10,375 are repair
buffers (most on the high-fanout nets that synthesis leaves to layout), 6,423
hold buffers (most at the macro inputs at FF), 1,961 clock buffers and 1,129
remapped gates. The netlist has to shrink, and an earlier clock at the macros
could save part of the hold buffers. The OCV-derated skew at SS is over 80 ps
if the specification's skew is read with derates. The router warns that two
abutting bank pairs have pins or obstructions too near each other for a DRC
deck that does not open the macros. Sign-off, the shift mode and the
placed-netlist equivalence were not run on these databases, one parasitic
model served all corners, and the GDS was merged with the macros as black
boxes. All figures rest on the typical-only macro views and are estimates.
