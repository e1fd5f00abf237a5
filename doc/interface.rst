Interface
=========

BASANITE-TDC is seen by four neighbours. The DMA engine on the north edge takes read requests, returns completion beats and takes head writebacks. The transmit scheduler on the south edge asks for descriptors and reports transmitted ones. The PCIe controller on the west edge sends configuration packets and doorbells and receives status responses. Scan runs through the east edge.

Everything in this document is observable at the ports. A testbench that follows it, and nothing else, can check the block.

Ports
-----

All ports are synchronous to the clock named in the table, except the resets and the scan ports. The scan ports shift with both clocks at 100 MHz, and the Specification gives their budget under Interfaces. Vectors are little-endian (bit 0 is the least significant).

=================  ====  =====  ============  ==========================================
port               dir   width  clock         meaning
=================  ====  =====  ============  ==========================================
``core_clk``       in    1                    core clock, 893 MHz
``cfg_clk``        in    1                    configuration clock, 500 MHz, asynchronous
``core_rst_n``     in    1      async         core reset, active low
``cfg_rst_n``      in    1      async         configuration reset, active low
``cpl_valid``      in    1      ``core_clk``  completion beat offered
``cpl_ready``      out   1      ``core_clk``  completion beat accepted
``cpl_tag``        in    8      ``core_clk``  read tag, {queue[6:0], entry}
``cpl_data``       in    512    ``core_clk``  four descriptors, lane j in bits [128j+127:128j]
``cpl_last``       in    1      ``core_clk``  last beat of the read
``cpl_error``      in    1      ``core_clk``  the read failed at the host
``rdreq_valid``    out   1      ``core_clk``  read request offered
``rdreq_ready``    in    1      ``core_clk``  read request accepted
``rdreq_addr``     out   64     ``core_clk``  byte address of the first descriptor
``rdreq_len``      out   4      ``core_clk``  number of descriptors, 1 to 8
``rdreq_tag``      out   8      ``core_clk``  read tag, {queue[6:0], entry}
``hwb_valid``      out   1      ``core_clk``  head writeback offered
``hwb_ready``      in    1      ``core_clk``  head writeback accepted
``hwb_addr``       out   64     ``core_clk``  host address of the queue's head word
``hwb_queue``      out   7      ``core_clk``  queue
``hwb_head``       out   16     ``core_clk``  consumed head to post
``sreq_valid``     in    1      ``core_clk``  descriptor request offered
``sreq_ready``     out   1      ``core_clk``  descriptor request accepted
``sreq_queue``     in    7      ``core_clk``  queue
``desc_valid``     out   1      ``core_clk``  descriptor response offered
``desc_ready``     in    1      ``core_clk``  descriptor response accepted
``desc_data``      out   128    ``core_clk``  descriptor, zero when empty
``desc_queue``     out   7      ``core_clk``  queue of the request
``desc_index``     out   16     ``core_clk``  ring index of the descriptor
``desc_empty``     out   1      ``core_clk``  no descriptor was available
``txd_valid``      in    1      ``core_clk``  transmit-done offered
``txd_ready``      out   1      ``core_clk``  transmit-done accepted
``txd_queue``      in    7      ``core_clk``  queue
``txd_count``      in    4      ``core_clk``  descriptors consumed, 0 to 15
``cfg_in_valid``   in    1      ``cfg_clk``   configuration word offered
``cfg_in_ready``   out   1      ``cfg_clk``   configuration word accepted
``cfg_in_data``    in    64     ``cfg_clk``   configuration word
``cfg_in_last``    in    1      ``cfg_clk``   last word of a packet
``cfg_out_valid``  out   1      ``cfg_clk``   response word offered
``cfg_out_ready``  in    1      ``cfg_clk``   response word accepted
``cfg_out_data``   out   64     ``cfg_clk``   response word
``cfg_out_last``   out   1      ``cfg_clk``   last word of a response
``scan_en``        in    1                    scan shift enable, 0 in functional mode,
                                              timed against both clocks in shift mode
``scan_in``        in    12                   scan chain inputs
``scan_out``       out   12                   scan chain outputs
=================  ====  =====  ============  ==========================================

The block is built at two queue counts from one RTL, and ``NUM_QUEUES`` below stands for the count of the level:

===============  ==============
level            ``NUM_QUEUES``
===============  ==============
``tdc``          96
``tdc_q128``     128
===============  ==============

