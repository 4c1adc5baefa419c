Carnallite-SRQ integration manual
=================================

Carnallite-SRQ is delivered as the hard block ``srq_top``, 260.01 x 173.34
um in ASAP7, which contains its switched partition ``srq_pf`` as ``u_pf``.
The top is always on (VDD). The partition holds the consume lanes, the
crossbar, the ring store and the refill engine on VDD_PF, which the board
switches off when the host link idles. The block is built with
``SRQ_COUNT`` 48, so SRQ numbers 48 to 63 name no SRQ. Doorbells for them
are accepted and ignored, lane requests mapped to them are answered NOMAP,
and register accesses to them return status 2. Ports, registers and the
ring frame are specified in *Carnallite-SRQ interface*, and the design in
*Carnallite-SRQ specification*. This manual gives what the chip's top
level needs to place, connect, power, time and test the block.

The current release is release 1.3, commit 530a969: ``make signoff``
beside the locked limits signed off both levels, and every project check
passed (run record *Release run of 1.3*, *Second release run*, which says
how its folders were put together from three clones). It repairs four
faults of the top at its ports (*Carnallite-SRQ design review*, cases T1
to T4), so ``db_ready`` and the partition clamps now fall as ``rst_n``
asserts. Its figures are setup +9.6 ps and hold +7.5 ps in the partition,
setup +13.3 ps and hold +5.0 ps at the top, and flat clock insertion
343.8 ps with 44.3 ps of skew at SS. That skew is above release 1.2's
39.8 ps and release 1.1's 36.9 ps, which the plan of release 1.2 does not
allow; its cause has not been found. Release 1.2 (commit dfb1063, run
record *Release runs of 1.2*, *Seventh release run*), release 1.1 (commit
2185ff9) and release 1.0 (commit 7f68cfb) are the earlier releases. The
figures of the clock section below come from release 1.2's release run
and were not measured again on release 1.3, apart from the flat insertion
and skew given here. Other measured figures in this manual come from runs
pf-24 and top-23 (release 1.1's scripts, commit baef732, built by ``make
handoff`` in the working build folder) unless a run is named, and were not
measured again on release 1.2 or 1.3.

Hand-off views
--------------

``make handoff`` routes both levels if needed and writes the views of their
final databases to ``build/handoff/``. ``make handoff-views
HANDOFF_SRC=DIR`` writes the same views from any folder that holds
``srq_pf/`` and ``srq_top/`` with the final databases and timing views, and
``make handoff-readback`` reads them back as described below. Every file is
listed with its SHA-256 in ``MANIFEST.sha256``.

======================================  ========================================================
File                                    Content
======================================  ========================================================
``srq_top/srq_top.gds``                 layout of the top with the partition's layout merged
                                        in, RAMs as empty black boxes
``srq_top/srq_top.lef``                 abstract with pins, obstructions and the M9 supply
                                        pins VDD, VDD_PF and VSS
``srq_top/srq_top_slow.lib``            timing model at SS, 0.63 V, 100 C
``srq_top/srq_top_typical.lib``         timing model at TT, 0.70 V, 25 C
``srq_top/srq_top_fast.lib``            timing model at FF, 0.77 V, 0 C
``srq_top/srq_top.v``                   gate-level netlist of the top, ``u_pf`` as module
                                        ``srq_pf``
``srq_top/srq_top_pg.v``                the same with supply connections
``srq_top/srq_top_CORNER.spef``         extracted parasitics of the top at each corner
``srq_top/srq_top_MODE.sdc``            constraints of ``func``, ``pf_off``, ``shift`` and
                                        ``mbist``, resolved against the final database
