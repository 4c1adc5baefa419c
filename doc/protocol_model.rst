Carnallite-SRQ protocol models
==============================

The SRQ index protocol is checked by two Murphi models in ``model/``, run by
the explicit-state checker rumur. ``srq_messages.m`` treats the index file,
the refill engine, the store, the lanes, the host and software as agents that
exchange messages in any order. ``srq_pipeline.m`` follows the index file and
the partition cycle by cycle, from the pick to the acceptance and from the
grant to the read. Both are built at the smallest size at which requests
meet, which is far below the design's.

==========================  =============  ===============  ===============
Item                        Design         Message model    Pipeline model
==========================  =============  ===============  ===============
SRQs                        48             2                2
Lanes                       4              2                2
Slots for each SRQ          32             4                4
Index range                 65,536         8                8
WQEs posted beyond CI       up to 32,768   up to 3          5 on SRQ 0,
                                                            1 on SRQ 1
Banks                       4              not modelled     4
Bank queue entries          5              1                4
Tags                        32             one per SRQ      one per SRQ
==========================  =============  ===============  ===============

A burst is at most one ring of WQEs and never crosses a multiple of the ring
size in the index, and a beat carries two WQEs, as in the design. When the
consumer index of an SRQ reaches 4, every index of that SRQ is lowered by 4.
No slot, beat or check depends on the upper index bit, so this keeps CI in
0 to 3 without changing what the model can do. Idle fields are undefined.

Message model
-------------

Each rule is one message taken by its receiver, and the receiver asserts
that its state expects the message. The messages are the doorbell, the
refill pick (an offer), the acceptance or decline after the trim, the
landing of a beat, the grant of an index to a lane, the read of a slot, the
sleep request and acknowledge, the wake, the end of memory BIST, the
configuration reload with ``LANE_ENABLE``, the disable request and its
completion, the enable, the clear of ERROR and the ``SRQ_INDEX`` write. Beats
of the two SRQs land in any order, and the two lanes read in any order. A
beat may fail, which stops the SRQ as in the design.

The index file holds CI, the posted count and the FI and LI offsets of each
SRQ, with ENABLE, ERROR, the outstanding mark and a pending disable. The
store holds, for each slot, the index of the WQE written there or a mark that
its contents were lost. A sleep or a BIST loses every slot, and a BIST also
marks the contexts as destroyed until the reload.

Two actions are each modelled as one step. The acceptance and the index
file's update of FI happen together, because no beat can land before the
index file has taken the answer. The RAM write of a beat and the advance of
LI happen together, and the pipeline model checks their order.

Pipeline model
--------------

One rule firing is one clock cycle. Its parameters are the inputs of the
cycle, and the registers below are updated together at its end.

==========================  =====================  ================================
Register                    Loaded at              Content
==========================  =====================  ================================
pick                        edge ``t``             SRQ picked, outstanding mark set
context                     ``t + 1``, later when  SRQ whose context word the RAM
                            a ring access takes    has sampled
                            the port
offer (``ix_offer_*``)      ``t + 2``              SRQ, FI and the count from the
                                                   registers of cycle ``t + 1``
offer at partition pins     ``t + 3``              the offer that is trimmed
accept (``ix_accept_*``)    ``t + 4``              count after the trim, applied
                                                   to FI at ``t + 5``
L3 grant (``ix_gnt_*``)     edge 3                 SRQ and index for each lane
bank queue                  edge 4                 four entries for each lane
bank write register         ``A + 2``              the beat of one SRQ
written                     ``A + 3``              RAM write at this edge
landing (``ix_land_*``)     ``A + 4``              applied to LI at ``A + 5``
==========================  =====================  ================================

The round-robin pick runs while the pick register is free. The two oldest
unread entries of a lane are its candidates, and after the younger one has
been read only the oldest is a candidate until it is read. A lane reads
whenever a candidate's RAM is neither written by the bank write register nor
read by the other lane, and chooses freely between two candidates that are
both free. The index file applies grants, the doorbell, the answer, the
landing and the pick of one cycle together.

Delays ahead of the design are folded into free inputs, so that the model
can do more than the design but nothing less. The L2 register is the request
input itself, and its room in the bank queue is checked against the queue
and grant of its own cycle instead of the cycle before. That rule is weaker
than the design's, so a queue that never overflows under it never overflows
in the design. The doorbell register and the bank write register are inputs
too, and the address request and the two register stages between the AXI
pins and the bank write register are part of the host's latency.

Checks
------

Both models keep, for each slot, an owner that the protocol itself never
reads: free, being fetched, written (pipeline only), landed or granted.

