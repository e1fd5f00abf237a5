Power and area of release 1.1 by cause
======================================

This record takes the routed block of release 1.1 (commit e00b859) apart by
where its power and area go and why the layout added the buffers it holds. No
design file was changed. Every figure comes from the build of that commit from
a clean checkout, either from its sign-off run (``signoff/tdc/`` in that build)
or from its layout stages (``layout/``). Power is that of the sign-off run at
TT in mode ``func`` over the workload ``test`` (12,082 ns). Figures that rest on
the typical-only SRAM views (the macros' power, timing through the macros and
the hold repair at their pins) are estimates.

The breakdowns were made with two scripts of ``flow/``. The power breakdown
reads the sign-off run's per-instance table and the routed netlist::

  python3 flow/power_breakdown.py --power signoff/tdc/power/instances.tsv \
    --netlist checks/tdc.v --clock core_clk --clock cfg_clk \
    --macro-mw fakeram_256x128=3.0 --macro-mw fakeram7_128x64=1.5

The cell breakdown gained an area column per kind, module and name prefix when
the cell LEFs are given (``--lef``, once per file, the kit's three standard-cell
LEFs and the two SRAM LEFs). Without ``--lef`` its output is what
``make cell-breakdown`` printed before, with a table of the layout's cells by
name prefix at the end::

  python3 flow/cell_breakdown.py checks/tdc.v --queues 96 \
    --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    --lef ... (L and SL) --lef .../fakeram_256x128.lef --lef .../fakeram7_128x64.lef

Timing was measured with OpenROAD on ``signoff/tdc/layout/final.odb`` with
``parasitics/SS.spef`` (and ``FF.spef`` for hold) and the constraints of
e00b859, loaded as the sign-off run's ``timing/func/SS/sta.tcl`` loads them. The run gave the sign-off figures back
exactly (setup +80.9 ps and hold +20.0 ps at SS, setup +329.3 ps and hold
+3.9 ps at FF). Paths, clock-tree leaves and clock gates were traced in the
routed netlist ``checks/tdc.v``.

Power at the workload
---------------------

The run reports 62.82 mW. Of this, 35.82 mW is the sum of the per-instance
table ``signoff/tdc/power/instances.tsv`` and 27.0 mW is the fixed addition per
macro of the specification's limits (3.0 mW for each
``fakeram_256x128`` and 1.5 mW for each ``fakeram7_128x64``). The fixed addition
is therefore 43% of the reported figure and is not measured at all.

