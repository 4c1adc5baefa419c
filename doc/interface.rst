Carnallite-SRQ interface
========================

Carnallite-SRQ keeps up to 32 prefetched work queue entries (WQEs) for each
shared receive queue (SRQ) and hands them to four consume lanes. This manual
gives what is seen at the ports and registers of ``srq_top``, and at the
boundary between ``srq_top`` and its switched partition ``srq_pf``. Every
rising edge named below is an edge of ``clk`` unless stated otherwise.

Conventions
-----------

A transfer on a valid/ready port happens at a rising edge where both are
high. ``SRQ_COUNT`` is a parameter between 48 and 64 (48 in this build). An
SRQ number at or above ``SRQ_COUNT`` names no SRQ. Indices are 16 bits and
wrap. WQE index ``i`` of SRQ ``s`` is held in slot ``p = i mod 32``.

Ports of srq_top
----------------

Lanes (``N`` is 0 to 3, north edge, 500 ps budget on ``clk``):

=========================  ====  =====  =====================================
Port                       Dir   Width  Function
=========================  ====  =====  =====================================
``laneN_req_valid``        in    1      request present
``laneN_req_ready``        out   1      lane accepts a request (registered)
``laneN_req_qpn``          in    8      queue pair number
``laneN_rsp_valid``        out   1      response present for one cycle
``laneN_rsp_wqe``          out   128    the WQE, zero unless status is OK
``laneN_rsp_status``       out   3      see the status table
=========================  ====  =====  =====================================

AXI4 read master (east edge, 680 ps budget on ``clk``). Bursts are INCR with
32-byte beats, so ARSIZE is 5 and ARBURST is INCR and neither is a port.

=========================  ====  =====  =====================================
Port                       Dir   Width  Function
=========================  ====  =====  =====================================
``axi_arvalid``            out   1      read address valid
``axi_arready``            in    1      read address ready
``axi_arid``               out   5      tag of the burst
``axi_araddr``             out   48     byte address, 32-byte aligned
``axi_arlen``              out   8      beats minus one (0 to 15)
``axi_arcache``            out   4      from the SRQ context
``axi_arprot``             out   3      from the SRQ context
``axi_rvalid``             in    1      read data valid
``axi_rready``             out   1      high whenever the partition runs
``axi_rid``                in    5      tag of the beat
``axi_rdata``              in    256    two WQEs, the lower address in [127:0]
``axi_rresp``              in    2      OKAY (0) or an error
``axi_rlast``              in    1      last beat of the burst
=========================  ====  =====  =====================================

Doorbells and events (south edge, 560 ps budget on ``clk``):

=========================  ====  =====  =====================================
Port                       Dir   Width  Function
=========================  ====  =====  =====================================
``db_valid``               in    1      doorbell present
``db_ready``               out   1      high except in reset
``db_srq``                 in    6      SRQ number
``db_pi``                  in    16     new producer index (absolute)
``ev_valid``               out   1      event present, held until taken
``ev_ready``               in    1      event taken
``ev_srq``                 out   6      SRQ number
``ev_type``                out   1      0 limit reached, 1 refill error
=========================  ====  =====  =====================================

Ring, clocks, resets, power manager and test:

=========================  ====  =====  =====================================
Port                       Dir   Width  Function
=========================  ====  =====  =====================================
``ring_in_valid``          in    1      frame byte present (``ring_clk``)
``ring_in_data``           in    8      frame byte
``ring_out_valid``         out   1      frame byte present (``ring_clk``)
``ring_out_data``          out   8      frame byte
``clk``                    in    1      core clock, 800 MHz
``rst_n``                  in    1      core reset, asynchronous assertion
``ring_clk``               in    1      ring clock, 200 MHz, asynchronous
``ring_rst_n``             in    1      ring reset, asynchronous assertion
``pm_sleep_req``           in    1      power manager asks for sleep
``pm_sleep_ack``           out   1      VDD_PF may be switched off
``test_mode``              in    1      scan test, held 1 in shift
``scan_en``                in    1      scan shift enable
``scan_in``                in    20     chain inputs
``scan_out``               out   20     chain outputs
=========================  ====  =====  =====================================