================================  ===========================================
Check                             Failure reported
================================  ===========================================
WQE overwritten before its read   an accepted burst covers a slot that is not
                                  free
WQE read before it lands          a grant of a slot that has not landed, or LI
                                  passing a slot that was not written
WQE lost, repeated or misread     a read returns another index than the one
                                  granted, or the slot is not granted
No doorbell lost                  ``CI + P`` differs from the host's PI once
                                  the doorbell is taken
Indices in order                  ``LI <= FI <= PI`` fails
One burst for each SRQ            an offer reaches an SRQ whose burst is still
                                  outstanding
Unexpected message                an answer or a landing without the
                                  outstanding mark, an offer, beat or read
                                  while the partition is off, a pick with
                                  destroyed contexts, a restart with a burst
                                  outstanding, an offer of no WQE
Queue overflow                    a grant finds its bank queue full
Every posted WQE is deliverable   from the state reached, the host stops and a
                                  fixed drain policy runs; all posted WQEs
                                  must be granted and read within 100 steps
                                  (60 cycles in the pipeline model)
================================  ===========================================

The drain is a rule of its own, enabled in every state. Its policy takes, in
the message model, the first of these that can be taken: a doorbell, an
offer, a read, a beat, a recovery by software or the power controller, a
grant and a pick. In the pipeline model the lanes request only what will be
served, read their oldest free candidate, and the lowest SRQ's beat arrives
in every cycle. A drain that ends with WQEs still posted shows a deadlock or
a livelock, since every step it takes is one that the model can take.

What the models leave out
-------------------------

The message model leaves out the banks, limit events, the QP map and the
doorbells that arrive in the same cycle as an ``SRQ_INDEX`` write. Its host
posts only to an enabled SRQ, an ``SRQ_INDEX`` write sets PI equal to CI,
and at most one SRQ is stopped, disabled or being disabled at a time. A
sleep and a BIST share one drain and part at its end. With at most 3 WQEs
posted, a burst is never cut by the space in the store. At 5 posted WQEs
the model ran past ten minutes, and at 4 it had not finished after four.

The pipeline model leaves out error beats, disable, ``SRQ_INDEX`` writes,
sleep, wake and BIST, which meet the pipeline only after a drain or behind
the outstanding mark and are covered by the message model. It leaves out the
two lanes that are not modelled, so a candidate waits only for the other
lane or a refill write, a decline for want of a free tag, and map writes.
SRQ 1 has at most one WQE posted, which is enough for it to meet SRQ 0 at
the pick, the banks, the bank write register and the lanes. Versions that
also took the banks read by the lanes left out as an input, with one or two
WQEs on SRQ 1, ran past five minutes. The same-cycle meeting of a pick and a
write that clears ENABLE is in neither model.

The pipeline model keeps the four-entry bank queue and the send rule that
the RTL had when the model was written. The RTL now has five entries and
registers lane eligibility a cycle ahead, and its send rule allows a send in
every case that the old one did, so the model covers fewer orders of
arbitration than the RTL can produce. The model also reads the offer count
in the cycle that loads the offer register, where the RTL reads it a cycle
earlier at the context read, and it excludes the single free slot after an
odd CI only when more than one WQE is posted beyond FI.

Results
-------

``make model`` generates each verifier with ``rumur --deadlock-detection
off --threads 4``, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it
with a limit of 300 s. The figures below are from that command with rumur
v2025.02.02 on this project's build machine, which was shared with other
jobs during the run.

=================  ==========  ============  ========  ======
Model              States      Rules fired   Time      Result
=================  ==========  ============  ========  ======
``srq_messages``   6,077,396   42,990,080    156 s     pass
``srq_pipeline``   479,709     4,021,821     87 s      pass
=================  ==========  ============  ========  ======

Each patch in ``model/faults/`` breaks one rule of one of the models on
purpose (``messages_*`` patches ``srq_messages``, ``pipeline_*`` patches
``srq_pipeline``). ``make model`` applies each without fuzz into the build
folder, stops when a patch no longer applies, and fails unless each broken
model reports an error. The rule that each breaks is named in the first
line that its patch adds and in the counterexamples below.

==========================================  ==========================================
Variant                                     Error reported
==========================================  ==========================================
``messages_no_trim``                        burst overwrites a slot still in use
``messages_trim_one_long``                  burst overwrites a slot still in use
``messages_mark_at_acceptance``             second offer for one SRQ
``messages_disable_without_wait``           restart with a burst outstanding
``messages_refill_without_lane_enable``     refill picked with a destroyed context
``pipeline_mark_at_acceptance``             offer for an SRQ with a burst outstanding
``pipeline_no_trim``                        burst overwrites a slot still in use
``pipeline_withdrawal_keeps_mark``          posted WQEs are never delivered
==========================================  ==========================================