Software reads the count from the ``PARAMETERS`` register (0x13, bits [7:0]). Queue numbers are 8 bits in configuration packets, so a packet can name a queue beyond ``NUM_QUEUES`` at both levels. They are 7 bits at the scheduler and DMA ports (``sreq_queue``, ``txd_queue``, ``hwb_queue``, ``desc_queue`` and bits [7:1] of ``cpl_tag`` and ``rdreq_tag``), which can name queues 96 to 127 beyond the count of ``tdc`` but no queue beyond the count of ``tdc_q128``. The rules below for a queue beyond ``NUM_QUEUES`` at these ports therefore apply to ``tdc`` only.

Links
-----

Every link is valid/ready. A transfer happens at a rising edge of the link's clock at which both valid and ready are high. The sender holds valid and the payload unchanged until the transfer. The block drives every output from a register, and no output valid depends on the ready of the same link in the same cycle. The block never takes a transfer while the logic behind the port is in reset (ready is low).

``sreq_ready`` falls only when the descriptor output buffer may fill, which happens only while ``desc_ready`` is low. ``txd_ready`` is low only in reset. ``cpl_ready`` is low while any bank holds a parked lane (one that met a scheduler read of its bank) and high again once every parked lane has landed. With the scheduler idle no lane parks, so it stays high.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins. Each must be held low for at least 16 ``core_clk`` periods and 8 ``cfg_clk`` periods, with both clocks running. That covers three ``cfg_clk`` periods of synchronization plus the clearing of the longest pipeline. The same minimum holds in shift mode (10 ns clocks).

A core reset clears every queue to its power-up state (disabled, pointers zero, no read outstanding, no writeback pending, status flags and block counters zero). It also clears both configuration FIFOs and the core's status responder. Every status read that the block has taken and not yet answered is answered with status ``ABORTED`` once the core reset has ended. The DMA engine's read tracking shares ``core_rst_n``, so no completion from before the reset arrives after it. Context RAM contents (ring base, writeback address) are kept but must be treated as unknown and written again before a queue is enabled.

A configuration reset clears the packet parser, both configuration FIFOs and the status responder, and keeps queue state and the block counters. Packets taken before the reset and not yet applied are lost, complete ones included, and so are status reads not yet answered. They get no response. After a configuration reset, software reads the queue state back and repeats any doorbell or register write that it cannot see applied.

Each reset pin is synchronized into each clock domain, so a port's ready falls at most 4 edges of its own clock after the reset pin falls. A transfer taken in those edges is lost to the reset. On ``cfg_in_*`` this holds for the packet whose last word is taken then. A core reset leaves the packet parser as it is, so a write whose data word is taken after the reset is applied. While either reset is active in the configuration domain, ``cfg_in_ready`` is low. ``cpl_ready``, ``sreq_ready`` and ``txd_ready`` are low while the core reset is active in the core domain. Every port is ready again within 8 cycles of its own clock after both resets are released.

Queues and rings
----------------

Each queue has a host ring of 2^k descriptors (k = 4 to 16), 16 bytes each, at a 64-byte-aligned base. Ring indices are 16 bits and wrap at the ring size. Four pointers belong to each queue:

===============  ==========================================================
pointer          meaning
===============  ==========================================================
tail             next index software will fill, set by doorbell
fetch            next index to be requested from the host
read             next index to be handed to the scheduler
consumed head    next index whose transmit-done has not yet been reported
===============  ==========================================================

Posted work is (tail - fetch) mod size, so a ring holds at most size - 1 posted descriptors. Each queue caches at most 16 descriptors, in slot index[3:0]. A slot is used from the grant that reserves it until the scheduler consumes its descriptor.

Enabling a queue sets all four pointers and the pending writeback count to zero.

Fetch
-----

A queue is eligible for a read when it is enabled, not stopped by an error, has posted work, has at least one free slot and has fewer than two reads outstanding. One eligible queue is granted per cycle, round-robin starting after the last winner. The burst length is

    len = min(free slots, posted work, 8, size - fetch)

so a read never crosses the ring wrap. The grant reserves ``len`` slots and advances fetch by ``len``. The request is ``rdreq_addr`` = base + 16 * fetch (fetch before the grant), ``rdreq_len`` = len and ``rdreq_tag`` = {queue, entry}, where entry is a free one of the queue's two tag entries. Requests leave in grant order. A doorbell that changes tail is seen by the next grant decision after it is applied, so a grant in the same cycle uses the older tail. No eligible queue waits for more than ``NUM_QUEUES`` grants to other queues.

