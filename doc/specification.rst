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

The SRQ count is the parameter ``SRQ_COUNT`` of ``srq_top``, 64 in this
build. Counts from 48 to 64 are accepted. The partition is always sized for
64 SRQs with 6-bit SRQ numbers.

.. list-table::
   :header-rows: 1
   :widths: 20 8 56 16

   * - Unit
     - Level
     - Job
     - Cells (estimate)
   * - ``index_file``
     - top
     - indices, counts and flags of each SRQ, doorbells, grants, landings,
       refill pick and offer, limit check
     - 16,000
   * - ``context_store``
     - top
     - context RAM (``fakeram7_128x64``) and its port
     - 800
   * - ``event_queue``
     - top
     - pending limit and error events onto ``ev_``
     - 700
   * - ``ring_node``
     - top
     - ring framing on ``ring_clk`` and the handshake into ``clk``
     - 1,200
   * - ``config_regs``
     - top
     - register decode and global registers
     - 1,000
   * - ``power_ctrl``
     - top
     - sleep, wake and BIST sequences, clamp enable, partition clock enable
       and reset, map copy
     - 600
   * - ``pf_clamp``
     - top
     - AND clamps on the 659 partition outputs
     - 900
   * - ``ao_mbist``
     - top
     - March C- on the context RAM
     - 400
   * - ``lane_frontend`` (4)
     - pf
     - request capture, map lookup, index request, bank queue, in-order
       output
     - 4 x 1,900
   * - ``map_ram`` (4)
     - pf
     - the lane's copy of the QP map in a ``fakeram7_256x32``
     -
   * - ``bank_arbiter``
     - pf
     - lane candidates onto banks, ring RAM addresses
     - 1,000
   * - ``ring_bank`` (4)
     - pf
     - two ``fakeram_256x128`` with read port, refill write port and BIST
       mux
     - 4 x 900
   * - ``crossbar``
     - pf
     - 4x4 of 128 bits from the banks to the lane output registers
     - 2,500
   * - ``refill_engine``
     - pf
     - offer trim, AR issue, 32-entry tag table, landing and bank writes
     - 10,000
   * - ``pf_mbist``
     - pf
     - March C- on the twelve partition RAMs
     - 1,500

The units add up to about 21,600 always-on and 26,200 switched cells. These
are estimates until the first synthesis. ``SRQ_COUNT`` is then set within 48
to 64 to come nearest 50,000 placed cells in all, and the design is neither
padded nor cut to reach that figure. RAMs, clock gates and synchronizers are
instantiated through the wrappers ``ram_256x128``, ``ram_256x32``,
``ram_128x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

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

Grants
^^^^^^

At L3 the index file answers up to four requests from its registered state.
For lane ``k`` on SRQ ``s``, the rank ``r`` is the number of lower-numbered
lanes with a request on ``s`` in the same cycle. The first row that holds
gives the status.

==================================  ======  ==============================
Condition                           Status  Slot
==================================  ======  ==============================
``s >= SRQ_COUNT`` or ENABLE is 0   NOMAP
ERROR is 1                          ERROR
``avail_cap > r``                   OK      ``(CI + r) mod 32``
``posted_cap <= r``                 EMPTY
otherwise                           MISS
==================================  ======  ==============================

CI advances by the number of OK grants in the cycle. A grant reads 13 bits
of its SRQ through a 64:1 multiplexer per lane (``CI[4:0]``, ``avail_cap``,
``posted_cap``, ENABLE and ERROR), which is what lets the grant and the
update of CI fit in one cycle. Because ``posted_cap`` counts the posted WQEs
up to 4, a lane ranked behind the last posted WQE gets EMPTY, while a lane
ranked behind the last landed but not the last posted WQE gets MISS.

A request whose map entry is not valid does not reach the index file and is
answered NOMAP by its lane.

Bank queue and arbiter
^^^^^^^^^^^^^^^^^^^^^^

Each lane has a bank queue of four entries. L2 sends a request only while
the entries in the queue, the requests at L2 and L3 and the new request
together number at most four. An uncontended entry stays one cycle in the
queue and two requests are always in flight, so four entries are the least
that let a lane take a request each cycle.

