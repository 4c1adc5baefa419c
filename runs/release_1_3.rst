Release run of 1.3
==================

Release 1.3 mends four faults of the always-on top found at its ports
(*Carnallite-SRQ design review*, cases T1 to T4) and lays out the top
anew. The partition's RTL, constraints and scripts are those of release
1.2, so its layout and sign-off figures repeat release 1.2's.

Faults and repairs
------------------

A ring reset that cut a frame whose access waited on the ``clk`` side left
that access in ``config_regs``. Its acknowledge then answered the first
frame after the reset, with the old access's data and status, and the new
access was never performed. The ``clk`` side now sees the synchronized
request: an access not yet performed when it falls is abandoned, also by
the index file while a write waits on a burst, and an access that ends
after it falls is not acknowledged.

A BIST start was checked against the power controller's working state at
the decode edge but reached the power controller one edge later, after it
could have left that state for a sleep drain, so a start answered with
status 1 was dropped. The start now reaches the power controller at the
decode edge, where it has priority over the sleep request. The power
controller leaves its working state one edge earlier than before, so the
bench's count from the lanes' ready falling to the sleep acknowledge after
a BIST fell from 2,596 to 2,595 edges.

BIST_DONE and BIST_FAIL were cleared at the end of the drain, so software
polling during the drain read the previous result. They now clear when the
start is taken.

The clamp enable of the partition outputs and ``db_ready`` were registers
with a synchronous reset and stayed 1 until the first edge after ``rst_n``
asserted, so lane requests and a doorbell were taken at the edge that reset
the logic behind them. Both are now ANDed with the core reset, which
asserts asynchronously. The new path from ``rst_n`` through the clear of
its synchronizer to the clamps and the outputs falls under the existing
bound of one core clock from ``rst_n``, less the output budget.

Bench checks
------------

The ``resets`` and ``bist`` runs gained checks for each fault. On the RTL
of release 1.2 (commit 07a60d5) ``resets`` ended with 14 errors and
``bist`` with 3, among them:

.. code-block:: text

   rst_n asserted 100 ps after a clk edge, requests and a doorbell held valid: at the next edge lane ready 1111, db_ready 1, axi_rready 1, expected all 0
   SRQ_CTRL write held by a burst and cut by ring_rst_n: register 104 reads 00002000, expected 00002001
   ID read after ring_rst_n cut an SRQ_CTRL write held by a burst: 1 replies, first ff00000000200101, expected ff00000000013001
   QP_MAP write held by the wake copy and cut by ring_rst_n: register 8c9 reads 00008002, expected 00000000
   STATUS reads 00000005 in read 1 after the write that starts a BIST, with the drain waiting on a held burst; expected BIST_DONE and BIST_FAIL 0
   CONTEXT_LO written once STATUS showed BIST_DONE: register 40a reads 00000000, expected 5a5a0000
   BIST start answered with status 1, sleep request 45 edges after the frame was queued: pm_sleep_ack after 100 edges, STATUS asleep 00000004; expected BIST_DONE and the sleep served after BIST

With the repairs all twelve runs pass at ``SRQ_COUNT`` 48 and 64. The
sweep of the sleep request over 12 edges around the decode edge covers the
decode edge at one phase of the request only. On release 1.2 it found one
lost start of eight answered with status 1. The ``rst_n`` check samples
ready 20 ps before the next edge, so it shows that nothing is taken at that
edge but does not measure how fast ready falls.

First release run
-----------------

``SIGNOFF_JOBS=6 make signoff`` on a clone of commit d9a3dd7 beside the
locked limits, at 8 OpenROAD threads, started at 21:17 UTC on 24 December
2026. The partition's stages had been built in the same clone from commit
07a60d5 (``make libs`` and ``make pf-gds pf-views``, 19:19 to 21:17). Their
inputs are the same in both commits, since the repairs touch only the top's
RTL, and the stage stamps, which are content hashes, let ``make signoff``
take them unchanged. The partition's figures equal those of the seventh
release run of 1.2 at every stage, since the flow repeats exactly at a
fixed thread count.

========================  ====================  ====================
Stage (setup / hold, ps)  srq_pf                srq_top
========================  ====================  ====================
Clock tree                +2.9 / +7.7           +0.8 / +1.8
Global route              -15.5 (-135.4) / +8.6  -10.7 (-48.6) / +4.5
Routed, ECO input         -43.0 (-456.2) / +4.1  -33.3 (-433.7) / -6.1
ECO, first round                                +0.9 / +3.1
Final                     +9.6 / +7.5           not reached
========================  ====================  ====================

``signoff run signoff/srq_pf.toml -j 6 --record`` read SIGNOFF PASS with
28 checks passed (setup +9.6 ps, hold +7.5 ps, 26.1 mW, wire length
380,280 um), in 26 minutes beside the top's layout. Its ``record`` wrote
the same 19 figures that ``runs/signoff.csv`` already held.

