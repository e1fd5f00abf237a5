Protocol model runs
===================

``make model`` and ``make model-faults`` run the three Murphi models of the
Specification (Protocol models) outside CI. This record holds their runs on
commit 5ccdc34, in a model folder of their own
(``make -f model/model.mk model MODEL_DIR=...``, then ``make -k -f
model/model.mk model-faults`` with the same folder), one after the other on the
15-core machine with no other job running apart from short scripts.

Models
------

``make model`` took 6.3 minutes (06:24 to 06:31) and exited 0. Each run ended
with "No error found", on two threads:

==========================  ==========  ==============  ========
run                         states      rules fired     time
==========================  ==========  ==============  ========
protocol                    2,685,440   12,288,704      133 s
pipeline                    719,728     5,260,016       27 s
pipeline, looser ready      2,927,176   25,466,248      140 s
pipeline, latency probe     35,808      194,176         1 s
burst limit                 214,848     8,862,432       38 s
==========================  ==========  ==============  ========

Faults
------

``make -k model-faults`` took 11.6 minutes and exited 0. Each of the 18 rules
that the models can turn off gave its own message, the first counterexample
found on one thread (the liveness fault on two):

=========================  =====================================================
fault                      message
=========================  =====================================================
``retire_on_error``        beat for a tag with no read outstanding
``drain_early``            queue drained while the scheduler holds its
                           descriptors
``no_lane_mask``           lane lands in a slot that its read does not own
``count_early``            invariant "valid descriptors sit at the read
                           pointer" failed
``pending_per_tag``        invariant "valid descriptors sit at the read
                           pointer" failed
``drain_newest_first``     lane lands over a descriptor not yet read
``new_lane_first``         lane lands over a descriptor not yet read
``bypass_oldest``          bypass takes a lane already read
``holding_two``            holding buffer overflows
``count_one_edge``         descriptor not counted within the bound after its
                           beat
``no_sit_out``             read request fetches past the tail
``short_sit_out``          read request fetches past the tail
``refresh_late``           read request fetches past the tail
``grant_before_slot``      access slot meets the refresh of a grant
``grant_in_slot``          liveness property "posted descriptors are fetched"
                           violated
``no_wrap_limit``          read request crosses the wrap of the ring
``burst_over_free``        read request reserves a slot that is not free
``consume_lost_at_grant``  invariant "free slots follow the pointers" failed
=========================  =====================================================

Earlier figures
---------------

From commit 6bbd79d until this record, the Specification gave the runs as
protocol 2,685,440 states in 95 s, pipeline 719,728 in 19 s, the looser ready
rule 2,927,176 in 101 s, the latency probe 35,808 in 1 s and the burst limit
259,120 in 38 s. The burst limit model changed at commit 3edba81 with the
mended RTL, and its count of 214,848 states above is that of the changed
model. The other counts are unchanged. The times vary with the machine.

The Specification's table of rules listed one rule of the design, that the
bypass reads the parked lanes of its own bank, as if a model had turned it
off; no model has a switch for it, and only the testbench's ``bank_hammer``
checks it.

Failed or unchecked
-------------------

- The models were not run against the RTL; they stand for it. What they leave
  out is listed in the Specification (Protocol models).
