Carnallite-SRQ specification
============================

Carnallite-SRQ is the shared receive queue (SRQ) prefetch engine of a 4x400G
RDMA NIC. Queue pairs that share a receive queue draw their work queue
entries (WQEs) from one ring in host memory. The block keeps up to 32 WQEs of
each SRQ in on-chip RAM and hands them to the four receive pipelines of the
NIC through four consume lanes, so that a receive does not wait on a host
read. A refill engine reads the host rings over AXI4, and an index file keeps
the producer, fetch, landed and consumer indices of each SRQ. The block is
built in ASAP7 at 800 MHz.

Ports, registers, the ring frame format and the outcome of requests that meet
on one resource are specified in *Carnallite-SRQ interface*. This manual
gives the design behind them and does not repeat the port and register
tables.

Levels and units
----------------

The block is built as two levels on two supplies. The partition ``srq_pf``
is on the switched supply VDD_PF, which the board turns off when the host
link idles. It holds the consume lanes, the crossbar, the ring store and the
refill engine. The top level ``srq_top`` is on VDD, which stays on, and holds
the index file, the context RAM, the configuration ring node, the power
controller, the clamps on the partition outputs and the doorbell and event
ports. Both supplies are 0.7 V, and VSS is shared. The partition is
instantiated once in the top as ``u_pf``.

The SRQ count is the parameter ``SRQ_COUNT`` of ``srq_top``, whose default
is 48, and counts from 48 to 64 are accepted. SRQ numbers 48 to 63 name no
SRQ in this build. The partition is always sized for 64 SRQs with 6-bit SRQ
numbers, and only the top scales with the count.

The count was set at the first synthesis. At 64 the two levels came to about
79,000 cells against the target of about 50,000 placed cells, with the index
file at about three times its estimate of 16,000 cells. The index file grows
with the count, so 48 is the count that comes nearest the target. The design
was neither padded nor cut to reach it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 54 18

   * - Unit
     - Level
     - Job
     - Cells at 64
   * - ``index_file``
     - top
     - indices, counts and flags of each SRQ, doorbells, grants, landings,
       refill pick and offer, limit check; the SRQs' state in groups of eight
       (``index_group``, kept as modules), the types in ``index_defs``
     - 49,499
   * - ``context_store``
     - top
     - context RAM (``fakeram7_128x64``) and its port
     - 584
   * - ``event_queue``
     - top
     - pending limit and error events onto ``ev_``
     - 2,237
   * - ``ring_node``
     - top
     - ring framing on ``ring_clk`` and the handshake into ``clk``
     - 803
   * - ``config_regs``
     - top
     - register decode and global registers
     - 763
   * - ``power_ctrl``
     - top
     - sleep, wake and BIST sequences, clamp enable, partition clock enable
       and reset, map copy
     - 378
   * - ``pf_clamp``
     - top
     - AND clamps on the 659 partition outputs
     - 732
   * - ``ao_mbist``
     - top
     - March C- on the context RAM
     - 265
   * - ``lane_frontend`` (4)
     - pf
     - request capture, map lookup, index request, bank queue, in-order
       output
     - 8,621
   * - ``map_ram`` (4)
     - pf
     - the lane's copy of the QP map in a ``fakeram7_256x32``
     - 372
   * - ``bank_arbiter``
     - pf
     - lane candidates onto banks, ring RAM addresses
     - 576
   * - ``ring_bank`` (4)
     - pf
     - two ``fakeram_256x128`` with read port, refill write port and BIST
       mux
     - 4,844
   * - ``crossbar``
     - pf
     - 4x4 of 128 bits from the banks to the lane output registers
     - 3,160
   * - ``refill_engine``
     - pf
     - offer trim, AR issue, 32-entry tag table, landing and bank writes
     - 6,162
   * - ``pf_mbist``
     - pf
     - March C- on the twelve partition RAMs
     - 159

The cell counts are from the synthesis record *Synthesis and die size*, at
``SRQ_COUNT`` 64, before scan replacement, port buffering and repair. The
partition has 24,018 cells and the top 55,289. At 48 the index file has
37,985 cells, the top 43,160 and both levels 67,178. These counts precede
the latest changes to the lanes, the refill engine, the index file and the
event queue. RAMs, clock gates and synchronizers are instantiated through
the wrappers ``ram_256x128``, ``ram_256x32``, ``ram_128x64``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Consume path
------------

A request runs through seven registers, counted in rising edges of ``clk``
from the edge at which the lane accepts it.

====  =====  ============================================================  =====
Edge  Stage  Work                                                          Level
====  =====  ============================================================  =====
0     L0     QP number registered at the north pins                        pf
1     L1     the lane's map RAM samples the QP number                      pf
2     L2     map entry checked, SRQ number registered at the south pins    pf
3     L3     index file decides status and slot, updates CI, registers     top
             the grant
4     L4     grant written into the lane's bank queue                      pf
5     L5     bank arbiter drives the ring RAM address, the RAM samples it  pf
6     L6     RAM data crosses the crossbar into the lane output register   pf
====  =====  ============================================================  =====

The uncontended latency of a landed WQE is therefore 6 against the limit of
7. The seventh cycle is held in reserve for a register after the ring RAM, to
be added only if the read path fails to close at the slow corner. The grant
inputs of the partition are not registered at its pins, because a register
there would take that cycle.

``laneN_req_ready`` is a register. A request accepted while L0 cannot move
on waits in a skid register, and a map result that L2 cannot send waits in a
hold of two entries.

Grants
^^^^^^

At L3 the index file answers up to four requests from the SRQ state as it
stands in that cycle. For lane ``k`` on SRQ ``s``, the rank ``r`` is the
number of lower-numbered lanes with a request on ``s`` in the same cycle.
``avail_cap`` is ``min(4, LI - CI)`` and ``posted_cap`` is
``min(4, PI - CI)``. The first row that holds gives the status.

==================================  ======  ==============================
Condition                           Status  Slot
==================================  ======  ==============================
``s >= SRQ_COUNT`` or ENABLE is 0   NOMAP
ERROR is 1                          ERROR
``avail_cap > r``                   OK      ``(CI + r) mod 32``
``posted_cap <= r``                 EMPTY
otherwise                           MISS
==================================  ======  ==============================