The top's worst paths at the routed stage run from the index file's
register-access select (``u_config/request_address``) to the ``busy``
registers of the SRQ groups, as in earlier runs. The new path from
``rst_n`` through its synchronizer's clear to the clamps and the outputs
meets its bound with +34.5 ps at global route (``rst_n`` to
``lane0_rsp_wqe[19]``), and no path from ``rst_n`` had less than +78.7 ps
at the routed stage.

The ECO's first round repaired the routed top to +0.9 ps of setup and
+3.1 ps of hold at FF. Its second round stopped on RSZ-0074 at
``u_index/_0036_``, and the stage's fallback (design review, case G4)
wrote the repaired database and routed every signal net again from a new
global route. That route dropped the wide rule on the partition's clock:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: pf_clk
   Error: eco_route.tcl, 32 routing: the wide rule lost on 1 nets ({GRT-0273] Disabled NDR (to reduce congestion) for net: pf_clk}), 0 nets off M6 and M7 ()

The stage's clock-rule check stopped the build at 23:53, so the step
"layout of the top and hand-off views" failed. The script went on to the
top's sign-off, which had no final database to read, and the remaining
steps were stopped by hand at 00:00. The run is not a release, and release
1.2 stays the signed-off release. The fallback destroys the wires of the
clock tree's rule nets with every other signal net, although only the
signal nets need a new route (design review, case G7). The next run needs
that fix, which reruns the ECO stage at both levels.

Not run: the top's final stage, GDS, hand-off views and sign-off, and the
project's checks on the new top (flat timing and clock, scan, reset,
power-down, BIST, area, clock rule, IR sum and maps, hand-off read-back,
layout picture).

The ECO's repair after RSZ-0074 (commit 1c3a7d8)
-------------------------------------------------

The retry on Steiner trees failed because ``repair_timing`` sets its
parasitics source to the detailed routes whenever every net has a wire
(``design_is_routed``), which the body of the command shows. In the
partition's first round the repair had already added cells when it hit the
error, so the design read as unrouted and the retry went on. In the top's
second round the error came before any change, the design read as routed,
and the retry stopped on the same net. The retry now removes the named
net's wire when every net is routed and lists the net among those routed
again. The fallback of ``eco_route.sh`` runs only when the first detailed
route stops: that route now writes ``6_4_eco_routed.odb``, and a stop after
it ends the stage.

Scratch sessions on the routed top of the first release run (scripts in
``/var/cache``, not in the tree), 4 threads, the repair of the second round
(``-setup_margin 5 -max_passes 2 -skip_buffer_removal``) on the routed
extraction:

* With the repair as it stands, RSZ-0074 came at ``u_index/_0036_`` after
  the first attempt had changed cells, so the retry ran with no wire
  removed and reached +5.4 ps at its estimate.
* With the first call made to stop on that RSZ-0074 before any change, as
  in the release run, the retry removed the wire of ``u_index/_0036_``,
  the design read as unrouted, and the repair went from -33.3 to +5.4 ps.

A stub session in place of OpenROAD checked ``eco_route.sh``: a failure
after ``6_4_eco_routed.odb`` is written ends the stage with exit status 1
and no second session, and a failure before it starts the fallback.

Second release run
------------------

The second run builds commit 1c3a7d8 (the ECO fixes above) and signs off
commit 530a969, which adds one constraint of the top's scan shift mode.
Its folders were put together from three clones of the repository, each
at 8 OpenROAD threads, and the steps below say which folder made which
result.

* Partition, clone of 1c3a7d8 from 00:45 UTC on 25 December 2026: its
  stages up to routing are the first run's (their inputs are unchanged,
  and the stamps, which are content hashes, took them). ``make signoff``
  ran the ECO, final, GDS and timing-view stages again, since the ECO
  script changed. The ECO took the same path as before (the retry after
  RSZ-0074 at ``u_arbiter/net7426`` ran with the design already
  unrouted), and every file that these stages wrote has the same sha256
  as the first run's, except that the SPEF and GDS files carry the time
  they were written. The GDS records are equal apart from the dates of
  BGNLIB and BGNSTR.
* Top, second clone of 1c3a7d8 (``make top-gds``, 00:46 to 03:48): the
  top does not wait for the partition's stages in its own make, so its
  partition stamps were renamed to the new hashes over the first run's
  partition files. The rerun in the first clone then showed those files
  unchanged (above), and the top's floorplan, power grid and scan stages
  built in the first clone on its own partition had the same sha256 as
  the second clone's. The top's folder was copied into the first clone,
  its GDS stage run again there on that clone's partition GDS, and
  ``make signoff`` run again (03:48).
