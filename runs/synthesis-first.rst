First synthesis and the queue count
===================================

The first synthesis of the whole block at ``NUM_QUEUES`` = 128 (slow corner,
clock gates kept, registers kept by name) gave far more cells than planned:

=====================================  ==========
figure (first synthesis, 128 queues)   value
=====================================  ==========
cells                                  147,513
flip-flops (DFFHQNx1)                  30,377
inverters (INVx1)                      28,796
next-state selects (AO32x1)            19,947
clock gates (ICGx1)                    714
macros                                 10
WNS at synthesis (estimate, SS)        -142.6 ps
=====================================  ==========

The first placement of the same netlist counted 148,715 cells (runs record
"First placement of the full netlist").

Two causes stand out. Every ASAP7 flip-flop that has a scan twin has only a QN
output, and synthesis keeps each register's polarity so that equivalence can be
proved register by register, so almost every flip-flop is followed by an
inverter. The per-queue state then costs about 600 cells a queue rather than
the 130 bits and their update logic that the estimate assumed: the module
synthesized alone gave 57,899 cells for the queue state (about 450 a queue,
108 of them in the burst limit) and 27,546 for the head writeback coalescer.

``NUM_QUEUES`` was set to 96, the smallest accepted count, and the per-queue
logic is being reduced: the burst limit is kept as a registered 4-bit
``fetchable`` count that one shared unit recomputes after each grant and
doorbell, and hold selects behind shared clock gates are removed. The grant and
its slot reservation still close in one cycle.

Unchecked here: the cell counts after these changes, which the next synthesis
record gives.