CI advances by the number of OK grants in the cycle. Each lane reads 15 bits
of its SRQ (``CI[4:0]``, the two caps as 4-bit thermometers, ENABLE and
ERROR) through one-hot selects in eight groups of eight. The OK grants of a
cycle are registered for each SRQ as a thermometer and added into CI, the
posted count and the offsets wherever those are read in the next cycle. The
grant path therefore ends at that register, the L3 grant register and the
clock gates of the SRQs named, and every other state register loads from
registers. Because ``posted_cap`` counts the posted WQEs up to 4,
a lane ranked behind the last posted WQE gets EMPTY, while a lane ranked
behind the last landed but not the last posted WQE gets MISS.

A request whose map entry is not valid does not reach the index file and is
answered NOMAP by its lane.

Bank queue and arbiter
^^^^^^^^^^^^^^^^^^^^^^

Each lane has a bank queue of five entries. L2 sends a request only while
the entries in the queue, the requests at L2 and L3 and the new request
together number at most five, and while the lane's eight-entry response
order has room. The rule does not subtract the read of the current cycle,
which keeps the arbiter off the send path. With four entries a lane holding
two candidates could then not send, so the fifth entry keeps one request a
cycle flowing while two candidates wait.

The two oldest entries of each lane are its candidates. In each cycle the
bank arbiter first matches the oldest candidates to the banks, then the
younger candidates of lanes whose oldest was not granted, on banks that no
oldest candidate asked for. It grants at most one read per lane and per bank
and skips a RAM that a refill write holds in that cycle. Priority among lanes
rotates every cycle. A read that is not the next response to leave goes to
one of two reorder buffers, and responses keep request order whatever their
status. A candidate other than the next response is eligible only while at
most one WQE waits in the buffers, counting the read in flight. Eligibility
is computed from the lane's next state and registered a cycle ahead, so the
arbiter starts from flops.

A map write takes all four map RAMs for one cycle, and a lookup due in that
cycle waits one cycle.

With each lane on a different bank, all WQEs landed and no refill or map
write, the four lanes deliver four WQEs a cycle. With SRQs spread evenly and
refill streaming they must deliver at least 2.5 while the store holds
prefetched WQEs. Sustained beyond the store's contents, consumption cannot
exceed the refill rate of two WQEs a cycle, which is one 256-bit AXI beat a
cycle. That ceiling is set by the AXI data width. When the lanes are held to
the refill rate, rotating priority gives each lane about a quarter of the
WQEs.

Ring store
----------

The store holds 2,048 WQEs of 128 bits in four banks, 32 slots for each of
64 SRQs. Each bank is two ``fakeram_256x128``. At ``SRQ_COUNT`` 48 the words
of SRQs 48 to 63 are used only by memory BIST.

==========================  ==============================
Item                        Value for WQE ``i`` of SRQ ``s``
==========================  ==============================
Slot ``p``                  ``i mod 32``
Bank                        ``(p + s) mod 4``
RAM within the bank         ``p[2]``
RAM address                 ``{s, p[4:3]}``
==========================  ==============================

Consecutive WQEs of one SRQ fall in consecutive banks, and equal indices of
different SRQs are skewed across the banks.

Refill writes have priority over reads and a fixed latency. A 256-bit beat
carries the WQEs of slots ``p`` and ``p + 1`` (``p`` even), which go to RAM
``p[2]`` of two neighbouring banks. A read of a RAM that a write holds waits
one cycle. LI advances only after the write, so a granted index always reads
written data. A read is performed when the RAM samples its address, and slot
``p`` may take index ``i + 32`` only after the read of index ``i`` has been
performed. The offer count and the trim of the refill engine enforce this.

Index file
----------

The index file holds the state of each SRQ in registers.

===============  ====  ======================================================
Field            Bits  Meaning
===============  ====  ======================================================
``ci``           16    consumer index CI
``posted``       16    posted count ``P = PI - CI``
``fi_off``       6     ``FI - CI``, 0 to 32
``li_off``       6     ``LI - CI``, 0 to ``fi_off``
``taken``        4     OK grants of the last cycle, as a thermometer
``enable``       1     ENABLE
``error``        1     ERROR
``outstanding``  1     an offer or a burst is outstanding
``armed``        1     LIMIT_ARMED
``limit``        16    LIMIT
``watermark``    6     WATERMARK
``need``         1     index tests of the refill need bit, a cycle old
===============  ====  ======================================================

``ci``, ``posted``, ``fi_off`` and ``li_off`` are held before the grants in
``taken``, which are added when they are read. That is 75 bits per SRQ and
3,600 flops at 48 SRQs. PI, FI and LI are formed as ``CI + P``,
``CI + fi_off`` and ``CI + li_off`` only for register reads and offers.
Because a doorbell must not move PI back (*Carnallite-SRQ interface*,
Doorbells), ``li_off <= fi_off <= 32`` and ``fi_off <= P`` always hold.

The table gives each event that changes the state of one SRQ.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Change
   * - ``g`` OK grants at L3
     - CI grows by ``g``, and ``P``, ``fi_off`` and ``li_off`` fall by ``g``
   * - Doorbell accepted at edge ``n``
     - at edge ``n + 2``, ``P = db_pi - CI`` with CI after the grants
       registered at ``n + 1``
   * - Landing
     - ``li_off`` grows by ``ix_land_count``, and ``ix_land_last`` clears the
       outstanding mark
   * - Landing with error
     - ``error`` is set, an error event is queued and ``fi_off`` takes the
       new ``li_off``
   * - Pick
     - the outstanding mark is set
   * - Withdrawal
     - the outstanding mark clears
   * - Acceptance
     - ``fi_off`` grows by ``ix_accept_count``, and a count of 0 clears the
       outstanding mark
   * - Limit check
     - when ``enable``, ``armed`` and ``P < limit`` hold, a limit event is
       queued and ``armed`` clears
   * - ``SRQ_LIMIT`` write
     - ``limit`` is written and ``armed`` is set
   * - ``SRQ_INDEX`` write
     - CI and ``P`` follow the written PI and CI, ``fi_off`` and ``li_off``
       become 0, ``armed`` and ``error`` clear
   * - ``SRQ_CTRL`` write
     - as given in *Carnallite-SRQ interface*, Register rules
   * - End of a wake or a BIST
     - ``fi_off`` and ``li_off`` become 0 and the outstanding mark clears,
       for all SRQs in one cycle
   * - ``rst_n``
     - all fields become 0