The two oldest unread entries of each lane are its candidates. In each cycle
the bank arbiter matches up to eight candidates to the four banks, with at
most one grant per lane and per bank, and skips a RAM that a refill write
holds in that cycle. Priority among lanes rotates. A lane may read its
younger candidate first, and that WQE then waits in the lane's output buffer
until the older response has left. At most one WQE is held ahead in this way,
and while one is held only the oldest unread entry is a candidate. Responses
keep request order whatever their status.

A map write takes all four map RAMs for one cycle, and a lookup due in that
cycle waits one cycle.

With each lane on a different bank, all WQEs landed and no refill or map
write, the four lanes deliver four WQEs a cycle. With SRQs spread evenly and
refill streaming they must deliver at least 2.5.

Ring store
----------

The store holds 2,048 WQEs of 128 bits in four banks, 32 slots for each of
64 SRQs. Each bank is two ``fakeram_256x128``.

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
performed. The space and trim rules of the refill engine enforce this.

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
``avail_cap``    3     ``min(4, li_off)``
``posted_cap``   3     ``min(4, P)``
``enable``       1     ENABLE
``error``        1     ERROR
``outstanding``  1     an offer or a burst is outstanding
``armed``        1     LIMIT_ARMED
``limit``        16    LIMIT
``watermark``    6     WATERMARK
===============  ====  ======================================================

That is 76 bits per SRQ and 4,864 flops at 64 SRQs. PI, FI and LI are formed
as ``CI + P``, ``CI + fi_off`` and ``CI + li_off`` only for register reads
and offers. As long as doorbells do not move PI backwards,
``li_off <= fi_off <= 32`` and ``fi_off <= P`` always hold.

The table gives each event that changes the state of one SRQ. The caps are
recomputed from the new values in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Change
   * - ``g`` OK grants at L3
     - CI grows by ``g``, and ``P``, ``fi_off`` and ``li_off`` fall by ``g``
   * - Doorbell
     - in the cycle after the transfer, ``P = db_pi - CI`` with CI after
       that cycle's grants
   * - Landing
     - ``li_off`` grows by ``ix_land_count``, and ``ix_land_last`` clears the
       outstanding mark
   * - Landing with error
     - ``error`` is set, an error event is queued and ``fi_off`` takes the
       new ``li_off``
   * - Pick
     - the outstanding mark is set
   * - Acceptance
     - ``fi_off`` grows by ``ix_accept_count``, and a count of 0 clears the
       outstanding mark
   * - Limit check
     - when ``enable``, ``armed`` and ``P < limit`` hold in the registered
       state, a limit event is queued and ``armed`` clears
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

All events that meet on one SRQ in one cycle take effect together. Grants
are judged on the registered state, so a doorbell or a landing in the same
cycle helps only the next cycle's grants. A register write takes effect at
the end of its cycle, and grants in that cycle see the old values. When a
doorbell and an ``SRQ_INDEX`` write land on one SRQ in one cycle, CI comes
from the write and PI from the doorbell, so that the doorbell is not lost.
A pick and a clear of the outstanding mark cannot meet, because a pick needs
the mark clear.

A write that clears ENABLE or ERROR waits, with the ring handshake held,
until the outstanding mark of that SRQ is clear. Grants that are still
unread when an SRQ is disabled, or when its indices are rewritten, are
protected by the trim of the refill engine, which works on slots and not on
indices.

Refill
------

Need bit
^^^^^^^^

An SRQ needs a refill when all of the following hold:

- ``enable`` is 1, ``error`` is 0 and the outstanding mark is clear
- ``LANE_ENABLE`` is 1
- ``P != fi_off`` (PI differs from FI)
- ``fi_off < watermark`` and ``fi_off < 32``
- not the case that ``fi_off`` is 31, CI is odd and ``P - fi_off`` is more
  than 1

The last term excludes the one case in which the burst could only end on an
even index after a cut (see Bursts). Such an SRQ becomes a candidate again
at its next grant. The need bits are evaluated from the registers for all
SRQs each cycle, so an SRQ becomes a candidate after a wake, a BIST, an
enable or a cleared error without any new doorbell.

Pick and offer
^^^^^^^^^^^^^^