The macros' own share of the table is 25.38 mW, or 71% of it. Of that,
24.02 mW is the internal energy of the SRAM clock pins. The fakeram Liberty gives the
``clk`` pin 1.345 pJ for every rising and every falling edge with no ``when``
condition, so each macro draws 2.40 mW at 893 MHz whether it is accessed or not
(the workload's clock pins toggle at 1.786e9 edges per second). The macros'
leakage is 1.29 mW (128.9 uW each). All of it rests on the typical-only views.

Power by group (``power_breakdown.py`` on ``signoff/tdc/power/instances.tsv``
of the sign-off run of e00b859, mW):

==================  =======  ========  =========  =======  =======  =====
group               cells    internal  switching  leakage  total    share
==================  =======  ========  =========  =======  =======  =====
macros              10       24.033    0.060      1.289    25.382   70.9%
clock network       1,860    1.946     3.343      0.064    5.353    14.9%
registers           26,096   3.116     0.052      0.011    3.179    8.9%
combinational       84,660   0.228     0.705      0.037    0.970    2.7%
clock gates         1,036    0.827     0.028      0.052    0.907    2.5%
ports               1,028    0.010     0.021      0.000    0.032    0.1%
all cells           114,690  30.160    4.209      1.453    35.823   100%
fixed addition      10                                     27.000
reported                                                   62.823
==================  =======  ========  =========  =======  =======  =====

The clock network is every buffer and inverter reached from ``core_clk`` and
``cfg_clk`` through buffers, inverters and clock gates (1,860 cells, the tree
builder's ``clkbuf`` cells exactly), and its sinks are the 26,094 flops, the two
lockup latches and the ten macros. Ports are the cells on a port's net (1,011 of
the port buffers, nine hold and five repair buffers that sit between a port and
its buffer, and three buffers that drive constant bits of ``hwb_addr``). The
groups give the run's own split back to the last digit. Its clock 6.26 mW is
the clock network and the gates, sequential 3.18 mW the registers,
combinational 1.00 mW the combinational cells and ports, and macro 52.38 mW
the macros with the fixed addition.

The clock network splits at the gates. Its 483 buffers above the gates and on
ungated branches take 5.15 mW, and the 1,377 below the gates 0.20 mW. Those
483 buffers drive 481 further tree buffers, the clock pins of the 1,036 gates,
of the 2,501 ungated registers and of the ten macros. The ungated registers
take 2.68 mW of the 3.18 mW of all registers, and the 23,593 gated ones
0.50 mW.

By kind of cell, as ``cell_breakdown.py`` names them (same source, mW):

============================  ======  ======
kind                          cells   total
============================  ======  ======
timing repair                 10,978  0.463
synthesized logic             57,453  0.416
register polarity inverters   8,799   0.050
hold buffers                  7,323   0.036
port buffers                  1,020   0.032
slew and load repair          106     0.007
============================  ======  ======

By unit, with the queue instances folded and cells without an RTL name given
to the module of the nearest named cell they feed (same source, mW). The clock
network is kept apart, since a tree buffer would otherwise go to whichever
register the walk reaches first. Each of the ten macro modules takes
2.54 to 2.56 mW, nearly all of it the macro.

===========================  ======  ======
unit                         cells   total
===========================  ======  ======
clock network                1,860   5.353
ten SRAM modules             104     25.392
u_completion                 6,282   0.754
u_queue_state.g_queue[*]     42,293  0.747
u_head_writeback             12,347  0.735
u_head_writeback.g_queue[*]  9,372   0.615
u_cfg_target                 4,823   0.580
u_fetch_arbiter              1,758   0.232
u_cfg_ingress                1,038   0.183
u_sched_port.u_buffer        3,023   0.155
u_queue_state                867     0.125
every other unit             30,923  0.952
===========================  ======  ======

Cell area
---------

The routed netlist ``checks/tdc.v`` of e00b859 holds 114,680 standard cells
and the ten macros, and no taps or fill. Its standard cells take
18,808.2 um2 by the LEF sizes, as the sign-off run reports (``cell_area_um2``)
and as the DEF ``6_final.def`` gives without its 179,725 taps and fill. The
macros take 11,958.1 um2.

Area by kind (``cell_breakdown.py --lef`` on ``checks/tdc.v`` of e00b859):

============================  ======  ========  =====
kind                          cells   area um2  share
============================  ======  ========  =====
flops and latches             26,094  9,638.6   51.2%
synthesized logic             57,453  6,451.0   34.3%
timing repair                 10,978  971.6     5.2%
hold buffers                  7,323   574.8     3.1%
clock gates                   1,036   415.0     2.2%
register polarity inverters   8,799   392.3     2.1%
clock tree                    1,860   276.9     1.5%
port buffers                  1,020   76.0      0.4%
slew and load repair          106     10.8      0.1%
scan                          11      1.1       0.0%
============================  ======  ========  =====

The share is that of the 18,808.2 um2. By name, the repair cells are
``rebuffer`` (10,419 cells, 909.4 um2) and ``remap`` (559 cells, 62.2 um2),
and the ``hold`` cells 7,323 with 574.8 um2. The scan flops (SDFH) are half of
the standard-cell area by themselves.

Area by unit (same source, the largest units). The cell breakdown gives
unnamed cells, the clock tree's among them, to the module of the nearest named
cell they feed, so a unit's area holds part of the tree. The SRAM modules are
left out, since their area is the macro's (1,404.5 um2 per bank and
361.2 um2 per context RAM) with 0.6 to 1.6 um2 of cells.

