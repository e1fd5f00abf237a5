Specification
=============

BASANITE-TDC is the transmit descriptor cache engine of one port of a dual-port 400GbE server controller. Software posts ring tails by doorbell. The engine fetches descriptors from the host rings through the DMA engine in burst reads, keeps up to 16 descriptors per queue in eight SRAM banks and hands them to the transmit scheduler, one per cycle. It posts the consumed head back to the host after a threshold count or a timeout. The block is one flat level on the ASAP7 PDK at 893 MHz (1.120 ns), built as ``tdc`` at 96 queues and as the derivative ``tdc_q128`` at 128 queues (Derivative at 128 queues). It is a 4:1 strip, with the DMA engine on its north long edge and the transmit scheduler on its south long edge.

The core clock is 1.5 times the minimum-size frame rate of a 400GbE port (595.2 Mpps), which leaves room for packets that take more than one descriptor. What is seen at the ports and registers is specified in the Interface document. This document describes how the block is built.

Parameters
----------

=============================  ============================  ===============================================
name                           value                         note
=============================  ============================  ===============================================
``NUM_QUEUES``                 96 (``tdc``), 128             ``TDC_NUM_QUEUES`` of the level's design
                               (``tdc_q128``)                description (Derivative at 128 queues)
cache slots per queue          16                            slot = ring index [3:0]
banks                          8                             bank = (index + queue) mod 8
bank word                      {queue, index[3]}             256 words per bank
burst                          1 to 8 descriptors            min(free slots, burst limit)
burst limit                    4 bits per queue, registered  min(posted work, 8, to the wrap)
outstanding reads per queue    2                             tag = {queue[6:0], entry}
descriptor                     128 bits
ring size                      2^k, k = 4 to 16              16-bit ring index
ring base                      64-byte aligned               descriptor i sits in completion lane i[1:0]
head writeback address         8-byte aligned
holding buffer                 3 lanes per bank              derived under Completion path
descriptor output buffer       6 entries                     derived under Scheduler read path
coalescing tick                64 core cycles
=============================  ============================  ===============================================

Units
-----

=================================  ===========================================  ============  =====================================================
unit                               module                                       clock         function
=================================  ===========================================  ============  =====================================================
configuration ingress              ``tdc_cfg_ingress``                          ``cfg_clk``   parses packets, crosses commands and responses through
                                                                                              two ``tdc_async_fifo``, answers lost reads
configuration target               ``tdc_cfg_target``                           ``core_clk``  applies doorbells and writes, returns reads in order,
                                                                                              keeps the block counters
queue state and fetch arbiter      ``tdc_queue_state``, ``tdc_fetch_arbiter``   ``core_clk``  per-queue registers, eligibility, round-robin grant
                                                                                              with slot reservation, shared burst limit refresh,
                                                                                              tag table, valid counts
read request generator             ``tdc_read_request``                         ``core_clk``  reads the ring base from ``u_ctx0``, adds it to the
                                                                                              start index, drives ``rdreq_*``
completion steering                ``tdc_completion``                           ``core_clk``  tag lookup, lane masks, bank writes, holding buffers
scheduler read port                ``tdc_sched_port``                           ``core_clk``  lookup, bank read and bypass, final mux, output buffer
head writeback coalescer           ``tdc_head_writeback``                       ``core_clk``  transmit-done, threshold and timeout, reads ``u_ctx1``,
                                                                                              drives ``hwb_*``
=================================  ===========================================  ============  =====================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper: ``tdc_desc_ram``, ``tdc_ctx_ram``, ``tdc_clock_gate``, ``tdc_sync`` and ``tdc_reset_sync``. Every input port goes straight into a register and every output port is driven from one.

Memories
--------

===========================  ===================  ==========  =====================================  ======================================
instances                    macro                words x     content                                users
                                                  bits
===========================  ===================  ==========  =====================================  ======================================
``u_bank0`` to ``u_bank7``   ``fakeram_256x128``  256 x 128   one descriptor per word                completion writes, scheduler reads
                                                                                                     (priority)
``u_ctx0``                   ``fakeram7_128x64``  128 x 64    ring base [63:6]                       read request generator, configuration
``u_ctx1``                   ``fakeram7_128x64``  128 x 64    head writeback address [63:3]          coalescer, configuration
===========================  ===================  ==========  =====================================  ======================================

The macros are single-port and have no write mask, so a context word is written whole and only by configuration. Everything that the fetch loop compares in each cycle is a register: tail, fetch pointer, read pointer, ring size, burst limit, slot and valid counts. The consumed head, the pending writeback count, the threshold and the timeout are registers too, because a transmit-done can arrive in every cycle. The context RAMs hold what is read once per event, the ring base at each grant and the writeback address at each writeback. The head written back is not stored, since it equals the consumed head minus the pending count. A configuration access to a context RAM takes one cycle from the unit that owns the RAM, which stalls for that cycle.

The clock pin of each macro is driven through a clock gate of its own in the wrapper (``u_ram_gate``). Its enable is the macro's ``ce_in``, high in a cycle with a read or a write, and its test enable is ``scan_en``. The gates are there for power. The fakeram views charge 1.345 pJ at every rising and every falling clock edge whatever ``ce_in`` holds, so an ungated macro draws 2.40 mW at 893 MHz, and the ten draw 24.0 mW. Gated, a clock pin takes 2.40 mW times its access duty. In the workload run of release 1.1 a bank was accessed in about 4% of the cycles, ``u_ctx0`` in 12.5% and ``u_ctx1`` in 5.4% (runs record "Power and area of release 1.1 by cause"). At those duties a gated clock pin takes about 0.10 mW per bank, 0.30 mW for ``u_ctx0`` and 0.13 mW for ``u_ctx1``, or about 1.2 mW for the ten macros, to which the ten gates add their own clock power. Like every figure that rests on the typical-only SRAM views, this is an estimate.

A macro clocked with ``ce_in`` low leaves its read data unknown after the edge, so the design never uses read data from a cycle without an access. Clocking an idle macro therefore changes nothing at the ports, and the gates leave the behaviour of the block as it was. In shift mode ``scan_en`` opens the ten gates with all the others.

Clocks and resets
-----------------

===============  ============================  ===================  ========================  ==============
port             functional                    shift                source                    pin
===============  ============================  ===================  ========================  ==============
``core_clk``     1.120 ns (893 MHz)            10 ns                chip clock                mid-north
``cfg_clk``      2.000 ns (500 MHz),           10 ns, in phase      PCIe controller           mid-north
                 asynchronous to ``core_clk``  with ``core_clk``