A round-robin pick chooses one SRQ a cycle among the need bits, but only
while the power controller lets refill run (the partition awake, no drain
and no BIST in progress). The pick registers the SRQ and sets its
outstanding mark at edge ``t``. The context RAM samples the SRQ's context
address at edge ``t + 1``, or a cycle later when it loses the port. The
offer register loads at edge ``t + 2`` with the SRQ, FI, the count and the
context word. The partition answers from its accept register at edge
``t + 3``, and the index file applies the answer at edge ``t + 4``.

The count ``n`` is computed from the registered state of the cycle in which
the offer register loads. It is ``min(P - fi_off, 32 - fi_off,
32 - (FI mod 32))``. When ``n`` is less than ``P - fi_off`` and
``FI + n - 1`` is even, ``n`` is reduced by one. A doorbell between the pick
and the offer can bring the count to 0. Such an offer is withdrawn, which
means that it is not presented and its outstanding mark clears.

Trim and acceptance
^^^^^^^^^^^^^^^^^^^

The refill engine answers an offer in the cycle in which it is presented. A
read of the offered SRQ is pending when it is an OK grant at the grant
inputs in that cycle or an unread entry in any bank queue. For each pending
slot ``q`` the burst may take at most ``(q - FI) mod 32`` WQEs, so that it
ends before slot ``q``. When the smallest of these cuts the count, and the
new last index is even, the count is reduced by one more. The engine
declines with count 0 when the trim leaves nothing or no tag is free.
Otherwise it takes a free tag, queues the burst for the AR channel and
answers with the accepted count.

Grants made after the count was computed have indices at or above the CI
that it used, and the count keeps the burst below that CI plus 32. Grants
made before it are pending reads that the trim sees, because a grant
registered at L3 up to the edge at which the offer is presented is either
at the grant inputs or in a bank queue. Between them the two rules keep a
slot from being written before its read.

Bursts
^^^^^^

A burst fetches WQEs ``FI`` to ``FI + n - 1``. It never crosses a multiple
of 32 in the index, and so does not cross the end of the host ring (at least
32 WQEs, aligned to its size) or a 4 KB boundary. A burst cut by space or by the
boundary of 32 ends on an odd index, so its last beat is full. Only the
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

Each SRQ has at most one burst outstanding, so 32 tags are enough for 32
bursts.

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
``ix_land_error``. The tag is freed with the last beat's landing message. A
beat whose tag is not in use is dropped.

Events
------

The event queue keeps one pending bit per SRQ and event type, 128 bits at 64
SRQs. A limit check or a refill error sets the bit, and a second event of
the same type merges with a pending one. An event raised in the cycle in
which ``ev_`` takes the pending event of the same SRQ and type stays
pending, so it is delivered again and not lost. The queue offers pending
events in round-robin order over SRQ and type and holds ``ev_valid`` with
its ``ev_srq`` and ``ev_type`` until ``ev_ready`` is high. Only ``rst_n``
clears the pending bits.

Register access
---------------

The ring node receives frames on ``ring_clk``. A frame for another node
passes through with its hop count lowered. A frame with hop count zero is
decoded, and its access crosses into ``clk`` through a four-phase request
and acknowledge with two-flop synchronizers. The address, data and write bit
are held stable from before the request rises until the acknowledge rises,
and read data is held from before the acknowledge rises until the request
falls. ``config_regs`` performs the access, passing SRQ registers to the
index file and context and map accesses to ``context_store``. The reply
leaves with hop count 255 and its status. Frames for other nodes keep
passing while an access waits, and the reply follows any frame that is being
forwarded.

The context RAM holds the SRQ contexts in words 0 to 63 (``CONTEXT_LO`` is
bits 31 to 0 of the word, ``CONTEXT_HI`` bits 63 to 32) and the always-on
copy of the QP map in words 64 to 127. The entry of QP ``q`` is bits
``16m + 15`` to ``16m`` of word ``64 + q / 4``, with ``m = q mod 4``. A map
RAM word holds the entry in bits 15 to 0 and zero above.

The port of the context RAM is given, in order of priority, to BIST (for the
whole test), the wake copy, the ring access and the refill pick. A ring
access to a context word or the map waits while BIST runs.

Power domains
-------------

