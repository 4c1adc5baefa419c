Carnallite-SRQ integration notes
================================

Carnallite-SRQ is delivered as the hard block ``srq_top``, which contains
its switched partition ``srq_pf`` as ``u_pf``. It is built with
``SRQ_COUNT`` 48, so SRQ numbers 48 to 63 name no SRQ. Doorbells for them
are accepted and ignored, lane requests mapped to them are answered NOMAP,
and register accesses to them return status 2. Ports, registers and the
ring frame are specified in *Carnallite-SRQ interface*, and the design in
*Carnallite-SRQ specification*.

The block is not yet signed off. Clock trees, routing and the full sign-off
run are still to come at the top, and so are the static IR drop check, the
four-state power-down simulation and memory BIST on the final netlist. Until
then the views below are not built, and the figures here are limits and
design values, not measured results.

Supplies
--------

============  =====================================================================
Supply        Use
============  =====================================================================
``VDD``       0.7 V, always on, the top level and the clamps
``VDD_PF``    0.7 V, switched on the board, the partition only
``VSS``       shared by both
============  =====================================================================

Each supply has its own bumps at a 50 um pitch over the whole die, and the
block's supply pins are its M9 straps. Signals use M1 to M7, and M8 and M9
carry power only. There is no power switch on the die. The partition's
outputs are isolated inside the block by AND clamps on the always-on side,
which hold them at 0. Both rails are at the same voltage, so there are no
level shifters.

Clocks and resets
-----------------

==============  ================================================================
Port            What it expects
==============  ================================================================
``clk``         800 MHz, 100 MHz in scan shift. Enters at the southwest corner
                and is timed with a ``BUFx4_ASAP7_75t_R`` driver. Insertion
                delay inside the block at most 350 ps, skew at most 80 ps.
``ring_clk``    200 MHz, 100 MHz in scan shift, asynchronous to ``clk``.
``rst_n``       Asserted asynchronously, released inside through two flops on
                ``clk``. ``clk`` must run for at least two rising edges while
                it is low, because the registers behind the synchronizer reset
                synchronously. Shared with the AXI fabric, since bursts
                outstanding at a reset are abandoned by the block.
``ring_rst_n``  Resets the ring node alone, released through two flops on
                ``ring_clk``, which must run while it is low. A frame in
                progress is dropped and never returns.
==============  ================================================================

While ``rst_n`` is asserted, ``db_ready``, ``ev_valid`` and
``pm_sleep_ack`` are low and the lane and AXI outputs are clamped to 0.
``db_ready`` rises one edge after the internal reset ends. The lanes stay not
ready until the partition has woken and software has set ``LANE_ENABLE``.

Port budgets count from the mean clock arrival at the block's registers, so
the block's own insertion delay is not part of them. Paths outside the block
must be budgeted against the clock pin plus that insertion, which the timing
model carries.

Power manager and the board's switch
------------------------------------

``pm_sleep_req`` and ``pm_sleep_ack`` form a four-phase handshake. The
request is asynchronous and is synchronized inside, and the acknowledge is a
register on ``clk``.

#. The power manager raises ``pm_sleep_req`` when the host link idles.
#. The block stops its lanes, waits until every outstanding AXI burst has
   ended (at least 16 cycles, and longer with a slow host), closes the
   clamps, stops the partition clock and raises ``pm_sleep_ack``.
#. The board may switch VDD_PF off only while ``pm_sleep_ack`` is high.
#. To wake, the board restores VDD_PF to its full voltage first, and the
   power manager then drops ``pm_sleep_req``.
#. The block resets the partition for 16 cycles, copies the QP map into it,
   opens the clamps and drops ``pm_sleep_ack``, about 400 cycles (500 ns)
   after the request falls.
#. The power manager raises ``pm_sleep_req`` again only after
   ``pm_sleep_ack`` has fallen.