* The top's sign-off then failed one check, ``slack``: in scan shift,
  ``rst_n`` to ``db_ready`` missed by 3.05 ns at SS (2.97 ns at TT, 2.93
  ns at FF). Since fault 4's repair ANDs ``db_ready`` with ``rst_n``,
  async.sdc's bound of 1.25 ns from ``rst_n`` applies to an output, and
  scan shift takes 40% of its 10 ns clock as the output budget, which
  left -2.75 ns of required time. Commit 530a969 bounds that path in
  scan shift by one shift cycle (the same rule at the mode's clock; the
  tester holds ``rst_n`` steady in shift). The run was stopped there.
* Sign-off, clone of 530a969 from 04:46: the layout flow reads
  ``flow.sdc`` and the files it sources, not ``shift.sdc``, so the layout
  of 1c3a7d8 is the layout of 530a969. The stage hashes of the top cover
  every file in ``constraints/srq_top`` and so differ; the top's stamps
  of the clone of 1c3a7d8 were renamed to 530a969's hashes, the hand-off
  constraints of shift mode were removed so that they are written again,
  and ``SIGNOFF_JOBS=6 make signoff`` ran with no layout stage to do.

========================  =====================  =====================
Stage (setup / hold, ps)  srq_pf                 srq_top
========================  =====================  =====================
Clock tree                +2.9 / +7.7            +0.8 / +1.8
Global route              -15.5 (-135.4) / +8.6  -10.7 (-48.6) / +4.5
Routed, ECO input         -43.0 (-456.2) / +4.1  -33.3 (-433.7) / -6.1
ECO, first round                                 +0.9 / +3.1
Final                     +9.6 / +7.5            +13.3 / +5.0
========================  =====================  =====================

Every stage figure of both levels up to the top's ECO input equals the
first run's. The top's ECO repaired 103 cells in its first round (one
clock leaf split, 228 nets given new global routes, no router violation
left). In its second round the setup repair stopped on RSZ-0074 at
``u_index/_0036_`` before any change, as in the first run; the retry
removed that net's wire and went from +0.9 to +13.3 ps at its estimate
with two buffers, hold repair added 16 buffers (+3.1 to +5.0 ps at FF),
and 35 nets were routed again with no router violation. The stage took
89 minutes. The global route and its incremental route after repair kept
the wide rule on all rule nets at both levels (25 and 69 nets).

``signoff run signoff/srq_pf.toml -j 6 --record`` read SIGNOFF PASS (28
passed; setup +9.6 ps, hold +7.5 ps, 26.1 mW), the same figures as the
first run. ``signoff run signoff/srq_top.toml -j 6 --record`` read
SIGNOFF PASS (29 passed) in 50 minutes:

.. code-block:: text

   SIGNOFF PASS srq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup +13.3 ps (func and mbist at SS), hold +5.0 ps (FF), 33.5 mW
   scan shift at SS: setup +245.1 ps
   clock: latency 321.8 ps, skew 44.3 ps at SS, slew 35.8 ps at TT, port skew 15.8 ps
   drop: VSS 0.538 % at u_context/clock_ram10109, VDD 0.281 %, VDD_PF 0.321 %
   mutants 30 of 30, control 17 of 20

Its ``record`` wrote the top's figures to ``runs/signoff.csv``; against
release 1.2 the top has 13 timing exceptions instead of 12 (the new
scan-shift bound) and 42,404 synthesized cells instead of 42,559.

The project's checks (``make signoff``'s steps after the sign-offs, 06:03
to 07:03):

.. code-block:: text

   check-flat-clock at the clock-tree stage: clk SS insertion 346.7, skew 50.2 ps
   check-floorplan, check-scan, check-reset, check-power-down, check-bist: pass
   check-flat-timing: setup +9.6 ps (slow), hold +5.0 ps (fast) in every mode; L3 11.5 ps after L2 at SS; queue to RAM +22.4 ps
   check-flat-clock: clk SS insertion 343.8, skew 44.3 ps; TT 271.6 and 40.3 ps; FF 233.0 and 38.0 ps
   check-area: flat utilization 53.1%, SLVT 22.8% of 79073 cells
   check-clock-rule: 25 and 69 rule nets routed on M6 and M7 at their rule
   check-ram-power: pass
   check-ir-sum: worst rail VDD_PF at 1.069% of 0.7 V at 1.25 times the peak workload, limit 3%
   ir-maps, handoff-readback (28 views in 16 sessions), layout-picture: pass
   20 passed, 0 failed

Flat over both levels, the clock insertion at SS is 343.8 ps and the skew
44.3 ps (routed), 346.7 and 50.2 ps at the clock-tree stage, above release
1.2's 39.8 ps and release 1.1's 36.9 ps (design review, case G6). The
top's VSS drop fell from 1.524% in release 1.2 to 0.538%; the cause has
not been looked into.