Chains 0 to 7 run through ``srq_pf``, chains 8 to 18 through the always-on
``clk`` logic and chain 19 through the ``ring_clk`` logic. The RTL declares
the scan ports, ties ``scan_out`` low and leaves ``scan_in`` unread. The
flow stitches the chains.

Consume lanes
-------------

A lane accepts a request when ``laneN_req_valid`` and ``laneN_req_ready``
are high at a rising edge. Exactly one response follows each request, in
request order, as a single cycle of ``laneN_rsp_valid``. The response port
has no back-pressure.

The latency of a response is counted in rising edges. When a request is
accepted at edge ``n`` and its response register is loaded at edge ``n + L``
(so ``laneN_rsp_valid`` is high from edge ``n + L`` to edge ``n + L + 1``),
the latency is ``L``. For a WQE that has landed in the store and meets no
contention, ``L`` is 6. The limit is 7. A response with any other status
has a latency of 5 without contention.

===========  =====  ==========================================================
Status       Code   Meaning
===========  =====  ==========================================================
OK           0      ``laneN_rsp_wqe`` holds the WQE at the consumer index
EMPTY        1      nothing posted beyond the WQEs granted to older requests
MISS         2      posted but not yet landed, retry later
NOMAP        3      the QP has no valid map entry, or its SRQ is disabled
ERROR        4      the SRQ is stopped by a refill error
===========  =====  ==========================================================

A request with status other than OK consumes nothing.

A lane holds ``laneN_req_ready`` low while ``rst_n`` or the partition reset
is asserted, while the partition sleeps or wakes, while memory BIST runs,
and while ``LANE_ENABLE`` is 0. It may also drop ready for flow control.
With every lane on a different bank and every WQE landed, each lane accepts
one request in every cycle.

Requests that meet
^^^^^^^^^^^^^^^^^^

Several lanes that name one SRQ in the same cycle of the index stage are
served in lane order: lane 0 takes index ``CI``, the next requesting lane
``CI + 1``, and so on, and CI advances by the number granted. A lane is
granted index ``CI + k`` only if ``CI + k`` is below the landed index LI.
Otherwise it gets EMPTY if ``CI + k`` is not below PI, and MISS if it is.
Requests on different cycles are served in the order of their index stage.

Responses of different lanes are independent. A lane may read its younger
request's WQE from the store before its older one, but its responses leave
in request order.

Doorbells
---------

A doorbell is accepted when ``db_valid`` and ``db_ready`` are high and sets
the SRQ's producer index PI to ``db_pi``. A doorbell must not move PI
back. ``db_ready`` is low only from the assertion of ``rst_n`` until one
cycle after its release, so a doorbell is never refused in operation. A
doorbell for an SRQ number at or above
``SRQ_COUNT`` is accepted and ignored. Doorbells are taken while the
partition sleeps, wakes or runs BIST.

A doorbell accepted at edge ``n`` is seen by every grant made at edge
``n + 2`` or later. Requests that lanes accept at the same edge, with no
stall, reach the index file in the same cycle.

A doorbell, up to four grants, a landing, a refill acceptance and a refill
pick can meet on one SRQ in one cycle of the index file, and all of them
take effect. The new PI applies after the grants of that cycle, so a grant
in the same cycle is judged against the old PI. A doorbell never lowers the
number of WQEs granted.

Limit and error events
----------------------

