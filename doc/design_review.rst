Design review
=============

The design was reviewed against the requirements before the RTL was written, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second review covered the interface rules for drain, completions, resets and configuration packets. Changes after the first synthesis takes the shared burst limit, which replaced each queue's own burst computation, through the same kind of case. Every finding below has its fix in the Specification or the Interface document.

The last column names the testbench run, model or layout run that covers the finding. Testbench runs are selected with ``+test=NAME``. All twelve runs pass on the full RTL in the sign-off bench check, with ``desc_per_kcycle`` 1000, ``beats_per_kcycle`` 1000, ``sched_latency_max`` 5 and ``cpl_latency_max`` 2. The layout figures are those of the routed 96-queue block, and they rest on the typical-only SRAM views, so they are estimates.

First review
------------

====  ========  ============================================  ============================================  ====================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ====================================
R1    serious   Queues that start at ring index 0 and are     Bank = (index + queue) mod 8, with a 4-to-1   ``workload``, passed
                served round-robin in step read one bank for  lane mux at each bank and the completion      (``desc_per_kcycle`` 1000)
                128 cycles when bank = index[2:0]. Parked     data fanned out from mid-north.
                lanes fill, ``cpl_ready`` stays low and
                about 890 descriptors leave per 1,000.
R2    serious   A lane parks, its slot is consumed through    Parked lanes drain in order ahead of new      pipeline model, passed;
                the bypass, reserved again and refetched.     lanes, a lane for a bank with parked lanes    ``bank_hammer``, passed
                The new lane is written at the first free     parks too, and the bypass takes the newest
                edge and the old lane then drains over it,    match.
                so the new index returns the old descriptor.
R3    serious   Context RAM 1 read at every transmit-done     Threshold, timeout and consumed head are      ``txd_flood`` (threshold 1,
                and written at every writeback needs two      registers. The head written back is the       ``txd_ready`` held high), passed
                accesses a cycle at a threshold of 1, and a   consumed head minus the pending count.
                threshold write without a write mask          Context RAM 1 holds only the writeback
                clobbers the stored head.                     address, written whole by configuration.
R4    serious   Address-aligned beats carry lanes outside     The lane mask from the tag entry's start,     protocol model, passed;
                the read. A read of 0 to 2 returning after a  length and beat count gates write, park and   ``bad_beats``, passed
                read of 3 to 10 writes stale lane 3 over the  count. Extra beats and a misplaced
                later read's descriptor. An extra beat or a   ``cpl_last`` are error beats.
                late ``cpl_last`` does the same.
R5    serious   A status read in flight across a reset of     The responder is cleared by either reset.     ``status_reset`` with responses
                one domain. After a configuration reset the   Every status read gets exactly one response,  leaving across either reset, passed
                old answer is taken for the next read. After  and one lost to a core reset is answered
                a core reset a read already sent to the core  ``ABORTED``. The storage words of both
                is never answered.                            configuration FIFOs are clocked only by
                                                              their own write, so a word that the far side
                                                              still loads is not rewritten while one side
                                                              is in reset.
R6    serious   Synchronous reset behind clock gates. A       Every register clock gate's enable is ORed    four-state reset simulation of the
                queue idle during a core reset keeps its      with its domain's synchronized reset, except  RTL at the minimum reset lengths,
                pointers and tags, and at power-up gated      the gates of the configuration FIFOs'         passed; ``core_reset`` and
                registers stay X, so ``rdreq_valid`` and      storage words, which hold no reset state.     ``status_reset``, passed
                ``hwb_valid`` are X after reset.
R7    serious   A tag is reused while its old read is still   Base, size and enable are written only while  protocol model, passed;
                at the DMA engine after an error or a         disabled and drained. Disable marks the       ``reconfigure``, passed
                reconfiguration, so the old ring's beats      outstanding tags as discarding until their
                land in the new read's slots. A size change   last beat. The DMA engine's read tracking
                while enabled sends a read outside the ring.  shares ``core_rst_n``.
R8    serious   The grant cycle misses at SS. Eligibility,    The one-hot grant selects each queue's        placed and routed timing at SS with
                the 128-way round-robin, a 128-to-1 winner    precomputed next state and is registered.     scan, clock gates, OCV and
                mux and its wire add to about 1,420 ps        The winner is encoded and muxed in the next   uncertainty. The first placement
                against about 854 ps, and the grant into      cycle, and the grant never drives a clock     missed by 120 ps. On the routed
                clock gate enables costs another 70 ps.       gate enable. Eligibility reads registered     block of whole run 6bbd79d a queue's
                                                              non-zero bits, and the burst limit is         fetch pointer has +72.8 ps at SS in
                                                              refreshed by one shared unit (R14).           the router's timer, and sign-off's
                                                                                                            worst setup slack is +61.3 ps at SS,
                                                                                                            +231.6 ps at TT and +321.6 ps at FF,
                                                                                                            closed