=============================  ======  ========
unit                           cells   area um2
=============================  ======  ========
u_queue_state.g_queue[*]       42,844  7,071.5
u_head_writeback.g_queue[*]    9,821   2,352.0
u_completion.g_bank[0] to [7]  13,866  2,130.1
u_head_writeback               12,386  1,743.1
u_completion                   6,345   911.4
u_cfg_target                   4,868   700.9
u_sched_port.u_buffer          3,082   554.3
u_cfg_ingress.u_command_fifo   1,623   479.7
u_read_request                 2,745   387.0
top level (ports and unowned)  4,860   379.0
=============================  ======  ========

Per queue, ``u_queue_state`` holds 446.3 cells and ``u_head_writeback``
102.3 cells.

Timing-repair buffers
---------------------

The buffers come from three stages. Global placement's timing-driven repair
put in the first ``rebuffer`` cells, which matches the area its log gives
(GPL-0107, +1,139.5 um2, with a worst slack of -1.04 ns in its timing). The
repair after the clock tree and the one after global routing removed and added
buffers. Counts by name prefix in the
stage DEFs of e00b859, and the stage at which each cell of the final DEF first
appears (by its name in the earlier DEFs):

=============  =======  ======  =======  =======  ========  ========  ========
prefix         3_place  4_cts   5_route  6_final  of place  of cts    of route
=============  =======  ======  =======  =======  ========  ========  ========
``rebuffer``   13,798   10,107  10,419   10,419   7,965     1,669     785
``remap``      0        214     559      559                185       374
``load_slew``  146      122     106      106      92        14
``hold``       0        5,098   7,323    7,323              5,098     2,225
``split``      0        0       0        0
=============  =======  ======  =======  =======  ========  ========  ========

The setup repair rows and the repair counts of the two later stages
(``layout/logs/4_cts.log`` and ``5_route.log``, the columns are removed
buffers, resized gates, inserted buffers, cloned gates, pin swaps, area, WNS,
TNS, violating ends and the worst end)::

  4_cts.log
          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1150.399 | -1463244.5 |   4255 | u_cfg_ingress.u_command_fifo.g_word\[6\].storage_q\[40\]$_DFF_P_/SE
      final |    5793 |   34071 |     1970 |      0 |    15 |    -0.5% | -1068.148 | -1302072.0 |   1265 | u_cfg_ingress.spare_word_q\[24\]$_DFFE_PP_/SE
  [INFO RSZ-0059] Removed 5793 buffers.
  [INFO RSZ-0040] Inserted 1970 buffers.
  [INFO RSZ-0051] Resized 34071 instances: 7803 up, 0 up match, 4076 down, 22192 VT
  [INFO RSZ-0046] Found 1698 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5098 hold buffers.

  5_route.log
          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1024.561 | -1233231.0 |   1285 | u_cfg_ingress.spare_word_q\[18\]$_DFFE_PP_/SE
      final |     503 |    7980 |      812 |      0 |    30 |    +0.4% | -972.188 | -1196330.7 |   1265 | u_cfg_ingress.u_response_fifo.u_output_gate.u_icg/SE
  [INFO RSZ-0059] Removed 503 buffers.
  [INFO RSZ-0040] Inserted 812 buffers.
  [INFO RSZ-0051] Resized 7980 instances: 4930 up, 0 up match, 816 down, 2234 VT
  [INFO RSZ-0046] Found 39 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2225 hold buffers.

The hold repair went from -22.7 ps to +5.1 ps after the clock tree and from
-9.4 ps to +7.2 ps after routing, by the flow's own timing.

Compared by instance name between the stage DEFs, the clock-tree stage left
5,633 cells moved from RVT to LVT, 7,927 moved from LVT to RVT and 2,321
changed in both size and threshold voltage. The 1,036 clock gates went to SLVT
as the stage script asks (850 of them also resized). The routing stage moved
2,187 cells to LVT and 40 back. The log's 22,192 swaps count every swap of the
repair's trials, so the net changes are fewer.