All events that meet on one SRQ in one cycle take effect together. A
doorbell accepted at edge ``n`` is applied at ``n + 2``, so the grants
registered at ``n + 1`` are judged against the old PI and those registered
at ``n + 2`` see the new posted count. A register write takes effect at the
end of its cycle, and grants in that cycle see the old values. An ``SRQ_INDEX`` write
supersedes a doorbell of the same SRQ accepted one or two edges before the
write is performed, so that PI then comes from the write. A doorbell accepted
at the write's edge or later is applied after it. The write is allowed only
while the SRQ is disabled. A pick and a clear of the outstanding mark cannot
meet, because a pick needs the mark clear.

From the cycle in which the index file looks up a register access of an SRQ
until the access is performed, that SRQ is not picked for refill. A write
that clears ENABLE or ERROR waits in this state, with the ring handshake
held, until the outstanding mark of that SRQ is clear, so it never meets an
offer or a burst. Grants that are still unread when an SRQ is disabled, or
when its indices are rewritten, are protected by the trim of the refill
engine, which works on slots and not on indices.

Refill
------

Need bit
^^^^^^^^

An SRQ needs a refill when all of the following hold:

- ``enable`` is 1, ``error`` is 0 and the outstanding mark is clear
- no register access of the SRQ is in progress
- ``P > fi_off`` (PI is ahead of FI)
- ``fi_off < watermark`` and ``fi_off < 32``
- not the case that ``fi_off`` is 31 and CI is odd

The pick takes candidates only while the power controller lets refill run,
that is in its working state with ``LANE_ENABLE`` set. The last term leaves
out the case in which a burst of the one free slot would start at an even
index, and such an SRQ becomes a candidate again at its next grant.

The index tests (the last three terms) are evaluated for every SRQ in every
cycle and registered, so the pick sees them a cycle old. The flags of the
first two terms are live. A stale index test can only lead to a pick whose
count is 0, which is withdrawn, with one exception. In the cycle after a
write that lowers WATERMARK, the old watermark can still let one pick
through, and the burst is issued, as the register rules of *Carnallite-SRQ
interface* allow. Because the tests run every cycle, an SRQ becomes a
candidate after a wake, a BIST, an enable or a cleared error without any
new doorbell.

Pick and offer
^^^^^^^^^^^^^^

A round-robin pick chooses at most one SRQ a cycle among the need bits,
while the pick register is free or moving on. An offer runs through these
registers.

======  =============================  ==============================================
Edge    Register                       Content
======  =============================  ==============================================
t       pick                           SRQ picked, outstanding mark set
t + 1   context read                   the context RAM samples the SRQ's context
                                       address, and FI, P and the space are read
                                       from the SRQ's registers
t + 2   offer (``ix_offer_*``)         SRQ, FI, count and context word, or a
                                       withdrawal when the count is 0
t + 3   partition pins                 the offer inside ``srq_pf``
t + 4   accept (``ix_accept_*``)       count after the trim, 0 when declined
t + 5   index file                     FI grows by the count, or the mark clears
======  =============================  ==============================================

The context read moves a cycle later each time the context RAM port or the
register lookup is busy (see Register access), and the stages after it move
with it. A withdrawal clears the outstanding mark one edge after the offer
edge.

The count ``n`` is computed from the values read at the context read. It is
``min(PI - FI, 32 - fi_off, 32 - (FI mod 32))``. When ``n`` is less than
``PI - FI`` and ``FI + n - 1`` is even, ``n`` is reduced by one. An offer
whose count is 0 is withdrawn, which means that it is not presented and its
outstanding mark clears, or the SRQ would never be refilled again. With the
need bit above, a count of 0 arises only from a doorbell that moves PI back,
which is not allowed. The protocol models, whose need bit admits an SRQ 31
past an odd CI when exactly one WQE is posted beyond FI, reach a count of 0
with an ordinary doorbell between the pick and the count.

Trim and acceptance
^^^^^^^^^^^^^^^^^^^

The refill engine trims the offer in the cycle after it reaches the partition
pins. For each lane, the oldest entry of the offered SRQ in the lane's bank
queue gives a room of ``(q - FI) mod 32`` for its slot ``q``, and a lane with
no such entry gives 32. When the smallest room is below the count, the count
becomes that room, less one when ``FI + room - 1`` is even. The engine
declines with count 0 when the trim leaves nothing, when all 32 tags are in
use or when the AR skid register is full. Otherwise it takes the lowest free
tag, loads the burst into the AR register or its skid register, and answers
with the accepted count.

The bank queues alone are enough. The index file read CI for the count at the
context read, two edges before the offer reached the pins. A grant
registered at L3 by then entered its bank queue one edge later, so at the
trim it is queued or already read. A grant registered later has an index at
or above that CI, and the count keeps the burst below that CI plus 32, so it
cannot reach the slot of that grant. Between them the two rules keep a slot
from being written before its read.

Bursts
^^^^^^

A burst fetches WQEs ``FI`` to ``FI + n - 1``. It never crosses a multiple
of 32 in the index, and so does not cross the end of the host ring (at least
32 WQEs, aligned to its size) or a 4 KB boundary. A burst cut by space or by
the boundary of 32 ends on an odd index, so its last beat is full. Only the
first beat after an odd doorbell, a wake or a restart carries a single WQE.

===================  ========================================================
AR field             Value
===================  ========================================================
``axi_arid``         the tag, one of 32
``axi_araddr``       ``BASE + ((FI with bit 0 cleared) mod (32 << RING_SIZE)) * 16``
``axi_arlen``        ``(last >> 1) - (FI >> 1)``, 0 to 15
``axi_arcache``      ARCACHE of the context word
``axi_arprot``       ARPROT of the context word
===================  ========================================================

BASE is aligned to the ring size, so the offset is ORed into it. Each SRQ
has at most one burst outstanding, so 32 tags are enough for 32 bursts.

Landing
^^^^^^^

A beat accepted at edge ``A`` is registered at the east pins at ``A``, passes
one register stage midway at ``A + 1`` and the bank write register at
``A + 2``, and is written into the RAMs at ``A + 3``. The bank arbiter masks
those RAMs for the read of edge ``A + 3``. The landing message leaves its
register at ``A + 4``, the index file adds it to LI at ``A + 5``, and a grant
of a WQE in that beat can be registered at ``A + 6`` at the earliest.

The first beat of a burst that starts at an odd index carries one WQE in
``axi_rdata[255:128]``, and the last beat of a burst that ends at an even
index carries one in ``axi_rdata[127:0]``. ``axi_rready`` is high whenever
the partition is out of reset and its clamps are open. With one beat a cycle
the refill rate is two WQEs a cycle, and it must be at least 2.0 from odd
starting indices.

