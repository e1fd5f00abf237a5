Integration
===========

BASANITE-TDC is placed as a 4:1 strip between the DMA engine, which abuts its north long edge, and the transmit scheduler, which abuts its south long edge. The PCIe controller connects on the west short edge and the scan chains on the east short edge. The block is one hard macro, ``tdc``, of 467.64 x 116.91 um at 96 queues, with its supply pins on M9. The port behaviour that the neighbours must keep is in the Interface document, and this document lists what the chip needs to do around it. Figures of the views and their checks come from ``make handoff handoff-checks`` on the routed block of release 1.2, and the drop and clock figures from the whole run of release 1.2 with ``--record`` (runs record "Area and power recovery and release 1.2"). The pins and the floorplan are those of releases 1.0 and 1.1. The netlist and model figures that name release 1.0, commit 6bbd79d (runs record "Closure and release 1.0"), were not measured again.

These notes describe the hand-off of ``tdc`` (96 queues, release 1.2). The derivative ``tdc_q128`` has the same pins, edges, clocks and budgets on its own outline (Specification, Derivative at 128 queues), and its hand-off views come with its release.

Pins and edges
--------------

==========  =====  =====  =================  =============================================================
edge        layer  pins   span (um)          ports
==========  =====  =====  =================  =============================================================
north       M5     694    x 181.2 to 318.6   ``cpl_*``, ``rdreq_*``, ``hwb_*``, with ``core_clk``,
                                             ``cfg_clk`` and ``core_rst_n`` at mid-north
south       M5     176    x 232.0 to 265.6   ``sreq_*``, ``desc_*``, ``txd_*``
west        M4     135    y 7.0 to 109.9     ``cfg_in_*``, ``cfg_out_*``, ``cfg_rst_n``
east        M4     25     y 8.4 to 108.6     ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
==========  =====  =====  =================  =============================================================

The neighbours must meet the external delays of the Interface budgets in the Specification at their side of the pins, against the same clock. Each port is registered inside the block next to its pins, and the timing models give the arcs at the pins.

Routing over the block and power
--------------------------------

One M7 track in four is reserved for the chip's host-to-port fabric: tracks 0, 4, 8 and so on, counted from the block's west edge at the PDK's M7 offset and pitch of 0.064 um, 1,827 tracks in all. The block has no shape on them, supply nets included, so the fabric can route across the whole block on those tracks. The LEF abstract closes every routing layer over the block except the signal pins, the supply straps and a channel along each reserved track (LEF abstract below), so a chip router allowed any layer over the block can cross it only on those tracks. M8 and M9 carry the block's power grid, and the block uses no layer above M9.

The supply pins are the vertical M9 straps, 91 for ``VDD`` and 90 for ``VSS``. Each is 0.8 um wide and spans the core, the straps of one net are 5.12 um apart, and each is centred on the middle track between two reserved M7 tracks. The chip must join every strap along its length. Both drop figures of the block assume that feed, with every strap an ideal source:

=====================================================  ==========  ==========
static drop, routed block                              ``VDD``     ``VSS``
=====================================================  ==========  ==========
sign-off, power of the workload run at TT (39.8 mW)    0.59%       0.51%
flow's own estimate, vectorless at SS                  0.88%       1.06%
=====================================================  ==========  ==========

The limit of 2% per rail applies to the sign-off figure. Both rest on the typical-only SRAM views and the assumed macro power (3 mW per descriptor bank, 1.5 mW per context RAM), so they are estimates, and drop fed from the chip's bumps has not been analysed. The chip's own drop to the straps comes on top.

Clocks and resets
-----------------

``core_clk`` runs at 893 MHz (1.120 ns) and ``cfg_clk`` at 500 MHz (2.000 ns), asynchronous to each other, with setup uncertainties of 34 ps and 60 ps. The block builds its own clock trees from the mid-north pins, so the chip delivers each clock to its pin with the chip's own skew budget only. The project's clock tree check reads the arrival at every register clock pin on the extracted wires, with the input driving cell of the block's constraints and without OCV derates:

==========  ======  ===========  ===========  ========
clock       corner  earliest ps  latest ps    skew ps
==========  ======  ===========  ===========  ========
core_clk    SS      224.2        273.8        49.6
core_clk    TT      168.5        215.4        46.9
core_clk    FF      139.1        186.6        47.5
cfg_clk     SS      205.8        216.3        10.5
cfg_clk     TT      163.0        173.4        10.4
cfg_clk     FF      140.6        151.5        10.9
==========  ======  ===========  ===========  ========

The timing models give the insertion without the driving cell, which is 10 to 35 ps less (Timing models below).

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

The block has full scan in 12 chains of 2,174 or 2,175 flops, from ``scan_in[i]`` to ``scan_out[i]`` on the east edge, with ``scan_en`` common to all. In shift mode both clocks run at 100 MHz, in phase. Chain 0 changes clock domain twice and has a lockup latch (``DLLx1``) at each change, ``scan_lockup_0_0`` on ``core_clk`` and ``scan_lockup_0_1`` on ``cfg_clk``. Every other chain stays in one domain. The scan flops store the complement (``SDFHx*`` has only QN), so a chain inverts between flops in the order of the stitch. The hand-off describes the chains in ``tdc_scan.def``, a DEF with a SCANCHAINS section, and in ``tdc_scan_chains.json`` (Views below). The scan DEF has one ordered chain per clock segment, 14 for the 12 chains, since chain 0 ends and starts again at each lockup latch, with the clock and edge as its partition. The chain file gives each chain's ports, length, segments with their clocks, lockup latches and parity. Odd chains invert from ``scan_in`` to ``scan_out`` and even chains do not, because each flop passes on the complement and the inverters on the chains come in pairs. The project's shift simulation of the routed netlist passes every chain with no wrong or unknown bit.

Shift mode is timed by the shift-mode models ``tdc_shift_SS.lib``, ``tdc_shift_TT.lib`` and ``tdc_shift_FF.lib``, or by ``tdc_shift_CORNER.sdc`` with the netlist and SPEF. The functional models cannot serve, since they hold ``scan_en`` at 0 and have no arcs on it. Shift mode leaves ``scan_en`` free and gives it the budget of the other scan ports, an external delay of at most 40% of the period (4 ns) and at least 0 against the mean clock arrival. Sign-off times the block's side within that budget, from the pin through the ``scan_en`` tree to the SE pin of every scan flop and clock gate against both clocks, so a change of ``scan_en`` that the chip launches at one shift edge within the budget settles before the next. The shift-mode models carry the setup and hold arcs of ``scan_en`` to ``core_clk`` and to ``cfg_clk``, which the chip's timer checks as it checks those of ``scan_in``. On the block of 1.0 at FF, a timer session of the routed netlist gave at least 22.9 ps of hold into the first flop of each chain with ``scan_in`` changing at the mean clock arrival, so the chip must not change ``scan_in`` earlier than that. ``scan_out`` can be sampled at the next shift edge with more than 5 ns to spare. ``scan_en`` must be held at 0 in functional operation, where the functional models treat it as a constant.

Views
-----

The views are written by ``make handoff`` into ``build/handoff`` from the final routed database of the block, with the PDK and the block's constraints as the only other inputs. ``make handoff-checks`` then checks them against the database, the pin plan of the floorplan and the block's own timer. Every check runs, and the target fails if any of them finds a miss or cannot read its input.

================================================  ====================================================
file                                              content
================================================  ====================================================
``tdc.gds``                                       the routed block with the layouts of the cells
                                                  merged, the SRAM macros as empty cells
``tdc.lef``                                       abstract of the block: outline, signal pins,
                                                  supply pins on M9 and obstructions
``tdc_SS.lib``, ``tdc_TT.lib``, ``tdc_FF.lib``    timing model at each corner, functional mode
``tdc_shift_SS.lib`` and the same for TT and FF   timing model at each corner, shift mode
``tdc_SS.spef`` and the same for TT and FF        parasitics of the routed block at each corner
``tdc.v``                                         routed netlist with the scan chains stitched,
                                                  without tap, fill and decap cells
``sdc/``                                          ``tdc_func_SS.sdc`` to ``tdc_shift_FF.sdc``, one
                                                  by mode and corner, with ``tdc_boundary.sdc``
                                                  and ``tdc_exceptions.sdc``, which they source