The miss that both repairs chased is a clock relation and not a path. The
flow times mode ``func`` with ``scan_en`` free, and ``scan_en`` has its input
delay of 448 ps against ``core_clk``. The 1,265 ends that stayed failing are
exactly the SE pins of the 1,250 ``cfg_clk`` scan flops and the 15 ``cfg_clk``
clock gates. A ``core_clk`` edge and the next ``cfg_clk`` edge lie only 80 ps
apart (1.12 and 2.0 ns periods), so no buffering could meet it. The worst such path, from the run
with ``scan_en`` free at SS::

  17.9200   17.9200   clock core_clk (rise edge)
   0.4480   18.6288 ^ input external delay
  ...       18.9509 ^ u_cfg_ingress.u_response_fifo.u_output_gate.u_icg/SE (ICGx8DC_ASAP7_75t_SL)
  18.0000   18.0000   clock cfg_clk (rise edge)
            -0.9533   slack (VIOLATED)

The ``scan_en`` tree holds 1,418 buffers, 1,412 of them ``rebuffer`` cells
(728 from placement, 556 from the clock-tree stage, 128 from routing), five
``load_slew`` cells and the port buffer. It reaches the 26,094 flops' and the
1,036 gates' SE pins. In the workload ``scan_en`` never toggles, so the tree
takes 0.006 mW, but it holds 224.0 um2 (1.2% of the standard-cell area).