Every output of ``srq_pf`` passes an AND gate in ``srq_top`` whose enable
``clamp_open`` is the power controller's clamp register or ``test_mode``. A
clamped output reads 0, so the valids from the partition are low. The
clamps are placed in the channels beside the partition. Inputs of the
partition are not clamped. The partition clock comes from an always-on
``clock_gate`` in the top, whose enable is the power controller's clock
enable register or ``test_mode``, and whose test enable is ``scan_en``. The
partition reset comes from a power controller register.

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
rises.

#. ``lane_enable`` to the partition falls, so the lanes drop ready, and the
   refill pick stops.
#. The drain waits until ``pf_idle`` is high and no SRQ has its outstanding
   mark set. Outstanding bursts end in this step.
#. The clamps close, and AWAKE reads 0.
#. One cycle later the partition clock stops.
#. One cycle later the partition reset is asserted and ``pm_sleep_ack``
   rises.

The power manager may then switch VDD_PF off. Doorbells, limit events and
ring accesses continue, and a QP map write updates only the context RAM.

Wake
^^^^

The power manager restores VDD_PF and drops ``pm_sleep_req``. When the
synchronized request falls, the power controller runs the wake.

#. The partition clock starts with the partition reset held for 16 cycles.
#. The partition reset is released, and the index file sets
   ``fi_off = li_off = 0`` and clears the outstanding mark for all SRQs.
#. The map copy reads context words 64 to 127 and writes the 256 entries
   into the four map RAMs, one entry a cycle.
#. The clamps open, ``pm_sleep_ack`` falls, AWAKE reads 1, ``lane_enable``
   follows ``LANE_ENABLE`` and the refill pick resumes.

A wake takes about 275 cycles, about 344 ns or 69 ring clocks. A ring write
to the map waits, with its handshake held, from the start of the wake until
the copy ends, and then writes the context RAM and the map RAMs. The lanes
raise ready one edge after ``lane_enable`` rises. Refill then fetches again
from the consumer index of each SRQ.

Start from reset
^^^^^^^^^^^^^^^^

``power_ctrl`` resets to the sleeping state, with the clamps closed, the
partition clock stopped, the partition reset held and ``pm_sleep_ack``
high. When ``rst_n`` ends, it stays asleep if the synchronized request is
high, and otherwise runs the whole wake. A reset while VDD_PF is off
therefore leaves the clamps closed, and the map copy always runs before they
open.

Memory BIST
^^^^^^^^^^^

A write of 1 to ``BIST`` clears ``LANE_ENABLE`` and sets BIST_BUSY. The
power controller drains the partition as for a sleep, with the clamps left
open. ``pf_mbist`` then runs March C- on the twelve partition RAMs in
parallel while ``ao_mbist`` runs it on the context RAM. March C- takes ten
operations per word, so the test lasts 2,560 cycles. At the end the index
file sets ``fi_off = li_off = 0`` and clears the outstanding mark for all
SRQs, and BIST_DONE and BIST_FAIL are set. The lanes stay not ready and
refill stays off until software has reloaded the contexts and the QP map and
set ``LANE_ENABLE``.

A BIST start is refused with status 2 while AWAKE is 0 or a sleep drain is
in progress. A sleep request that rises during BIST is served when BIST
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
       power controller in the sleeping state. The partition registers are reset
       by the 16 clocks of the wake that follows, since the partition clock
       is stopped. SRQs are disabled with indices 0, events are cleared and
       ``LANE_ENABLE`` is 0. The context RAM and the map RAMs keep their
       contents.
     - Lanes and AXI are clamped, ``db_ready`` and ``ev_valid`` are low.
       Ring frames are received, and an access waits until the reset ends.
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
       clamps. It acts only while the partition clock runs.
     - Lanes and AXI are clamped. Doorbells, events and ring accesses
       continue.
     - The lanes take requests one edge after ``lane_enable`` rises.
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
Chains hold at most about 600 flops and stay inside one power domain and one
clock. The top has 20 chains, of which chains 0 to 7 run through the
partition, as given in *Carnallite-SRQ interface*, Ports of srq_top. Shift
runs at 100 MHz, and the test ports have 40% of the shift period outside the
block. Registers that load on an enable are gated in groups through
``clock_gate`` (ICG with ``scan_en`` on its test enable), for example the
per-SRQ state of the index file, the tag table and the wide data registers.
Single flops are not gated. Memory BIST runs March C- at speed on all thirteen
RAMs, started and read over the ring.

Floorplan
---------