A beat with ``axi_rresp`` other than OKAY, and the beats after it in the
same burst, are not written. They send no landing message except for the
last beat, whose message carries count 0 with ``ix_land_last`` and
``ix_land_error``. A burst whose last beat arrives with WQEs still missing
also ends in error. The tag is freed with the last beat. A beat whose tag is
not in use is dropped.

Events
------

The event queue keeps one pending bit per SRQ and event type, 96 bits at 48
SRQs. A limit check or a refill error sets the bit, and a second event of
the same type merges with a pending one. An event raised in the cycle in
which ``ev_`` takes the pending event of the same SRQ and type stays
pending, so it is delivered again and not lost. The queue offers pending
events in the order given in *Carnallite-SRQ interface*, Limit and error
events, and holds ``ev_valid`` with its ``ev_srq`` and ``ev_type`` until
``ev_ready`` is high. The next event is chosen from registers alone (the
pending bits and the event shown, as if the shown event were taken), so
``ev_ready`` only loads the output registers.
Only ``rst_n`` clears the pending bits.

Register access
---------------

The ring node receives frames on ``ring_clk`` and handles one frame at a
time. A frame for another node is received whole and sent on with its hop
count lowered. A frame with hop count zero is decoded, and its access
crosses into ``clk`` through a four-phase request and acknowledge with
two-flop synchronizers. The address, data and write bit are held stable from
before the request rises until the acknowledge rises, and read data is held
from before the acknowledge rises until the request falls. ``config_regs``
performs the access, passing SRQ registers to the index file and context and
map accesses to ``context_store``. Only a ring reset drops the request
before the acknowledge. ``config_regs`` then abandons an access that it has
not yet performed, the index file abandons a write that waits on a burst,
and an access that ends after the drop is not acknowledged, so the next
request is answered by its own access. A ring reset also clears the held
fields (case T5 of *Carnallite-SRQ design review*). The reply leaves with
hop count 255 and its status. The receiver keeps running while the node sends. How the node
treats a frame that arrives while it holds another is given in
*Carnallite-SRQ interface*, Ring frames.

The context RAM holds the SRQ contexts in words 0 to 63 (``CONTEXT_LO`` is
bits 31 to 0 of the word, ``CONTEXT_HI`` bits 63 to 32) and the always-on
copy of the QP map in words 64 to 127. The entry of QP ``q`` is bits
``16m + 15`` to ``16m`` of word ``64 + q / 4``, with ``m = q mod 4``. A map
RAM word holds the entry in bits 15 to 0 and zero above. Accesses to SRQ
registers and context words of SRQs at or above ``SRQ_COUNT`` return
status 2.

The port of the context RAM is given, in order of priority, to BIST (for the
whole test), the second cycle of a ring write, the wake copy, the first
cycle of a ring access and the refill pick. A ring access to a context word
or the map waits while BIST runs. The refill pick also waits while the index
file looks up a register access, since both read the SRQ registers through
one select.

Power domains
-------------

Every output of ``srq_pf`` passes an AND gate in ``srq_top`` whose enable
``clamp_open`` is the power controller's clamp register or ``test_mode``. A
clamped output reads 0, so the valids from the partition are low. The
clamps are placed in the channels beside the partition. Inputs of the
partition are not clamped. The partition clock comes from an always-on
``clock_gate`` in the top, whose enable is the power controller's clock
enable register or ``test_mode``, and whose test enable is ``scan_en``. The
partition reset is a power controller register ANDed with the top's
synchronized reset, so that it asserts as soon as the top's reset does. The
partition registers this reset on its own clock before any of its logic
sees it, so that no path from the top's reset synchronizer ends at a
partition clock gate. The partition therefore enters and leaves reset one
edge after the reset pin of the partition changes, within the 16 reset
cycles of the wake.

Every output register of the partition has a synchronous reset, so its value
is known before the clamps open. Top registers load partition data only
while a valid from a reset register is high. The UPF describes VDD, VDD_PF,
the switch control of the power manager and the isolation by the AND
clamps, with ``clamp_open`` as the isolation enable. Both supplies are at
the same voltage, so there are no level shifters.

A four-state simulation of power-down and wake on the final netlist, with
all VDD_PF nets forced unknown while the supply is off, must show no
always-on register or output going unknown and no doorbell lost.

Sleep
^^^^^

The power controller starts a sleep when the synchronized ``pm_sleep_req``
is high in its working state.

#. One edge later ``lane_enable`` to the partition and the refill pick's
   enable fall, so the lanes drop ready and no SRQ is picked.
#. The drain lasts at least 16 cycles and until ``pf_idle`` is high and no
   SRQ has its outstanding mark set. Outstanding bursts end in this step.
#. At one edge the clamps close, the partition clock enable falls, the
   partition reset is asserted and ``pm_sleep_ack`` rises. AWAKE reads 0.

The partition clock stops after that edge, so the partition reset takes
effect only in the next wake. The power manager may then switch VDD_PF off.
Doorbells, limit events and ring accesses continue, and a QP map write
updates only the context RAM.

Wake
^^^^

The power manager restores VDD_PF and drops ``pm_sleep_req``. When the
synchronized request falls, the power controller runs the wake.

#. The partition clock starts with the partition reset held for 16 cycles.
#. The partition reset is released, and the index file sets
   ``fi_off = li_off = 0`` and clears the outstanding mark for all SRQs.
#. The map copy reads context words 64 to 127 and writes the four entries
   of each word into the four map RAMs, one entry a cycle, six cycles a word
   and 384 cycles in all.
#. The clamps open, ``pm_sleep_ack`` falls and AWAKE reads 1. One edge
   later ``lane_enable`` follows ``LANE_ENABLE`` and the refill pick resumes.

A wake takes about 400 cycles, about 500 ns or 100 ring clocks. A ring write
to the map waits, with its handshake held, from the start of the wake until
the copy ends, and then writes the context RAM and the map RAMs. The lanes
raise ready two edges after ``lane_enable`` rises, since the partition
registers it at its pins. Refill then fetches again from the consumer index
of each SRQ.

Start from reset
^^^^^^^^^^^^^^^^