``srq_top/srq_top.upf``                 power intent
``srq_pf/srq_pf.v``, ``srq_pf_pg.v``    netlist of the partition, needed with the top's
``srq_pf/srq_pf_CORNER.spef``           parasitics of the partition, read under ``u_pf``
``srq_pf/srq_pf_MODE.sdc``              the partition's own ``func``, ``shift`` and ``mbist``
``srq_pf/srq_pf.gds``, ``.lef``,        the partition alone, for flat or hierarchical
``_CORNER.lib``                         analysis by the integrator
======================================  ========================================================

The timing models are written from the routed database with propagated
clocks, one corner a session, so each arc includes the block's clock
insertion behind the ``clk`` pin. The supply pins of the abstract appear in
the models as ``pg_pin`` groups on a voltage map. The parasitics are
extracted from the final database with the kit's extraction rules. Those
rules hold a single process corner, so the three SPEF files of a level
carry the same resistances and capacitances, and the corners differ only in
their cell models. Flat timing over both levels reads ``srq_top.v`` and
``srq_pf.v``, links ``srq_top``, and reads each level's SPEF, the
partition's with ``-path u_pf``.

The read-back reads every view with the tool that takes it and fails on any
error. It writes ``readback/summary.txt`` in the hand-off folder.

=========================  ==========================  ===========================================
Views                      Tool                        What is checked
=========================  ==========================  ===========================================
LEF                        OpenROAD ``read_lef``       class, size, pin shapes, supply pins,
                                                       obstructions
Liberty                    OpenROAD ``read_liberty``   signal pins and directions as in the LEF,
                                                       supply pins as ``pg_pin``, timing arcs,
                                                       corner voltage and temperature
GDS                        KLayout                     one top cell inside the abstract's outline,
                                                       ``srq_pf`` merged and placed once, no empty
                                                       cell but the RAMs
Netlist                    Yosys ``read_verilog``      hierarchy from ``srq_top`` with every module
                                                       present, RAMs and kit cells as black boxes
Power netlist              OpenROAD ``read_verilog``   ports against the abstract, every partition
                                                       cell on VDD_PF, every other cell on VDD, all
                                                       on VSS
Netlist, SPEF, SDC         OpenSTA                     link at each corner, every driver with loads
                                                       annotated, each mode's SDC read without a
                                                       warning, ``check_setup`` listed
UPF                        OpenROAD                    every object named by the UPF bound to the
                                                       power netlist
=========================  ==========================  ===========================================

OpenROAD's ``read_upf`` takes only part of UPF and stops at the first line
of this file (``upf_version``), so no tool on the build machine reads the
power intent itself. The read-back therefore binds each supply port, net,
supply set, domain element, state expression and isolation signal of the
UPF to the power netlist and the abstract, and records that ``read_upf``
could not read it. The integrator's own UPF tool must read it in full.

Ports
-----

Pins are on M5 on the north and south edges and on M4 on the east and west
edges. They are placed again after global placement, within the same edges
and ranges, so that each follows its register. The ranges below are those
of run top-20, and the abstract of run top-23 is the reference. The
partition's own AXI pins stand at an even pitch over its east edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 24 7 17 22 8

   * - Group
     - Pins
     - Edge and range (um)
     - Layer
     - Budget
     - Input driver
     - Load
   * - Lane 0 to lane 3
     - 568
     - north, x 20 to 246 (142 a lane, lane 0 in the west)
     - M5
     - 500 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - AXI read master
     - 336
     - east, y 121 to 169
     - M4
     - 680 ps
     - ``BUFx4_ASAP7_75t_R``
     - 8 fF
   * - Doorbells
     - 24
     - south, x 81 to 95
     - M5
     - 560 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - Events
     - 9
     - south, x 202 to 212
     - M5
     - 560 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - Ring in and out
     - 18
     - south, x 209 to 232
     - M5
     - 2.5 ns on ``ring_clk``
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - Clocks and resets
     - 4
     - south, x 11.7 to 12.0
     - M5
     - see Clocks and Resets
     - ``BUFx4_ASAP7_75t_R`` (clocks), ``BUFx2_ASAP7_75t_R`` (resets)
     - 
   * - Power manager
     - 2
     - west, y 42.0 to 42.7
     - M4
     - 40% of ``clk`` (``pm_sleep_ack``)
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - Test
     - 42
     - west, y 45.8 to 49.8
     - M4
     - 40% of the shift period
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF

A budget is the part of the cycle outside the block, for inputs and outputs
alike, and the hold budget of every port is 0. Budgets count from the mean
clock arrival at the block's registers, so the block's own insertion delay
is not part of them. Paths outside the block are timed against the clock
pin plus that insertion, which the timing models carry. ``rst_n``,
``ring_rst_n`` and ``pm_sleep_req`` are bounded to one ``clk`` period from
the pin to their synchronizers and have no hold relation to either clock.
The test group is ``test_mode``, ``scan_en``, ``scan_in[19:0]`` and
``scan_out[19:0]``.

Clocks
------

``clk`` (800 MHz) and ``ring_clk`` (200 MHz, asynchronous to ``clk``)
enter on the south edge about 12 um from the southwest corner. Both run at
100 MHz in scan shift. The uncertainty is 38 ps for setup and 10 ps for
hold. The top's tree runs from the ``clk`` pin to the partition's clock
gate and the top's registers, and the partition's tree from its own clock
pin, so the partition's registers sit behind both.

Release 1.2's trees are built by script (*Carnallite-SRQ
specification*, *Clock*). Two BUFx24 repeaters carry ``clk`` over 169 um
to the partition's clock gate (ICGx5) beside its pin. In each level every
register sits one leaf below a clock gate or, for registers without an
enable, a matching buffer; leaves hold registers within about 25 um and
are sized by load (BUFx8, BUFx12f or BUFx16f), and each RAM column has a
leaf of its own on its nearest tap. The gates, matching buffers and RAM
leaves hang from taps of at most 12 loads, taps from branches of at most
four buffers, all at one depth, in a tree of BUFx24 cells. BUFx2 cells
ahead of early gates bring every group's mean within 12 ps of the latest,
and the top's registers are delayed at its root to 14 ps ahead of the
partition's mean. The nets from the root to the taps and the top's trunk
(25 nets in the partition, 69 at the top) are routed on M6 and M7 at
three times the width and twice the spacing (0.096 and 0.064 um); the nets
below the taps are routed as signal nets.

In the release run the partition's 192 register leaves load 0.6 to
37.5 fF (median 15.0 fF) and its six RAM leaves 51.1 to 51.4 fF; the
top's 365 register leaves load 3.2 to 30.3 fF (median 9.7 fF) and its RAM
leaf 25.4 fF (clock-tree stage report, read after global route). The
worst register clock slew is 46.8 ps in the partition and 38.3 ps at the
top, at TT (``signoff``).

=====================================================  ===============  =====================================
Figure                                                 Limit            As built (release run of 1.2)
=====================================================  ===============  =====================================
Insertion, ``clk`` pin to registers, both levels, SS   350 ps           335.2 ps (``make check-flat-clock``)
Skew over both levels, SS                              80 ps            39.8 ps
Insertion and skew at TT and FF                                         262.9 and 32.0 ps, 229.3 and 34.5 ps
The same at the clock-tree stage, SS                                    341.3 and 41.9 ps
Insertion behind ``clk``, top registers                as built         298.6 to 335.2 ps at SS, 194.8 to
                                                                        224.5 ps at FF (final stage's clock
                                                                        report)
Insertion behind ``clk``, partition registers          as built         292.4 to 323.4 ps at SS, 206.7 to
                                                                        228.0 ps at FF (the same report)
=====================================================  ===============  =====================================

The integrator's tree must deliver ``clk`` to the pin as a clock net with
the driver above. Skew between the pin and registers outside the block is
taken from the timing model's insertion.

Supplies and power grid
-----------------------