Doorbells, events and ring accesses continue while VDD_PF is off. The lanes
are not ready, and ``axi_arvalid`` and ``axi_rready`` are low, with no burst
outstanding. ``pm_sleep_ack`` is also low while ``rst_n`` is asserted. That
does not mean that the block is awake. After the reset it returns high at
the first edge if ``pm_sleep_req`` is still high, and the power manager must
not restore or remove VDD_PF on that pulse alone.

Configuration ring
------------------

The ring carries frames of eight bytes on ``ring_clk``, with
``ring_in_valid`` high for eight consecutive cycles and at least one idle
cycle between frames. The node handles one frame at a time and drops any
frame that arrives while it holds another, so the ring master must keep at
most one frame outstanding on the ring and send the next only after the
previous one has returned. A frame for this node returns with hop count
255 and status 1 (done) or 2 (error), and a frame for another node passes
with its hop count lowered. A frame that breaks off early, or that
``ring_rst_n`` meets, is dropped.

A frame returns at least four ring clocks after it arrived. It takes longer
while its access waits. A QP map write waits out a wake copy, about 100 ring
clocks, and a write that clears ENABLE or ERROR of an SRQ waits until that
SRQ's AXI burst has ended, so the master's time-out must cover the host's
read latency.

Ports
-----

All budgets below are the part of the cycle outside the block, for inputs
and outputs alike, and the hold budgets are 0.

==================  =========  ============  ========  =====================  ======
Group               Edge       Clock         Budget    Input driver           Load
==================  =========  ============  ========  =====================  ======
Lanes               north      ``clk``       500 ps    ``BUFx2_ASAP7_75t_R``  4 fF
AXI read master     east       ``clk``       680 ps    ``BUFx4_ASAP7_75t_R``  8 fF
Doorbells, events   south      ``clk``       560 ps    ``BUFx2_ASAP7_75t_R``  4 fF
Ring                south      ``ring_clk``  2.5 ns    ``BUFx2_ASAP7_75t_R``  4 fF
Power manager       west       ``clk``       40%       ``BUFx2_ASAP7_75t_R``  4 fF
Test                west       both          40%       ``BUFx2_ASAP7_75t_R``  4 fF
Clocks and resets   southwest
==================  =========  ============  ========  =====================  ======

The 40% are of the ``clk`` period for ``pm_sleep_ack`` and of the 10 ns
shift period for the test ports. The clocks are driven by
``BUFx4_ASAP7_75t_R`` and the resets by ``BUFx2_ASAP7_75t_R``. ``rst_n``, ``ring_rst_n`` and
``pm_sleep_req`` are bounded to one ``clk`` period from the pin to their
synchronizers. Each lane's pins lie over its quarter of the partition,
lanes 0 to 3 from west to east. The AXI pins run up the east edge beside the
partition, and the clocks and resets sit within 12 um of the southwest
corner. Pins on the north and south edges are on M5, and those on the east
and west edges on M4.

Hand-off views
--------------

The Makefile will build these views from the committed files once the top
is routed.

==============  ==============================================================
View            Content
==============  ==============================================================
GDS             ``srq_top`` with ``srq_pf`` merged in
LEF             abstract of ``srq_top`` with its pins, obstructions and M9
                supply pins
Liberty         timing model of ``srq_top`` at the slow (SS, 0.63 V, 100 C),
                typical and fast (FF) corners
Netlist         gate-level Verilog of both levels, with the scan chains
SPEF            extracted parasitics of both levels
SDC             one set for each mode: ``func``, ``pf_off``, ``shift`` and
                ``mbist``
UPF             supplies, the two power domains, their power states and the
                isolation by the clamps
IR maps         static drop of ``VDD`` and ``VDD_PF`` at the peak workload
==============  ==============================================================

In the ``pf_off`` mode the clamp enable is held closed and only the
always-on logic is timed. In ``shift`` both clocks run at 10 ns with
``test_mode`` and ``scan_en`` high. The block has 20 scan chains, of which
chains 0 to 7 run through the partition and chain 19 is on ``ring_clk``.
Memory BIST of all thirteen RAMs is started and read over the ring.