The die is a 3:2 rectangle. The partition fills its north and east as one
rectangle of 240 x 120 um. The always-on logic fills a strip 40 um high
along the south edge, with the context RAM next to the index file. A channel
of 6 um along the partition's north edge holds the lane port buffers and
clamps, and a channel of 8 um along its east edge holds those of AXI. The
coordinates below are from the southwest corner of the core.

==================  ==========  ==========  ===================================
Region              x (um)      y (um)      Holds
==================  ==========  ==========  ===================================
Always-on strip     0 to 248    0 to 40     top units, context RAM, partition
                                            clock gate, index-interface clamps
Partition           0 to 240    40 to 160   ``srq_pf``
North channel       0 to 248    160 to 166  lane port buffers and clamps
East channel        240 to 248  40 to 160   AXI port buffers and clamps
==================  ==========  ==========  ===================================

The clocks and resets sit at the southwest corner, and the power manager and
test ports on the west edge of the always-on strip. Lane ports are on the
north edge, AXI on the east edge beside the partition, and doorbells, events
and the ring on the south edge.

==========  ===========================  ====  ==========  ============
Edge        Ports                        Pins  Length      Pin spacing
==========  ===========================  ====  ==========  ============
North       lanes                        568   248 um      0.44 um
East        AXI                          336   120 um      0.36 um
South       doorbells, events, ring      51    248 um      4.9 um
West        power manager, test          44    40 um       0.9 um
Southwest   clocks and resets            4
==========  ===========================  ====  ==========  ============

The tightest spacing is over seven M4 tracks (48 nm pitch) per pin. The
partition has the lane pins on its north edge under the top's, the AXI pins
on its east edge, and its other 225 pins (index interface, map write bus, clock, reset, test
and control) along its south edge, facing the index file. Its clock pin is at the
middle of its south edge.

Inside the partition the twelve RAMs form one row 84 um high. The row runs
from west to east as follows:

- the four map RAMs in two stacks of two abutted RAMs, with a shared channel
  of 6 um
- banks 0 to 3, each two ring RAMs with their pins facing a shared channel of
  8 um that holds the bank's logic and hold buffers
- the refill engine

The RAM pins are on the left edge, so the west RAM of each pair is placed MY
and the east RAM R0. Groups are 4 um apart. Keep-outs of 2 um surround each
RAM, and the channels between RAMs carry soft placement blockages. The lanes,
the bank arbiter and the crossbar's output registers lie in a strip along
the north edge of the partition, lanes 0 to 3 from west to east under their
pins. The index-interface registers lie along its south edge. The crossbar's
512 bits run north over the RAMs on M5 to M7, and the refill's 256 bits run
west on M6 from the east edge through one register stage midway. The RAMs
block M1 to M4 only.

Clock tree
----------

``clk`` enters at the southwest corner. The top builds its tree from there to
its registers, the context RAM and the partition's clock gate, which sits in
the always-on strip below the partition clock pin. The partition builds the
tree inside it from that pin. RAM clock pins hang on the register tree rather
than on a separate macro tree. The top's registers are delayed to match the
partition's insertion, so that skew over both levels stays within 80 ps. The
L2 registers of the partition and the L3 registers of the index file are
clocked within 20 ps of each other. Port budgets count from the mean clock
arrival at the registers, so insertion delay is not part of any port budget,
and registers on port paths are kept near the mean. Skew and insertion over
both levels are measured flat by a project script.

Power grid
----------

VDD, VDD_PF and VSS each have bumps at a 50 um pitch over the whole die,
staggered between the rails. The top's grid carries all three on M8 and M9
straps and feeds VDD down to the top's rows through M1 to M7. The partition
has a separate VDD_PF and VSS grid from the M1 and M2 rails through straps on
M3 to M7, with M5 straps over the RAMs to reach their M4 supply pins. Its
grid pins are on M7, and the top joins them from M8.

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
the 53% is measured flat over both levels by a project script. The figures
are estimates from 50,000 cells at about 0.18 um2 each after clock tree and
repair, until the first synthesis fixes them.