Completions
-----------

Completions return in address-aligned mode. A read of ``len`` descriptors starting at index ``s`` returns beats m = 0 to n - 1, where n = ((s + len - 1) >> 2) - (s >> 2) + 1. Lane j of beat m carries the descriptor at index 4 * ((s >> 2) + m) + j. Only lanes whose index lies in [s, s + len) belong to the read, and the other lanes are ignored. The beats of one read arrive in order, and the beats of different tags may interleave in any order. Beat n - 1, and only it, carries ``cpl_last``. The DMA engine ends every read with a beat that carries ``cpl_last``, a failed read included.

A descriptor becomes valid, and can be handed to the scheduler, once its beat is taken and every earlier read of its queue has taken its last beat. The descriptors of a queue's oldest outstanding read therefore count beat by beat as they land, and those of a younger read all at once when the older one ends. A descriptor is counted in the queue's valid descriptors within 4 cycles (see Performance). From the beat that stops a queue on (see below), no further descriptor of that queue becomes valid, while those already counted stay valid.

Beats that break the rules are dropped, and no lane of them is written:

=============================================  =============================================================
case                                           outcome
=============================================  =============================================================
tag names no outstanding read, or a queue      dropped, block ``UNKNOWN_TAG`` count incremented
beyond ``NUM_QUEUES``
``cpl_error`` set                              dropped, queue flags ``READ_ERROR`` and stops, later beats of
                                               the tag are dropped until its last beat
``cpl_last`` set on beat m < n - 1             dropped, queue flags ``BAD_BEAT`` and stops, the tag retires
``cpl_last`` clear on beat n - 1               dropped, queue flags ``BAD_BEAT`` and stops, later beats of the
                                               tag are dropped until a beat with ``cpl_last``
beat of a discarding tag                       dropped with no flag, ``cpl_error`` included, the tag retires
                                               on its last beat
=============================================  =============================================================

A tag retires, and its entry can be reused, only on a beat with ``cpl_last``, with or without ``cpl_error``. A queue stops when one of its reads fails: it is granted no more reads, both its tags are discarding, and the descriptors of its failed or later reads never become valid. Descriptors already valid are still handed out. Software recovers the queue by disabling it, waiting until it is drained, and configuring and enabling it again.

Scheduler
---------

Every request taken on ``sreq_*`` gets exactly one response on ``desc_*``, in request order. If the queue is below ``NUM_QUEUES`` and has a valid descriptor, the response carries the descriptor at the read pointer (``desc_index`` = read, ``desc_data`` the 16 bytes from the host ring, ``desc_empty`` = 0), and the read pointer advances by one, freeing the slot. Otherwise ``desc_empty`` = 1, ``desc_data`` = 0 and ``desc_index`` is the queue's read pointer (0 for a queue beyond ``NUM_QUEUES``). ``desc_queue`` always repeats the request's queue.

With ``desc_ready`` high, the response to a request taken at edge t is offered from edge t + 4 (``desc_valid`` rises there) and taken at edge t + 5. The scheduler latency counts the edges from the request's transfer to the response's transfer, 5 here against a limit of 6.

Transmit-done and head writeback
--------------------------------

A transfer on ``txd_*`` reports ``txd_count`` more descriptors of the queue as transmitted. The consumed head advances by the count and the pending writeback count grows by the same amount. If the advance would pass the read pointer, the consumed head stops at the read pointer, only the part up to it counts as pending, and the queue flags ``HEAD_CLAMP``. A count of zero does nothing. The rule holds for every queue below ``NUM_QUEUES``, so a transmit-done for a drained queue, or for any queue after a core reset, is clamped and flags ``HEAD_CLAMP``. A transmit-done for a queue beyond ``NUM_QUEUES`` is dropped and counts in ``OUT_OF_RANGE``. A transmit-done for a disabled queue that is still draining is taken normally.