===============  ============================  ===================  ========================  ==============

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low at the pins. Each is synchronized into both domains by ``tdc_reset_sync`` (``first_q``, ``second_q`` and an output register), so a reset is asserted and released in a domain three edges of that domain's clock after the pin. Flops use synchronous reset, since the ASAP7 scan flops have none. Only control fields are reset: valid, reserved and outstanding counts, enables, error flags and the pointer state of FIFOs and pipelines. The enable of every clock gate in front of registers is ORed with its domain's synchronized reset, so a gated register still sees the reset edges and leaves X at power-up. Two kinds of gate follow their access alone, because what they clock holds no reset state: those in front of the SRAM macros and those in front of the storage words of the two configuration FIFOs. A FIFO word clocked in reset would be rewritten while the far side, which sees the reset a few of its own cycles later, still loads it.

A core reset clears every queue, both configuration FIFOs and the core's status responder. The ingress answers every status read that it has sent to the core and not had answered with ``ABORTED``. The DMA engine's read tracking shares ``core_rst_n``, so no completion from before the reset arrives after it. A configuration reset clears the packet parser, both FIFOs and the responder, and keeps queue state and the block counters. While either side of a FIFO is in reset, the port in front of it holds ready low.

The minimum length of either reset is set by the longest chain that it must clear, which runs through the slower clock:

=============================================================  ==============
step                                                           ``cfg_clk``
                                                               periods
=============================================================  ==============
pin to synchronized reset in the configuration domain          3
first edge with reset asserted clears the control registers    1
cleared Gray pointers through the far side's two-stage         3
synchronizer, with one period for phase
total                                                          7
=============================================================  ==============

Seven ``cfg_clk`` periods are 14 ns, or 12.5 ``core_clk`` periods. The Interface document rounds this up to at least 8 ``cfg_clk`` periods and at least 16 ``core_clk`` periods, with both clocks running, and both counts must hold. The same counts hold in shift mode, where both clocks are 10 ns.

Interfaces
----------

The ports, links, registers, packets and the outcome where requests meet are specified in the Interface document. Every link is valid/ready. Completions return in address-aligned mode: lane j of a beat carries the descriptor whose ring index is 4m + j, the beats of one read arrive in order and reads of different tags in any order. Input drivers are ``BUFx4_ASAP7_75t_R`` and output loads are 4 fF.

Budgets are the external delays against the mean clock arrival at the port registers. They apply to every signal of an interface, inputs and outputs alike, and what is left is the internal budget from the pin to the first register or from the last register to the pin:

=========================  =====  ==========  ===========  ==========  ===================
interface                  edge   external    uncertainty  internal    period
=========================  =====  ==========  ===========  ==========  ===================
``cpl_*``                  north  420 ps      34 ps        666 ps      1,120 ps
``rdreq_*``, ``hwb_*``     north  450 ps      34 ps        636 ps      1,120 ps
``sreq_*``, ``txd_*``      south  450 ps      34 ps        636 ps      1,120 ps
``desc_*``                 south  500 ps      34 ps        586 ps      1,120 ps
``cfg_in_*``               west   1,100 ps    60 ps        840 ps      2,000 ps
``cfg_out_*``              west   1,000 ps    60 ps        940 ps      2,000 ps
``scan_*``                 east   40%         34 ps        60%         period of the mode
=========================  =====  ==========  ===========  ==========  ===================

The scan ports keep 60% of the period of the mode, less the uncertainty. The internal budget holds the flop's clock-to-output or setup time (about 80 ps at SS), one buffer and the wire to the register, so every port register is placed within about 60 um of its pins. The tightest one is ``desc_*``, whose output buffer is therefore placed at mid-south against the pins. ``cfg_rst_n`` is bounded by the specification's maximum delay of 1.12 ns.

Fetch loop
----------

Each queue keeps a registered 4-bit burst limit, the number of descriptors that its next read may fetch: the smallest of its posted work ((tail - fetch) mod size), the distance to the wrap and 8. One shared unit in the queue state computes the limit. After a grant it works from the winner's fields, which are muxed in the cycle after the grant, and in the access slot of a doorbell or an enable it works from that queue's fields. The new limit, its non-zero bit and the tail are registered and written into the queue one cycle later. An enable clears the tail and the limit. No grant is taken in an access slot or in the cycle before it, so the access mux is free for the slot. The slot's queue sits out the cycle after the slot, while a refresh from the slot is written back, and no other queue is granted in that cycle either, because a grant then would move the round-robin past the waiting queue.

Each queue then computes only its burst length, min(free slots, limit), and its eligibility, both from its own registers. It is eligible when it is enabled and not stopped, the registered non-zero bits of its limit and of its free slots are set, it has fewer than two reads outstanding, there is room in the request buffer, it was not granted in either of the two cycles before and it was not the access slot's queue in the cycle before. Its next state for both outcomes, granted or not, is formed from registers alone. The arbiter grants one eligible queue per cycle, round-robin from the last winner, through one parallel prefix over the queues. The one-hot grant selects each queue's next state at its flop inputs through an and-or, so the grant and the reservation of its slots close in one cycle. The grant never drives a clock gate enable, whose setup is earlier.

A granted queue sits out the next two cycles, because its limit is stale until the refresh has written it back. This costs no throughput. A queue has at most two reads outstanding, and one grant in three cycles of up to 8 descriptors is well above the one descriptor per cycle that the scheduler takes. Other queues can be granted in the cycles between, since the granted queue has had its turn. A queue therefore sits out only after its own grant or in a cycle with no grant, so an eligible queue waits for at most ``NUM_QUEUES`` - 1 grants to other queues.

The grant is registered, and the winner's fields are encoded and muxed in the next cycle, so no 96-to-1 mux lies on the loop. The read request generator then reads the ring base from ``u_ctx0`` and adds it in two steps. The low bits of the base are added to the start index as they leave the RAM, and the carry into the upper bits is resolved after that register. This puts ``rdreq_*`` one cycle later than a single add would, a latency that the Interface document does not fix. The request buffer holds 5 entries.

The loop (registers, eligibility, arbitration and next-state select) is the longest control path. Its worst endpoint at SS in sign-off's timing is a queue's fetch pointer, with 48.4 ps of slack at ``tdc``, the worst setup slack of the block (whole run on commit e81ec58), and 51.5 ps at ``tdc_q128``, whose worst setup slack of 32.9 ps is on the path from ``desc_ready`` (whole run on commit 2e6b679).

A queue's base, size and enable are written only while it is disabled and drained. Disabling marks its outstanding tags as discarding. Their beats are dropped and the tags retire on their last beat. Enabling sets the tail, fetch, read and consumed head pointers and the pending writeback count to zero.

Completion path
---------------

====  ==========================================================================================================
edge  step
====  ==========================================================================================================
0     beat taken at the mid-north pins into the input register
1     tag lookup gives queue, entry, 64-byte group and the lane mask from the entry's start, length and beat count
2     each bank's 4-to-1 lane mux, steered by (index + queue) mod 8, writes the masked lane at word
      {queue, index[3]} or parks it in the bank's holding buffer, and the queue state counts the landed
      descriptors as valid if every earlier read of the queue has returned
====  ==========================================================================================================