=============================  ===========  ====================================
Item                           Area (um2)   Derivation
=============================  ===========  ====================================
Ring RAMs                      11,235.8     8 x 16.72 x 84.0
Map RAMs                       1,404.5      4 x 8.36 x 42.0
Context RAM                    361.2        16.72 x 21.6
Standard cells (estimate)      9,000        50,000 x 0.18
Core needed at 53%             41,512       (13,001.5 + 9,000) / 0.53
Core at 3:2                    41,512       249.5 x 166.4 um
Core chosen                    41,168       248 x 166 um, from the regions above
=============================  ===========  ====================================

The chosen core reads 53.4% on these estimates. The partition holds 12,640
um2 of RAM and about 5,220 um2 of cells (29,000 cells) in 28,800 um2, 62%.
The always-on area of 12,368 um2 holds the context RAM and about 3,780 um2 of
cells (21,000 cells), 33%, which leaves room for the port buffers, the
clamps and the delay that balances the top's clock against the partition's.
The die adds the flow's boundary margin to the core and keeps the 3:2 ratio.

RAM row
^^^^^^^

==================  ===========  ==========================================
Column              Width (um)   Derivation
==================  ===========  ==========================================
Map RAMs            22.72        8.36 + 6 + 8.36, two stacks of 2 x 42.0 um
Bank 0 to bank 3    4 x 41.44    16.72 + 8 + 16.72
Gaps                4 x 4        between the five RAM groups
Refill engine       35.52        the rest of 240
Row                 240.00
==================  ===========  ==========================================

The stacked map RAMs are 84.0 um high, the height of a ring RAM, so one
keep-out serves each stack. The refill column has about 33.5 x 84 um (2,816
um2) outside the keep-out of bank 3, for about 1,800 um2 of refill engine
cells, 64%. Each bank channel has 4 x 84 um (336 um2) outside the
keep-outs, for about 160 um2 of bank logic and 80 um2 of hold buffers (five
buffers on each of the 139 inputs of each RAM), 72% in all. The row and its
keep-outs take 88 of the partition's 120 um, which leaves 32 um for the north
and south strips.

Clock
^^^^^

=========================================================  =======
Part of the insertion delay                                Budget
=========================================================  =======
Top tree, southwest corner to the partition clock pin      120 ps
Partition tree, pin to registers and RAMs                  200 ps
Spare                                                      30 ps
Limit                                                      350 ps
=========================================================  =======

The skew limit of 80 ps applies to all registers of both levels together.
The top's registers are delayed to about 320 ps to match the partition's.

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
the slow corner.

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
to 700 ps, which keeps about 180 ps for placement and repair.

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
sit at the east edge of the partition. The L6 read path has about 890 ps for
the crossbar and about 100 um of wire after the RAM's 218 ps access time
with its 10% derate (an estimate, since the RAM has a typical view only),
setup and the 5% derate.

Protocol models
---------------

The SRQ index protocol is model-checked in Murphi before the index file's
RTL, at two SRQs and a small ring. One model covers the messages (doorbell,
refill pick and acceptance, landing out of order across SRQs, grant, reads
completing out of order, sleep, wake and BIST), with an unexpected message
counted as an error. The other follows the index-file pipeline cycle by
cycle, from pick to acceptance and from grant to read, with only the stalls
and bypasses given in this manual. Both check that no WQE is lost, repeated,
read before it lands or read after it is overwritten, that no doorbell is
lost and that nothing deadlocks. ``make model`` runs them outside CI. What
the models show, what their writer had to decide, and what each model
leaves out are given in the chapter *Protocol models*.

Verification
------------

The self-checking top-level testbench is written from this manual and
*Carnallite-SRQ interface*. Its host memory model writes WQEs that encode
their SRQ and index, so the scoreboard sees any WQE that is lost, repeated
or delivered out of order. A transaction-level reference model of this
manual feeds the scoreboard. The runs print these figures:

============================  =========  ======================================
Figure                        Limit      Conditions
============================  =========  ======================================
``consume_latency_cycles``    at most 7  landed WQE, no contention
``distinct_wqe_per_cycle``    at least   lanes on different banks, all landed,
                              4.0        no refill
``spread_wqe_per_cycle``      at least   SRQs spread evenly, refill streaming
                              2.5
``refill_wqe_per_cycle``      at least   bursts from odd PI and CI on each SRQ
                              2.0
============================  =========  ======================================

The runs, and the findings of the design review that each covers, are listed
in *Carnallite-SRQ design review*.