============  ============  =========================================================
Supply        Voltage       Use
============  ============  =========================================================
``VDD``       0.7 V         always on, the top level and the clamps
``VDD_PF``    0.7 V         switched on the board, the partition only
``VSS``       0 V           shared by both levels
============  ============  =========================================================

The block's supply pins are its M9 straps, which run the full height of the
block at a pitch of 3.6 um (73 for VDD, 73 for VDD_PF and 72 for VSS in run
top-20). Signals use M1 to M7, and M8 and M9 carry power only. Each supply
has its own bumps at a 50 um pitch over the whole block, with 16 um pads
and the rails staggered by a third of the pitch. The bump list used for the
sign-off of top-20 has 20 bumps for VSS and 15 each for VDD and VDD_PF.
``make power-sources`` writes the bump positions from the final database of
the top, and sign-off feeds each rail at them. There is no power switch on the die.

The static IR drop limit is 3% of each rail at 1.25 times the peak workload
(four lanes consuming while refill streams), with the drops of both levels
added. The partition's grid is fed at its pins, so its own drop adds to the
top's drop at those pins. ``make check-ir-sum`` forms the sum from the
sign-off runs of both levels and scales it to 1.25 times the workload.
``make ir-maps`` draws each rail, with VDD_PF and VSS shown from the
bumps to the partition's cells.

=========  ======================================  ======
Rail       Worst drop at 1.25 times the workload   Limit
=========  ======================================  ======
VDD        0.384%                                  3%
VDD_PF     1.025%                                  3%
VSS        1.404%                                  3%
=========  ======================================  ======

The VDD_PF figure is 2.26 mV at the partition's pins plus 3.48 mV inside
it, and the VSS figure is the top's own 7.86 mV next to the partition's
south edge, each scaled by 1.25. The figures rest on estimated RAM power
(see Estimates).

Power intent and the switch
---------------------------

The UPF (version 2.1) defines the supply ports and nets VDD, VDD_PF and
VSS, the supply sets ``SS_AON`` (VDD, VSS) and ``SS_PF`` (VDD_PF, VSS), the
domain ``PD_TOP`` over the whole block and the domain ``PD_PF`` of the
element ``u_pf``. ``PD_PF`` has the states RUN (both supplies on) and SLEEP
(VDD_PF off while ``pm_sleep_ack`` is 1). The partition's outputs are
isolated on the parent side by the AND clamps already in the netlist
(strategy ``pf_outputs``, signal ``clamp_open``, active low, clamp value 0,
supply ``SS_AON``), so no isolation cell is to be inserted. Inputs of the
partition are not isolated, and both rails are at the same voltage, so
there is no level shifter. The UPF names its objects as they are in the
final netlists.

The board's power manager controls the switch of VDD_PF. It may turn
VDD_PF off only while ``pm_sleep_ack`` is high, and must restore VDD_PF to
its full voltage before it drops ``pm_sleep_req``. Doorbells, limit events
and ring accesses continue while VDD_PF is off.

Sleep and wake handshake
^^^^^^^^^^^^^^^^^^^^^^^^

``pm_sleep_req`` and ``pm_sleep_ack`` form a four-phase handshake. The
request is synchronized by two flops on ``clk``, and the acknowledge is a
register on ``clk``.

#. The power manager raises ``pm_sleep_req``.
#. After the synchronizer the block drops lane ready and stops refill
   offers. The drain lasts at least 16 cycles and until the partition is
   idle and every outstanding AXI burst has ended, so it lasts as long as
   the host takes to answer.
#. At one edge the clamps close, the partition clock stops, the partition
   reset is asserted and ``pm_sleep_ack`` rises. VDD_PF may now be turned
   off.
#. To wake, the power manager restores VDD_PF and then drops
   ``pm_sleep_req``.
#. After the synchronizer the partition clock starts with the partition
   reset held for 16 cycles. The map copy then writes the QP map from the
   context RAM into the four map RAMs in 384 cycles. The clamps open and
   ``pm_sleep_ack`` falls, about 400 cycles (500 ns) after the request
   falls.