``power_ctrl`` resets to its off state, with the clamps closed, the
partition clock stopped and the partition reset held. ``pm_sleep_ack`` is
low from the first edge after ``rst_n`` asserts until the reset ends. At the first edge after the reset ends, the
power controller raises ``pm_sleep_ack`` and stays asleep if the
synchronized request is high, and otherwise runs the whole wake. A reset
while VDD_PF is off therefore leaves the clamps closed, and the map copy
always runs before they open.

Memory BIST
^^^^^^^^^^^

A write of 1 to ``BIST`` clears ``LANE_ENABLE``, and the power controller
takes the start at the edge that performs the write, where it also clears
BIST_DONE and BIST_FAIL. It drains the partition as for a sleep, with the clamps left open, then sets
BIST_BUSY and starts ``pf_mbist`` on the twelve partition RAMs in parallel
and ``ao_mbist`` on the context RAM. March C- takes ten operations per word,
so the test lasts 2,560 cycles in the partition and 1,280 on the context
RAM. When both have finished, the index file sets ``fi_off = li_off = 0``
and clears the outstanding mark for all SRQs, BIST_BUSY clears, and
BIST_DONE and BIST_FAIL are set. The lanes stay not ready and refill stays
off until software has reloaded the contexts and the QP map and set
``LANE_ENABLE``.

A BIST start is refused with status 2 unless the power controller is in its
working state, so it is refused while AWAKE is 0 and while a drain or a BIST
is in progress. A sleep request that rises during BIST is served when BIST
ends.

Resets
------

