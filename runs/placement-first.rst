First placement of the full netlist
===================================

The first synthesized netlist (148,715 cells, 30,421 registers, 32,720 um2 with
the ten macros, ``NUM_QUEUES`` = 128) was taken through the floorplan and
placement stages with the functional constraints at the SS corner, 5% OCV,
the specified uncertainty, scan flops and clock gates, and ideal clocks.

Floorplan
---------

The die came out at 519.48 x 129.87 um (core 517.32 x 127.71 um, 49.9% of the
core held by cells and macros at the floorplan). It is wider than the first
estimate of 440 x 110 um because the netlist is nearly three times the planned
size. The centre between the bank groups is 281 um wide. The stage took 7 s.

Placement
---------

Global placement took 31 s and the whole stage about a minute on 8 threads.
Placed utilization is 55.9% of the core. Every pin-dense cell kept its site of
padding on both sides. The 12 chains hold 2,535 or 2,536 flops each, with two
lockup latches in the one chain that passes through the configuration clock,
and none ends on one of the 18 synchronizer first stages.

======================  ===================
figure                  value
======================  ===================
setup WNS (SS, ideal)   -120.4 ps
setup TNS               -15,263 ps
failing endpoints       201
hold WNS (no tree)      -6.4 ps
======================  ===================

The worst paths are short of logic time rather than wire::

  -120.4  u_cfg_target.queue_q[6] -> u_cfg_target.valid_q[3]        11 gates, 159 um
  -117.1  u_queue_state.doorbell_seen_q -> g_queue[76].used_q[3]    17 gates, 213 um
  -109.4  u_cfg_target.queue_q[5] -> u_cfg_target.used_q[4]         10 gates, 60 um
   -99.2  u_completion.c0_tag_q[2] -> u_completion.c1_group_q[1]    12 gates, 17 um
   -96.9  u_sched_port.s0_queue_q[1] -> u_sched_port.s1_empty_q     12 gates, 118 um

The first global route ends without overflow. Usage is highest on M4 (52%) and
M6 (46%); M7 keeps 17% with every fourth track reserved::

  M2 34.9%   M3 35.7%   M4 52.4%   M5 24.9%   M6 46.5%   M7 16.7%

A quarter of the die asks for more than detailed routing can fill, worst at
141% beside the east edge of bank 5 (131, 24 um), where the read data leave the
west pairs toward the south pins.

What failed or was not checked
------------------------------

The stage stops on four unconstrained endpoints, the reset synchronizer first
stages behind ``core_rst_n`` and ``cfg_rst_n``, whose ports carry a maximum
delay but no input delay. The database is not kept until the constraints cover
them. The placed-design check passes everything but the chain trace, which
follows at most four buffers and so stops in the five repeaters between
``scan_in[0]`` and the chain at the west end. No clock tree, routing or sign-off
was run on this netlist, and the IR drop was not analysed on it.