A beat is counted two edges after it is taken, within the limit of four. Because the bank is skewed by queue, queues that run in step read eight different banks. A lane parks only when the scheduler reads its bank at that edge or the bank already holds parked lanes. Parked lanes drain in order, ahead of new lanes, whenever their bank is free. The scheduler bypass takes the newest match, so an old lane never lands over a newer descriptor. A descriptor counts as valid whether it is in the bank or parked.

Descriptors that land while an earlier read of the queue is still outstanding are held in one count per queue, not per tag. When the oldest read retires, that whole count is added to the valid count, including lanes of a later read that has already retired and whose tag entry may already be reused.

The holding buffer depth follows from the pipeline depth. ``cpl_ready`` is a register. It is low while any bank holds a parked lane and high again once every parked lane has landed, as the Interface document states in Links. With the scheduler idle no lane parks, so it stays high. When it falls, three beats can still reach the banks: the one in the input register, the one in the tag-lookup register and the one taken at the edge at which ``cpl_ready`` was last high. Each beat puts at most one lane into a given bank, so three entries per bank are enough and a taken beat never stalls.

A beat for a tag with no outstanding read, a beat past the read's count, a ``cpl_last`` on the wrong beat or a beat with ``cpl_error`` is dropped and recorded, as the Interface document states in Completions. A tag retires only on a beat with ``cpl_last``. An errored read stops the queue until it is reconfigured.

Scheduler read path
-------------------

====  ===========================================================================================
edge  step
====  ===========================================================================================
0     request taken at the mid-south pins
1     lookup of the queue's read pointer and valid count, consume, bank and word registered
2     the bank captures its address and the parked lanes are compared for bypass
3     bank output and bypass muxed in the pair and registered
4     four pairs muxed at mid-south into the output buffer, which drives ``desc_*``
====  ===========================================================================================

The response is offered four edges after the request and, with ``desc_ready`` high, taken at the fifth, within the limit of six. A slot freed at edge 1 can be reserved at the next grant, and its next completion lane is ordered behind any parked lane for the same word.

``sreq_ready`` is a registered credit count of the output buffer. With ``desc_ready`` high, a response holds a credit from the edge after its request is taken until its transfer, which is four edges. ``sreq_ready`` is computed from a count that lags the request register by one edge, so when it is set two requests are not yet counted. To take one request per cycle without ``sreq_ready`` falling, the buffer must hold 4 + 2 = 6 entries. A full buffer under ``desc_ready`` low then never drops a response.

Head writeback
--------------

A transmit-done adds ``txd_count`` to the queue's consumed head and pending count, both registers, and compares the pending count with the queue's threshold. A consumed head that would pass the read pointer is clamped there and flagged. A queue raises a writeback request when its pending count reaches its threshold, when it stays above zero for its timeout (a block-wide tick every 64 cycles and a small age counter per queue), or when it is disabled with a pending count above zero. A round-robin serves one request per cycle, reads the writeback address from ``u_ctx1`` and presents ``hwb_*``. A queue has at most one writeback in flight.

Scan and clock gating
---------------------

Full scan runs in 12 chains whose lengths are within 10% of each other, stitched by location after the first global placement. The chains hold 2,174 or 2,175 flops each at 96 queues and 2,633 or 2,634 at 128 (own checks on the layouts of commit e81ec58). Shift runs at 100 MHz on both clocks, in phase, so a chain may change domain through a lockup latch (``DLLx1``). No chain ends on the first stage of a synchronizer. Clock gating uses ``ICGx*`` cells behind ``tdc_clock_gate``, with the test enable tied to ``scan_en``, on every register group that has an enable (per-queue fields, holding buffers and pipeline stages) and on the clock pin of every SRAM macro (Memories).

A chain walks the block in columns 10 um wide, up one column and down the next. Within a column, the flops behind one clock gate follow each other, and these groups are ordered by their mean height. A shift from one gated branch to another crosses the skew of the tree and can need hold buffers on the scan link, while a shift within one branch needs none. In chains ordered by height alone nearly every scan link with a hold buffer crosses between branches (runs record "Power and area of release 1.1 by cause").