R9    serious   Clock insertion from the mid-north pin to     SLVT clock buffers and clock gates, with      the project's clock tree check on
                the far corners, about 330 um with about      skew and insertion held at every corner.      the routed block of whole run
                1,100 clock gates, is about 430 ps at SS                                                    6bbd79d, without OCV derates, worst
                with RVT stages, against 350 ps.                                                            at SS: ``core_clk`` 54.4 ps of skew
                                                                                                            and 283.0 ps of insertion,
                                                                                                            ``cfg_clk`` 8.8 and 189.3 ps. SLVT
                                                                                                            cells are 2.6% of placed cells,
                                                                                                            closed
R10   minor     Requests for a queue beyond ``NUM_QUEUES``    Out-of-range scheduler requests are answered  ``out_of_range``, passed
                and transmit-done counts past the             empty, other out-of-range inputs are dropped
                descriptors handed out index past the tables  and counted, and the consumed head is
                or post a head beyond the tail.               clamped at the read pointer and flagged.
R11   minor     A core reset of three core cycles can be      Each reset's minimum length is given in both  ``reset_min``, passed
                missed by a ``cfg_clk`` edge, which leaves    clocks, at least three ``cfg_clk`` periods
                the two sides of a FIFO out of step and       plus the clearing depth.
                replays stale commands.
R12   minor     ``beats_per_kcycle`` cannot reach 1000 over   It is measured per 1,000 cycles in which a    ``fill``, passed
                a fixed window with the scheduler idle,       beat is offered, during the fill.             (``beats_per_kcycle`` 1000)
                since the caches hold at most 2,048
                descriptors.
R13   minor     The instance estimate left out taps, endcaps  Placed instances are counted as the           first synthesis, placement and
                and trees, so the sizing rule could miss      sign-off's ``placed_cells``, and only         routing counts, run. The routed
                50,000 at any queue count.                    control fields are reset.                     block of whole run 6bbd79d has
                                                                                                            113,641 placed cells and 94,348
                                                                                                            synthesized. The estimate of about
                                                                                                            50,000 is corrected to the built
                                                                                                            block (Specification, Size), closed
====  ========  ============================================  ============================================  ====================================

Second review
-------------

====  ========  ============================================  ============================================  ====================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ====================================
S1    serious   A queue counts as drained once its tags are   Drained also needs the consumed head at the   protocol model, passed;
                free, while transmit-dones or a writeback     read pointer, no pending count and the last   ``reconfigure``, passed
                are still outstanding. They then land on the  writeback taken (Interface, Disable and
                reconfigured ring.                            drain).
S2    serious   A tag retired on its error beat is reused     A tag retires only on a beat with             protocol model, passed;
                while beats of the failed read are still to   ``cpl_last``, with or without ``cpl_error``   ``bad_beats``, passed
                come, and they land in the new read's slots.  (Interface, Completions).
S3    minor     A configuration reset loses doorbells that    The loss is specified. Software reads the     ``status_reset``, passed
                were accepted and not yet applied, and        queue state back after a configuration reset
                software cannot tell.                         and repeats what it cannot see applied
                                                              (Interface, Resets).
S4    minor     A status read for a queue beyond              Such a read is answered with                  ``out_of_range``, passed
                ``NUM_QUEUES`` is both dropped as out of      ``INVALID_QUEUE`` and is not counted in
                range and owed a response.                    ``OUT_OF_RANGE`` (Interface, Configuration
                                                              packets).
====  ========  ============================================  ============================================  ====================================

Changes after the first synthesis
---------------------------------

====  ========  ============================================  ============================================  ====================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ====================================
R14   serious   The burst limit is a register that one        The limit depends only on the tail, the       ``workload``, ``wrap``, ``fill``
                shared unit recomputes. A queue granted and   fetch pointer and the ring size. It is        with the round-robin's fairness at
                then granted again before its limit is        recomputed at every grant from the winner's   the slot, ``bank_hammer`` and
                refreshed fetches past its posted work or     fields and at every doorbell and enable in    ``random``, passed; burst limit
                across the wrap. A doorbell or a consume in   the access slot, and no grant is taken in     model, passed
                the cycles after a grant meets the refresh    that slot, the cycle before it or the cycle
                and is lost or counted twice, and one queue   after it, in which the slot's queue sits
                fetching alone is held back by its own        out. A consume changes only the free slots,
                refresh. A queue that sits out while others   which each queue keeps in its own register.
                are granted loses its turn in the round-      A granted queue sits out the two cycles
                robin.                                        until its new limit is written, and with at
                                                              most two reads outstanding a queue loses no
                                                              throughput to it.
====  ========  ============================================  ============================================  ====================================

SRAM clock gates and shift-mode timing
--------------------------------------