Each repair cell was put in one class by what its output reaches through
buffers and inverters. The first class that applies is taken in the order of
the table. The worst setup slack through it is that at its output at SS in mode
``func`` (sign-off's constraints, ``scan_en`` at 0). The ``scan_en`` tree
is constant there and is shown as well with ``scan_en`` free as the flow timed
it, and in the shift constraints of e00b859 with their case analysis on
``scan_en`` taken out.

=======================  =====  ============  ===================================
reaches                  cells  area um2      worst setup slack at SS
=======================  =====  ============  ===================================
``scan_en`` tree         1,417  223.7         untimed in ``func``
SE of ``core_clk`` only  1,268                +112.7 ps with ``scan_en`` free
SE of ``cfg_clk`` too    149                  -953.3 ps with ``scan_en`` free
SE in shift mode         1,417                +5,414.7 ps with ``scan_en`` free
macro pins               226    16.8          +100.7 ps
ports                    69     4.6           +157.9 ps
clock gate ENA           58     4.0           +183.4 ps
D pins                   2,238  172.1         +87.0 ps
SI pins only             124    10.1          +94.4 ps
other logic              6,952  550.9         +87.0 ps
=======================  =====  ============  ===================================

With ``scan_en`` free in mode ``func``, the only cell outputs with negative
slack in the whole block are those 149 tree buffers and the port buffer. Every
other path meets.

Worst setup slack through the 9,667 timed repair cells at SS, mode ``func``,
in 50 ps bins (OpenROAD on ``final.odb`` of e00b859 with ``SS.spef``):

=================  ===========  ======  =====  =====
slack (ps)         other logic  D pins  other  all
=================  ===========  ======  =====  =====
+50 to +100        36           8       1      45
+100 to +150       704          81      21     806
+150 to +200       1,403        89      39     1,531
+200 to +250       1,283        291     69     1,643
+250 to +300       858          601     60     1,519
+300 to +350       807          559     56     1,422
+350 to +400       599          295     56     950
+400 to +450       355          67      42     464
+450 to +500       289          32      28     349
+500 to +550       246          21      29     296
+550 to +600       115          60      36     211
+600 to +650       91           27      22     140
+650 to +700       61           44      0      105
+700 to +750       32           32      8      72
+750 to +800       13           18      1      32
+800 to +850       19           8       3      30
+850 to +900       11           0       6      17
above +900         30           5       0      35
=================  ===========  ======  =====  =====

The column "other" holds the macro pins, ports, clock gate ENA and SI classes.
851 repair cells lie on paths within 150 ps of failing. The block's worst
setup slack is +80.9 ps.

Hold buffers
------------

The 7,323 hold buffers were put in by the clock-tree stage (5,098) and the
routing stage (2,225). Each chain was traced back through its fan-in cone to
the registers and ports that launch into it and forward through logic to what
it reaches. No hold buffer lies on a path between ``core_clk`` and
``cfg_clk``, whose hold checks the constraints cut with ``set_false_path
-hold``. Slack is the worst hold slack through the buffer (OpenROAD as above,
mode ``func``).

============================================  =====  ========  ============  ============
path                                          cells  area um2  hold at SS    hold at FF
============================================  =====  ========  ============  ============
SI pins of the next scan flop (``core_clk``)  4,620  355.1     +35.3 ps      +5.8 ps
SRAM pins (``wd_in``, ``ce_in``)              1,654  132.9     +101.6 ps     +14.8 ps
functional D paths, registers and ports       880    73.4      +45.3 ps      +10.0 ps
functional D paths, registers only            121    8.9       +52.3 ps      +14.8 ps
D paths from input ports only                 48     4.5       +63.5 ps      +19.3 ps
clock-domain crossings                        0
============================================  =====  ========  ============  ============

830 of the 880 buffers on cones of registers and ports are fed by
``cpl_data``, whose minimum input delay is 0. The SRAM row rests on views that
are typical at every corner, so it is an estimate.

For the SI links, every flop's SI pin was traced back through buffers to the
flop that launches into it, and both flops' clock pins were followed up the
tree to their leaf buffer and their clock gate. Skew is the capture flop's
clock arrival less the launch flop's, each the mean of its early and late
arrival.

=====  ==========  ======  ========  ================  ================
leaf   clock gate  links   hold      SS skew (ps)      FF skew (ps)
=====  ==========  ======  ========  ================  ================
same   same        5,233   none      -1.7, 0.0, +2.1   -1.9, 0.0, +2.3
other  same        1,173   none      -16.1, -0.1,      -11.8, -0.1,
                                     +16.1             +15.4
other  same        89      buffered  -11.5, +1.8,      -10.3, +2.3,
                                     +13.2             +12.5
other  other       15,425  none      -42.7, -0.4,      -40.1, -0.3,
                                     +58.6             +29.5
other  other       4,162   buffered  -20.6, +3.9,      -18.1, +3.4,
                                     +42.7             +40.1
=====  ==========  ======  ========  ================  ================

Each skew cell gives the least, the median and the largest skew.

Twelve SI pins are fed from the ``scan_in`` ports. No link between two flops on
the same leaf buffer needed a hold buffer. Of the links across leaves, 20% did,
and the buffered ones lean to a late capture clock (40% of them more than 5 ps
late at FF, against 5% of the unbuffered ones). Buffered links with the capture
clock early show that a path from one flop's QN straight to the next flop's SI
can need hold delay even without skew.

Clock gating
------------

23,593 of the 26,094 flops (90.4%) are clocked behind a clock gate (``ICG*``).
The other 2,501 sit mostly in ``u_head_writeback`` (587), ``u_completion``
(553), ``u_cfg_target`` (462), ``u_head_writeback.g_queue[*]`` (288) and
``u_fetch_arbiter`` (192). The enable duty is that of each gate's ENA pin in
the workload (``signoff/tdc/activity/activity.tcl``, the second value of
``{transition_rate duty}``), weighted by the flops behind each gate. The power
is that of the gates and of the tree buffers below them (``instances.tsv``).

==============================  =====  ======  ========  ===============  ========
gate module                     gates  flops   ENA duty  range            power mW
==============================  =====  ======  ========  ===============  ========
u_queue_state.g_queue[*]        672    10,752  0.50%     0.36 to 0.69%    0.588
u_head_writeback.g_queue[*]     288    4,608   0.25%     0.01 to 1.97%    0.283
u_completion.g_bank[0] to [7]   24     3,264   0.47%     0.42 to 0.61%    0.045
u_sched_port.u_buffer           6      912     2.36%     0.35 to 12.40%   0.020
u_cfg_ingress.u_command_fifo    9      810     3.85%     2.88 to 11.62%   0.026
u_completion.u_c1_gate          1      554     7.38%                      0.023
u_sched_port.g_pair[0] to [3]   4      512     3.36%                      0.019
u_cfg_ingress.u_response_fifo   5      480     2.80%     1.45 to 8.19%    0.013
u_head_writeback, five gates    5      446     6.34%     4.02 to 12.40%   0.026
u_read_request.u_buffer         5      380     1.19%     0.35 to 4.54%    0.009
u_head_writeback.g_store[*]     4      336     1.46%                      0.008
u_read_request, three gates     3      143     8.62%     4.54 to 12.87%   0.013
u_cfg_ingress.u_out_gate        1      128     16.02%                     0.009
u_sched_port, three gates       3      127     12.40%                     0.017
u_cfg_ingress, five gates       5      120     3.53%     2.32 to 8.36%    0.006
u_queue_state.u_refresh_gate    1      21      7.84%                      0.002
all gates                       1,036  23,593  1.26%                      1.106
==============================  =====  ======  ========  ===============  ========

The single gates of ``u_head_writeback`` are ``u_read_gate``, ``u_winner_gate``,
``u_hwb_gate``, ``u_select_gate`` and ``u_cfg_gate``. Those of
``u_read_request`` are ``u_a_gate`` to ``u_c_gate``, those of ``u_sched_port``
``u_s1_gate`` to ``u_s3_gate``, and those of ``u_cfg_ingress`` the four
``g_pending`` gates and ``u_header_gate``.

The ten SRAM clock pins are ungated in 1.1 and toggle with ``core_clk`` at a
duty of 0.500. The duty of their ``ce_in`` and ``we_in`` in the workload (same
file):

==============  ===================  ==============  ==============
instance        macro                ce_in duty      we_in duty
==============  ===================  ==============  ==============
u_bank0 to 7    ``fakeram_256x128``  4.09 to 4.11%   2.58 to 2.60%
u_ctx0          ``fakeram7_128x64``  12.5%           0.89%
u_ctx1          ``fakeram7_128x64``  5.39%           57.0%
==============  ===================  ==============  ==============

Each SRAM takes its clock pin's energy at every edge, while a bank is enabled
in about one cycle of 24, ``u_ctx0`` in one of 8 and ``u_ctx1`` in one of 19.

Not measured
------------

Power was read only from the sign-off run at TT in mode ``func`` over the
workload ``test``, and not at SS or FF, in shift mode or over other workloads.
Power and hold figures at the SRAMs rest on the typical-only views and are
estimates, and the fixed 27.0 mW addition is a figure of the limits, not of the
design. Setup slack was measured at SS and hold slack at SS and FF in mode
``func`` only. The swap count of the log could not be tied to single cells, so
only the net changes per instance are given. Skew is taken at the mean of early
and late arrival, without the clock uncertainty, and the hold paths were
classed by their cones, not by the timer's worst path through each buffer.
The scratch traces of the netlist are not part of the project. Nothing of
release 1.2 was measured.

Plan
----

The targets are 56.5 mW at the workload and 17,867 um2 of standard cells.
Each saving below is judged at placement or global route and then at sign-off.

========================================  ========================================  ======================
saving                                    cause in these figures                    expected
========================================  ========================================  ======================
gate each SRAM clock with its access      24.02 mW on clock pins that toggle in     about -22 mW
                                          every cycle, while accessed in 4 to
                                          12.5% of cycles
time both sign-off modes in the layout    the -1,150 ps false miss into the         part of the 972 um2
                                          ``cfg_clk`` SE pins, 22,192 Vt            of repair
                                          swaps, 1,970 buffers at the tree
placer keeps none of its own buffers      7,965 of 10,419 repair buffers sized      up to -700 um2, less
                                          on the placer's half-spread wires         what repair adds
stitch each clock gate's flops together   4,162 of 4,251 buffered SI links          up to -300 um2
                                          cross gated branches
downsize on spare slack                   851 repair cells within 150 ps of         a few percent of
                                          failing, the rest with more               logic area
========================================  ========================================  ======================

The power target is met by the first saving alone. The area target asks for
941 um2, while the layout adds 1,911 um2 (repair, hold, tree and port
buffers) to 16,897 um2 of flops, clock gates and synthesized logic, so it
rests on the second to fifth savings together. What each attempt gave is in
the runs record "Area and power recovery and release 1.2".