The modes are ``func`` and ``shift``. Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` runs both clocks at 100 MHz and leaves ``scan_en`` free, so its tree from the pin to the SE pin of every scan flop and clock gate is timed against both clocks with the budget of the scan ports, an input delay of 40% of the period (4 ns). Since ``scan_en`` may be 0 or 1 there, mode ``shift`` also times the functional paths at 100 MHz.

The clock tree is built of SLVT buffers and clock gates. Its budget is 350 ps of insertion delay and 80 ps of skew per clock at every corner, SS being the worst. The skew of 80 ps is 7% of the core period. From the mid-north pin the far corners are about 330 um away in the first estimate. The trunk is on M6 and M7, and below it the distribution levels, the clock gate and the leaf driver follow. About nine SLVT stages of 30 to 40 ps at SS give roughly 300 ps, and RVT stages about 430 ps.

The tree is built without non-default rules, because with doubled spacing a trunk finds no free M7 track beside the reserved ones to change tracks and jogs down to M5. Before the tree is built, each clock gate is moved to the middle of the clock pins that it drives. Left where the placer puts them, gates that share an enable source sit in a cluster far from their registers, and their long trunks crowd M6 and M7 there, and the enables have slack to spare for the longer wire. A level may name groups of gates that are instead laid out on a grid over the median box of their registers, in the order of their middles, and held in place while the tree is built, because the tree builder moves a gate toward its branches. ``tdc_q128`` names the 128 state gates of the head writeback, each of which clocks 32 registers spread over the whole unit, so that their middles fall within 7 x 25 um, where their trunks keep wire below M6 (runs record "State gates at 128 queues and the whole runs of the mended RTL"). They are spread over 39 x 49 um on 13 rows. ``tdc`` names none. The trunk nets are routed first and give way last, and a trunk that is still left below M6 has its wires taken out and is routed again, for up to eight rounds. The trunks stage then routes a trunk that the route left below M6 again, up to twelve times, and the ECO stage holds the shapes of a trunk that still keeps some below M6 as obstructions while it is routed again, until it finds a way on M6 and M7. The obstructions are removed once it has one. The routed tree has 1,785 clock buffers and 1,046 clock gates at ``tdc`` and 2,516 and 1,366 at ``tdc_q128``, ten of the gates in front of the SRAM macros (``flow/cell_breakdown.py`` on the routed netlists of commit e81ec58). The project's clock tree check reads the clock arrival at every register clock pin on the extracted wires, without the OCV derates (own checks on the same layouts):

===============  ===========  ===============  ===========  ===============
level            ``tdc``                       ``tdc_q128``
---------------  ----------------------------  ----------------------------
clock (SS)       skew         insertion delay  skew         insertion delay
===============  ===========  ===============  ===========  ===============
``core_clk``     49.2 ps      293.7 ps         44.8 ps      289.6 ps
``cfg_clk``      15.7 ps      198.1 ps         12.7 ps      202.5 ps
===============  ===========  ===============  ===========  ===============

Floorplan
---------

The core is sized from synthesis so that cells and macros fill 50% of it, at a 4:1 aspect ratio, and the outline is frozen. The synthesized netlist of ``tdc`` has 26,925 um2 of cells and macros (14,967 um2 of cells and 11,958 um2 of macros) and fills 50.4% of the core at the floorplan. The layout of commit e81ec58 has these figures (its floorplan plan and the own checks):

=====================================  ======================
figure                                 96 queues, routed
=====================================  ======================
die                                    467.64 x 116.91 um
core                                   465.48 x 114.75 um
centre between the bank groups         229.5 um wide
north pin band                         181.2 to 318.6 um
context macros (x from the west edge)  159.1 um and 321.8 um
placed utilization                     55.6% with taps and macros
=====================================  ======================

A bank is 16.72 x 84.0 um and a context RAM 16.72 x 21.6 um. The banks are strung along the long axis in four pairs. Each pair puts bank j mirrored (``MY``, pins east) and bank j+4 unmirrored (``R0``, pins west) around a channel of 18 um, wide enough for tapped rows, so a pair is 51.4 um wide. The two pairs on each side stand back to back, 0.074 um apart (banks 4 and 1, banks 6 and 3). The banks' views obstruct M1 to M4 up to their edges, and wide M4 metal needs 0.072 um, so abutting banks would break the M4 spacing, and the macro spacing check holds every two neighbouring macros to the widest spacing of each layer. Macros stand upright, since their M4 pins lose access when turned. A bank's write data pins lie in its upper half and its read data pins in its lower half. Completion data fan out from the registers at mid-north along the long axis over the macros on M6 and come down each channel into the write pins. Read data leave from the bottom of each channel toward the final mux at mid-south. The 512-bit fan-out and the read buses share M6 with the clock trunks, so the first global route is judged on its M6 usage. In the route stage of the layouts of commit e81ec58 it has no overflow, with M6 at 31.8% and M4 at 35.4% at ``tdc`` and at 34.9% and 39.3% at ``tdc_q128``.

The context macros stand on either side of the band of north pins, 4 um clear of it and 12 um below the north edge, so that the buses from the pins, along the edge and down from the band, run over rows rather than over the macros, where only M5 to M7 are free and the supply stacks stand in columns. Placed under the band or against the north edge, the macros left routing violations over them (runs record "Routing of the 96-queue netlist").

==========================  ===============================================================================
x from the west edge        content
==========================  ===============================================================================
0 to about 30 um            configuration ingress, ``cfg_*`` and ``cfg_rst_n`` pins on the west edge
next two pairs              banks 0 and 4, banks 1 and 5
centre                      completion input registers and tag lookup, queue state and arbiter, read request
                            generator and coalescer toward the north edge, with ``u_ctx0`` west and ``u_ctx1``
                            east of the north pin band, scheduler port and final read mux toward the south
                            edge. ``cpl_*``, ``rdreq_*``, ``hwb_*`` and the clocks at mid-north, ``sreq_*``,
                            ``desc_*`` and ``txd_*`` at mid-south.
last two pairs              banks 2 and 6, banks 3 and 7
east edge                   ``scan_*`` pins
==========================  ===============================================================================

Layers, power and the manufacturability rules
---------------------------------------------

Signals and clocks route on M1 to M7. One M7 track in four (tracks 0, 4, 8 and so on, counted from the die's west edge at the PDK's M7 offset and its pitch of 0.064 um) is reserved for the chip's host-to-port fabric, and no net of the block, supply nets included, has a shape on it.

The power grid is on M8 and M9 only, above the M1 and M2 rails, and the block's supply pins are on M9. Supply shapes on M3 to M7 are only the landing pads of via stacks. The rails run horizontally, and the vertical M9 straps cross them. Each M9 strap is 0.8 um wide and centred on the middle track between two reserved M7 tracks. The straps of one net are 5.12 um apart, which is 20 reserved pitches, so every strap stays on such a track. Every crossing of an M9 strap with a rail or with a macro's M4 supply pin gets one via stack with a single cut per layer, whose M7 pad sits 96 nm from the reserved tracks on both sides. The M8 straps (0.12 um, one pair every eight rows) run midway between two rails and join the M9 straps. An M8 strap over a rail leaves the nearby rails unconnected in the grid builder, so none is placed there. Where a macro's edge cuts a strap, a stack can fall on or beside a reserved track, and every stack within one spacing of a reserved track is left out (358 at ``tdc`` and 330 at ``tdc_q128`` in the floorplan stage of the layouts of commit e81ec58).

Every clock net above the leaf drivers is on M6 or M7, except pin-access stubs (via stacks, and wire within 1 um of the pin that they serve). Every cell with six or more signal pins has one site of padding on each side. The rule script applies these rules by query on the installed PDK. They only tighten it, so its rule decks still hold. The compliance script counts on the routed block the unpadded pin-dense cells, the wire in reserved tracks and the clock trunk wire below M6 beyond pin access, and each count must be zero.

On the routed blocks of both levels all three counts are zero (own checks on the layouts of commit e81ec58).

SLVT cells are at most 25% of instances, and the routed blocks have 2.5% at ``tdc`` and 2.9% at ``tdc_q128`` (same own checks). Static IR drop is at most 2% per rail, with 3 mW per descriptor macro and 1.5 mW per context macro. Sign-off adds these 27.0 mW for the ten macros to the power that it measures in the workload, whatever the macros draw, so the SRAM clock gates (Memories) lower only the measured part. Two estimates of the drop stand for each level, and both feed every M9 strap along its length. The sign-off drop, which the limit applies to, is 0.51% on the worse rail at ``tdc`` and 0.85% at ``tdc_q128``, from the power of the workload run at TT (39.7 and 41.1 mW, whole runs on commits e81ec58 and 2e6b679). The flow's own estimate, made in the finish stage of the layouts of commit e81ec58 with vectorless activity at SS, is 1.06% and 1.28% on the worse rail. The Integration notes give both rails of each (Routing over the block and power).

Layout timing
-------------

The layout steps time both sign-off modes in one session, ``func`` with ``scan_en`` at 0 and ``shift`` with ``scan_en`` free, each at SS and FF. The port buffers, the ``scan_en`` tree and its slew repair are built in mode ``shift``, where ``scan_en`` is not a constant. The functional constraints with ``scan_en`` free would put ``scan_en``, with its input delay against ``core_clk``, in front of the SE pins of the ``cfg_clk`` flops and clock gates at the 80 ps between a ``core_clk`` edge and the next ``cfg_clk`` edge, a relation that neither sign-off mode times and that no buffering can meet (runs record "Power and area of release 1.1 by cause").

Global placement weights the nets by timing but keeps none of the buffers that its own repair puts in, because that repair sizes them from the wires of a half-spread placement. The repair after placement adds what the placed wires need. Kept, the buffers of global placement made up most of the repair buffers of a routed block (same record).

The repairs before routing estimate the wires, and a long net can miss its slew limit once the routed block is extracted. An ECO stage on the routed block extracts it, reads the slew and capacitance limits in both modes and puts a ``BUFx12f`` halfway between the driver and the loads of each net that misses one. The cells already placed stay where they are, so only the new buffers are legalized, and only the nets on either side of them are routed again. On ``tdc`` the stage finds no miss and leaves the block as it is. On ``tdc_q128`` it buffers 17 nets, after which one pin reads 323.4 ps of slew against the limit of 320 ps in the flow's timer and passes sign-off's electrical check, and the flow's worst setup slack is +25.8 ps (layout of commit e81ec58, runs record "State gates at 128 queues and the whole runs of the mended RTL").

Sign-off set-up
---------------

Each level is one flat block. ``signoff/tdc.toml`` includes the specification's ``signoff/tdc.limits.toml``, and ``signoff/tdc_q128.toml`` its ``signoff/tdc_q128.limits.toml``; both include ``signoff/common.toml`` for the macros, modes, crossings and allowances that they share. The rest of this section holds for both. The modes are ``func`` and ``shift`` (Scan and clock gating), and the corners are the PDK's SS (0.63 V, 100 C), TT and FF with 5% OCV. Both resets reach only two-flop synchronizers, and sign-off accepts the reset crossings on that ground in both modes, because with ``scan_en`` free the reset pins reach the synchronizers in mode ``shift`` as well. Setup uncertainty is 34 ps on ``core_clk`` and 60 ps on ``cfg_clk``, and hold uncertainty 8 ps on both. The macros have typical-only views, so every figure that rests on them is an estimate and carries the 10% derate.

The project's own scripts cover what the sign-off command does not measure: skew and insertion delay per clock, utilization, scan chain count and balance with a shift simulation through every chain, the four-state reset simulation, the Vt mix and the three rule counts. The testbench prints four figures, which the locked limits hold as goals:

=======================  ==================================================================  ============
figure                   meaning                                                             bound
=======================  ==================================================================  ============
``desc_per_kcycle``      descriptors returned per 1,000 cycles in the sustained workload,    at least 1000
                         after warm-up, every queue posted, the scheduler serving the
                         queues round-robin in step
``beats_per_kcycle``     beats taken per 1,000 cycles in which a beat is offered, while the  at least 1000
                         caches fill with the scheduler idle
``sched_latency_max``    largest number of edges from a scheduler request taken to its       at most 6
                         response, with ``desc_ready`` high
``cpl_latency_max``      largest number of edges from a beat taken, once its queue's         at most 4
                         earlier reads are back, to the first scheduler request that
                         receives its descriptor
=======================  ==================================================================  ============

With ``desc_ready`` high a response is offered four edges after its request and taken at the fifth, so the design gives 5 for ``sched_latency_max``. It counts a beat two edges after it is taken, so it gives 2 for ``cpl_latency_max``. All twelve testbench runs pass in the sign-off bench check at both levels, with these results (whole runs on commits e81ec58 and 2e6b679):

=======================  ==========  ===========
figure                   bound       measured
=======================  ==========  ===========
``desc_per_kcycle``      1000        1000
``beats_per_kcycle``     1000        1000
``sched_latency_max``    6           5
``cpl_latency_max``      4           2
=======================  ==========  ===========

Testbench
---------

One testbench checks both levels. It takes its queue count from ``tdc_pkg::NUM_QUEUES`` and instantiates the level's top as ``dut``, so it runs unchanged with the defines of either level, and every queue set below follows from the count. The testbench stands in for the DMA engine, the transmit scheduler and software. It keeps a scoreboard of every queue and checks what the Interface document states at the ports: the link rules, each read request, completion, descriptor response, transmit-done and writeback, each status response and its latency, and the registers of the queues once the block is at rest. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that hangs. The inputs change at the falling clock edges, because the simulator evaluates every clock gate at each time step, and a time step of their own would cost about as much as a clock edge.

The twelve runs are selected with ``+test=NAME``. ``workload`` and ``fill`` use every queue. A phase of another run that uses several queues takes them spread over the count up to the last queue, so that at 128 queues it reaches queue 127, its context RAM row and bank words 192 to 255. Queue sets are given as first to last by step:

===================  =====================================================  =====================  =====================
run                  checks                                                 queues at 96           queues at 128
===================  =====================================================  =====================  =====================
``workload``         every queue posted and served round-robin in step      every queue, at rest   every queue, at rest
                     (``desc_per_kcycle``, ``sched_latency_max``), one      23 to 95 by 24         31 to 127 by 32
                     queue disabled and rewritten and every other queue's
                     registers read back, bursts of status reads
``fill``             caches filled with the scheduler idle                  every queue, 1,536     every queue, 2,048
                     (``beats_per_kcycle``), every cache slot handed out    slots, polled 15 to    slots, polled 22 to
                     once while doorbells and access-slot reads meet the    95 by 16               127 by 21
                     arbiter's turn for their queue (at most
                     ``NUM_QUEUES`` read requests of other queues while a
                     queue waits), every queue timing out at one tick, six
                     queues polled to 40 descriptors
                     (``cpl_latency_max``), every queue stopped by a fault
                     of its own, disabled and drained only with its last
                     transmit-done, with sticky flags that differ between
                     neighbours
``bank_hammer``      eight queues on the same banks under round-robin and   39 to 95 by 8, sweep   15 to 127 by 16,
                     random requests, grants against doorbells and status   from 95 down           sweep from 127 down
                     reads (queues 0 and 1), a doorbell against a request
                     -10 to 40 cycles from its word, a descriptor taken
                     from its parked lane at the edge where it is counted,
                     twice in each bank (first, second and last queue)
``txd_flood``        a transmit-done in every cycle with zero counts to     11 to 95 by 12, 93,    15 to 127 by 16, 125,
                     random queues, ``hwb_ready`` at 15%, a lone timeout    94                     126
                     of 3 ticks, a threshold of 0
``bad_beats``        reads returned in reverse order (queue 1), each        11 to 95 by 12         15 to 127 by 16
                     completion fault on a queue of its own (queues 2 to
                     6), unknown tags, random faults with recovery
``status_reset``     a status read crossing a reset of either domain at     1, and 1 to 3 for      1, and 1 to 3 for
                     each delay, two to four reads at consecutive edges     the sweep              the sweep
                     or a read and a doorbell with either reset falling
                     while the responses leave (each read answered once,
                     in order, under its own header)
``core_reset``       a core reset under traffic, the queues in use          5 to 95 by 6, 94,      7 to 127 by 8, 126,
                     cleared and usable again                               every eighth read      every eighth read
                                                                            back                   back
``reconfigure``      disable with reads outstanding, reconfiguration and    5 to 95 by 6           7 to 127 by 8
                     drain (queues 0 to 3), rings of 65536 with every tail
                     bit, a timeout of 2 ticks, disable and drain
``out_of_range``     queue numbers beyond ``NUM_QUEUES``, unknown           packets 96, 157, 218,  packets 128, 189,
                     registers, malformed packets, status reads held        ports 96 to 127        250, ports none
                     back, transmit-dones past the read pointer (queue 3)
``reset_min``        both resets at their minimum length                    1                      1
``wrap``             one post and a post of nine, bursts held to the wrap   95                     127, without the
                     and to the free slots (queues 0, 2 and 3), a ring of                          ring of 65536
                     16 on the last queue, a ring of 65536 past its wrap
                     (queue 0)
``random +seed=1``   twelve queues with random readies, latencies, faults   95 and eleven drawn    127 and eleven drawn
                     and status reads
===================  =====================================================  =====================  =====================

At 128 queues the 7-bit queue fields of the scheduler and DMA ports name a queue for every value. The cases of a queue beyond ``NUM_QUEUES`` at those ports are therefore not run in ``tdc_q128``: the empty response with index 0 on ``sreq_queue``, the transmit-done dropped and counted in ``OUT_OF_RANGE``, the beat counted in ``UNKNOWN_TAG`` for such a queue, and the testbench's check that no read request, descriptor response or writeback names one. ``out_of_range`` prints a line that says so, and every run prints another at its end. ``bad_beats`` sends its unknown tags to queue 127 instead, which has no read outstanding at that point. The queue field of a configuration packet is 8 bits and keeps its cases (128 to 255) at both levels.

The burst in ``fill`` takes the writeback timeout to the bound of the Interface document (Transmit-done and head writeback, Writeback timeout). A first writeback of the last queue shows where the ticks fall. Every queue then receives one transmit-done, one a cycle in queue order with the last two cycles before a tick, and timeouts of 4, 3 and 2 ticks bring them all to their timeout at the same tick. Each writeback is checked against the bound, and the burst must come on consecutive cycles. At both levels the last queue reaches the bound exactly (the run times below):

============  ============  ===============  ==========
level         timeout       largest delay    bound
============  ============  ===============  ==========
``tdc``       2 ticks       231 cycles       231 cycles
``tdc_q128``  2 ticks       263 cycles       263 cycles
============  ============  ===============  ==========

The ring of 65536 is also a test of its own, ``+test=ring_65536``, which runs only that phase. At 128 queues ``wrap`` is given ``+skip_ring_65536`` and leaves the ring out. In the sign-off's Verilator bench the ring takes about 77,800 of the 80,788 cycles of ``wrap`` and nearly half of the twelve runs' time at 96 queues, and a cycle costs about 35% more at 128 queues, since the simulator evaluates the clock gates of every queue at every edge. The ring then runs at each level in ``make check-ring``, which simulates ``ring_65536`` on the RTL in four states in the project's simulator: 77,572 cycles and 65,576 transmit-dones through queue 0, in 2.7 s at 96 queues and 3.1 s at 128 for the whole command on the machine of the run times below. The ring is the only stimulus that reaches bit 15 of the ring mask in the scheduler port, so at 128 queues the sign-off's mutants check cannot catch a mutant there (mutant 0 of the sign-off's draw, bit 15 of the mask merge in ``tdc_queue_state`` inverted). The project's own run covers that bit: its test case shows it failing on an RTL that loses the bit halfway through the merge.

The run times below are the simulator's wall times of each run in ``signoff run signoff/tdc.toml --only bench -v -j 1 --out DIR`` and the same command with ``signoff/tdc_q128.toml``, on the RTL and testbench of commit 5ccdc34. The runs went one at a time on the 15-core machine with no other job running apart from short scripts, at a load average of at most 1.2. The cycle counts do not depend on the load.

==================  ========  ========  ========  ========
run                 ``tdc``             ``tdc_q128``
------------------  ------------------  ------------------
\                   seconds   cycles    seconds   cycles
==================  ========  ========  ========  ========
``workload``        2.56      10,788    3.63      13,229
``fill``            2.18      11,194    4.68      14,378
``bank_hammer``     2.64      12,872    4.17      12,872
``txd_flood``       0.89      4,885     1.26      4,878
``bad_beats``       2.18      10,403    3.36      10,379
``status_reset``    2.86      11,581    3.12      11,581
``core_reset``      1.30      4,719     1.43      4,851
``reconfigure``     2.15      9,722     2.77      9,722
``out_of_range``    0.52      1,879     0.48      1,879
``reset_min``       1.11      3,885     1.05      3,885
``wrap``            17.13     80,788    0.77      2,988
``random +seed=1``  1.96      8,988     4.39      12,286
all twelve          37.5      171,704   31.1      102,928
==================  ========  ========  ========  ========

Sign-off notes a bench of more than 40 s, since its gate-level runs and mutants then take long. On the idle machine the twelve runs stay under that, and beside other jobs they do not: in the whole sign-off runs, beside other runs, they took 47.0 s at ``tdc`` (commit e81ec58) and 40.0 s at ``tdc_q128`` (commit 2e6b679), with the same cycle counts. The earlier measurements of these runs are in the runs record "Testbench and CI run times".

Size
----

The per-queue registers and their update logic dominate, so the instance count scales with ``NUM_QUEUES``. Placed instances are counted as the sign-off's ``placed_cells`` (standard cells after routing, without fill, decap and tap cells), so scan, the clock tree, repair buffers and the reset and ``scan_en`` trees count. The requirements estimate about 50,000 instances, and the first estimate at 128 queues was 55,000 to 65,000 with about 23,000 flops. Every instance count is an estimate. ``tdc`` has 96,630 synthesized cells and 111,403 placed instances at ``NUM_QUEUES`` = 96, the nearest count that the accepted range allows, under the ceiling of 100,000 synthesized cells, and ``tdc_q128`` has 117,549 and 135,893 (whole runs on commits e81ec58 and 2e6b679).

Two causes account for most of the difference from the estimate. Every ASAP7 flop that has a scan twin has only a QN output, and synthesis keeps each register's polarity so that equivalence can be proved register by register, so most flops are followed by an inverter. The per-queue state and its logic also cost far more than the 130 bits and their update logic that the estimate assumed. The ceiling of 100,000 synthesized cells does not hold 128 queues of this logic, which is why ``tdc`` has 96. The first synthesis at 128 queues and the reductions of the per-queue logic that followed it, among them the shared burst limit under Fetch loop, are in the runs record "First synthesis and the queue count".

The tables below come from ``flow/cell_breakdown.py`` (``make cell-breakdown``) on the synthesized netlist and on the netlist of the routed block of each level, on the layouts of commit e81ec58. Cells that the layout adds are told apart by the names that the layout steps give them. Unnamed logic is counted in the module of the nearest named register or macro that it feeds. In the table by unit each SRAM macro and its wrapper count with the unit that uses them.

==================================  ===========  ===========  ===========  ===========
level                               ``tdc``                   ``tdc_q128``
----------------------------------  ------------------------  ------------------------
cells by kind                       synthesized  placed       synthesized  placed
==================================  ===========  ===========  ===========  ===========
synthesized logic                   59,707       59,890       73,675       73,729
flops and latches                   26,094       26,094       31,604       31,604
register polarity inverters         9,783        8,900        10,904       9,967
clock gates                         1,046        1,046        1,366        1,366
timing repair                                    4,682                     6,021
slew and load repair                             4,146                     5,279
hold buffers                                     3,822                     4,377
clock tree                                       1,785                     2,516
port buffers                                     1,025                     1,025
scan lockup latches and buffers                  13                        9
total standard cells                96,630       111,403      117,549      135,893
SRAM macros                         10           10           10           10
==================================  ===========  ===========  ===========  ===========

==================================================  ========  =========  ========  =========
level                                               ``tdc``              ``tdc_q128``
--------------------------------------------------  -------------------  -------------------
placed cells by unit                                cells     per queue  cells     per queue
==================================================  ========  =========  ========  =========
queue state, per queue (``u_queue_state.g_queue``)  41,675    434.1      57,104    446.1
head writeback coalescer, per queue                 9,216     96.0       12,774    99.8
head writeback coalescer, shared, and ``u_ctx1``    12,730               16,053
completion path, bank write ports and the banks     18,977               18,550
configuration target and ingress, resets            8,800                9,661
scheduler port and its output buffer                9,081                8,656
read request generator and ``u_ctx0``               3,645                4,636
fetch arbiter and shared burst-limit unit           2,410                3,394
top-level port logic and unowned buffers            4,879                5,075
total, with the macros                              111,413              135,903
==================================================  ========  =========  ========  =========

The queue state and the coalescer's per-queue part, together about 530 cells a queue at ``tdc`` and 546 at ``tdc_q128``, make up about half the block. Repair, hold, port and clock-tree buffers add about 16% to the synthesized netlist at both levels. The stitch by clock gate under Scan and clock gating and the timing of both modes under Layout timing keep down the hold buffers on scan links and the repair buffers in the ``scan_en`` tree (runs record "Power and area of release 1.1 by cause").

Derivative at 128 queues
------------------------

``tdc_q128`` is the same RTL at ``NUM_QUEUES`` = 128, the count of the product plan, built and signed off as a level of its own beside ``tdc``. Each level's design description (``design.json``, ``designs/tdc_q128.json``) sets ``TDC_NUM_QUEUES`` and ``TDC_TOP`` for the RTL and the testbench alike, so the testbench runs at the level's count and instantiates its top. The top module takes its name from ``TDC_TOP``. The netlist of either level holds only its top and the kit's cells and macros, so both can sit in one chip library. ``make TARGET LEVEL=tdc_q128`` builds the derivative in ``build/tdc_q128/``, and ``levels.mk`` holds what differs between the levels.

==============================  =================================  ==========================================
item                            ``tdc``                            ``tdc_q128``
==============================  =================================  ==========================================
configuration                   ``signoff/tdc.toml``               ``signoff/tdc_q128.toml``
queue numbers in use            0 to 95 of the 7-bit field         0 to 127, every value of the field
bank words in use               0 to 191                           0 to 255
context RAM rows in use         0 to 95                            0 to 127
synthesized cells               96,630 (ceiling 100,000)           117,549 (ceiling 236,000)
registers                       26,094                             31,604
outline                         467.64 x 116.91 um, 54,672 um2     497.88 x 124.47 um, 61,971 um2
utilization at the floorplan    50.4%                              49.9%
centre between bank groups      229.5 um                           259.8 um
scan chains                     12 of 2,174 to 2,175               12 of 2,633 to 2,634
==============================  =================================  ==========================================

Clocks, modes, corners, port prefixes, budgets, the macros and the floorplan's arrangement are the same for both. The cell and register counts in the table come from the whole runs on commits e81ec58 and 2e6b679, and the utilization and the centre from the floorplan plans of the layouts of commit e81ec58. The README's State gives the sign-off figures of both levels.

The 32 more queues cost 20,919 synthesized cells, 654 a queue against about 490 in the first estimate. About 500 of them are the queue state and the coalescer's per-queue part, and the rest is shared logic that grows with the count, such as the coalescer's round-robin, the arbiter's prefix and the slot room of the read request generator.

The outline is derived as for ``tdc``: the smallest die on the row grid at a 4:1 aspect ratio whose core (1.08 um inside the die) holds the synthesized cells and the macros at 50% or less. For the 18,301 um2 of cells of the netlist that it was derived from (commit 8286aae) and 11,958 um2 of macros this is 461 rows and a die of 497.88 x 124.47 um. The outline is frozen, and the synthesized netlist of commit e81ec58, with 18,291 um2 of cells, fills 49.9% of its core. The level's limits hold the die area to a goal of at most 62,000 um2, which the frozen outline of 61,971 um2 meets.

Both round-robins keep their depth at 128 queues. The fetch arbiter's prefix takes eight OR steps over 256 bits as over 192, and the coalescer's group prefix four steps over 16 groups as over 12. What grows is wire and fanout: the centre is 30 um wider, and the shared refresh and the slot-room registers drive 128 queues. Their slack at SS is under Fetch loop.

Protocol models
---------------

The fetch and completion protocol, the two pipelines that read and write its state and the shared burst limit are model-checked with three Murphi models, run by ``make model`` outside CI. Each run takes under five minutes on two threads. ``make model-faults`` turns off, one at a time, each rule that the design depends on and requires the model to fail with the matching message.

The protocol model (``model/protocol.m``) holds one queue with a ring of 8 descriptors, 4 cache slots, two lanes per beat, bursts of 1 to 4 and two tag entries. It carries the engine, the DMA engine, the scheduler, the transmit-done source, the head writeback and software. The DMA engine returns the beats of each read in order and reads in any order, and may once put ``cpl_error`` on a beat, end a read early or withhold ``cpl_last`` for one extra beat. Software posts, disables, waits for drained and reconfigures with a new ring. A beat for a tag with no read outstanding, a transmit-done past the read pointer, and a drained queue whose descriptors the scheduler still holds are errors. The model checks that a slot has one owner, that every descriptor handed out is the ring's at its index and of the current ring, that descriptors leave in index order, that the head written back never moves back or passes the consumed head, and that from every state every queue can come back to rest with its posted work handed out.

The pipeline model (``model/pipeline.m``) steps one edge per rule through the completion and scheduler paths of the tables above, with the tag table, the valid and landed counts, two banks, the holding buffers, ``cpl_ready``, drain and bypass. It holds one queue with 4 slots, two lanes per beat, bursts of 1 to 2 and two tag entries. As in the design, the tag lookup registers whether the read is the oldest, and the lanes of a beat are written or parked and counted at the same edge, two edges after the beat is taken. The other queues appear only as scheduler reads and completion beats that take a bank in any cycle. A grant may come in any cycle and take any burst from one descriptor up to the free slots, which stands for every limit that posted work and the wrap can give. The DMA engine may return a beat in the cycle after the grant, which is earlier than the design allows. The model checks that every descriptor read comes from the bank or the bypass with the current lap's content, that no write lands on a word that still holds a descriptor not yet read, and that a holding buffer never overflows. A second run adds a probe that follows one beat and checks that a request taken two edges or more after it (its earlier reads back) receives the descriptor. A third run loosens ``cpl_ready`` to stay high while each buffer holds at most one lane, with four entries, where the drain order, parking behind parked lanes and the newest bypass are each needed.

The burst limit model (``model/burst_limit.m``) steps one cycle per rule through the fetch loop of one queue with 4 slots, a ring of 8 descriptors, a limit of 0 to 2 and two tag entries. It carries the queue's tail and fetch pointer, its free slots and their non-zero bit, its registered limit and non-zero bit, the registered grant, the shared refresh unit with its select, the configuration slot and the room in the request buffer. The slot runs through hold, select and two wait cycles, and the next access can start three cycles after it ends. The other queues appear only as requests, which are placed ahead of or behind the queue in the round-robin order, and as doorbells that take the slot. In every cycle the scheduler may consume a descriptor, a read may retire, the request buffer may leave no room, and software may ring the queue with up to 7 more descriptors within the ring. The model checks that every read request stays within the queue's tail, the wrap and the free slots, that the free count follows the fetch and read pointers when a grant and a consume fall on the same edge, that a grant's refresh never meets the access slot at the access mux, and that once software stops ringing, every descriptor that it posted is fetched. Each run must also reach four cases: a grant, a consume and a doorbell of the queue at one edge, a doorbell's limit written while the queue consumes (no queue is granted in that cycle), a burst held to the free slots and a burst held to the wrap.

With the design's ``cpl_ready``, which is high only when every holding buffer is empty, a beat taken after a lane parks cannot reach the banks before that lane has drained. The refetch of a slot read through the bypass therefore never meets the old lane, and the hazard of R2 in the Design review cannot arise. The three ordering rules are kept all the same, so that the ready rule can be relaxed for throughput without losing them.

==========================  ==========  ========
run                         states      time
==========================  ==========  ========
protocol                    2,685,440   133 s
pipeline                    719,728     27 s
pipeline, looser ready      2,927,176   140 s
pipeline, latency probe     35,808      1 s
burst limit                 214,848     38 s
==========================  ==========  ========

The figures come from ``make model`` on commit 5ccdc34 (runs record "Protocol model runs"). Every run ended with no error, on two threads. The models found no counterexample against the design.

The models leave out the configuration crossing, resets, out-of-range queue numbers, ring size changes, the coalescing threshold (the timeout is allowed to expire at any time) and the descriptor output buffer. The protocol model keeps one queue, since queues share no state at that level apart from the links. Transmit-done and writeback are modelled as atomic steps, so their same-cycle meeting is not checked there. The protocol and pipeline models grant more often than the design, without the sit-out, so the burst limit is checked in its own model only. That model replaces the completion path by a retire in any cycle after the grant and lets the scheduler take a reserved descriptor before its read has returned, so it checks the free count but not the valid count. It leaves out enable, disable and stop, whose refresh clears the tail and the limit, and the configuration accesses other than doorbells, which take the slot without a refresh. It does not check the round-robin's fairness among many queues. Its liveness check asks that the posted work can still be fetched from every state, not that every schedule fetches it, because that is what a Murphi liveness property states.

Three decisions of this specification rest on the models:

* Lanes that land behind an outstanding earlier read are counted per queue, and the whole count becomes valid when the oldest read retires, even if the later read has already retired. Promoted only while the later read is still outstanding, a landed descriptor can stay invalid for ever.
* A tag retires only on a beat with ``cpl_last``, and drained waits for the consumed head to reach the read pointer and for the last writeback to be taken.
* ``cpl_ready`` is high only when every holding buffer is empty after the edge, and the buffers are three lanes deep. With two entries the model overflows a buffer.

Every rule below was turned off in turn by ``make model-faults``, the three ordering rules under the looser ready rule, and the model gave the counterexample listed (same run record). Each one is a testbench case. The three sit-out and refresh rules guard the same property, so they fail with the same message.

============================================  ====================================================  ==================
rule turned off                               counterexample                                        testbench run
============================================  ====================================================  ==================
tag retires only on ``cpl_last``              a read of 3 fails on its first beat and its second    ``bad_beats``,
                                              beat arrives for a retired tag                        ``reconfigure``
drained waits for the head and writeback      a descriptor handed out, the queue disabled and       ``reconfigure``
                                              reconfigured before its transmit-done
lane mask from start, length and beat count   a read of 1 at index 0 writes lane 1 into a slot      ``bad_beats``
                                              that no read owns
count only after earlier reads return         the later of two reads returns first and its          ``random``
                                              descriptor is counted ahead of a gap
landed count per queue                        the later read retires first and its landed           ``random``
                                              descriptor is never counted
parked lanes drain in order                   old and new lap of one word parked, newest drains     ``bank_hammer``
                                              first and the old lane lands on it
new lanes park behind parked ones             a parked lane is read by bypass, its slot refetched   ``bank_hammer``
                                              at once, the new lane written, the old lane lands on
                                              it
bypass takes the newest match                 both laps parked, the bypass returns the old lane     ``bank_hammer``
holding buffer of 3                           with 2 entries, beats to a bank that the scheduler    ``bank_hammer``
                                              reads in every cycle overflow it
count within 2 edges                          a request taken one edge after the beat finds the     ``fill``
                                              queue empty, a bound of 1 edge fails and 2 holds
sit-out in the cycle after a grant            a doorbell posts 1, the queue is granted a read of 1  ``wrap``
                                              and again in the next cycle with its old limit of 1,
                                              past the tail
sit-out in the second cycle after a grant     the same doorbell, the second grant two cycles after  ``wrap``
                                              the first
limit written two cycles after the grant      the limit written one cycle late, the second grant    ``wrap``
                                              three cycles after the first
no grant in the cycle before the access slot  another queue is granted in the hold cycle of a       ``bank_hammer``
                                              doorbell, and its refresh meets the slot at the
                                              access mux
no grant in the access slot                   the queue is granted up to its old tail in the        ``bank_hammer``
                                              select cycle of its own doorbell, the refresh of
                                              that grant is written after the doorbell's, and the
                                              new descriptors are never fetched
limit held to the wrap                        with the fetch pointer at the last index of the ring  ``wrap``
                                              and 2 posted, a read of 2 crosses the wrap
burst held to the free slots                  with 1 slot free and 2 posted, a read of 2 is         ``wrap``
                                              granted
grant keeps the consume of its edge           a consume at the edge of a grant is lost, and the     ``fill``
                                              free count falls behind the pointers
============================================  ====================================================  ==================

One more rule is checked by the testbench alone: the bypass reads the parked lanes of its own bank. The pipeline model has no switch for it. ``bank_hammer`` takes a descriptor counted at the edge of its request from its parked lane, twice in each bank, so that a scheduler port that read the lanes of the odd neighbour fails.