The changes of release 1.2 gate each SRAM clock with its access, time ``scan_en`` in mode ``shift`` and change the layout's timing, scan order and clock-gate placement. A review worked these cases through the RTL and the routed block and found no fault: a bank or context read followed by idle cycles (the read data is sampled at the next edge only, and now holds instead of going unknown), a write and a read in adjacent cycles in both orders, a read and a write colliding on one bank, the gate's enable against the gate's earlier clock, reset and power-up, ``scan_en`` toggling in shift and capture, the reset crossing in both modes, every synchronizer first stage followed by its own second stage with no chain ending on one, the two lockup latches, and the move of each gate to its loads (no gate drives another, and each macro gate lands beside its macro's clock pin). One hazard for timing scripts was noted: a session that reads parasitics before it defines the ``shift`` scenes times those scenes without wires, which showed false hold misses at the macro pins. The flow estimates or reads parasitics after both modes are defined.

====  ========  ============================================  ============================================  ====================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ====================================
R15   minor     A timing session reads the SPEF before        Both modes and their scenes are defined       the layout stages and the sign-off
                ``read_modes`` defines the ``shift`` scenes,  before any parasitics are read or             run of release 1.2, both modes at
                so those scenes carry no parasitics and       estimated.                                    SS and FF, passed
                show false hold misses at the macro pins
                (down to -30.5 ps where the wired path has
                +126.8 ps).
====  ========  ============================================  ============================================  ====================================

Derivative at 128 queues
------------------------

The derivative ``tdc_q128`` was reviewed against the requirements and the design as built, in one pass over operation, limits and mode changes, and budgets. At 128 queues the tags, bank words, context rows, parameters register, both round-robins and the range checks were traced and found consistent. The findings concern building, testing and budgets. The runs named below are on commit e3e1c63 for the testbench, unless a row names another commit, and on the first full pass of ``tdc_q128`` (runs record "The 128-queue derivative, first full pass").

====  ========  ============================================  ============================================  ====================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ====================================
D1    serious   The queue count was a package constant that   Each level's design description sets          every run at both counts, passed;
                the testbench also read, and the testbench    ``TDC_NUM_QUEUES`` and ``TDC_TOP`` for the    ``fill`` hands out all 2,048 slots
                cannot override a parameter. A wrapper that   RTL and the testbench alike, and the          at 128; ``tdc``'s synthesized
                overrides ``NUM_QUEUES`` leaves the           package has no default. The per-queue         netlist byte for byte that of
                testbench at 96: the out-of-range run reads   phases reach the last queue (Specification,   release 1.2, and its routed DEF
                queue 96 expecting an invalid-queue status,   Testbench).                                   rebuilt byte for byte
                the parameters register reads 128, and
                queue 127, context row 127 and bank words
                192 to 255 are never exercised.
D2    moderate  The sign-off read ``cells`` as the planned    Both limits files set the allowance over      the size check of each level's
                size and allowed 1.5 times it, so the         ``cells`` to 1.0, so ``cells`` is the         whole run, passed (118,032 of
                locked 236,000 admitted 354,000 synthesized   ceiling of twice the level's estimate.        236,000 and 96,549 of 100,000)
                cells.
D3    moderate  The twelve runs must stay under 40 s          The runs were timed at 128 first. Inputs      bench times of both levels
                together. At 96 queues they took 32.5 to      change at the falling edge, and the phases    (Specification, Testbench) on the
                34.0 s, and the per-queue logic and phases    other than ``workload`` and ``fill`` stride   testbench of a86a7d6: 34.3 s at 96,
                grow by a third at 128.                       over the queues up to the last. At 128 the    26.4 s at 128 (46.6 s with the ring);
                                                              ring of 65536 runs on its own in ``make       ``make check-ring`` passes at both
                                                              check-ring`` instead of in ``wrap``.          levels
D4    moderate  The writeback bound after a timeout of T      The bound includes the round-robin's service  ``fill`` with every queue timing out
                ticks, (T + 1) x 64 cycles, left out the      time (Interface, Transmit-done and head       at one tick, ``hwb_ready`` high, at
                round-robin that serves one queue a cycle.    writeback). ``tdc`` meets the new bound, so   both counts, passed: 231 of 231
                With every queue timing out at one tick, the  release 1.2 has no miss under it.             cycles at 96 and 263 of 263 at 128
                last writeback of the burst came 39 cycles
                after the old bound at 96 queues and 71 at
                128.
D5    minor     The plan said both round-robins grow a        Plan corrected. The fetch loop was read       placed timing of ``tdc_q128`` at SS
                level at 128. They do not, but the centre     again at placement with these paths named.    with scan, clock gates, OCV and
                grows from about 230 to 262 um, and the                                                     uncertainty: every path met after
                shared refresh and slot-room registers fan                                                  the clock tree (worst +32.5 ps), the
                out to 128 queues.                                                                          refresh and slot room +110.4 and
                                                                                                            +111.4 ps
====  ========  ============================================  ============================================  ====================================
