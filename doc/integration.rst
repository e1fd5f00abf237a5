Integration
===========

BASANITE-TDC is placed as a 4:1 strip between the DMA engine, which abuts its north long edge, and the transmit scheduler, which abuts its south long edge. The PCIe controller connects on the west short edge and the scan chains on the east short edge. The block comes at two levels, each one hard macro with its supply pins on M9:

==============  ======  ===========================================
level           queues  outline
==============  ======  ===========================================
``tdc``         96      467.64 x 116.91 um, 54,672 um2
``tdc_q128``    128     497.88 x 124.47 um, 61,971 um2, goal at
                        most 62,000 um2
==============  ======  ===========================================

Both levels have the same ports, edges, clocks, budgets and arrangement of the floorplan on their own outlines (Specification, Derivative at 128 queues). The port behaviour that the neighbours must keep is in the Interface document, and this document lists what the chip needs to do around either block. Where a fact differs between the levels, the tables give it for each.

The pin positions were read from the pin plans of the layouts of commit e81ec58, which the floorplan writes from the synthesized netlist of each level (``layout/pins.tcl`` in each level's build folder). Every figure names the run that made it. Unless the text names another run, the figures come from the whole sign-off runs of ``tdc`` on commit e81ec58 and of ``tdc_q128`` on commit 2e6b679, both on the layouts of commit e81ec58, from the own checks after them and from the hand-off checks on commit 2e2114a (runs records "State gates at 128 queues and the whole runs of the mended RTL" and "Raised model arcs and the sign-off of tdc_q128", excerpts ``runs/signoff-e81ec58-tdc.txt``, ``runs/signoff-2e6b679-q128.txt``, ``runs/own-checks-e81ec58-tdc.txt``, ``runs/own-checks-e81ec58-q128.txt`` and ``runs/handoff-checks-2e2114a.txt``).

Pins and edges
--------------

=====  =====  =====  ==================  ==================  ==================================================
edge   layer  pins   span, ``tdc``       span, ``tdc_q128``  ports
=====  =====  =====  ==================  ==================  ==================================================
north  M5     694    x 181.2 to 318.6    x 196.3 to 333.8    ``cpl_*``, ``rdreq_*``, ``hwb_*`` and the clock
                                                             and core reset pins
south  M5     176    x 232.0 to 265.6    x 247.2 to 280.8    ``sreq_*``, ``desc_*``, ``txd_*``
west   M4     135    y 7.0 to 109.9      y 7.5 to 116.9      ``cfg_in_*``, ``cfg_out_*``, ``cfg_rst_n``
east   M4     25     y 8.4 to 108.6      y 8.7 to 115.8      ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
=====  =====  =====  ==================  ==================  ==================================================

Spans are in um from the die's lower left corner and run from the centre of the first pin to that of the last. Every pin is centred 0.096 um inside its edge. The north and south bands of ``tdc_q128`` lie 15.12 um further east than those of ``tdc``, which is half the added width. The clock and core reset pins stand at mid-north:

================  =====  ===================  ======================
pin               layer  x, ``tdc`` (um)      x, ``tdc_q128`` (um)
================  =====  ===================  ======================
``core_clk``      M5     248.268              263.388
``cfg_clk``       M5     248.844              263.964
``core_rst_n``    M5     249.420              264.540
================  =====  ===================  ======================

The neighbours must meet the external delays of the budgets (Specification, Interfaces) at their side of the pins, against the same clock. Each port is registered inside the block next to its pins, and the timing models give the arcs at the pins.

Routing over the block and power
--------------------------------

One M7 track in four is reserved for the chip's host-to-port fabric. These are tracks 0, 4, 8 and so on, counted from the block's west edge at the PDK's M7 offset of 0.016 um and pitch of 0.064 um. Over ``tdc`` that gives 1,827 reserved tracks, the last at x 467.472 um, and over ``tdc_q128`` 1,945, the last at x 497.680 um. The block has no shape on them, supply nets included, so the fabric can route across the whole block on those tracks. The LEF abstract closes every routing layer over the block except the signal pins, the supply straps and a channel along each reserved track (LEF abstract below), so a chip router allowed any layer over the block can cross it only on those tracks. M8 and M9 carry the block's power grid, and the block uses no layer above M9.

The supply pins are the vertical M9 straps, 91 for ``VDD`` and 90 for ``VSS`` on ``tdc``, and 97 and 96 on ``tdc_q128``. Each is 0.8 um wide and spans the core, the straps of one net are 5.12 um apart, and each is centred on the middle track between two reserved M7 tracks. The chip must join every strap along its length. Every drop figure of the block assumes that feed, with every strap an ideal source:

==================================================  ================  ================
static drop, routed block                           ``tdc``           ``tdc_q128``
==================================================  ================  ================
sign-off, ``VDD``                                   0.49% (3.42 mV)   0.46% (3.22 mV)
sign-off, ``VSS``                                   0.51% (3.60 mV)   0.85% (5.92 mV)
power of the workload run at TT, used by sign-off   39.7 mW           41.1 mW
flow's own estimate, vectorless at SS, ``VDD``      0.88%             1.13%
flow's own estimate, vectorless at SS, ``VSS``      1.06%             1.28%
==================================================  ================  ================

The sign-off figures come from the ``ir`` and ``power`` checks of the whole runs, and the flow's estimates from the finish stage of each level's layout of commit e81ec58.

The limit of 2% per rail applies to the sign-off figures. All of them rest on the typical-only SRAM views and the assumed macro power (3 mW per descriptor bank, 1.5 mW per context RAM), so they are estimates, and drop fed from the chip's bumps has not been analysed. The chip's own drop to the straps comes on top.

Clocks and resets
-----------------

``core_clk`` runs at 893 MHz (1.120 ns) and ``cfg_clk`` at 500 MHz (2.000 ns), asynchronous to each other, with setup uncertainties of 34 ps and 60 ps. The block builds its own clock trees from the mid-north pins, so the chip delivers each clock to its pin with the chip's own skew budget only. The project's clock tree check reads the arrival at every register clock pin on the extracted wires, with the input driving cell of the block's constraints and without OCV derates. The figures are those of the own checks on the layouts of commit e81ec58:

========  ======  =========  =========  ========  =========  =========  ========
level             ``tdc``                         ``tdc_q128``
----------------  ------------------------------  ------------------------------
clock     corner  earliest   latest     skew      earliest   latest     skew
========  ======  =========  =========  ========  =========  =========  ========
core_clk  SS      244.5 ps   293.7 ps   49.2 ps   244.8 ps   289.6 ps   44.8 ps
core_clk  TT      186.9 ps   231.9 ps   45.0 ps   185.3 ps   226.3 ps   41.0 ps
core_clk  FF      153.6 ps   198.9 ps   45.3 ps   153.4 ps   193.4 ps   40.0 ps
cfg_clk   SS      182.4 ps   198.1 ps   15.7 ps   189.8 ps   202.5 ps   12.7 ps
cfg_clk   TT      146.6 ps   159.8 ps   13.2 ps   150.1 ps   163.1 ps   13.0 ps
cfg_clk   FF      128.1 ps   140.5 ps   12.4 ps   129.6 ps   142.9 ps   13.3 ps
========  ======  =========  =========  ========  =========  =========  ========

The timing models give the insertion without the driving cell, so their figures are smaller (Timing models below).

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each must be held low for at least 16 ``core_clk`` periods and 8 ``cfg_clk`` periods, with both clocks running, in both modes. Either may be asserted alone.

The DMA engine's read tracking must be reset by ``core_rst_n`` as well, so that no completion of a read issued before a core reset reaches the block after it. The block forgets every outstanding tag in a core reset and would count such a beat as an unknown tag, or apply it to a new read with the same tag.

DMA engine
----------

The DMA engine must return completions in address-aligned mode. Lane j of a beat carries the descriptor at ring index 4m + j, so the beats of a read cover whole 64-byte groups and the block ignores the lanes outside the read. The beats of one read arrive in address order, and reads of different tags may interleave in any order.

Every read must end with a beat that carries ``cpl_last``, a failed read included. A tag is retired, and its entry reused, only on that beat. A read that fails must therefore still deliver its last beat, with or without ``cpl_error``. A DMA engine that stops a failed read without a last beat leaves the tag outstanding and the queue draining until the next core reset.

Software sequences
------------------

To bring up a queue, software writes ``RING_SIZE``, ``RING_BASE``, ``WB_ADDR`` and ``COALESCE`` while the queue is disabled, then sets ``CONTROL`` bit 0. Enabling sets the tail, fetch, read and consumed head pointers and the pending writeback count to zero. Software then writes descriptors into the ring and rings the doorbell with the new tail. It may post at most size - 1 descriptors beyond the last head written back, and may reuse a ring entry only once a head written back has passed it.

To take a queue down, software clears ``CONTROL`` bit 0. The block stops granting reads for the queue, drops its cached descriptors and discards the beats of its outstanding reads. The scheduler must still report every descriptor it was handed by transmit-done. Software polls ``STATUS`` until ``DRAINING`` is clear. Only then is every read of the queue finished, every descriptor handed out reported and the last writeback taken, and only then may software reuse the ring or its buffers. The head written back last is the read pointer at the time of the disable. Descriptors between that head and the tail were never handed to the scheduler and must be posted again if they are still wanted.

To reconfigure, software disables and waits for drained as above, writes the new ring parameters and enables the queue again. A write to ``CONTROL``, ``RING_SIZE``, ``RING_BASE`` or ``WB_ADDR`` at any other time, and a doorbell to a disabled queue, is rejected with ``CONFIG_REJECTED``.

A queue stops after a read fails (``STATUS`` bit ``STOPPED``, with ``READ_ERROR`` or ``BAD_BEAT``). Descriptors already valid are still handed out. Software recovers it with the same disable, drain, configure and enable sequence, and clears the sticky flags by writing them to ``STATUS``.

After a configuration reset, packets that the block had taken and not yet applied are lost, doorbells and writes included, and status reads not yet answered get no response. Software must read back ``TAIL``, ``STATUS`` and the registers it had written for every active queue and repeat what it cannot see applied. A doorbell may be repeated safely, since it sets the tail and does not add to it. After a core reset every queue is disabled and every read that had been taken is answered ``ABORTED``. Software writes the ring base and writeback address again before enabling a queue, since the context RAMs keep their contents but are treated as unknown.

Scan
----

The block has full scan in 12 chains, from ``scan_in[i]`` to ``scan_out[i]`` on the east edge, with ``scan_en`` common to all. The chains of ``tdc`` hold 2,174 or 2,175 flops (26,094 in all), and those of ``tdc_q128`` 2,633 or 2,634 flops (31,604 in all). In shift mode both clocks run at 100 MHz, in phase. Chain 0 changes clock domain twice and has a lockup latch (``DLLx1``) at each change, ``scan_lockup_0_0`` on ``core_clk`` and ``scan_lockup_0_1`` on ``cfg_clk``. Every other chain stays in one domain.

The scan flops store the complement (``SDFHx*`` has only QN), so a chain inverts between flops in the order of the stitch. The inverters on the chains come in pairs, so a chain inverts from ``scan_in`` to ``scan_out`` exactly when it holds an odd number of flops. In ``tdc`` these are the odd chains (2,175 flops), and in ``tdc_q128`` chains 0, 3, 6 and 9 (2,633 flops).

The hand-off describes the chains in ``TOP_scan.def`` (``TOP`` is the level's top, ``tdc`` or ``tdc_q128``), a DEF with a SCANCHAINS section, and in ``TOP_scan_chains.json`` (Views below). The scan DEF has one ordered chain per clock segment, 14 for the 12 chains, since chain 0 ends and starts again at each lockup latch, with the clock and edge as its partition. The chain file gives each chain's ports, length, segments with their clocks, lockup latches and parity. The project's shift simulation of the routed netlist passes every chain with no wrong or unknown bit at both levels.

Shift mode is timed by the shift-mode models ``TOP_shift_SS.lib``, ``TOP_shift_TT.lib`` and ``TOP_shift_FF.lib``, or by ``TOP_shift_CORNER.sdc`` with the netlist and SPEF. The functional models cannot serve, since they hold ``scan_en`` at 0 and have no arcs on it. Shift mode leaves ``scan_en`` free and gives it the budget of the other scan ports, an external delay of at most 40% of the period (4 ns) and at least 0 against the mean clock arrival. Sign-off times the block's side within that budget, from the pin through the ``scan_en`` tree to the SE pin of every scan flop and clock gate against both clocks, so a change of ``scan_en`` that the chip launches at one shift edge within the budget settles before the next. The shift-mode models carry the setup and hold arcs of ``scan_en`` to ``core_clk`` and to ``cfg_clk``, which the chip's timer checks as it checks those of ``scan_in``. ``scan_en`` must be held at 0 in functional operation, where the functional models treat it as a constant.

The hold into the first flop of each chain with ``scan_in`` changing at the mean clock arrival, and the margin for sampling ``scan_out`` at the next shift edge, were measured only on the block of release 1.0, whose chains were stitched differently: a timer session of its routed netlist at FF gave at least 22.9 ps of hold, and more than 5 ns to spare at ``scan_out``. The chip's timer checks both on the arcs of ``scan_in`` and ``scan_out`` in the shift-mode models of the level.

Views
-----

``make handoff`` writes the views of ``tdc`` into ``build/handoff``, and ``make handoff LEVEL=tdc_q128`` those of ``tdc_q128`` into ``build/tdc_q128/handoff``. Each level's views are written from its final routed database, with the PDK and the project's constraints as the only other inputs, and are named after the level's top, written ``TOP`` below (``tdc`` or ``tdc_q128``). ``make handoff-checks``, with ``LEVEL=tdc_q128`` for the derivative, then checks them against the database, the pin plan of the floorplan and the block's own timer. It runs the same eight checks at both levels. Every check runs, and the target fails if any of them finds a miss or cannot read its input.

=================================================  ====================================================
file                                               content
=================================================  ====================================================
``TOP.gds``                                        the routed block with the layouts of the cells
                                                   merged, the SRAM macros as empty cells
``TOP.lef``                                        abstract of the block: outline, signal pins,
                                                   supply pins on M9 and obstructions
``TOP_SS.lib``, ``TOP_TT.lib``, ``TOP_FF.lib``     timing model at each corner, functional mode
``TOP_shift_SS.lib`` and the same for TT and FF    timing model at each corner, shift mode
``TOP_SS.spef`` and the same for TT and FF         parasitics of the routed block at each corner
``TOP.v``                                          routed netlist with the scan chains stitched,
                                                   without tap, fill and decap cells
``sdc/``                                           ``TOP_func_SS.sdc`` to ``TOP_shift_FF.sdc``, one
                                                   by mode and corner, with ``tdc_boundary.sdc``
                                                   and ``tdc_exceptions.sdc``, which they source
``TOP_scan.def``, ``TOP_scan_chains.json``         scan chains of the routed block
``rules.tcl``                                      the rule script
``compliance.txt``                                 the three rule counts, taken again on the final DEF
=================================================  ====================================================

The Liberty libraries are named ``TOP_CORNER`` and ``TOP_shift_CORNER`` (``tdc_q128_SS``, ``tdc_q128_shift_SS`` and so on), and the cell in each is ``TOP``.

The PDK has no layout for the two SRAM macros, so ``TOP.gds`` holds ``fakeram_256x128`` and ``fakeram7_128x64`` as empty cells under their own names. The chip must place the memory layouts in those cells before its own GDS is checked.

Both levels in one chip library
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both blocks can be held in one chip library, since their views define no cell, via, site or Liberty library name in common apart from the kit's cells and the two SRAM macros. Each netlist holds only its own top module, which instantiates the kit's cells and the macros. The LEF macro and the Liberty cell are named after the level's top, and so are the Liberty libraries. The GDS of ``tdc_q128`` gives every cell of its own the prefix ``tdc_q128_``. These are the via cells that the DEF-to-GDS step makes, such as ``tdc_q128_VIA_via8_9_88_120_1_1_114_114``, and the technology vias ``tdc_q128_VIA_VIA12`` to ``tdc_q128_VIA_VIA67``. The GDS of ``tdc`` keeps the names of its release 1.2 hand-off (``VIA_via8_9_88_120_1_1_114_114``, ``VIA_VIA12`` and so on), so a chip library that already holds ``tdc`` of release 1.2 sees no new name from it.

``make handoff-names`` reads the GDS, LEF, Liberty files and netlists of both levels from ``build/handoff`` and ``build/tdc_q128/handoff`` and fails on any cell, via, site or library name that both define, apart from the kit's cells and the two SRAM macros. It was seen to fail in the project's tests on a pair of levels that share a via cell, a module and a library name, and on the GDS files of both levels written without ``tdc_q128``'s prefix (25 via cells in both), and it passes on the present views (Checks below). It compares the two levels only, and the chip must keep its own cell names apart from those of the blocks as well. This matters most for the via cells of ``tdc``, which have no prefix. A chip GDS written by a DEF-to-GDS step of the same kind can hold via cells of the same names with other shapes, since a name such as ``VIA_via1_2_465480_18_1_12930_36_36`` encodes the via's array but not the block.

``tdc_boundary.sdc`` and ``tdc_exceptions.sdc`` are the project's constraint files, which both levels share, so they have the same names at both levels. Each level's constraints source them from their own ``sdc/`` folder, so the two folders are kept apart in the chip's tree as delivered.

LEF abstract
~~~~~~~~~~~~

The outline is the die, 467.64 x 116.91 um for ``tdc`` and 497.88 x 124.47 um for ``tdc_q128``, with the origin at its lower left corner. Every signal pin is one rectangle of 0.024 by 0.192 um, its long side across the die edge, on the layer and at the position that the pin plan of the floorplan gives it, as Pins and edges lists.

The supply pins are the M9 straps (Routing over the block and power). Each is 0.8 um wide, spans the height of the core and is centred midway between two reserved M7 tracks, and the straps of one net are 5.12 um apart.

Every routing layer of the block, M1 to M9, is closed by obstructions over the whole outline except at three kinds of opening:

=====================  ======  ====================  ===========================================
opening                layer   width of the shape    kept clear of obstructions
=====================  ======  ====================  ===========================================
signal pin             M4, M5  0.024 um              0.024 um on every side
supply strap           M9      0.8 um                0.5 um beside it, 0.04 um beyond its ends
reserved M7 track      M7      0.032 um (the wire)   0.032 um on each side
=====================  ======  ====================  ===========================================

Each clearance is the spacing that the PDK's rules ask between the obstruction and a chip wire drawn on the opening, read from the rules when the views are written. A chip wire on a pin, on a strap along its length or of default width on a reserved track is therefore legal, and a chip wire anywhere else over the block meets an obstruction. The channel of a reserved track is 0.096 um wide, so no other M7 track over the block is open. Beside a strap, 0.5 um is the M9 spacing that a 0.8 um strap asks of any wire over a long run, so no chip wire fits between a strap and the obstruction. The obstructions carry their layer's minimum width as design-rule width. The router would otherwise keep the wide-metal spacing from the 0.16 um strips between the M7 channels and from the walls of the pin openings, and a wire on a reserved track or on a pin would break it.

The views script draws these obstructions in place of the abstract writer's own, which leave gaps between merged shapes on M1 to M6, M8 and M9 and cover the reserved tracks on M7. It stops if any M7 shape of the block lies in a channel or a wide one lies within its own spacing of a reserved wire. It also stops if wide block metal lies nearer the outline than its spacing from a default wire just outside, since the obstructions of minimum design-rule width would hide that spacing from the chip.

Timing models
~~~~~~~~~~~~~

Each corner's model and SPEF are written in a session of their own, because with several corners loaded the fast model takes the slow clock-to-output. The session reads the final database, the cell Liberty files of that corner and the SRAM views, and extracts the parasitics. Only then does it read the functional constraints, because their helper picks each reference register from the clock arrivals that it sees when the constraints are read. The constraints are read without ``set_driving_cell``, which the model would otherwise count into every arc. The session then writes the SPEF and the model.

Every data input has setup and hold arcs to its clock, every output has a late and an early clock-to-output arc, and each clock pin has its minimum pulse width, minimum period and earliest and latest insertion. The setup and hold values include the block's on-chip derates and leave out the clock uncertainty, which the chip applies on its side. The clock-to-output delays are written without derates, so the chip's cell-delay derates apply to them as to any cell (1.05 late and 0.95 early in the block's constraints). Their load index is the load at the port plus the model's pin capacitance, which the timer adds to the net.

The session that writes each model also writes the block timer's own setup and hold requirement at every data input, by clock and data edge, and every setup or hold table whose value at zero slews is easier than that requirement by more than 1 ps is raised by the difference as a whole. Arcs that are harder than the timer stay as written. Each model lists its raised arcs in a comment ahead of the library group. The rule is there because the model writer times a path through a full adder cell from its carry output to its sum output, an arc between two outputs of one cell, differently from the timer and on the easier side (``tests/cases/liberty_full_adder``: the hold at the carry input is 2.7 ps easier in the model). The raised arcs are, in the functional and the shift-mode models alike:

========================  =====================================  ==========  ==========  ==========
level                     arc                                    SS          TT          FF
========================  =====================================  ==========  ==========  ==========
``tdc``                   ``cfg_in_valid`` hold, rising          +2.80 ps    +5.38 ps    none
``tdc_q128``              ``rdreq_ready`` setup, rising          +9.19 ps    +6.23 ps    +3.92 ps
``tdc_q128``              ``rdreq_ready`` setup, falling         +2.80 ps    +1.83 ps    +3.02 ps
========================  =====================================  ==========  ==========  ==========

Both timer paths run through full adders from carry output to sum output, into ``u_cfg_ingress.word_count_q[0]`` and ``u_read_request.room_q``. A raised table moves by the same amount at every slew, which matches the timer only at zero slews; at other input and clock slews it was not compared.

A chip timer with propagated clocks reads the arcs as written. With ideal clocks the timer moves the block's clock edge earlier by the model's insertion instead, by the latest insertion for a clock-to-output delay and by the earliest for a setup check, as if the ideal clock reached the block's registers. A chip timer on a wrapper of the block was compared with the block's own timer only on the block of release 1.0: at SS, with the derates of the block's constraints and propagated clocks, it gave ``sreq_ready`` 560.6 ps after ``core_clk``, against 560.2 ps in the block's timer. The hand-off checks compare every arc of each model with the block's own timer (Checks below).

Each model carries the insertion of its own block at the registers, at zero input slew, without the input driving cell and without derates. The figures below were read from the functional models by the Liberty arc check of ``make handoff-checks`` at each level, which found them equal to the block's timer within 0.01 ps:

========  ======  ===============  ===============  ===============  ===============
level             ``tdc``                           ``tdc_q128``
----------------  --------------------------------  --------------------------------
clock     corner  earliest         latest           earliest         latest
========  ======  ===============  ===============  ===============  ===============
core_clk  SS      206.6 ps         266.9 ps         204.9 ps         264.6 ps
core_clk  TT      162.9 ps         215.9 ps         160.4 ps         211.3 ps
core_clk  FF      137.0 ps         188.5 ps         135.6 ps         183.4 ps
cfg_clk   SS      166.0 ps         188.3 ps         170.6 ps         192.5 ps
cfg_clk   TT      135.4 ps         153.6 ps         137.4 ps         156.8 ps
cfg_clk   FF      119.4 ps         136.0 ps         119.7 ps         138.2 ps
========  ======  ===============  ===============  ===============  ===============

In the functional models ``scan_en`` has no arcs, because the functional mode holds it at 0 by case analysis, and ``hwb_addr[2:0]`` have none, because they are tied low. ``core_rst_n`` and ``cfg_rst_n`` have setup arcs to both clocks and no hold arcs. The block bounds these two pins by ``set_max_delay 1120 -ignore_clock_latency`` instead, which the model cannot carry, so the chip must bound its reset paths to the pins on its own side. The shift-mode models are written the same way from the shift constraints, without SPEF. They have arcs on the same ports as the functional models, timed at the 100 MHz clocks, and since shift mode leaves ``scan_en`` free they also have its setup and hold arcs to ``core_clk`` and to ``cfg_clk``. A check compares them with the block's timer at each corner, as for the functional models (Checks below).

No arc at a port passes through an SRAM, so none rests on the typical-only SRAM views. The minimum period of each clock also covers the block's internal paths, among them those through the SRAMs, and is therefore an estimate.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist links on the LEF views of the cells and the SRAM macros. The GDS places the same cells in ``TOP`` together with the decap, fill and tap cells, which the netlist leaves out because they carry no function, and the rest match the netlist master by master. The via instances of the GDS are not cells and are not counted. Each SPEF has parasitics for every net of the netlist with a driver and a load and for no net outside the netlist. The counts of instances, masters and nets are in the hand-off check figures (Checks below). The PDK has one set of extraction rules, so the three SPEF files of a level come from the same extraction, each written in a session of its own. In the views of commit 2e2114a they list the nodes of some nets in a different order; they were not compared value by value.

Constraints
~~~~~~~~~~~

The block's own constraints set the port budgets against the mean clock arrival at the block's registers through the sign-off tool's SDC helper. The hand-off constraints are written from the block's timer with each budget resolved to the register that the helper picks, as ``-clock CLK -reference_pin [get_pins ...]``, and with ``set_propagated_clock [all_clocks]``. The helper picks a different register at each corner when the corner is timed alone, as sign-off times it, so there is one file by mode and corner. They source only ``tdc_boundary.sdc`` and ``tdc_exceptions.sdc`` in their own folder, which keep every exception with its reason. The block's timer reads the parasitics before the constraints, so it picks its registers from the extracted wires.

Its picks were compared with sign-off's only on the block of release 1.1: for ``cfg_clk`` they were sign-off's, and for ``core_clk`` they lay at most 2.5 ps (SS) from sign-off's on sign-off's parasitics, so a port's slack in a chip timer may differ from sign-off's by about that much.

Checks
~~~~~~

====================================  ==========================================================
check                                 compares
====================================  ==========================================================
``checks/lef_reserved_tracks``        every M7 shape of the abstract, obstruction or pin, with
                                      the wire of every reserved track (track 0, 4, 8 and so on
                                      from the die's west edge, 0.016 um offset, 0.064 um
                                      pitch), and on every layer from M1 to M9 the area open
                                      outside the pins, the straps and the channels, and every
                                      obstruction on a pin or a reserved wire or nearer to it
                                      than the PDK's rules ask
``checks/abstract_route``             a wrapper that places the block by its abstract and
                                      routes on all nine layers: 32 nets on reserved tracks,
                                      which must cross on their own tracks alone with no
                                      violation, 24 nets between them, none of which may cross
                                      clean, and a net from every signal pin straight out on its
                                      own layer, which must reach the pin with no violation
``checks/handoff_sdc``                setup and hold slack at 36 ports of every interface, each
                                      hand-off SDC read alone with the netlist and SPEF, against
                                      the block's timer with its own constraints
``checks/scan_description``           the scan DEF and the chain file with every chain traced
                                      through the routed netlist
``checks/lef_abstract``               the outline with the die of the final DEF, each pin with
                                      the netlist's port, the pin plan and its interface's edge,
                                      and the M9 straps with their width, pitch and position
``checks/liberty_arcs``               every arc of every functional model with the block's own
                                      timer at that corner (final database, that corner's SPEF,
                                      the same constraints), allowing 2 ps
``checks/liberty_arcs``, shift mode   every arc of every shift-mode model with the block's own
                                      timer at that corner under the shift constraints, allowing
                                      2 ps, and the setup and hold arcs of ``scan_en`` to both
                                      clocks, which must be present in both
``checks/handoff_views``              the netlist on the LEF views, a wrapper that places the
                                      block by its abstract and its three models with every
                                      port connected, the GDS's instances by master, and the
                                      nets of every SPEF
``flow/compliance.tcl``               unpadded pin-dense cells, wire in reserved M7 tracks and
                                      clock trunk wire below M6 beyond pin access
====================================  ==========================================================

The timer reads input paths with the clock uncertainty taken out and output paths without derates, as the model holds them. It reads the SPEF before the constraints, as the views script does, so that the helper picks its reference registers from the same arrivals. The constraints check reads the same list of the PDK's cell and SRAM views as the writer of the hand-off constraints, so that both time the same libraries. The scan description check reads the DEF and LEF with readers of its own, so that a misreading in the writer of the scan views cannot pass by being repeated in the check.

The figures are those of ``make handoff handoff-checks`` at each level on commit 2e2114a, on the layouts of commit e81ec58, beside the whole sign-off run of ``tdc_q128`` (``runs/handoff-checks-2e2114a.txt``). All eight checks pass at both levels, the Liberty arc checks on the models with the arcs raised above. For a raised arc the check compares a value that was itself taken from the same timer, by another reading (the path ends in the writer's session against the check's path reports), so there it shows the raise was applied, not that the writer was right.

====================================  =========================================  =========================================
check                                 ``tdc``                                    ``tdc_q128``
====================================  =========================================  =========================================
``checks/lef_reserved_tracks``        all 1,827 tracks free, M1 to M9 closed     all 1,945 tracks free, M1 to M9 closed
``checks/abstract_route``             32 on their tracks, 24 held off,           32 on their tracks, 24 held off,
                                      1,030 pins reached                         1,030 pins reached
``checks/handoff_sdc``                414 slacks, largest difference 0.000 ps    414 slacks, largest difference 0.000 ps
``checks/scan_description``           12 chains, 26,094 flops                    12 chains, 31,604 flops
``checks/lef_abstract``               pass                                       pass
``checks/liberty_arcs``               12,276 arcs, largest difference 1.09 ps    12,276 arcs, largest difference 1.07 ps
                                      (``scan_out[0]``, SS)                      (``scan_out[2]``, SS)
``checks/liberty_arcs``, shift mode   12,300 arcs, largest difference 1.09 ps,   12,300 arcs, largest difference 1.07 ps,
                                      ``scan_en`` arcs present                   ``scan_en`` arcs present
``checks/handoff_views``              111,413 instances of 186 masters,          135,903 instances of 194 masters,
                                      114,684 nets, pass                         139,644 nets, pass
``flow/compliance.tcl``               0, 0 and 0                                 0, 0 and 0
``checks/library_names``              248 names read, none also defined          253 names read, none also defined
                                      by ``tdc_q128``                            by ``tdc``
====================================  =========================================  =========================================

Each check was seen to fail on a small bad input in the project's tests, the shift-model comparison on a model with a ``scan_en`` arc changed or left out. The reserved-track check also fails on the abstract that the writer gives by default and on the abstract of release 1.0, in which a route on M7 alone let 8 off-track nets cross clean, and the constraints check fails on the constraints of release 1.0, which source the helper. The abstract of 1.1 keeps every reserved track free but closes only M7 over the whole block, so it fails the closure on every layer and the wrapper route on all nine layers, and its shift-mode models fail the comparison for want of ``scan_en`` arcs.

Estimates
---------

The SRAM macros have typical-only timing views, which the block's constraints derate by 10% at every corner, and no layout in the PDK. Every figure that rests on them is an estimate at both levels: the timing of the paths through the macros (among them each clock's minimum period in the models), power and every drop figure. No arc of the timing models at a port passes through a macro.