Each variant fails within 10 s. With four threads the number of states
explored before the error changes from run to run. The whole of ``make
model`` took 5 min 22 s, including the compilation of all ten verifiers.

Rules settled by the models
---------------------------

These rules of *Carnallite-SRQ specification* were needed for the models to
pass, or were shown to be safe to leave out.

#. The offer count comes from the registers of the cycle in which the offer
   register loads. A doorbell between the pick and that cycle can turn a
   count cut by PI into one cut by the space in the store, and when FI is
   31 past an odd CI the count then rounds to 0. The model reaches this
   with an ordinary doorbell. The offer is withdrawn and the outstanding
   mark must clear, or the SRQ is never refilled.
#. The pick marks the SRQ outstanding in its own cycle. Marking it at the
   acceptance lets the next cycle's pick offer it again.
#. The trim cuts a burst so that it ends before the slot of every unread
   grant of its SRQ, that is at most 31 past the oldest. A bound of 32 lets
   the burst overwrite that slot.
#. A grant still unread when its SRQ is disabled and rewritten by
   ``SRQ_INDEX`` keeps its slot only through the trim, which works on slots.
   A disable therefore needs to wait for the outstanding mark and not for
   unread grants.
#. Clearing ENABLE waits until the outstanding mark is clear. A burst that
   lands after ``SRQ_INDEX`` has restarted the SRQ is otherwise taken into
   the new ring. While the write waits, the message model does not pick the
   SRQ.
#. Refill needs ``LANE_ENABLE``, which a BIST clears, so no context
   destroyed by the BIST is used before software reloads it.
#. The sleep and BIST drain waits until no SRQ is marked outstanding, so no
   offer, answer or beat reaches a partition that is off.
#. The trim needs only the bank queue entries. The grants at the grant
   inputs in the cycle of the trim were made at or after the CI that the
   count used, so they never cut the burst. A variant of the pipeline model
   without them reaches the same 479,709 states with no error.

Counterexamples for the testbench
---------------------------------

Each broken variant gives a sequence that a bench test can replay. They are
given here at the design's size, with 32 slots for each SRQ.

*Trim against a read held back* (``pipeline_no_trim``). SRQ 0 has CI = 30,
LI = FI = 32 and at least 33 more WQEs posted, and lane 1 is granted 30 and
31. When both head lane 1's bank queue, the RAM of slot 30 (RAM 1 of bank 2)
is taken by another lane's read or by a refill write, so lane 1 reads its
younger candidate 31 first. The offer of SRQ 0 from FI = 32 reaches the
partition pins while 30 is still unread. Without the trim it is accepted
whole, and index 62 goes to slot 30 before 30 is read. The trim must cut it
to end at 61. The same holds when 30 and 31 go to lanes 0 and 1 and lane 0
waits.

*Trim across a disable* (``messages_no_trim``). SRQ 1 has one WQE posted and
landed, and a lane is granted it and holds the read. Software disables the
SRQ, writes ``SRQ_INDEX`` to move PI and CI back to the granted index, enables
it and rings one WQE. The offer for that index must be declined until the
read is performed, since it would write the slot of the unread grant.

*Trim bound of 32* (``messages_trim_one_long``). The same sequence with the
offer presented when FI is exactly 32 past the unread grant. A burst allowed
to end 32 past it writes its slot.

*Double pick* (``messages_mark_at_acceptance``, ``pipeline_mark_at_acceptance``).
One doorbell on an idle SRQ with no other SRQ needing refill. If the pick
does not mark the SRQ, the next cycle picks it again and two offers for it
are presented in consecutive cycles. The bench asserts at most one burst for
each SRQ at the AXI port.

*Disable with a burst outstanding* (``messages_disable_without_wait``). A
doorbell posts one WQE, the burst is accepted, and software clears ENABLE
and writes ``SRQ_INDEX`` before the host answers. The write must wait until
the burst has landed.

*Refill after BIST* (``messages_refill_without_lane_enable``). A doorbell is
accepted, a BIST runs to its end, and the SRQ, still enabled, needs a
refill. No offer may appear before software sets ``LANE_ENABLE``.

*Withdrawn offer* (``pipeline_withdrawal_keeps_mark``). SRQ 0 has CI odd, FI
31 past CI and one WQE posted beyond FI. It is picked, and a doorbell for one
more WQE arrives in the same cycle. When the offer register loads, the count
is cut by the space in the store to one WQE at an even index and rounds to 0,
so the offer is withdrawn. The SRQ must be picked again after the next
grant, and every posted WQE must then be delivered.