Each clock domain has a separate reset. Both external resets are synchronized
by ``reset_sync`` (asynchronous assertion, release at the second rising edge
of the domain's clock after the pin rises). All other flops have a
synchronous reset or none. The synchronizers of asynchronous inputs have no
reset, so their outputs are valid when a reset ends.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Reset
     - Effect
     - Ports while asserted
     - First transfer after it
   * - ``rst_n``
     - Resets the ``clk`` registers of the top at the next edge and puts the
       power controller in its off state. The clamps close and ``db_ready``
       falls as the reset asserts, ahead of that edge. The partition registers are reset
       by the 16 clocks of the wake that follows, since the partition clock
       is stopped. SRQs are disabled with indices 0, events are cleared and
       ``LANE_ENABLE`` is 0. The context RAM and the map RAMs keep their
       contents.
     - Lanes and AXI are clamped and ``db_ready`` is low from the assertion.
       ``ev_valid`` and ``pm_sleep_ack`` are low from the first rising edge
       of ``clk`` after it. Ring frames are received, and an access waits
       until the reset ends.
     - ``db_ready`` rises one edge after the internal reset ends. Lanes
       take requests after the wake once ``LANE_ENABLE`` is set.
   * - ``ring_rst_n``
     - Resets the ring side of the ring node. A frame in progress is
       dropped. Its access is abandoned if the ``clk`` side has not yet
       performed it, and stays performed otherwise. Nothing on ``clk`` is
       reset.
     - ``ring_in_*`` is ignored and ``ring_out_valid`` is low.
     - A frame may start at the third rising edge of ``ring_clk`` after the
       pin rises. The node takes an access only after the ``clk`` side has
       dropped its acknowledge.
   * - Partition reset
     - Resets all partition registers, which empties the lanes and the
       refill engine and drives the partition outputs to 0 behind the
       clamps. It acts only while the partition clock runs, one edge after
       it changes at the partition's pin, since the partition registers it
       first.
     - Lanes and AXI are clamped. Doorbells, events and ring accesses
       continue.
     - The lanes take requests two edges after ``lane_enable`` rises.
       ``axi_rready`` is high from the edge at which the clamps open.

No port accepts a transfer while the logic behind it is in reset. In
``test_mode`` the reset synchronizers are bypassed, the partition reset
follows the synchronized top reset, and the clamps and the partition clock
enable are forced open, so scan controls all resets.

Clocks, scan and test
---------------------

==============  ==========  ============  ==========================
Clock           Period      Scan shift    Relation
==============  ==========  ============  ==========================
``clk``         1.25 ns     10 ns         core clock
``ring_clk``    5.0 ns      10 ns         asynchronous to ``clk``
==============  ==========  ============  ==========================

The clock uncertainty is 38 ps for setup and 10 ps for hold. Setup is
checked at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF. The
gated partition clock is the only clock derived inside the block, and no
port is on a divided clock. The crossings are the ring handshake and the
power manager handshake. Paths into their synchronizers and the data held
across the ring handshake are bounded to one ``clk`` period by
``set_max_delay -ignore_clock_latency``, with the hold check removed, so that
the data settles before the synchronized request arrives.

======================  =====================================================
Mode                    Constraints
======================  =====================================================
``func``                both clocks, partition awake
``pf_off``              top only, with the clamp enable held closed
``shift``               both clocks at 10 ns, ``scan_en`` high
``mbist``               BIST select held by case analysis, paths at speed
======================  =====================================================

The partition has ``func``, ``shift`` and ``mbist``. Full scan uses scan flops
with synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
Chains hold at most 600 flops and stay inside one power domain and one
clock. The top has 20 chains. Chains 0 to 7 run through the partition, as
given in *Carnallite-SRQ interface*, Ports of srq_top, chains 8 to 18
through the always-on ``clk`` logic and chain 19 through the ``ring_clk``
logic. The flow stitches them by location after placement. In the placed
runs at ``SRQ_COUNT`` 64 the partition chains held 520 or 521 flops, chains
8 to 18 at most 498 and chain 19 held 150 (*Partition placement* and *Top
placement*). Shift runs at 100 MHz, and the test ports have 40% of the shift
period outside the block. Registers that load on an enable are gated in
groups through ``clock_gate`` (ICG with ``scan_en`` on its test enable), for
example the per-SRQ state of the index file, the tag table and the wide data
registers. Single flops are not gated. Memory BIST runs March C- at speed on
all thirteen RAMs, started and read over the ring.

Floorplan
---------

The die is a 3:2 rectangle derived from the synthesized design (see Die and
utilization). The partition, 240.03 x 115.56 um, sits in the northeast
corner with a channel of 6 um to the north edge and 8 um to the east edge.
The north channel holds the lane port buffers and clamps, and the east
channel those of AXI. The always-on logic fills the strip south of the
partition and the strip west of it, with the context RAM at the east end of
the south strip and the partition clock gate below the partition clock pin.

The clocks and resets sit on the south edge within 12 um of the southwest
corner, and the power manager and test ports on the west edge below the
partition. Lane pins are on the north edge, each lane over its quarter of
the partition, AXI pins on the east edge beside the partition, and
doorbells, events and the ring on the south edge from 20 um to 20 um short
of the east corner. Pins on the north and south edges are on M5, and those on
the east and west edges on M4.

==========  ===========================  ====  ==============================
Edge        Ports                        Pins  Length
==========  ===========================  ====  ==============================
North       lanes                        568   4 x 58 um, one range per lane
East        AXI                          336   123.9 um, from the partition's
                                               south edge to the die's north
                                               edge
South       doorbells, events, ring      51    die width less 40 um
West        power manager, test          44    below the partition
Southwest   clocks and resets            4     11 um of the south edge
==========  ===========================  ====  ==============================

The tightest spacing is on the east edge, about 0.37 um a pin, over seven M4
tracks (48 nm pitch). The lanes have about 0.41 um a pin on M5. The partition has the lane pins on its north edge
under the top's, lanes 0 to 3 from west to east, the AXI pins on its east
edge, and its other 225 pins (index interface, map write bus, clock, reset,
test and control) along its south edge, facing the index file. Its clock pin
is at the middle of its south edge. The partition's AXI pins stand at an
even pitch of 0.333 um over its whole east edge, the read-address channel
and the read response's control in the north and the read data below in
falling bit order: beside their registers, the read-data pins had crowded
into 20 um and the corner did not route (run pf-24, *Sixth pass* record).
The other pins of both levels are placed again after global placement,
within the same edges and ranges, so that each follows its register.

Inside the partition the twelve RAMs form one row 84 um high, 10 um above
the partition's south edge. The row runs from west to east as follows:

- the four map RAMs in two stacks of two abutted RAMs, with a shared channel
  of 6 um
- banks 0 to 3, each two ring RAMs with their pins facing a shared channel of
  8 um that holds the bank's logic and hold buffers
- the refill engine

The RAM pins are on the left edge, so the west RAM of each pair is placed MY
and the east RAM R0. Groups are 4 um apart. Keep-outs of 2 um surround each
RAM. The channels between RAMs carry blockages of 50% density in global
placement, which are made soft before legalization (*Partition
placement*). The lanes, the bank arbiter and the crossbar's output
registers lie in the strip along the north edge of the partition, lanes 0 to
3 from west to east. Registers that drive an output port, or are the only
load of an input port, are held beside their pins in global placement. The
crossbar's 512 bits run north over the RAMs on M5 to M7, and the refill's
256 bits run west on M6 from the east edge through one register stage
midway. The RAMs block M1 to M4 only.

Clock tree
----------

``clk`` enters at the southwest corner. The top builds its tree from there to
its registers, the context RAM and the partition's clock gate. The partition
builds the tree inside it from its clock pin. RAM clock pins are taken off
the net before the tree is built and joined to leaves of their own on the
register tree, rather than given a macro tree. The top's
registers are delayed to match the partition's insertion, so that skew over
both levels stays within 80 ps. The L2 registers of the partition and the
L3 registers of the index file are clocked within 20 ps of each other.

Port budgets count from the mean clock arrival at the registers, so
insertion delay is not part of any port budget. The constraints give every
port delay through ``at_mean_arrival``, and the flow reads them again once
the tree is built. What matters instead is that registers on port paths stay
within the window around the mean arrival that the clocks check of
``signoff`` allows, which it judges after the clock tree. Skew and
insertion over both levels are measured flat by a project script.

Power grid
----------

VDD, VDD_PF and VSS each have bumps at a 50 um pitch over the whole die,
staggered between the rails. The top's grid carries all three on M8 and M9
straps at a 3.6 um pitch, so that every supply crosses the narrow north
channel, and feeds VDD down to the top's rows through M1 to M7. Its M9
straps are its supply pins, where the bumps land. The partition has a
separate VDD_PF and VSS grid from the M1 and M2 rails through straps on M3
to M7, with M5 straps over the RAMs to reach their M4 supply pins. Its grid
pins are on M7, and the top joins them from M8.

The top's straps stop 1 um short of the partition, so a top row that
reaches into that halo has one rail without vias. Such rows, one below and
one above the partition, take no cells. The power-grid stage also blocks
the rows on both sides of any M2 rail stretch of more than 16.2 um (three
strap pitches) without a via to M3; under the partition that is the VSS
rail at y 50.76 um. Global placement keeps such rows empty, but timing
repair may still place cells in them.

The RAM load is counted at 1.5 mW for each ``fakeram_256x128`` and 0.5 mW for
each other RAM, 14.0 mW in the partition and 0.5 mW in the top. The kit's
RAM Liberty already carries about 2.3 mW each at 800 MHz, so make builds a
run-time copy of each RAM Liberty with its power tables zeroed, and the
sign-off configuration of both levels names those copies. Static drop is
checked at the peak workload (four lanes consuming and refill streaming)
with IR maps of both rails.

Sizes and margins
-----------------

Die and utilization
^^^^^^^^^^^^^^^^^^^

The core gives 53% utilization of the standard cells of both levels and all
thirteen RAMs. ``signoff`` counts the partition as one macro at the top, so
the 53% is measured flat over both levels by a project script. The top's
floorplan derives the die from the synthesized cell area of both levels each
time it runs, so the die follows ``SRQ_COUNT`` and the RTL.

=============================  ==============================================
Item                           Value
=============================  ==============================================
RAM area                       13,001.5 um2: 8 x 16.72 x 84.0 (ring),
                               4 x 8.36 x 42.0 (map), 16.72 x 21.6 (context)
Cell area at routing           1.25 times the synthesized area of both levels
Core area                      (1.25 x cell area + RAM area) / 0.53
Core margin ``m``              0.54 um
Die height ``h``               ``(5m + sqrt(m^2 + 6 x core area)) / 3``,
                               rounded to whole row pairs of 0.54 um
Die width                      ``1.5 h``, a whole number of sites
=============================  ==============================================

The factor of 1.25 is the growth of cell area from synthesis to the routed
design, from scan flops, port buffers, repair, the clock trees and hold
buffers.

The first plan counted about 50,000 placed cells over both levels. The
index file at ``SRQ_COUNT`` 48 came to about twice its estimate, and taps,
clock, hold and repair buffers add about 8,500 cells, so the planned size
is about 79,000 placed cells (77,346 in the release run). From RTL
freeze on, the die is held by the sign-off goal on ``die_area_um2`` of
43,900 to 45,600 um2, which is 53% flat utilization within one point
(45,070 um2, 260 x 173 um, in the release run).

Partition and RAM row
^^^^^^^^^^^^^^^^^^^^^

The partition does not follow the count. Its width is set by its RAM row.

==================  ===========  ==========================================
Column              Width (um)   Derivation
==================  ===========  ==========================================
Core margin         0.54         west edge
Map RAMs            22.72        8.36 + 6 + 8.36, two stacks of 2 x 42.0 um
Bank 0 to bank 3    4 x 41.44    16.72 + 8 + 16.72
Gaps                5 x 4        after the map RAMs and after each bank
Refill engine       30.47        to the core's east edge
Core margin         0.54         east edge
Partition           240.03       4,445 sites of 0.054 um
==================  ===========  ==========================================

The height is the 84 um row, a south strip of 8 um from the partition edge
for the index-interface registers and a north strip of about 23 um for the
lanes, the arbiter and the crossbar's output registers, 115.56 um or 428
rows. The partition gave up 4 um of the 119.88 um first planned, so that
the index file's strip below it is 50.8 um high. The stacked map RAMs are 84.0 um high, the height of a ring RAM, so
one keep-out serves each stack.

Clock
^^^^^

Both levels build their clock trees by script rather than with the tree
builder, so that the depth of every path is fixed. From ``clk`` in the
southwest corner, BUFx24 repeaters carry the clock to the partition's clock
gate, an ICGx5 beside the partition's clock pin, and a second branch from
the port feeds the top's own tree.

Inside each level, every register sits exactly one leaf buffer below a
clock gate or, for registers without an enable, below a matching buffer.
The registers of one gate are cut into leaves at the median across their
longer side, in the ratio of the leaves that their estimated load needs, so
that the leaves of a gate come out near the same load. A leaf holds at most
40 fF by the estimate (pins and about the rectilinear Steiner length of its
registers' box) within a half-perimeter of 25 um, and a leaf under 10 fF
joins its nearest neighbour of the same gate if the two stay within 40 fF
and 30 um. Leaf buffers are sized by that estimate: BUFx8 up to 12 fF,
BUFx12f up to 26 fF and BUFx16f above, so that small and large leaves
switch alike. A gate or matching buffer drives up to four leaves within
30 um, and a gate whose leaves spread further is cloned, one copy a region.

The plan's leaf load of 45 to 50 fF is not met, and the leaves are not of
one load. A leaf of 45 fF needs about 60 registers of one gate within 25 um,
and the placer spreads each gate's registers among other logic (the write
gate of a bank drives 137 registers over 164 by 55 um). The band that the
tree meets is therefore set by the span: leaves of 0.6 to 37.5 fF with a
median of 15.0 fF in the partition and 3.2 to 30.3 fF with a median of
9.7 fF at the top, and leaf slew of at most 37.5 ps at SS (release 1.2's
release run, the clock-tree stage's report read after global route).

Each RAM column, the RAMs whose clock pins face one channel within 12 um,
hangs from one leaf of its own (BUFx16f for one RAM, BUFx24 for two), on the
tap nearest to it. A RAM's clock pin takes 25 fF, so the column leaf sits a
stage above the registers' leaves and arrives early, and it is delayed to
the mean arrival of the registers that feed its RAMs.

The gates, matching buffers and RAM leaves are the loads of a tree of
BUFx24 cells. The loads are cut into quarters of equal count, at the median
across the longer side and each half again, until a quarter holds at most
48 loads, and every quarter gets a branch midway between its buffers and
up to four taps of at most 12 loads each. Every tap therefore sits at the
same depth and no branch drives more than four buffers. The root drives
two halves' branches from beside the pin, and an arm of the root longer
than 110 um gets BUFx24 repeaters at even steps. After the tree is built, a
gate or matching buffer whose registers come early gets BUFx2 cells ahead
of it until the mean of every group lies within 12 ps of the latest. The
top's registers are then delayed at the root of its tree until their mean
meets the partition's, read from the partition's timing views, 14 ps ahead
of it for routing growth.

The nets from the root to the taps, and the top's trunk, are clock nets
routed on M6 and M7 at three times the width and twice the spacing. The
extraction rules hold one width a layer, so the extraction that sign-off
reads gives these wires a default wire's resistance, about 12 ohm/um, and
the tree is estimated and balanced at that figure at the clock-tree stage;
the global-route estimate takes the rule off these nets for the same
reason. The nets below the taps are routed on the signal layers and
estimated as signal wires. The global router takes every net that the
timer traces a clock through as a clock net, so a level is routed globally
before its constraints are read, and the router then keeps the tree's own
marking. The router counts a rule net's usage a hundred times on a gcell
edge that lacks the tracks of its rule, which a gcell partly under an M6
or M7 supply strap does, and drops the rule on a net still crossing such
an edge at its last congestion iteration. After the tree's placement,
every cell with a pin on a rule net within 0.35 um of an M6 or M7 strap
is therefore moved to the nearest free sites, within 8 um and ten rows,
where its pins on rule nets are clear, so taps, branches, gates and
balance buffers may stand up to that far from their computed places. A
cell with no such free place goes to the nearest clear place that no
other rule cell, fixed cell or blockage takes, and legalization moves the
other cells aside; a cell with no clear place at all stays and is
reported. The
global-route stage stops if the router dropped the rule on any net, if a
rule net runs off M6 and M7 for more than ten gcells, or if one has no
guide on M6 or M7 while its guides span more than ten gcells.

=========================================================  =======
Part of the insertion delay                                Budget
=========================================================  =======
Port to the partition clock pin, trunk and gate            110 ps
Partition pin to the farthest tap                          90 ps
Tap buffer                                                 40 ps
Clock gate                                                 30 ps
Leaf buffer and wire                                       45 ps
Spare                                                      35 ps
Limit                                                      350 ps
=========================================================  =======

The skew limit of 80 ps applies to all registers of both levels together,
and the index file's L3 registers must be clocked 0 to 20 ps after the
partition's L2 registers at the slow corner for the one-cycle grant.

IR drop
^^^^^^^

The limit is 3% of each rail at 1.25 times the peak workload. Static drop
scales with current, so the limit is 3% / 1.25 = 2.4% at the workload
itself, which is what sign-off analyses. The drops of the two levels add,
and the budget is shared out between them.

===========================  ========  ===============
Level                        Drop      At 0.7 V
===========================  ========  ===============
``srq_top``                  1.6%      11.2 mV
``srq_pf``                   0.8%      5.6 mV
Both, at the workload        2.4%      16.8 mV
Both, at 1.25 times it       3.0%      21.0 mV
===========================  ========  ===============

Grant budget
^^^^^^^^^^^^

The one-cycle grant runs from the L2 register in the partition through the
clamp and the index file to the L3 register. The table counts its terms at
the slow corner. The clock-to-output, clamp and latency figures are
estimates until the clock trees of both levels are built.

=================================================================  ======  =====
Term                                                               ps      Left
=================================================================  ======  =====
Period                                                             1,250   1,250
Setup uncertainty                                                  38      1,212
L2 clock-to-output (SDFHx1, about 120) and 20 um to the pin, 12%   150     1,062
Clamp                                                              45      1,017
L3 setup                                                           35      982
Clock skew between L2 and L3                                       20      962
5% derate on the unshared clock latency, about 320 ps each side    32      930
5% derate on the remaining data path                               44      886
=================================================================  ======  =====

About 880 ps remain for the index file's logic and wire. The stand-alone
synthesis of ``index_file`` at the slow corner constrains the grant inputs
to 700 ps, which keeps about 180 ps for placement and repair. It met that
constraint with +165.6 ps of slack and no wire, at ``SRQ_COUNT`` 64 (*Index
file grant path alone*).

Boundary budgets
^^^^^^^^^^^^^^^^

The partition's port budgets split each cycle between the levels, counted
from the mean clock arrival like all port budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Partition ports
     - Outside
     - Derivation
   * - ``ix_gnt_*`` and the other inputs from top registers
     - 375 ps
     - 30% for the top's register and wire, which leaves 70% (875 ps) inside
   * - Registered outputs (index interface, ``bist_*``, ``pf_idle``)
     - 1,062 ps
     - 150 ps (12%) inside after the 38 ps uncertainty
   * - Lane inputs
     - 565 ps
     - 500 ps plus 55 ps port buffer and 10 ps channel wire
   * - Lane outputs
     - 610 ps
     - 500 ps plus 55 ps, 10 ps and 45 ps clamp
   * - AXI inputs
     - 745 ps
     - 680 ps plus 65 ps
   * - AXI outputs
     - 790 ps
     - 680 ps plus 110 ps

At the top, the AXI outputs have 1,250 - 680 - 38 = 532 ps from the mean
clock arrival. Less 120 ps of clock-to-output and 45 ps of clamp, about 367
ps remain for wire, buffers and the 8 fF load, so the AXI output registers
sit at the east edge of the partition. Because the budget counts from the
mean arrival, it does not shrink as the insertion delay grows. On the
synthesized netlist of both levels with an estimated tree of ``BUFx4``
stages, timed in OpenSTA at the slow corner, the AXI output slack stayed at
+308.8 ps for mean insertions of 263, 419 and 575 ps, while a budget taken
from the clock port lost about 1.05 ps for each ps of insertion.

The L6 read path has about 890 ps for the crossbar and about 100 um of wire
after the RAM's 218 ps access time with its 10% derate (an estimate, since
the RAM has a typical view only), setup and the 5% derate.

Protocol models
---------------

The SRQ index protocol is model-checked in Murphi at two SRQs and a small
ring. One model covers the messages (doorbell, refill pick and acceptance,
landing out of order across SRQs, grant, reads completing out of order,
sleep, wake and BIST), with an unexpected message counted as an error. The
other follows the index file and the partition cycle by cycle, from pick to
acceptance and from grant to read. Both check that no WQE is lost, repeated,
read before it lands or read after it is overwritten, that no doorbell is
lost and that nothing deadlocks. ``make model`` runs them outside CI, and
both pass, at 6,077,396 and 479,709 states. The models settled the rules below. For each of the first five, a
variant of a model with the rule broken gives a counterexample.

- The pick marks the SRQ outstanding in its own cycle.
- A withdrawn offer clears the outstanding mark.
- The trim ends a burst before the slot of every unread grant of its SRQ,
  that is at most 31 past the oldest.
- Clearing ENABLE or ERROR waits until the outstanding mark is clear.
- Refill needs ``LANE_ENABLE``, so no context destroyed by a BIST is used.
- The sleep and BIST drain waits until no SRQ is marked outstanding.

The models also showed that the trim needs only the bank queue entries, and
that a disable need not wait for unread grants, which the trim protects. The
pipeline model evaluates the need bit from the current registers and the
offer count from the registers of the cycle in which the offer register
loads, while the RTL reads each a cycle earlier, and the model's need bit
admits the case noted under Pick and offer. The trim argument above holds
for either timing. What the models show, what their writer had to decide,
and what each leaves out are given in *Carnallite-SRQ protocol models*.

Verification
------------

The self-checking top-level testbench is written from this manual and
*Carnallite-SRQ interface*. Its host memory model writes WQEs that encode
their SRQ and index, so the scoreboard sees any WQE that is lost, repeated
or delivered out of order, and it fails any second burst in flight for one
SRQ. A transaction-level reference model of this manual feeds the
scoreboard. The runs print these figures. The measured values are from
``signoff run signoff/srq_top.toml --only lock,design,bench`` at
``SRQ_COUNT`` 48, in which all twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 28 12 46 14

   * - Figure
     - Limit
     - Conditions
     - Measured
   * - ``consume_latency_cycles``
     - at most 7
     - landed WQE, no contention
     - 6
   * - ``distinct_wqe_per_cycle``
     - at least 4.0
     - lanes on different banks, all landed, no refill
     - 4.000
   * - ``spread_wqe_per_cycle``
     - at least 2.5
     - each lane asking in every cycle for a random SRQ of all
       ``SRQ_COUNT``, host read latency 10 to 20 cycles, WATERMARK 24,
       refill streaming, over 1,000 cycles that open 100 cycles after the
       lanes start on a full store with 200 more WQEs posted on every SRQ
     - 2.733
   * - ``refill_wqe_per_cycle``
     - at least 2.0
     - lanes as for spread, host read latency 12 cycles, WATERMARK 16, over
       2,000 cycles once every SRQ has made two bursts after starting from
       odd PI and CI
     - 2.000

The spread window is limited to the store's contents plus what refill
brings in meanwhile. After it the same run checks that each lane receives at
least 95% of an even share of the refill-limited rate. The runs, and the
findings of the design review that each covers, are listed in
*Carnallite-SRQ design review*.