A queue asks for a writeback when its pending count is at least its threshold, when its pending count has stayed above zero for its timeout, or when it is disabled with a pending count above zero. The timeout counts a block-wide tick every 64 ``core_clk`` cycles. One request is served per cycle, round-robin, so a writeback can wait behind those of other queues (see Writeback timeout below). The writeback carries ``hwb_addr`` from the queue's ``WB_ADDR``, ``hwb_queue`` and ``hwb_head`` = the consumed head at the moment the request is served, and the pending count drops by what that head covers. Serving a writeback restarts the queue's age. A queue has at most one writeback in flight. The heads written back for one queue advance in order and never pass the consumed head.

Writeback timeout
~~~~~~~~~~~~~~~~~

The delay of a writeback after a timeout of T ticks is counted in ``core_clk`` cycles from the edge that takes the transmit-done that makes the pending count nonzero to the edge that takes the writeback on ``hwb_*``, with ``hwb_ready`` held high and the threshold out of reach. A queue's age counts the ticks at which its pending count is already nonzero, which holds from the third edge after the transmit-done, so the first tick that counts comes 3 to 66 cycles after it. The request raised at the tick on which the age reaches T then passes a fixed pipeline:

=================================================  ================
step                                               ``core_clk``
                                                   cycles
=================================================  ================
transmit-done input register and select stage      2
first tick that counts                             1 to 64
ticks until the age reaches T                      (T - 1) * 64
request register                                   1
round-robin grant                                  1 + W
``WB_ADDR`` read from the context RAM              1
writeback store                                    1
output register, ``hwb_valid`` rises               1
writeback taken                                    1
=================================================  ================

W is the number of writebacks of other queues that the round-robin grants first. It is zero for a lone request and reaches ``NUM_QUEUES`` - 1 for the last queue served when every queue reaches its timeout at the same tick. A writeback after a timeout of T ticks is therefore taken between (T - 1) * 64 + 9 and T * 64 + 8 + W cycles after the transmit-done, and never later than T * 64 + ``NUM_QUEUES`` + 7 cycles:

===============  ==================  ===================
level            earliest            latest
===============  ==================  ===================
``tdc``          (T - 1) * 64 + 9    T * 64 + 103
``tdc_q128``     (T - 1) * 64 + 9    T * 64 + 135
===============  ==================  ===================

The latest is reached when every queue times out at the same tick and the queue served last had its transmit-done taken two cycles before a tick. A configuration access to ``WB_ADDR``, ``COALESCE`` or ``HEAD`` of any queue holds the grant for up to two cycles, and the bound leaves such accesses out, as it does a low ``hwb_ready``.

Disable and drain
-----------------

Disabling a queue stops its grants, drops its valid descriptors from the cache (later scheduler requests get empty responses), and marks its outstanding tags as discarding. The queue is draining until all of these hold:

* both tag entries are free (each outstanding read has taken its last beat),
* the consumed head equals the read pointer (every descriptor handed out has been reported by transmit-done),
* the pending writeback count is zero and the last writeback has been taken on ``hwb_*``.

It is then drained. Software must not reuse the ring or its buffers before status shows the queue drained. A queue's ring base, ring size, writeback address and enable can be written only while it is disabled and drained, and a write at any other time is rejected with the ``CONFIG_REJECTED`` flag. A ``RING_SIZE`` write applies at once, so until the enable ``TAIL`` and ``HEAD`` [31:16] read modulo the new size. Disabling is always allowed. A doorbell to a disabled queue is rejected the same way.

Configuration packets
---------------------

A packet is one or two 64-bit words on ``cfg_in_*``, the last one with ``cfg_in_last``. The first word is the header:

=======  ===========  ===============================================
bits     field        meaning
=======  ===========  ===============================================
63:56    opcode       ``0x01`` doorbell, ``0x02`` write, ``0x03`` read
55:48    id           echoed in the response to a read
47:40    register     register number (see Registers)
39:32    queue        queue number, 0 to 255
31:16    reserved     ignored
15:0     tail         doorbell only: the new tail
=======  ===========  ===============================================

========  =====  ====================================================================
opcode    words  action
========  =====  ====================================================================
doorbell  1      tail := header[15:0] mod ring size
write     2      the second word is written to the register
read      1      the register is read and returned in a response packet
========  =====  ====================================================================

A packet of the wrong length or with an unknown opcode is dropped and counted in ``MALFORMED``. A doorbell or write that names a queue beyond ``NUM_QUEUES`` (for a per-queue register, read-only ones included) is dropped and counted in ``OUT_OF_RANGE``. Packets are applied in the order they are taken.