``tdc_scan.def``, ``tdc_scan_chains.json``        scan chains of the routed block
``rules.tcl``                                     the rule script
``compliance.txt``                                the three rule counts, taken again on the final DEF
================================================  ====================================================

The PDK has no layout for the two SRAM macros, so ``tdc.gds`` holds ``fakeram_256x128`` and ``fakeram7_128x64`` as empty cells under their own names. The chip must place the memory layouts in those cells before its own GDS is checked.

LEF abstract
~~~~~~~~~~~~

The outline is the die, 467.64 x 116.91 um, with the origin at its lower left corner. Every signal pin is one rectangle of 0.024 by 0.192 um, its long side across the die edge, on the layer and at the position that the pin plan of the floorplan gives it, as Pins and edges lists.

The supply pins are the M9 straps, 91 for ``VDD`` and 90 for ``VSS``. Each is 0.8 um wide, spans the height of the core and is centred midway between two reserved M7 tracks, and the straps of one net are 5.12 um apart.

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

A chip timer with propagated clocks reads the arcs as written. On a wrapper of the block at SS, with the derates of the block's constraints, it gave ``sreq_ready`` 560.6 ps after ``core_clk``, against 560.2 ps in the block's own timer. With ideal clocks the timer moves the block's clock edge earlier by the model's insertion instead, by the latest insertion for a clock-to-output delay and by the earliest for a setup check, as if the ideal clock reached the block's registers.

The insertion at the registers, without the input driving cell and without derates, is:

==========  ======  ===========  ===========
clock       corner  earliest ps  latest ps
==========  ======  ===========  ===========
core_clk    SS      193.9        260.3
core_clk    TT      150.3        206.9
core_clk    FF      126.9        178.6
cfg_clk     SS      160.5        179.6
cfg_clk     TT      128.8        144.4
cfg_clk     FF      112.0        126.4
==========  ======  ===========  ===========

In the functional models ``scan_en`` has no arcs, because the functional mode holds it at 0 by case analysis, and ``hwb_addr[2:0]`` have none, because they are tied low. ``core_rst_n`` and ``cfg_rst_n`` have setup arcs to both clocks and no hold arcs. The block bounds these two pins by ``set_max_delay 1120 -ignore_clock_latency`` instead, which the model cannot carry, so the chip must bound its reset paths to the pins on its own side. The shift-mode models are written the same way from the shift constraints, without SPEF. They have arcs on the same ports as the functional models, timed at the 100 MHz clocks, and since shift mode leaves ``scan_en`` free they also have its setup and hold arcs to ``core_clk`` and to ``cfg_clk``. A check compares them with the block's timer at each corner, as for the functional models (Checks below).

No arc at a port passes through an SRAM, so none rests on the typical-only SRAM views. The minimum period of each clock also covers the block's internal paths, among them those through the SRAMs, and is therefore an estimate.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist holds 113,651 instances of 191 masters and links on the LEF views of the cells and the SRAM macros. The GDS places 293,922 cells in ``tdc``, and apart from the 94,846 decap, 78,596 fill and 6,829 tap cells, which the netlist leaves out because they carry no function, they match the netlist master by master. The 1,714,146 via instances of the GDS are not cells and are not counted. Each SPEF holds 116,819 nets, which are exactly the nets of the netlist with a driver and a load. The remaining 113 nets of the netlist have one pin each. The PDK has one set of extraction rules, so the three SPEF files differ only in the rounding of a few hundred values.

Constraints
~~~~~~~~~~~

The block's own constraints set the port budgets against the mean clock arrival at the block's registers through the sign-off tool's SDC helper. The hand-off constraints are written from the block's timer with each budget resolved to the register that the helper picks, as ``-clock CLK -reference_pin [get_pins ...]``, and with ``set_propagated_clock [all_clocks]``. The helper picks a different register at each corner when the corner is timed alone, as sign-off times it, so there is one file by mode and corner. They source only ``tdc_boundary.sdc`` and ``tdc_exceptions.sdc`` in their own folder, which keep every exception with its reason. The block's timer reads the parasitics before the constraints, so it picks its registers from the extracted wires. On the block of release 1.1, timed again that way, its picks for ``cfg_clk`` were sign-off's, and for ``core_clk`` they lay at most 2.5 ps (SS) from sign-off's on sign-off's parasitics, so a port's slack in a chip timer may differ from sign-off's by that much. This was not measured again on 1.2.