Each SRQ has a 16-bit limit and an armed flag. Writing ``SRQ_LIMIT`` sets
the limit and arms it. While the SRQ is enabled and armed, and the posted
count ``PI - CI`` (after the cycle's updates) is below the limit, one limit
event is queued for the SRQ and the flag disarms.

A refill error response (``axi_rresp`` other than OKAY) stops the SRQ: its
ERROR bit is set, an error event is queued, and lanes get ERROR until
software clears the bit.

Each SRQ has one pending bit for each event type. A second event of a type
that is already pending for the SRQ merges with it, so software sees one
event. Pending events leave on ``ev_`` one at a time, in increasing order
of ``2 * ev_srq + ev_type``, starting after the event last shown and
wrapping around. ``ev_valid`` is held with its ``ev_srq`` and ``ev_type``
until ``ev_ready`` takes it.

Refill
------

The index file keeps, for each SRQ, whether it needs a refill: enabled, not
stopped, ``LANE_ENABLE`` set, no burst or offer outstanding, ``PI != FI``,
``FI - CI`` below the watermark, ``FI - CI`` below 32, and not the single
free slot that follows an odd CI at ``FI - CI = 31`` (its burst would round
to nothing). The index tests are taken from the registers of the previous
cycle and the flags are live, so an SRQ becomes a candidate again after a
wake, a BIST, an enable or a cleared error without any new doorbell. An SRQ
whose register access may clear ENABLE or ERROR is not picked until that
access ends. A round-robin pick offers at most one SRQ a cycle to the
refill engine.

A burst fetches WQEs ``FI`` to ``FI + n - 1`` with ``n`` from 1 to 32. It
never crosses a multiple of 32 in the index, and so never crosses the end
of the host ring or a 4 KB boundary. The address of WQE ``i`` is
``BASE + (i mod (32 << RING_SIZE)) * 16``. The first beat of a burst that starts
at an odd index carries one WQE in ``axi_rdata[255:128]``. The last beat of
a burst that ends at an even index carries one WQE in
``axi_rdata[127:0]``. A burst that is cut by the space in the store or by
the boundary of 32 ends at an odd index, so that its last beat is full.

Before the burst is issued, the refill engine trims it so that its last
index is at most 31 past the oldest WQE of that SRQ whose grant has not yet
been read from the store. A burst trimmed to nothing is declined. Each SRQ has at
most one burst outstanding, and ``axi_arid`` is one of 32 tags, so at most
32 bursts are outstanding.

Beats of different tags may interleave. The engine never holds
``axi_rready`` low while the partition runs. A beat's WQEs are in the
store three cycles after the beat is accepted, and LI advances after that.
The WQEs of an error beat are not written. After an error beat, the rest
of that burst is discarded, FI returns to LI when the last beat arrives, and
the SRQ stops.

Power manager
-------------

``pm_sleep_req`` and ``pm_sleep_ack`` form a four-phase handshake with the
board's power manager, and both are asynchronous to ``clk``.

Sleep starts when the synchronized request rises. Lanes drop ready, the
pipelines empty, refill stops offering and every outstanding burst ends.
The partition outputs are then clamped, its clock stops, its reset is
asserted and ``pm_sleep_ack`` rises. The power manager may switch VDD_PF
off only while ``pm_sleep_ack`` is high.

To wake, the power manager restores VDD_PF and then drops
``pm_sleep_req``. The partition is held in reset for 16 clocks, every SRQ
gets ``FI = LI = CI``, and the QP map is copied from the context RAM into
the four map RAMs. The clamps then open, ``pm_sleep_ack`` falls, and lanes
become ready if ``LANE_ENABLE`` is set. Refill then fetches again from each
consumer index.

Doorbells, limit events and ring accesses continue while the partition
sleeps and wakes. A ring map write that arrives during the map copy waits
until the copy ends.

The clamps close and the partition reset asserts as ``rst_n`` asserts. From
the first rising edge of ``clk`` after it, and while it stays asserted,
``pm_sleep_ack`` is low and the partition clock is stopped.
After ``rst_n`` the power controller starts from the sleeping state. It
raises ``pm_sleep_ack`` at the next edge if the synchronized request is high
and stays asleep while it is, and otherwise runs the whole wake sequence
with ``pm_sleep_ack`` low.

Resets
------

================  =============================================================
Reset             Effect
================  =============================================================
``rst_n``         Resets every ``clk`` register of the top, which clears
                  every SRQ (disabled, indices 0), every pending event and
                  ``LANE_ENABLE``, and puts the power controller in the
                  sleeping state. The partition registers are reset by the
                  16 clocks of partition reset in the wake that follows.
                  Lanes, doorbells, events and AXI accept nothing while it
                  is asserted. ``db_ready`` falls and the lane and AXI
                  outputs are clamped as it asserts, and ``ev_valid`` and
                  ``pm_sleep_ack`` fall at the first rising edge of ``clk``
                  after it. The context RAM and the QP
                  map keep their contents. A ring access that is waiting on
                  the ``clk`` side is performed after the reset ends, and a
                  write that the reset meets may be performed twice. An
                  access whose acknowledge the reset meets before the ring
                  node has taken the reply returns status 0 and data 0.
``ring_rst_n``    Resets the ring node on ``ring_clk``. A frame in progress is
                  dropped. Its access is abandoned if the ``clk`` side has
                  not yet performed it, and stays performed otherwise.
                  Nothing on ``clk`` is reset.
Partition reset   Driven by the power controller during sleep and wake.
                  Resets every partition register, empties the lanes and the
                  refill engine, and holds the partition outputs at their
                  idle values behind the clamps.
================  =============================================================

Both external resets are synchronized to their own clock, with asynchronous
assertion and synchronous release. No port accepts a transfer while the
logic behind it is in reset.

Ring frames
-----------

The configuration ring carries frames of eight bytes on ``ring_clk``, most
significant byte first, with ``ring_in_valid`` high for eight consecutive
cycles. Frames must be separated by at least one idle cycle. A frame that
breaks off early is dropped.

======  =====================================================================
Byte    Content
======  =====================================================================
0       hop count
1       bit 7 write (1) or read (0), bits 3:0 register address [11:8]
2       register address [7:0]
3 to 6  data [31:0], most significant byte first
7       status: 0 as sent, 1 done, 2 error
======  =====================================================================

A frame whose hop count is not zero passes through with the count lowered
by one. A frame with a hop count of zero is addressed to this node. The
node performs the access and sends the frame on with hop count 255, the
read data in bytes 3 to 6 (for a write, the data as written) and status 1,
or status 2 for an address that holds no register or a write that is not
allowed. A read answered with status 2 carries data 0. A frame for another
node starts to leave three ring clocks after its last byte arrived, and a
reply once its access has been performed.

The ring master keeps at most one frame outstanding on the ring, and sends
the next only after the previous one has returned. A frame that arrives
while this node waits on an access is dropped and never returns. One that
arrives while the node sends a frame, or in the cycle before it starts to
send, is handled after it.

Registers
---------

Addresses are 12-bit word addresses. Fields not listed read 0 and ignore
writes. A write to a read-only register returns status 2 and changes nothing. The
write-only BIST register reads as 0. ``s`` is an SRQ number and ``q`` a QP number.

===============  ===========  ======  ========================================
Address          Name         Access  Fields
===============  ===========  ======  ========================================
0x000            ID           RO      [7:0] ``SRQ_COUNT``, [15:8] 1
0x001            CONTROL      RW      [0] ``LANE_ENABLE``, reset 0
0x002            STATUS       RO      [0] AWAKE, [1] BIST_BUSY,
                                      [2] BIST_DONE, [3] BIST_FAIL
0x003            BIST         WO      [0] write 1 to start memory BIST,
                                      a write of 0 does nothing
0x100 + 4s       SRQ_CTRL     RW      [0] ENABLE, [1] ERROR (write 1 to
                                      clear), [13:8] WATERMARK,
                                      [16] LIMIT_ARMED (RO)
0x101 + 4s       SRQ_LIMIT    RW      [15:0] LIMIT, a write arms the limit
0x102 + 4s       SRQ_INDEX    RW      [31:16] PI, [15:0] CI
0x103 + 4s       SRQ_FETCH    RO      [31:16] FI, [15:0] LI
0x400 + 2s       CONTEXT_LO   RW      context word [31:0]
0x401 + 2s       CONTEXT_HI   RW      context word [63:32]
0x800 + q        QP_MAP       RW      [15] VALID, [5:0] SRQ
===============  ===========  ======  ========================================

Every register resets to 0 with ``rst_n``, except the context words and the
QP map, which live in the context RAM and are not reset. AWAKE is 1 while
the partition runs with its clamps open. BIST_DONE and BIST_FAIL hold the
result of the last BIST until the write that starts the next, and read 0
from that write until the BIST ends.

The context word of an SRQ holds:

=========  ==================================================================
Bits       Field
=========  ==================================================================
[47:0]     BASE, byte address of the host ring, aligned to its size
[51:48]    RING_SIZE, the ring holds ``32 << RING_SIZE`` WQEs (0 to 10)
[55:52]    ARCACHE
[58:56]    ARPROT
[63:59]    reserved, written as 0
=========  ==================================================================

Register rules
^^^^^^^^^^^^^^

A write to ``SRQ_INDEX`` is allowed only while ENABLE is 0, and otherwise
returns status 2. It sets PI and CI, sets ``FI = LI = CI``, disarms the
limit and clears ERROR. A doorbell for the same SRQ accepted at either of
the two edges before the write takes effect is overridden by the write. A read of ``SRQ_INDEX`` or ``SRQ_FETCH`` returns
the values after the cycle in which it is performed.

A write to ``SRQ_CTRL`` that clears ENABLE, or that clears ERROR, waits
until the SRQ has no refill offer or burst outstanding, then takes effect.
Clearing ERROR also sets ``FI = LI``. A write that only changes WATERMARK
or sets ENABLE takes effect at once, except that a pick in the next cycle
may still use the old watermark. The WATERMARK field takes 1 to 32
(values above 32 act as 32), and an SRQ with WATERMARK 0 is never refilled.

A context word may be written at any time. An offer picked after the write
uses the new word. A half-word write is performed as a read and a write of
the context RAM.

A write to ``QP_MAP`` updates the always-on copy in the context RAM and,
while the partition is awake, all four map RAMs in the same cycle. A lane
lookup of that QP sees the old entry if its map RAM read comes first and
the new entry otherwise. A write that arrives during the wake copy waits
until the copy ends, then writes the context RAM and the map RAMs.

A write of 1 to ``BIST`` clears ``LANE_ENABLE`` and starts memory BIST with
the sleep drain: lanes stop, refill stops offering and every burst ends.
BIST then runs a March test over all thirteen RAMs, sets
``FI = LI = CI`` for every SRQ and sets BIST_DONE, with BIST_FAIL if any
RAM failed. Every RAM is overwritten, so software must reload the contexts
and the QP map, then set ``LANE_ENABLE``. Refill stays off until it does.
A BIST start while the partition sleeps returns status 2.

The context RAM has one port. In order of priority it serves the wake copy,
the ring access and the refill pick. A pick that loses waits one cycle.

Partition boundary
------------------

``srq_pf`` is instantiated once in ``srq_top`` as ``u_pf``. Every output of
``srq_pf`` passes an AND clamp in ``srq_top`` whose enable is low while the
partition sleeps, so a clamped output reads 0. Inputs are not clamped.
Every output register of ``srq_pf`` has a synchronous reset.

The lane, AXI and scan ports of ``srq_pf`` have the names of the top's
ports and connect to them through the top's port buffers and clamps. The
other ports form the index interface, the map write bus and the control
signals.

=======================  ====  =====  ========================================
Port of srq_pf           Dir   Width  Function
=======================  ====  =====  ========================================
``clk``                  in    1      partition clock, gated in the top
``rst_n``                in    1      partition reset, synchronous, low active
``test_mode``            in    1      as the top's
``scan_en``              in    1      as the top's
``scan_in``              in    8      chains 0 to 7
``scan_out``             out   8      chains 0 to 7
``lane_enable``          in    1      lanes may accept requests
``ix_req_valid``         out   4      one request per lane (L2 register)
``ix_req_srq``           out   24     SRQ of lane k in [6k+5:6k]
``ix_gnt_valid``         in    4      answer per lane (top's L3 register)
``ix_gnt_status``        in    12     status of lane k in [3k+2:3k]
``ix_gnt_slot``          in    20     slot of lane k in [5k+4:5k]
``ix_offer_valid``       in    1      refill offer
``ix_offer_srq``         in    6      SRQ of the offer
``ix_offer_index``       in    16     FI, first WQE of the burst
``ix_offer_count``       in    6      WQEs offered, 1 to 32
``ix_offer_context``     in    64     the SRQ's context word
``ix_accept_valid``      out   1      answer to the offer two edges before
``ix_accept_count``      out   6      WQEs accepted, 0 when declined
``ix_land_valid``        out   1      one beat written to the store
``ix_land_srq``          out   6      SRQ of the beat
``ix_land_count``        out   2      WQEs written, 0 to 2
``ix_land_last``         out   1      last beat of the burst
``ix_land_error``        out   1      the burst ended in error
``map_wr_valid``         in    1      write one QP map entry
``map_wr_qpn``           in    8      QP number
``map_wr_entry``         in    16     [15] VALID, [5:0] SRQ
``bist_start``           in    1      one-cycle start of the partition BIST
``bist_done``            out   1      partition BIST finished, held
``bist_fail``            out   1      a partition RAM failed, held
``pf_idle``              out   1      lanes empty and no burst outstanding
=======================  ====  =====  ========================================

Index interface timing
^^^^^^^^^^^^^^^^^^^^^^

A lane request leaves its L2 register at edge 2 with the SRQ from the map.
The index file answers from its L3 register at edge 3 with a status and,
for OK, the slot ``(CI + k) mod 32``. The grant enters the lane's bank
queue at edge 4, so ``ix_gnt_*`` are the only partition inputs that are not
registered at the pins. A request whose map entry is not valid never
reaches the index file, and the lane answers NOMAP in its turn.

An offer on ``ix_offer_*`` is registered at the partition pins and
answered on ``ix_accept_*`` from a register loaded at the second edge
after the offer. The refill engine trims the offer in the cycle between
those edges, against the granted reads of that SRQ still waiting in the
lanes' bank queues. A grant made before the index file read CI for the
offer is in a bank queue or already read by then, and a later grant is at
or above that CI, so the offer count already keeps it safe. ``ix_accept_count`` may be lower than the offer
after the trim, and is 0 when no tag is free, when the address register
of the AR channel is still full, or when the trim leaves nothing.
The index file adds the accepted count to FI and clears the SRQ's
outstanding mark when the count is 0. Offers may come in every cycle, each
for a different SRQ.

A landing message leaves its register one cycle after the beat's RAM
write. The index file adds ``ix_land_count`` to LI, and on
``ix_land_last`` clears the outstanding mark. With ``ix_land_error`` it
also sets ERROR, queues an error event and sets ``FI = LI``.

Ring store placement
^^^^^^^^^^^^^^^^^^^^

Slot ``p`` of SRQ ``s`` lives in bank ``(p + s) mod 4``, in RAM ``p[2]`` of
that bank, at address ``{s, p[4:3]}``. A beat writes slots ``p`` and
``p + 1`` (``p`` even) into RAM ``p[2]`` of two neighbouring banks. A write
takes its RAM for one cycle, and a read of that RAM waits a cycle.