Every read gets exactly one response packet of two words on ``cfg_out_*``, in request order (except after a configuration reset, see Resets). The first word is a header with opcode ``0x80``, the request's id, register and queue in the header positions above, and a status code in bits [7:0], and zero in bits [31:8]. The second word is the value, zero unless the status is ``OK``.

=======  ====================  ===========================================================
code     status                meaning
=======  ====================  ===========================================================
0x00     ``OK``                value is the register's content
0x01     ``INVALID_QUEUE``     per-queue register of a queue beyond ``NUM_QUEUES``
0x02     ``INVALID_REGISTER``  no such register
0x03     ``ABORTED``           the read was lost to a core reset
=======  ====================  ===========================================================

Status response latency
~~~~~~~~~~~~~~~~~~~~~~~

The latency of a status read is counted in ``cfg_clk`` cycles from the edge that takes its word on ``cfg_in_*`` to the edge that takes the header of its response on ``cfg_out_*``, with ``cfg_out_ready`` held high. It is derived at the nominal periods of 1,120 ps for ``core_clk`` and 2,000 ps for ``cfg_clk``.

A read crosses to the core through the command FIFO, is served by the configuration target and returns through the response FIFO. Each FIFO pointer reaches the other clock through a two-flop synchronizer. The slowest reads are those served in the access slot (``CONTROL``, ``RING_SIZE``, ``RING_BASE``, ``TAIL``, ``FETCH``, ``READ`` and ``STATUS``). The slot has a fixed length, since no grant is taken in its hold and select cycles. A read of ``WB_ADDR``, ``COALESCE`` or ``HEAD`` is served by the head writeback unit, whose context RAM port may wait one cycle for a writeback grant already issued, and still answers at least a cycle before the slot would. Block registers and invalid reads are answered straight from decode. The stages of an access-slot read are:

===================================================  ============  ============
stage                                                ``core_clk``  ``cfg_clk``
                                                     cycles        cycles
===================================================  ============  ============
input word register and parser, command FIFO write                 1
first synchronizer flop, with one period for phase   1
second synchronizer flop                             1
command FIFO output register                         1
command taken by the target                          1
decode                                               1
access slot hold and select                          2
fields captured, context RAM read                    2
finish, response register                            2
response FIFO write                                  1
core part of 12 cycles (13.44 ns), to the next edge                7
second synchronizer flop                                           1
response FIFO output register                                      1
response formatter, ``cfg_out_valid`` rises                        1
header taken                                                       1
===================================================  ============  ============

Rounding the core part up to the next ``cfg_clk`` edge also covers the phase at the first flop of the response synchronizer. Depending on the phase, the core part ends 12.32 ns to 13.44 ns after the command FIFO write, always between the same two ``cfg_clk`` edges, so the latency does not depend on the phase. The same holds for the burst below.

The ingress holds at most four status reads that have not reached the response formatter, and four reads sent back to back are taken at consecutive edges. The target serves one command at a time, and an access-slot read occupies it for 9 ``core_clk`` cycles from one command to the next, so each read ahead adds 10.08 ns. The command FIFO has eight entries and the response FIFO four, so neither holds up a read. The fourth read of a burst sent from rest is the worst case. Its response is written 39 ``core_clk`` cycles (43.68 ns) after the first read's command FIFO write, which is 22 ``cfg_clk`` cycles when rounded up to the next edge, and its own word was taken 3 cycles after the first read's.

============================================  ===============  ============
situation                                     sum              bound in
                                                               ``cfg_clk``
                                                               cycles
============================================  ===============  ============
single read, no other command in flight       1 + 7 + 4        12
read with other reads ahead                   1 + 22 + 4 - 3   24
============================================  ===============  ============

The bounds hold whatever the fetch, completion and writeback traffic. A doorbell or write taken ahead of a read is served first and adds its own service time, which these bounds leave out.

Registers
---------

Per-queue registers (numbers 0x00 to 0x09):

======  ==============  ======  ==========================================================
number  name            access  content
======  ==============  ======  ==========================================================
0x00    ``CONTROL``     RW      [0] enable
0x01    ``RING_SIZE``   RW      [4:0] k, the log2 of the ring size, 4 to 16 (another value
                                is rejected with ``CONFIG_REJECTED`` and the old one kept)