#. The power manager raises ``pm_sleep_req`` again only after
   ``pm_sleep_ack`` has fallen.

The partition registers its reset on its own clock before the reset
reaches any logic or clock gate enable, so the partition enters and leaves
reset one cycle after the power controller's reset does. The added cycle
lies inside the 16 reset cycles of the wake and moves no port. In the
four-state reset check of the netlists of runs pf-24 and top-23, as of the
release, the clamps open 418 cycles after ``rst_n`` is applied, in the wake
that follows the reset (``make check-reset``).

Resets
------

``rst_n`` resets the ``clk`` domain and the partition, and ``ring_rst_n``
resets the ring node alone. Both are asserted asynchronously and released
through a two-flop synchronizer on their own clock, which must run for at
least two rising edges while the reset is low, because the registers behind
the synchronizer reset synchronously. ``rst_n`` is shared with the AXI
fabric, because bursts outstanding at a reset are abandoned by the block.

``db_ready`` falls and the lane and AXI outputs are clamped to 0 as
``rst_n`` asserts, so nothing is taken at the edge that resets the logic
behind them. ``ev_valid`` and ``pm_sleep_ack`` fall at the first rising
edge of ``clk`` after the assertion.
``db_ready`` rises one edge after the internal reset ends. After the reset
the power controller starts from its sleeping state. If the synchronized
``pm_sleep_req`` is high it raises ``pm_sleep_ack`` at the first edge and
stays asleep, and otherwise it runs the whole wake, so the partition's
registers are reset and its map is copied before the clamps open. Note
that ``pm_sleep_ack`` is also low during ``rst_n``. That low does not mean
that the block is awake, and the power manager must not switch VDD_PF on
that pulse alone. The lanes stay not ready until the partition has woken
and software has set ``LANE_ENABLE``.

A frame in progress when ``ring_rst_n`` is asserted is dropped and never
returns. Its access is abandoned if the ``clk`` side has not yet performed
it, and stays performed otherwise, so a ring master that recovers from a
lost frame by a ring reset must read back what the frame would have
written. A frame may start at the third rising edge of ``ring_clk`` after
the pin rises.

Configuration ring
------------------

Registers are reached over the 8-bit configuration ring on ``ring_clk``.
A frame is eight bytes with ``ring_in_valid`` high for eight consecutive
cycles and at least one idle cycle between frames. The ring master must
keep at most one frame outstanding and send the next only after the
previous one has returned (*Carnallite-SRQ interface*, Ring frames). A
frame for this node returns with hop count 255 and status 1 (done) or 2
(error), and a frame for another node passes with its hop count lowered.

A reply leaves once its access has been performed, and some accesses wait
long. A QP map write waits out a wake copy, about 100 ring clocks. A write that clears ENABLE or ERROR of an SRQ waits until that
SRQ's AXI burst has ended. The master's time-out must therefore cover the
wake and the host's read latency.

The block is brought up as follows: write each SRQ's context words and
``SRQ_INDEX``, then ``SRQ_LIMIT`` and ``SRQ_CTRL`` (ENABLE, WATERMARK),
write the QP map, and set ``LANE_ENABLE`` in ``CONTROL``. ``STATUS`` reads
AWAKE (partition running with its clamps open), BIST_BUSY, BIST_DONE and
BIST_FAIL. Lanes accept requests only while AWAKE and ``LANE_ENABLE`` are
both 1.

Memory BIST
-----------

Memory BIST runs a March C- test at speed on all thirteen RAMs and is
started and read over the ring.

#. Write 1 to ``BIST`` (0x003). The write clears ``LANE_ENABLE`` and is
   refused with status 2 unless the partition is awake and no drain or
   BIST is in progress.
#. The block drains as for a sleep, with the clamps left open, then sets
   BIST_BUSY. The test takes 2,560 cycles on the partition's twelve RAMs
   and 1,280 on the context RAM, run in parallel.
