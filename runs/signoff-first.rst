First whole sign-off runs
=========================

The first whole sign-off run was started on the routed 96-queue block of commit
d500e08 and stopped after its timing checks, because its layout came from the
netlist before the last RTL changes, so equivalence against the newer synthesis
could not pass. The checks that it finished gave the work for the next flow
run::

  FAIL  structure    fail constant_output: 3 constant outputs not listed under [[allow]]
                     what = "constant_output": hwb_addr[0], hwb_addr[1], hwb_addr[2]
  FAIL  crossings    fail other/core_rst_n: core_rst_n, cfg_rst_n: matches no crossing
                     that an earlier entry has not taken
                     fail reset/core_rst_n: core_rst_n to u_core_reset_cfg.first_q: stage 1
                     of 2 (u_core_reset_cfg.first_q) must feed one flip-flop of its own
                     clock and nothing else, and feeds scan_lockup_0_1, u_core_reset_cfg.second_q
  FAIL  electrical   fail slew/func/SS: 8 pins over; worst
                     u_sched_port.g_pair[0].u_pair_gate.u_icg/SE 0.3616 ns (at most 0.32)
                     fail port_buffers: 392 ports meet logic with no buffer or pad between
  PASS  slack        36 of 36 items passed

Causes and fixes:

* The head writeback address is 8-byte aligned, so its three low bits are tied
  to zero. They are now allowed as constant outputs with that reason.
* The shift-mode entry for the reset crossing matched nothing, because sign-off
  searches no crossing in shift mode. It was removed.
* The scan stitch put a lockup latch after a reset synchronizer's first stage.
  The stitch now places every synchronizer's second stage right after its first
  stage in the same chain, so the first stage feeds that flop alone.
* The scan enable branches to eight clock gates' SE pins were over the slew
  limit after the clock tree moved their loads. The clock tree stage now
  repairs slews before it repairs timing.
* Inputs that feed enable logic directly and outputs driven by the inverter
  after a QN flop had no buffer of their own. The placement stage now buffers
  every switching port.

The second whole run, on commit bcd31d9, passed structure, crossings,
equivalence, the RTL comparison, coverage, LVS, power and the drop, and was
stopped after them, since two checks had failed::

  FAIL  electrical   fail slew/func/SS: 30 pins over; worst
                     u_completion.g_bank[4].g_slot[2].u_slot_gate.u_icg/SE 0.5053 ns (at most 0.32)
                     fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
  FAIL  slack        fail hold/func/FF: -0.001383 ns (at least 0),
                     u_sched_port.u_buffer.g_store[3].entry_q[41]$_SDFF_PP0_/QN to
                     u_queue_state.g_queue[85].fetch_q[9]$_SDFF_PP0_/SI; 3 of 54433 endpoints miss

The slew repair after the tree had not touched the scan enable tree, because
the flow read scan_en as a constant from the functional constraints, and the
port buffering leaves constant ports and the core reset out. The layout stages
now leave scan_en free (sign-off still holds it by mode), buffer the core reset
by name, and repair hold with 5 ps of margin in place of 2.

==================================  ==============  ==============  ==============
check                               d500e08         bcd31d9         f968f23
==================================  ==============  ==============  ==============
structure                           fail            pass            pass
crossings                           fail            pass            pass
electrical                          fail            fail            pass
slack                               pass            fail (-1.4 ps)  pass
==================================  ==============  ==============  ==============

The third whole run, on commit f968f23, is the one recorded in
``runs/signoff.csv``; its excerpt is ``runs/signoff-f968f23.txt``.