0x02    ``RING_BASE``   RW      [63:6] ring base address, [5:0] read as zero
0x03    ``WB_ADDR``     RW      [63:3] head writeback address, [2:0] read as zero
0x04    ``COALESCE``    RW      [7:0] threshold (0 acts as 1, at most size - 1 when the
                                timeout is 0), [11:8] timeout in ticks (0: none)
0x05    ``TAIL``        R       [15:0] tail
0x06    ``FETCH``       R       [15:0] fetch pointer
0x07    ``READ``        R       [15:0] read pointer
0x08    ``HEAD``        R       [15:0] consumed head, [31:16] head written back (consumed
                                head minus pending count)
0x09    ``STATUS``      R, W1C  flags below; a write clears the sticky flags (bits 3 to 6)
                                whose bits are 1, and the other bits are read-only
======  ==============  ======  ==========================================================

``STATUS`` bits:

=====  ===================  ===================================================
bits   name                 meaning
=====  ===================  ===================================================
0      ``ENABLED``          the queue is enabled
1      ``DRAINING``         disabled and not yet drained
2      ``STOPPED``          a read failed, no more grants until re-enabled
3      ``READ_ERROR``       a beat carried ``cpl_error`` (sticky)
4      ``BAD_BEAT``         a beat broke the ``cpl_last`` rule (sticky)
5      ``HEAD_CLAMP``       a transmit-done passed the read pointer (sticky)
6      ``CONFIG_REJECTED``  a write or doorbell was rejected (sticky)
12:8   valid                valid descriptors in the cache, 0 to 16
17:13  used                 used slots, 0 to 16
19:18  outstanding          reads outstanding, 0 to 2
=====  ===================  ===================================================

Block registers (the queue field is ignored):

======  ================  ======  ===================================================
number  name              access  content
======  ================  ======  ===================================================
0x10    ``UNKNOWN_TAG``   R, W    [15:0] beats dropped for an unknown tag, saturating;
                                  a write clears it
0x11    ``OUT_OF_RANGE``  R, W    [15:0] transmit-dones, doorbells and writes dropped
                                  for a queue beyond ``NUM_QUEUES``, saturating; a
                                  write clears it
0x12    ``MALFORMED``     R, W    [15:0] malformed packets, saturating; a write
                                  clears it
0x13    ``PARAMETERS``    R       [7:0] ``NUM_QUEUES`` (96 in ``tdc``, 128 in
                                  ``tdc_q128``)
======  ================  ======  ===================================================

Bits that the tables do not list read as zero and are ignored on write. Writes to read-only registers and to unknown numbers are ignored. A read of an unknown register number is answered ``INVALID_REGISTER`` whatever the queue field holds, and a read of a per-queue register of a queue beyond ``NUM_QUEUES`` is answered ``INVALID_QUEUE``.

A core reset sets ``RING_SIZE`` to 4 (rings of 16). ``COALESCE`` is configuration, like the context RAMs: a core reset leaves it as it was, and after power-up it is unknown until written. Software writes both before it enables a queue.

Where requests meet
-------------------

==============================================  ===================================================================
case                                            outcome
==============================================  ===================================================================
scheduler read and completion write on one      the read goes first, the write lands later, the order is not
bank in one cycle                               visible at the ports
scheduler request for a descriptor whose beat   the response is empty or the descriptor, both allowed, until 4
was taken in the last 4 cycles                  cycles after the beat, after which it is the descriptor
slot freed by a scheduler read and reserved     the new read may be granted in the next cycle, and its descriptor
again                                           is never overwritten by the old one
two reads of one queue returning out of order   the later read's descriptors become valid only after the earlier
                                                read's last beat, then all at once
configuration write to a context RAM while the  both are served, the write within 8 cycles, a grant or writeback
fetch or writeback uses it                      after it uses the new value
doorbell and grant in one cycle                 the grant uses the tail before the doorbell
transmit-done and writeback served in one       the writeback carries the head before the transmit-done, the new
cycle for one queue                             count stays pending
two configuration packets for one register      applied in order
status read and a change of the value in one    the value before or after, both allowed
cycle
a reset during a transfer at any port           the transfer is not taken
==============================================  ===================================================================

Performance
-----------

With ``desc_ready`` high, the block returns one descriptor per cycle and the response leaves at most 6 edges after its request (offered at the fourth edge and taken at the fifth in this design). A completion beat is taken every cycle while no scheduler read collides with its banks. A beat taken at edge t, whose earlier reads are back, is returned to a scheduler request taken at edge t + 4 or later.