#. Poll ``STATUS`` until BIST_DONE is 1. BIST_DONE and BIST_FAIL read 0
   from the write that starts BIST, and BIST_FAIL is 1 if any RAM failed.
#. Every RAM has been overwritten. Reload the contexts and the QP map, then
   set ``LANE_ENABLE``. Refill stays off until then.

A sleep request that rises during BIST is served when BIST ends. Memory
BIST passes on the final netlists of pf-22 and top-20 (``make
check-bist``), and on those of the release and of runs pf-24 and top-23,
where BIST is done after 2,700 cycles.

Scan and test
-------------

The block has full scan with 20 chains, each inside one power domain and
one clock. Chains 0 to 7 run through the partition, chains 8 to 18 through
the always-on ``clk`` logic and chain 19 through the ``ring_clk`` logic.
Scan flops are ``SDFHx1``, whose only output is QN, so a chain may invert
its data. In the ``shift`` mode both clocks run at 100 MHz with
``test_mode`` and ``scan_en`` high, and the test pins have 40% of the shift
period outside the block. With ``test_mode`` high the reset synchronizers
are bypassed, the partition reset follows the top's reset, and the clamps
and the partition clock gate are forced open, so scan controls every reset
and the partition is tested through its clamps. Clock gates take
``scan_en`` on their test enable. The ``mbist`` mode times the BIST paths
with the BIST select held by case analysis, and ``pf_off`` times the
always-on logic with the clamps held closed.

======================  ==========================================
Chain                   Length and inversion
======================  ==========================================
0 to 7 (partition)      541 flops each
8 to 19 (top)           150 to 541 flops, 8,737 in all 20 chains
======================  ==========================================

Estimates
---------

These figures rest on an abstract or on a RAM model with a typical view
only, and are estimates.

- RAM timing. The RAMs have a typical view only, which stands at every
  corner with a derate of 10% in place of the 5% on cells. Every path
  through a RAM, and the block's timing models, carry that estimate.
- RAM power. Each ``fakeram_256x128`` is counted at 1.5 mW and each other
  RAM at 0.5 mW, as the requirements give, in place of the Liberty's power.
  The IR drop figures and maps rest on that count.
- RAM supply. The RAM abstracts carry only their pin shapes, so the drop
  inside a RAM is not analysed.
- The top's own sign-off times the partition through its timing model and
  its abstract. Flat timing and flat clock figures over both levels use the
  partition's netlist and parasitics instead.
- Wire parasitics come from the kit's single extraction corner at SS, TT
  and FF alike.

RAM views to be supplied
------------------------

The RAMs stay black boxes in the GDS, because the kit gives no layout for
them. The integrator must supply a layout of each RAM type for merging,
DRC and LVS, and the kit's abstract and timing view for analysis.

======================  ======  ===================================================  ==============
RAM                     Count   Instances                                            Level
======================  ======  ===================================================  ==============
``fakeram_256x128``     8       two in each of ``u_pf/g_bank[0..3].u_bank``          partition
``fakeram7_256x32``     4       one in each of ``u_pf/g_lane[0..3].u_map``           partition
``fakeram7_128x64``     1       ``u_context``                                        top
======================  ======  ===================================================  ==============

The kit's LEF and Liberty of each type are in the ASAP7 platform's ``lef``
and ``lib/NLDM`` folders under the same names. Behavioural models used by
the testbench and the netlist simulations are in the repository's ``sim``
folder. The block's sign-off uses copies of the Liberty views with their
power tables zeroed, which ``make libs`` writes, so that RAM power is the
count above.

Open misses
-----------

These misses stand on runs pf-24 and top-23. None is a sign-off row.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Miss
     - Figure
     - State
   * - UPF read
     - no tool on the build machine reads UPF 2.1 supply sets and power
       states
     - names bound by the read-back, the integrator's tool reads it
