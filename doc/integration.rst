Integration
===========

BASANITE-TDC is placed as a 4:1 strip between the DMA engine, which abuts its north long edge, and the transmit scheduler, which abuts its south long edge. The PCIe controller connects on the west short edge and the scan chains on the east short edge. The block is one hard macro, ``tdc``, of 469.80 x 117.45 um at 96 queues, with its supply pins on M9. The port behaviour that the neighbours must keep is in the Interface document, and this document lists what the chip needs to do around it.

Hand-off
--------

=================================  ==================================================================
view                               content
=================================  ==================================================================
GDS                                the routed block with the macros merged
LEF abstract                       outline, pins on their edges, obstructions, M7 reserved tracks left
                                   free
Liberty timing model               one per corner (SS 0.63 V 100 C, TT, FF), from the functional
                                   constraints without the input driving cell
netlist                            the routed netlist, with scan stitched
SPEF                               parasitics of the routed block per corner
SDC                                the block's constraints by mode (``func``, ``shift``)
rule script                        the manufacturability rules applied by query on the PDK
compliance counts                  unpadded pin-dense cells, wire in reserved M7 tracks, clock trunk
                                   wire below M6 beyond pin access, each required to be zero
=================================  ==================================================================

The views are built from the routed block by ``make handoff``. The SRAM macros have typical-only views, so timing and power figures that rest on them are estimates. The sign-off status of the hand-off is stated in the README, and the open items are listed in ``signoff/pending``.

Pins and edges
--------------

==========  =========================================================================================
edge        ports
==========  =========================================================================================
north       ``cpl_*``, ``rdreq_*``, ``hwb_*``, grouped about the centre
mid-north   ``core_clk``, ``cfg_clk``, ``core_rst_n``
south       ``sreq_*``, ``desc_*``, ``txd_*``, grouped about the centre
west        ``cfg_in_*``, ``cfg_out_*``, ``cfg_rst_n``
east        ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
==========  =========================================================================================

The neighbours must meet the external delays of the Interface budgets in the Specification at their side of the pins, against the same clock. Each port is registered inside the block next to its pins.

Routing over the block
----------------------

One M7 track in four is reserved for the chip's host-to-port fabric: tracks 0, 4, 8 and so on, counted from the block's west edge at the PDK's M7 offset and pitch of 0.064 um. The block has no shape on them, supply nets included, so the fabric can route across the whole block on those tracks. M8 and M9 carry the block's power grid, and the block uses no layer above M9. The supply pins are the vertical M9 straps, 0.8 um wide, with the straps of one net 5.12 um apart, each centred on the middle track between two reserved M7 tracks. The chip must join every strap along its length. The block's static drop estimate (1.13% on VDD and 0.97% on VSS at SS) assumes this feed, and drop fed from bumps has not been analysed.

Clocks and resets
-----------------

``core_clk`` runs at 893 MHz (1.120 ns) and ``cfg_clk`` at 500 MHz (2.000 ns), asynchronous to each other, with setup uncertainties of 34 ps and 60 ps. In shift mode both run at 100 MHz, in phase, and the 12 scan chains hold 2,160 or 2,161 flops each. The block builds its own clock trees from the mid-north pins, so the chip delivers each clock to its pin with the chip's own skew budget only. Inside the block the insertion delay at SS is at most 308.0 ps on ``core_clk`` and 205.7 ps on ``cfg_clk``.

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