Checks
~~~~~~

====================================  ==========================================================  ===============================
check                                 compares                                                    routed block
====================================  ==========================================================  ===============================
``checks/lef_reserved_tracks``        every M7 shape of the abstract, obstruction or pin, with    all 1,827 tracks free, M1 to
                                      the wire of every reserved track (track 0, 4, 8 and so on   M9 closed
                                      from the die's west edge, 0.016 um offset, 0.064 um
                                      pitch), and on every layer from M1 to M9 the area open
                                      outside the pins, the straps and the channels, and every
                                      obstruction on a pin or a reserved wire or nearer to it
                                      than the PDK's rules ask
``checks/abstract_route``             a wrapper that places the block by its abstract and         32 on their tracks, 24 held
                                      routes on all nine layers: 32 nets on reserved tracks,      off, 1,030 pins reached
                                      which must cross on their own tracks alone with no
                                      violation, 24 nets between them, none of which may cross
                                      clean, and a net from every signal pin straight out on its
                                      own layer, which must reach the pin with no violation
``checks/handoff_sdc``                setup and hold slack at 36 ports of every interface, each   414 slacks, 0.000 ps
                                      hand-off SDC read alone with the netlist and SPEF, against
                                      the block's timer with its own constraints
``checks/scan_description``           the scan DEF and the chain file with every chain traced     12 chains, 26,094 flops
                                      through the routed netlist
``checks/lef_abstract``               the outline with the die of the final DEF, each pin with    pass
                                      the netlist's port, the pin plan and its interface's edge,
                                      and the M9 straps with their width, pitch and position
``checks/liberty_arcs``               every arc of every functional model with the block's own    12,276 arcs, largest difference
                                      timer at that corner (final database, that corner's SPEF,   1.02 ps
                                      the same constraints), allowing 2 ps
``checks/liberty_arcs``, shift mode   every arc of every shift-mode model with the block's own    12,300 arcs, largest difference
                                      timer at that corner under the shift constraints, allowing  1.02 ps, ``scan_en`` arcs
                                      2 ps, and the setup and hold arcs of ``scan_en`` to both
                                      clocks, which must be present in both
``checks/handoff_views``              the netlist on the LEF views, a wrapper that places the     pass
                                      block by its abstract and its three models with every
                                      port connected, the GDS's instances by master, and the
                                      nets of every SPEF
``flow/compliance.tcl``               unpadded pin-dense cells, wire in reserved M7 tracks and    0, 0 and 0
                                      clock trunk wire below M6 beyond pin access
====================================  ==========================================================  ===============================

The timer reads input paths with the clock uncertainty taken out and output paths without derates, as the model holds them. It reads the SPEF before the constraints, as the views script does, so that the helper picks its reference registers from the same arrivals. The constraints check reads the same list of the PDK's cell and SRAM views as the writer of the hand-off constraints, so that both time the same libraries. The scan description check reads the DEF and LEF with readers of its own, so that a misreading in the writer of the scan views cannot pass by being repeated in the check.

Each check was seen to fail on a small bad input in the project's tests, the shift-model comparison on a model with a ``scan_en`` arc changed or left out. The reserved-track check also fails on the abstract that the writer gives by default and on the abstract of release 1.0, in which a route on M7 alone let 8 off-track nets cross clean, and the constraints check fails on the constraints of release 1.0, which source the helper. The figures in the last column are those of ``make handoff-checks`` on release 1.2 (``runs/handoff-checks.txt``). The abstract of 1.1 keeps every reserved track free but closes only M7 over the whole block, so it fails the closure on every layer and the wrapper route on all nine layers, and its shift-mode models fail the comparison for want of ``scan_en`` arcs.

Estimates
---------

The SRAM macros have typical-only timing views, which the block's constraints derate by 10% at every corner, and no layout in the PDK. Every figure that rests on them is an estimate: the timing of the paths through the macros (among them each clock's minimum period in the models), power and both drop figures. No arc of the timing models at a port passes through a macro.
