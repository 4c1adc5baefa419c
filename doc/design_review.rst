Carnallite-SRQ design review
============================

The architecture was reviewed before design work began, from the
requirements and the architecture alone, by working concrete cases through
it. Findings R1 to R13 come from that review. Cases S1 to S6 come from a
second review of the same documents, made by reading them. Each fix below
stands in *Carnallite-SRQ specification* or *Carnallite-SRQ interface*.

Bench runs are runs of the top-level testbench, named by their ``test``
argument. All twelve pass at ``SRQ_COUNT`` 48 under ``signoff run
signoff/srq_top.toml --only lock,design,bench``. The two Murphi models pass
under ``make model``, and each of their eight broken variants gives its
counterexample (*Carnallite-SRQ protocol models*). Checks on the clock
trees, the routed layout or the final netlists name the release run
(``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Reads of one SRQ complete out of order across lanes. With 40 and 41
       granted and only 41 read, a count of reads in flight allows a burst
       up to index 72, which a fast host writes into the slot of 40 before
       40 is read.
     - serious
     - The refill engine trims each burst to end before the slot of the
       oldest unread entry of its SRQ in every bank queue. The offer count
       keeps the burst below the CI it read plus 32, which covers later
       grants.
     - ``test=fasthost`` (nine directed cases hold an older read behind a
       streamed bank while a one-cycle host refills the SRQ, and fail with
       the trim removed), both protocol models (``pipeline_no_trim`` gives
       the counterexample)
     - fixed, passes
   * - R2
     - With one SRQ needing refill, the pick in the cycle after an offer
       still sees the old flags and offers the same SRQ again, so WQEs are
       fetched twice or unread slots are overwritten.
     - serious
     - The pick sets the outstanding mark at once, and a withdrawn or
       declined offer clears it.
     - ``test=refill`` with SRQ 7 refilling alone, the bench's check of at
       most one burst in flight per SRQ in every run, both models
       (``*_mark_at_acceptance``)
     - fixed, passes
   * - R3
     - A grant arrives two cycles after L2 sends its request and cannot be
       undone, so a two-entry bank queue cannot keep two candidates, and
       spread throughput falls below 2.5.
     - serious
     - Five entries per lane, two of them candidates. L2 sends only while
       the queue, the two requests in flight and the new one fit in five,
       and lane eligibility is registered a cycle ahead.
     - ``test=spread`` with refill streaming, 2.733 WQEs a cycle against
       2.5, and ``test=distinct``, 4.000
     - fixed, passes
   * - R4
     - After a doorbell that posts 17 WQEs, each later burst of 32 starts
       mid-beat and takes 17 beats, below two WQEs a cycle.
     - serious
     - A burst does not cross a multiple of 32 in the index, and one cut by
       space or by that boundary ends on an odd index. Host rings are
       aligned to their size.
     - ``test=refill`` from odd PI and CI, 2.000 WQEs a cycle
     - fixed, passes
   * - R5
     - The stage table left out the register at the grant inputs. Counted,
       the fallback register after the RAM reaches the limit of 7 with
       nothing spare.
     - minor
     - The grant inputs are not registered at the partition pins and get
       70% of the cycle inside it. Latency is 6 edges, 7 with the fallback.
     - ``test=latency``, 6 cycles on RTL, and the latency run on the
       netlists
     - passes on the RTL and on the release netlists (gatesim of both
       levels)
   * - R6
     - The one-cycle grant budget left out setup, derates, the clamp and
       skew, which leaves about 750 ps for about 22 logic levels.
     - serious
     - Index-interface outputs leave within 12% of the cycle, L2 and L3 are
       clocked within 20 ps, and a grant reads 15 bits of its SRQ. About
       880 ps remain.
     - Synthesis of ``index_file`` alone with 700 ps on the grant inputs,
       +165.6 ps without wire at ``SRQ_COUNT`` 64 (*Index file grant path
       alone*), then flat timing of L2 to L3 after the clock trees
     - met: flat L2 to L3 +349.2 ps, L3 clocked 6.1 ps after L2 at SS
       (runs pf-24 and top-23; release run: 30.4 ps, C7)
   * - R7
     - 64 SRQs of 96 bits, checked in full each cycle, need about 24,000
       cells, which puts the always-on side near 29,600 against 21,000.
     - serious
     - FI and LI are 6-bit offsets, counts are kept incrementally, and
       ``SRQ_COUNT`` is set at the first synthesis.
     - First synthesis (*Synthesis and die size*), index file 49,499 cells
       at 64 and 37,985 at 48
     - ``SRQ_COUNT`` set to 48, both levels still 67,178 cells against
       about 50,000
   * - R8
     - The kit's RAM Liberty already carries about 2.3 mW per RAM at
       800 MHz, and sign-off adds the specified RAM load to it, so IR drop
       is measured at two to three times the required RAM load.
     - serious
     - Run-time copies of the RAM Liberty with zeroed power tables are named
       in the sign-off configuration of both levels.
     - ``make check-ram-power`` on the power check of sign-off: each RAM's
       row in ``power/instances.tsv`` holds only its output switching (2 to
       13 uW), and with its ``power.macro_mw`` the eight ring RAMs count
       1.5 mW and the four map RAMs 0.5 mW, which add up to the run's macro
       power of 14.13 mW (partition, run pf-18)
     - fixed, partition checked
   * - R9
     - The partition and its channel were wider than the core, stacked map
       RAMs with keep-outs were taller than the 84 um row, and neither level
       reads 53% when the partition counts as one macro.
     - minor
     - Partition of 240.03 x 119.88 um (115.56 um since run pf-21) set by
       the RAM row, map RAMs abutted in stacks under one keep-out, die derived from the synthesized area
       at 53% measured flat.
     - ``make check-floorplan``
     - passes at run top-5 (``SRQ_COUNT`` 64), 50.0% flat at placement
       (*Top placement*)
   * - R10
     - With the partition nets unknown while off, unreset data registers
       stay unknown through the wake reset, and lane and AXI outputs go
       unknown when the clamps open.
     - serious
     - Every partition output register has a synchronous reset, and top
       registers load partition data only under a valid from a reset
       register.
     - Four-state power-down and wake simulation on the final netlist
     - passes on the release netlists (``make check-power-down``)
   * - R11
     - A pulse of ``rst_n`` while VDD_PF is off put the power controller in
       its working state, which opened the clamps on unknown values, dropped
       the acknowledge and skipped the map copy.
     - serious
     - The power controller resets to its off state and afterwards either
       stays asleep or runs the whole wake. ``pm_sleep_ack`` is low only
       while ``rst_n`` is asserted.
     - ``test=sleep`` pulses ``rst_n`` while asleep, then checks that the
       acknowledge returns and the wake copies the map, and the four-state
       simulation with ``rst_n`` pulsed while off
     - passes on the RTL and in the four-state simulation of the release
       netlists
   * - R12
     - A ring map write during the wake copy is overwritten by the copy, and
       the lanes use the old SRQ until the next wake.
     - serious
     - Ring map writes wait, with the handshake held, from the start of the
       wake until the copy ends.
     - ``test=ring`` streams map writes across 24 wake copies and consumes
       on each QP written
     - fixed, passes
   * - R13
     - BIST overwrites the ring RAMs while LI stays ahead of CI, so after
       the reload a grant returns the March pattern with status OK.
     - serious
     - BIST starts with the sleep drain and ends with FI = LI = CI for all
       SRQs. Lanes stay not ready until ``LANE_ENABLE`` is set.
     - ``test=bist`` started in mid-traffic
     - fixed, passes
   * - S1
     - An SRQ with PI = FI before a sleep has FI = CI after the wake, but a
       need bit evaluated only on a change stays clear, so with no new
       doorbell each consume gets MISS. Enable and error clear fail alike.
     - serious
     - The index tests of the need bit are evaluated for all SRQs every
       cycle.
     - ``test=sleep``, refill after the wake with no doorbell
     - fixed, passes
   * - S2
     - A burst outstanding when an SRQ is disabled and set up again lands
       afterwards under the same SRQ and delivers WQEs of the old ring with
       status OK.
     - serious
     - Clearing ENABLE or ERROR waits until no offer or burst is
       outstanding, and an ``SRQ_INDEX`` write, allowed only while disabled,
       sets FI = LI = CI.
     - ``test=events``, disable with a burst outstanding
     - fixed, passes
   * - S3
     - BIST overwrites the contexts while the enable and indices survive, so
       refill reads the host at an address built from the March pattern.
     - serious
     - A BIST start clears ``LANE_ENABLE``, and refill needs it.
     - ``test=bist``, no refill before the lane enable
     - fixed, passes
   * - S4
     - While a map write waits out the wake copy (about 100 ring clocks),
       further frames arrive that the ring node can neither refuse nor
       perform, and they are lost.
     - serious
     - Each frame returns with a status, and the ring master keeps one
       frame outstanding on the ring.
     - ``test=ring`` streams map writes across 24 wake copies
     - fixed, passes
   * - S5
     - With the clock insertion delay counted into the AXI output budget,
       about 23 ps remain for wire and buffers once both levels have clock
       trees.
     - serious
     - None. Port budgets count from the mean clock arrival
       (``at_mean_arrival``), so insertion is not part of them. What
       matters is that port registers stay within the window around the
       mean arrival that the clocks check of ``signoff`` judges after the
       clock tree.
     - OpenSTA at the slow corner on the synthesized netlist of both levels
       with an estimated ``BUFx4`` tree. The AXI output slack stayed at
       +308.8 ps for mean insertions of 263, 419 and 575 ps, while a budget
       from the clock port lost about 1.05 ps per ps of insertion.
     - case wrong for this design; port skew 22.6 ps in the partition and
       12.1 ps at the top against 62.5 ps (release run)
   * - S6
     - With one WQE posted and landed and two lanes on the SRQ, the second
       lane gets MISS instead of EMPTY, since one EMPTY bit cannot tell
       whether its index is posted.
     - minor
     - A posted count capped at 4 replaces the EMPTY bit, and a lane whose
       rank is not below it gets EMPTY.
     - ``test=race``
     - fixed, passes

Findings from layout
--------------------

Cases L1 to L4 came up in the first routed runs of both levels. Run names
refer to ``runs/table.csv``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The clock enters at the southwest corner and the partition's pin is
       at the middle of its south edge, about 175 um of wire away. With
       BUFx12 repeaters every 60 to 90 um the pin arrives at about 230 ps
       at the slow corner, and the partition's own tree adds 289 to 380 ps,
       so the 120 ps and 200 ps shares of the 350 ps insertion limit cannot
       both hold. Flat over both levels the insertion is 503.4 ps with
       131.4 ps of skew at the slow corner (runs pf-22 and top-20; 600.9
       and 177.3 ps in pf-21 and top-18).
     - serious
     - The partition's clock gate sits under its pin, with repeaters from
       the port, and the top's registers are delayed to the partition's
       mean. Skew over both levels follows the two spreads. The insertion
       limit stays unmet and is listed in ``signoff/pending``.
     - flat clock script over both levels
     - open: replaced by the designed trees of C1; routed, 374.2 ps and
       60.1 ps at SS (release run)
   * - L2
     - The global placer spread index-file logic into the channels beside
       the partition. Its nets to the south strip could only cross the
       partition, which has no tracks for the top, and 11,591 global-route
       cells ran over capacity there (trial top-10).
     - serious
     - The north and east channels take cells at a quarter of the
       density, which leaves room for port buffers and clamps. The west
       column joins the strip at its end and is open to the index file
       since run top-14.
     - global route of the top (27 nets still crossed in run top-11)
     - fixed
   * - L3
     - A RAM clock pin hung on a register leaf loaded the leaf so that its
       registers saw 188 ps of clock slew at the typical corner, against
       60 ps (run pf-17).
     - moderate
     - Each RAM clock pin gets its own buffer on the leaf.
     - clocks check of ``signoff``
     - fixed
   * - L4
     - The index-interface outputs leave from an SDFHx1 through an inverter
       and a port buffer, about 127 ps at the slow corner against the 12%
       output budget (run pf-15, and -20 ps in run pf-17).
     - moderate
     - The flow gives their port registers the strongest scan flop,
       SDFHx4.
     - output_setup items of the slack check
     - fixed
   * - L5
     - The index file's grant, offer and register-read muxes gather all 48
       SRQs across a strip 46 um high and 258 um wide, and global routing
       of the top overflows there by 30,808 (run top-12), mostly on M2 and
       M4. Routed on regardless, the top has 62,340 shorts.
     - serious
     - The mapper's buffers are removed at the floorplan, the partition is
       4 um lower, the west column takes index logic, and global routing
       keeps less reserve: 177 cells over capacity after 20 iterations
       (run top-14). Left: the grant pins of all four lanes sit within
       116 um of the partition's south edge and the offer context's pins
       along its whole width, and the placer spreads each SRQ's registers
       over about 190 um (runs/second_pass.rst). Synthesis of the flat
       index file had mixed the selects of all SRQs; the SRQs now sit in
       groups of eight, each a module kept through synthesis with its share
       of every select (commits f5c8143 and ddcc299), and the partition's
       refill ports face the context RAM (runs/third_pass.rst).
     - global route and routing check of the top
     - fixed: no overflow at global route, 0 router violations and DRC
       clean at sign-off (run top-20)
   * - L6
     - The top's bench simulates the partition as its RTL. From the
       all-ones start its lane assertions run before the top's reset
       reaches the partition, since the partition's reset comes from a
       ``power_ctrl`` register that starts at one (run top-12).
     - moderate
     - The partition's reset is the power controller's release register
       ANDed with the top's synchronized reset, which asserts as soon as
       ``rst_n`` does (commit cc8ea0c).
     - gatesim check of the top
     - fixed: every gate-level run of the top passes from three seeds and
       all-ones (run top-18)
   * - L7
     - In a four-state power-down simulation of the final netlists, the
       lanes' unreset response-order registers carried unknowns into lane
       3's requests after a wake, and the scan outputs went unknown once
       the clamps opened, since the partition's chains end on registers
       without reset.
     - moderate
     - The order registers take a synchronous reset, and the scan outputs
       are held low outside test mode (commit c0c25b4).
     - ``make check-power-down`` on the final netlists
     - fixed, passes
   * - L8
     - The partition drives its three constant burst-length bits
       (``axi_arlen[7:5]``) from one tie cell, since synthesis maps a
       module's constants to a single tie cell, so the three ports meet
       inside the partition and the top's LVS reads a short between
       ``pf_axi_arlen[5]``, ``[6]`` and ``[7]`` (run top-20).
     - moderate
     - Synthesis gives every constant bit a tie cell of its own.
     - lvs check of the top
     - fixed: LVS clean (run top-21)
   * - L9
     - Flat over both levels, the top's synchronized reset reaches the
       partition's lane clock gates through the power controller's
       combinational reset (L6) and misses setup by 41.4 ps at the slow
       corner: the reset synchronizer is clocked 497 ps after the clock
       port, the partition's gates 305 ps after it (runs pf-22 and
       top-20). Each level alone meets.
     - serious
     - The partition registers its reset on its own clock (C2).
     - ``make check-flat-timing``
     - fixed: no failing path from the reset synchronizer (runs pf-23 and
       top-21)
   * - L10
     - The ECO's second round repairs timing on the new route's wires and
       not slew, and 50 pins of the partition end over the 320 ps slew
       limit at the slow corner, on two-pin nets of placement buffers
       about 100 um long (run pf-22).
     - moderate
     - ``repair_design`` in the second round, ahead of its timing repair,
       and wires split at 60 um. Thirteen pins remain (worst 922 ps), on
       nets of about 50 um that cross a RAM because repair's buffers can
       stand only in the channels of the RAM row.
     - electrical check of ``signoff``
     - fixed: the ECO routes on the flow's own guides, and no pin is over
       the limit (release run, worst 192 ps); the 922 ps pins were
       detours of the ECO's new global route (``runs/fifth_pass.rst``)

Clock-tree revision
-------------------

After the first full passes missed both clock targets (503.4 ps insertion
and 131.4 ps skew over both levels at the slow corner), the clock tree was
designed at both levels rather than left to the tree builder, and the
planned size was corrected to about 79,000 placed cells. Cases C1 to C5
were found in a review of that revision. Figures at the clock-tree stage
come from placement parasitics, with the tree's upper nets estimated as
routed at double width on M6 and M7 and all nets below the taps as signal
wires.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - With up to three leaf levels below each tap, a deep partition
       register lands near 295 ps behind the pin and a lightly loaded one
       near 160 ps, so flat insertion comes to about 405 ps with about
       135 ps of spread.
     - serious
     - Every register sits exactly one leaf buffer below a clock gate or a
       matching buffer, gates are cloned so that each drives one or two
       leaves within 30 um, and early groups get buffers ahead of their
       gate until every group mean lies within 12 ps of the latest.
     - ``make check-flat-clock`` at the clock-tree stage
       (``CHECK_STAGE=6_1_cts``) and after routing, at SS, TT and FF
     - met: 326.3 ps and 36.1 ps at SS at the tree, 342.9 ps and 41.7 ps
       routed (runs pf-24 and top-23; release run: 374.2 and 60.1 ps)
   * - C2
     - The top's reset synchronizer reaches the partition's lane clock
       gates through the power controller's combinational reset, and
       misses setup by 14 to 48 ps however low the insertion, because the
       gates are clocked a gate and a leaf ahead of their registers.
     - serious
     - The partition registers its reset on its own clock before any gate
       enable sees it. In test mode, where the clamps stay open, the
       partition follows its reset pin at once.
     - ``make check-flat-timing`` in func, pf_off and mbist at SS; the
       bench's ``resets`` run; ``make check-power-down``
     - fixed: no failing reset path, power-down and the gate-level
       ``resets`` run pass (release run)
   * - C3
     - Leaves filled to the 60 ps slew limit at placement (about 84 fF on
       an x12 buffer) reach about 65 ps once routing adds its 10%, and
       their delay spreads from 35 to 62 ps at SS.
     - serious
     - Leaves carry at most 48 registers within 50 um on BUFx12f, which
       keeps their load under 29 fF, and the upper nets route on M6 and
       M7 at double width, so that routing adds little resistance.
     - ``signoff`` clocks check on the routed partition and top
     - the ECO splits any leaf over 55 ps at SS after routing (one leaf in
       each round of pf-24, one in top-23's second); ``signoff`` passes
       with 38.0 ps at TT in the partition and 47.0 ps at the top (runs
       pf-24 and top-23; release run: the top failed on 9 of 4,413 pins at
       65.7 ps, one leaf of the index file)
   * - C4
     - Nothing tied the index file's L3 registers to the partition's L2
       registers. At 50 ps apart the one-cycle grant keeps 850 ps instead
       of the 880 ps budgeted.
     - serious
     - The top's registers are balanced to the partition's mean, and
       ``make check-flat-timing`` reports both arrivals and fails unless
       L3 comes 0 to 20 ps after L2 at SS. L3 has no taps of its own.
     - ``make check-flat-timing``
     - met: L3 6.1 ps after L2 at SS routed, with the top's registers
       balanced 14 ps ahead of the partition's for routing's growth (runs
       pf-24 and top-23; release run: 30.4 ps)
   * - C5
     - Area recovery after RTL freeze under the locked die window would
       drop utilization below 52% after about 6,500 fewer cells.
     - moderate
     - None in this release. Recovery needs a later release with its own
       outline and limits.
     - none
     - open

Cases C6 to C13 came from a second review of the built tree, with the
partition's routed run pf-23 and a trial top on the previous placement.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C6
     - The partition's own insertion grew from 196.7-218.6 ps at the tree
       to 201.5-237.6 ps routed (run pf-23), and with the trial's pin
       arrival of 126.7 ps the flat figure comes to about 364 ps. Balance
       only adds delay up to the latest group and overshoots it, the
       legalizer moved the first branch 17 um into a RAM channel, and one
       east branch drives 12 taps.
     - serious
     - Balance toward the median and speed up the late groups, place
       branch buffers on legal channel sites before building below them,
       and keep about 20 ps of routing growth in the budget.
     - ``make check-flat-clock`` on the final stage at SS
     - met another way: the partition's pin comes 14 ps earlier through
       two repeaters in place of three, and the top's registers are
       balanced 14 ps ahead of the partition's; routed 342.9 ps at SS
       (runs pf-24 and top-23). Balance still only adds delay.
   * - C7
     - The L3 registers have no taps of their own. In the trial they sit
       at 319.1-338.5 ps against 334.6-342.0 ps for L2, and the per-SRQ
       gates of the index file, whose enables are on the grant path, are
       clocked about 45 ps ahead of L3.
     - serious
     - Taps of their own for the index file's groups, aimed at the L2 mean
       plus 10 ps from the partition's views, and a budget at the gate
       enables.
     - L2 and L3 arrivals and ``l2_to_index`` of ``make
       check-flat-timing``
     - open as designed: L3 has no taps of its own, but the offset of C4
       brings it 6.1 ps after L2 at SS, and ``l2_to_index`` has +325.3 ps
       (runs pf-24 and top-23)
   * - C8
     - The tree uses ICGx2 to ICGx5 cells, and the netlist simulations had
       a model for ICGx1 only, so the scan, reset, power-down and BIST
       checks could not elaborate the new netlists.
     - serious
     - Models of the larger gates with the same function and latch name
       (``sim/clock_gates_sized.v``).
     - ``make check-scan``, ``check-reset``, ``check-power-down`` and
       ``check-bist`` on the final netlists
     - fixed: all four pass (runs pf-23 and top-21)
   * - C9
     - A branch driving 12 taps over 96 um reaches 72.3 ps of slew at SS,
       and the worst register clock pin reads 52.9 ps, close to the 60 ps
       limit at TT. Leaf loads run from 0.5 to 30 fF, not 45 to 50 fF.
     - serious
     - A leaf span of about 25 um, at most four taps a branch, and equal
       leaf loads.
     - ``signoff`` clocks check on the routed levels (run pf-23 passes
       with 55.8 ps), leaf loads and slews in the clock stage's report
     - partly met: no branch drives more than four buffers, every tap sits
       at one depth, leaves keep within 25 um (30 um where a small leaf
       joins a neighbour) and the worst branch slew is 39.3 ps at SS (run
       pf-25 at the clock-tree stage). Leaf loads are not equal: 0.6 to
       37.5 fF, median 15.0 fF, since the placer spreads each gate's
       registers; three structures missed (``runs/clock_tree_1_2.rst``).
       Routed, the partition's register clock slew is 49.4 ps at TT and
       its skew 39.3 ps at SS (release 1.2 build, ``signoff``), against
       23.2 ps estimated at the clock-tree stage: taps and branches of the
       lane strip reach up to 163 and 166 um (R2)
   * - C10
     - The global router treats every net of the clock network as a clock
       net, so gate and leaf nets also route on M6 and M7 at single width,
       and it dropped the double-width rule on three tap nets to relieve
       congestion (GRT-0273) without stopping.
     - moderate
     - Fail the stage when a net loses its rule, and relieve the east
       region.
     - the global-route log, the rule check of the global-route stage
     - partly met: the global route runs before the constraints are read
       and keeps the tree's marking, and the stage stops on a rule net
       without the rule or off M6 and M7 (stopped clk-t8b and clk-v3).
       The reroute that once followed a dropped rule rerouted nothing, and
       runs pf-25 and the second release run passed with drops that it
       hid (G1). The cause was the rule nets' pins beside the M6 and M7
       supply straps, and with those pins kept clear (commit dc53eb2) the
       first global route keeps the rule on all 25 of the partition's nets
       without GRT-0273 in 45 s, against 21 min with two drops (third
       release run), and on all 70 of the scratch top's; that run's top
       kept it on all 69 nets in 49 s, and both levels' routed sign-off
       passed routing and DRC. Widening M6 and
       M7 did not relieve the east, whose overflow lies on the lower layers,
       and the east's room stays as it is
   * - C11
     - The top is balanced to the partition at SS only. At FF the earliest
       top register is about 45 ps ahead of the latest partition register,
       on paths with a hold budget of 0 ns.
     - moderate
     - Balance at both corners.
     - flat hold at FF in ``make check-flat-timing``
     - met without balance at FF: flat hold +5.0 ps at FF in func and
       mbist and +2.4 ps in scan shift, once the flow repairs the scan and
       ring inputs' hold with 15 ps of margin (runs pf-24 and top-23; top-22
       read -0.3 ps on ``ring_in_data[1]``; release run: -8.2 ps in the
       partition without its ECO)
   * - C12
     - RAM clock pins in banks 2 and 3 hang from matching buffers 35 to
       47 um away, with 52.7 ps of slew at SS, and the balance leaves the
       RAMs out.
     - moderate
     - A RAM branch at the nearest tap, with the RAM pins balanced too.
     - ``signoff`` clocks check, the column lines of the clock stage's log
     - met at the clock-tree stage: each column of RAMs has a leaf of its
       own on its nearest tap, delayed toward the mean of its feeding
       registers (run pf-25). Balance only adds delay, so a column may stand
       up to one BUFx2 step off its registers (D5)
   * - C13
     - The trunk's nets are marked as clock nets by a name pattern that
       does not match the repeaters, every RAM clock pin is taken off its
       net but only those of a designed root go back, and the RAM step
       stops if a clock has no matching buffer.
     - minor
     - Mark the nets from the repeaters found, check every RAM pin after
       the tree, and give the RAM step a fallback.
     - a clock-tree stage that stops on a left pin
     - met: the trunk's and balance buffers' nets are marked from the
       buffers that the builders record, RAM columns need no matching
       buffer, and the stage stops on a register or RAM clock pin off the
       tree's leaves, unconnected or without a driver (seen to stop on a
       RAM pin moved to a tap net and on an unconnected register, trial
       clk-t7)

Cases D1 to D12 came from a review of the rebuilt tree, given the
requirements, the plan and the change (commit 449690c), before its first
routed run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
   * - D1
     - The global route without clocks deleted the clocks and read the
       constraints again, which the timer refuses (a port delay with a
       reference pin cannot be unset) and which crashed the router.
     - serious
     - Route in a session before the constraints are read.
     - fixed (clk-t7 onward)
   * - D2
     - The root's arm to the partition's east half runs 161 um and read
       59.8 ps at SS, and the top's ring clock arm 225 um.
     - serious
     - Repeaters on long arms.
     - fixed: 39.3 ps (pf-25), 50.6 ps at the top (clk-ttop2)
   * - D3
     - RAM clock pins, which are blocks, and unconnected clock pins passed
       the sink check.
     - moderate
     - Check RAMs and unconnected or undriven pins.
     - fixed, seen to stop on both (clk-t7)
   * - D4
     - Taps are formed by count, so a RAM column joined a tap up to 77 um
       away.
     - moderate
     - Hang each column on its nearest tap.
     - fixed (clk-v3 onward)
   * - D5
     - RAM balance only adds BUFx2 steps of about 19 ps within 12 ps, so
       bank 0's RAMs stood 10 ps early and bank 1's 8 ps late, and the
       target leaves out the registers that capture the RAM read.
     - moderate
     - A two-sided correction, aimed at the capture side too.
     - open: queue-to-RAM and RAM-to-crossbar flat setup not yet read on
       routed levels with the new tree (the release 1.2 build did not reach
       the flat checks)
   * - D6
     - Leaf loads are not equal, and joined leaves reached 39.4 um.
     - moderate
     - Joins within 30 um, and a derived band in the specification.
     - partly met (C9)
   * - D7
     - A quarter one load over its share got an extra branch level.
     - moderate
     - Fix the depth from the total count.
     - fixed (clk-v3 onward)
   * - D8
     - Balance pads toward the latest group only (C6).
     - moderate
     - Balance toward the median and speed up late groups.
     - open
   * - D9
     - Incremental routes run with clocks defined and may mark gate nets
       as clock nets again.
     - moderate
     - Restore the tree's marking after each and count it.
     - fixed: the count is in the global-route and ECO logs; run pf-25's
       global route restored none
   * - D10
     - The rule check passed a rule net without guides on M6 and M7.
     - minor
     - Require M6 or M7 guides.
     - fixed
   * - D11
     - The slew report left out gate and matching nets, ran at the clock
       tree only, and failed on a level without RAM leaves.
     - minor
     - Report at global route too and guard the empty list.
     - fixed in part: global route reports it; gate and matching nets are
       still left out
   * - D12
     - A leaf split twice in the ECO reused its name, which stops the
       session.
     - minor
     - Number the splits.
     - fixed

Cases R1 to R4 came up in the routed runs of the rebuilt tree (run pf-25,
the top's trial top-26 and the release 1.2 build; ``runs/clock_tree_1_2.rst``
and ``runs/release_1_2_build.rst``), and cases G1 to G7 in the release
runs of 1.2 (*Release runs of 1.2*, *Rule drops at global route* and
*Global-route estimate against the routed extraction*).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
   * - R1
     - The rule check stopped the top's global route on the partition's
       gated clock (2.9 um) and two nets between the root's abutting
       balance buffers, which need no guide on M6 or M7.
     - serious
     - Ask for an M6 or M7 guide only where a net's guides span more than
       ten gcells.
     - fixed (commit 7d62177); still stops on the partition's longest tap
       net with its M6 and M7 guides removed
   * - R2
     - The tree was balanced with its wide nets at 6 ohm/um, half of what
       the extraction gives them, so branches with long tap nets came late
       once routed: run pf-25's spread grew from 26.9 ps at global route
       to 45.5 ps routed.
     - serious
     - Estimate the wide nets as extracted at the clock-tree stage and at
       global route; shorten the long tap and branch nets.
     - partly fixed: with the estimate as extracted (commit a2cb254) the
       routed spread is 39.3 ps and global route reads it (35.9 ps). A
       tap span of 60 um, and repeaters on branch arms over 70 um, cut the
       spread at global route to 26.0 ps but raised the mean by 15.6 ps
       (trials, not taken); open
   * - R3
     - ``bist_done``, ``bist_fail`` and ``pf_idle`` share the index
       outputs' 12% budget but kept an SDFHx1 register (run pf-25:
       ``bist_done`` at -0.1 ps in the flow).
     - moderate
     - The strong scan flop for them too.
     - fixed (commit a1ceeb7)
   * - R4
     - The ECO's first round put wire-length repeaters sized on wire-load
       figures on lane 0's queue paths: -3.4 ps at repair, -113.0 ps routed
       (-68.6 ps in run pf-25); the second round mended most of it.
     - serious
     - Leave that repair out of the first round, as of the second.
     - fixed (commit 076629d): -4.5 ps routed after the first round, on
       the release 1.2 build's routed partition, -4.5 ps at the flow's
       final stage against -9.7 ps, and setup +9.1 ps, hold +7.9 ps in
       ``signoff`` (against +4.8 and +5.6 ps); not yet in a whole build
   * - G1
     - The router dropped the rule on rule nets whose pins stand beside
       M6 or M7 supply straps (GRT-0273), and the stage's reroute of such a
       net rerouted nothing (GRT-0009 "rerouting 0 nets") while its log
       replaced the route's for the check. The first release run's top
       stopped on a tap net left on M2 to M5, and the second's partition
       passed with two drops.
     - serious
     - Keep the rule nets' pins 0.35 um clear of the straps, and stop on
       any GRT-0273.
     - fixed at the first global route of both levels (commit dc53eb2,
       *Rule drops at global route*); kept on every net of both levels in
       the third release run
   * - G2
     - The top's global-route estimate missed the routed slack by 67.7 ps
       (release 1.2 build), since the platform's layer figures leave out
       the coupling and vias of the index file's dense wires.
     - serious
     - Give the top's slow corner the layer figures fitted on its routed
       extraction.
     - fixed in trial: 21.9 ps from global route to routed (commit
       bdee876, *Global-route estimate against the routed extraction*); the
       third release run's top stepped 28.2 ps (-0.0 ps at global route,
       -28.2 ps routed)
   * - G3
     - The third release run's top read 1.640% of static drop on VSS at
       the partition's clock gate, against 1.6%, where release 1.1 passed.
     - serious
     - The drop was the row's, not the gate's (3.3 uW): the row at y
       50.49 um shares a VSS rail with the blocked row under the
       partition's halo, and pdngen ends the straps before it, so the rail
       had no via over 248 um and every cell of the row read 10 to 11.5 mV
       (3.7 mV off it). The power-grid stage now blocks the rows beside any
       rail stretch of more than 16.2 um without a via (commit 7ef20f6).
     - partly met: the seventh release run's top passed at 1.524%
       (10.7 mV at ``clock_balance9121``, 131.7 um, on the same rail),
       but the blocked row still held 32 cells. Global placement left it
       empty; the place stage's repair and legalization put 27 cells in
       it, and the clock tree and global route five more (read from that
       run's databases). Timing repair may place cells in a hard
       blockage, and legalization does not move them out. Rows without
       sites over the stretch, or a via on the rail, would keep it empty;
       neither is built yet
   * - G4
     - The fifth release run's partition ECO stopped on RSZ-0074 at the
       setup repair's first move: a tree built from the global route of
       ``u_arbiter/net7426`` (five pins within 2 um) reached one of its
       four loads, and the whole build failed behind it. Holding the net
       or its driver, routing it again globally, and leaving out buffering
       or buffer removal each stopped on the same net.
     - serious
     - On that error the repair runs again with the nets it changes
       estimated from Steiner trees, the others keeping the routed
       extraction (commit e30de12).
     - fixed on the fifth release run's routed partition: the repair went
       on from -30.8 to +11.7 ps at its estimate. In the seventh release
       run's clean build the repair stopped on the same net and the
       fallback carried it on; the partition then signed off
   * - G5
     - The scratch top top-24 (commit e30de12's scripts on the third
       release run's partition) stopped at its first global route: the
       router dropped the rule on ``net8831`` (GRT-0273) after extra
       iterations for congestion (7 min 52 s). Its driver
       ``clock_tap8843`` was one of the 12 cells left within 0.35 um of a
       strap (185 found, 173 moved): both its pins lie under a VSS M6
       strap, and its output 0.18 um from an M7 strap, where the straps
       cross. On the stage's database, 972 of the 3,278 places within its
       reach (8 um, ten rows) are clear of the straps and 50 have room
       for its 1.62 um, none both.
     - serious
     - Place such a cell at the nearest clear place whether or not it is
       free, and let legalization move the other cells, the rule's cells
       held (P1).
     - fixed in the flow (commit ff90b65), tested only on top-24's
       clock-tree database: its 12 cells left all moved clear, each
       pushing other cells aside, and ``check_placement`` passed; not yet
       in a whole build. Top-24 went on past the check by a local edit of
       its scratch checkout, for its IR figure only. The sixth release
       run (commit bbc06e5) then stopped at the partition's clock-tree
       stage (DPL-0033): the fallback had put two BUFx24 branches over
       row-end caps, which legalization does not move. Since commit
       307e8b8 the fallback keeps clear of fixed cells too; on that
       run's placed partition it then moved 72 of 74 cells and left 2,
       as the third release run did, and legalization passed
   * - G6
     - The seventh release run's routed flat skew at SS is 39.8 ps, 2.9 ps
       above release 1.1's 36.9 ps, which release 1.2's plan does not
       allow. The top's balance at its root moves in BUFx2 steps of about
       15 ps and stopped 6.3 ps past its aim, and the top's late index
       registers (335.2 ps) and the partition's early port registers
       (295.4 ps) set the span.
     - moderate
     - Trim the last step: size the repeater that drives the long net to
       the partition's gate for the least gap (commit 10780f6).
     - open: on scratch top skew-1 (the release run's partition) the gap
       went from -6.3 to -1.5 ps and the flat skew to 36.2 ps at SS, with
       flat setup and hold unchanged; part of that gain is the route's
       variation. The top's sign-off of skew-1 passed every design check
       (hold +4.2 ps, skew 35.3 ps), and failed only ``levels`` and
       ``record``, which need the partition's run in the same folder. In
       its first whole build, the second release run of 1.3 (commit
       530a969, with the repairs of T1 to T4 at the top), the flat skew
       at SS read 44.3 ps (insertion 343.8 ps) at the routed stage and
       50.2 ps at the clock-tree stage, above both earlier releases; the
       cause has not been looked into
   * - G7
     - In the first release run of 1.3 the top's ECO hit RSZ-0074 in its
       second round, and the fallback that routes every signal net again
       from a new global route destroyed the wires of the clock tree's
       rule nets too. The new global route dropped the wide rule on
       ``pf_clk`` (GRT-0273), and the stage's clock-rule check stopped the
       build.
     - serious
     - Two causes are mended (commit 1c3a7d8). ``repair_timing`` takes
       its parasitics from the routes whenever every net has a wire, so
       the retry on Steiner trees that G4 added stopped on the same net
       when the first attempt had failed before changing anything. The
       retry now removes the named net's wire first, which makes the
       design read as unrouted, and routes that net again with the
       repair's nets. The fallback now runs only when the first detailed
       route stops. A stop after that route, which writes
       ``6_4_eco_routed.odb``, ends the stage.
     - fixed for the case seen. In scratch sessions on the first release
       run's routed top, a forced RSZ-0074 before any change took the new
       path, and the repair then went on from -33.3 to +5.4 ps at its
       estimate. A stub of the session checked that a stop after the
       first route ends the stage. In the second release run of 1.3 the
       top's second round stopped on the same net, took the new path and
       went on (18 cells, 35 nets routed again, no router violation). Not mended: when the fallback does run, it still
       routes the rule nets again, and the clock-rule check then stops
       the build if the router drops the rule

Cases P1 to P11 came from a review of the strap clearance (commit
dc53eb2), given the requirements, the plan and the change, while the third
release run was building. The changes made for them (commit after dc53eb2)
are tested on the first global route of both levels' scratch databases
only and are not in the third release run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
   * - P1
     - The 0.35 um clearance is not derived: a gcell 0.13 um under a
       strap lacked the rule's tracks, and with the reroute gone any drop
       stops the build.
     - serious
     - Keep each pin's gcell clear of the straps, with the router's grid.
     - open: the clearance stands as found, and the comment and
       specification say so
   * - P2
     - A tap buffer clear before the moves was shifted and mirrored by the
       legalization into the clearance.
     - moderate
     - Hold every cell of the rule's nets while legalizing.
     - fixed: cells left within fell from 3 to 2 on the partition's
       database
   * - P3
     - Congestion alone can still make the router drop the rule, and the
       ECO's fallback global route, which allows congestion, now stops on
       any drop.
     - moderate
     - Decide what the fallback does with a drop.
     - open: the fallback stops, as the clock rule requires
   * - P4
     - The ECO's incremental routes are not checked for drops, and the
       router keeps the rule in the database, so only the log shows one.
     - moderate
     - Check the routed result instead of the logs: ``make
       check-clock-rule`` reads each final database for every listed
       net's rule, its wire widths and its M6 and M7 wire, and fails on
       three planted faults (``check-clock-rule-fault``).
     - fixed (commit 690267d): both levels of the third
       release run pass, 25 and 69 nets
   * - P5
     - The top's gate beside the partition's clock pin could move up to
       8 um, which the specification and the ten-gcell exemption of R1 do
       not allow for.
     - moderate
     - Leave the gate that drives a hardened block's pin in place.
     - fixed
   * - P6
     - The clock-tree stage's report read parasitics from before the
       moves.
     - moderate
     - Estimate again after the moves, and judge the tree flat.
     - fixed: estimated again; the flat clock at the clock-tree stage of
       the third release run reads the moved tree
   * - P7
     - The free-site search sees rows and cells but no placement blockage
       or halo.
     - moderate
     - Model blockages and halos. This became serious with the rows
       blocked beside an unfed rail (G3): they are empty, so a cell under
       the M6 pair just below them would have been moved into them.
     - fixed (commit 6aece10): full blockages and halos count as
       occupied; on the top's power-grid database a site in the blocked
       row at y 50.49 um read free before and occupied after
   * - P8
     - The specification and case C10 still described the reroute.
     - moderate
     - Update both.
     - fixed
   * - P9
     - Without straps, or with a pin without a shape, the step would pass
       silently, and the cells left were listed on the log only.
     - minor
     - Stop on both, and write the full list to the stage's reports.
     - fixed (``reports/rule_pins.txt``)
   * - P10
     - The comment was long, and the record cited a file by name and
       compared route times at different thread counts.
     - minor
     - Shorten, cite by title, state the thread counts.
     - fixed
   * - P11
     - The row occupancy walked every row for every cell, and a row
       without cells would stop the search.
     - minor
     - Index by row and guard the empty row.
     - fixed

Faults at the top's ports
-------------------------

Cases T1 to T4 were found at the ports of the always-on top after release
1.2 and are mended in the RTL. Each has checks in the ``resets`` or
``bist`` run that fail on the RTL of release 1.2 and pass on the mended
RTL, at ``SRQ_COUNT`` 48 and 64. T5 was found by reading the mended ring
node.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - A ring reset cut a frame whose access waited on the ``clk`` side
       (a write clearing ENABLE behind a slow burst, a context access
       behind BIST, a map write behind the wake copy). The cut access was
       performed later, and its acknowledge answered the next frame with
       the old data, so that frame was never performed.
     - serious
     - The ``clk`` side sees the synchronized request. An access not yet
       performed when it falls is abandoned, also by the index file while
       the write waits on a burst, and an access that ends after it falls
       is not acknowledged.
     - ``test=resets`` (``ring_reset_cuts``: the three held accesses, each
       followed by a map write or an ID read, and the cut write read back)
     - fixed, passes
   * - T2
     - A BIST start decoded at the edge at which the power controller took
       a sleep request was answered with status 1 and then dropped, so
       BIST_DONE never rose.
     - serious
     - The start reaches the power controller at the edge that checks
       that it is allowed, where it has priority over the sleep request.
     - ``test=bist`` (``bist_sleep_sweep``: the request on 12 edges around
       the decode edge)
     - fixed, passes
   * - T3
     - BIST_DONE of the previous BIST read 1 during the drain of the next,
       so software reloaded the contexts before BIST overwrote them.
     - serious
     - BIST_DONE and BIST_FAIL clear when the power controller takes the
       start.
     - ``test=bist`` (``bist_done_cleared``)
     - fixed, passes
   * - T4
     - Lane ready, ``axi_rready`` and ``db_ready`` stayed 1 until the first
       edge after ``rst_n`` asserted, so requests and a doorbell were taken
       at the edge that reset the logic behind them.
     - serious
     - The clamp enable and ``db_ready`` are ANDed with the core reset,
       which asserts asynchronously.
     - ``test=resets`` (``rst_n_between_edges``: six assertion times from
       100 to 1,100 ps after an edge)
     - fixed, passes
   * - T5
     - A ring reset also clears the held frame fields at its first
       ``ring_clk`` edge. If the ``clk`` side latched an access at that same
       edge, which needs the request to have risen about one ``ring_clk``
       period before and its synchronizer to resolve late, the latched
       fields could mix old and cleared bits.
     - minor
     - Not mended. Holding the fields through a ring reset would remove
       it.
     - nothing, since no simulation shows a metastable capture
     - open

Surviving mutants
-----------------

The mutants that survived the sign-off runs got bench checks where a port,
register or figure can tell them apart: the ``latency`` run asserts exact
contended latencies, ``resets`` a test-mode reset after a failing burst and
the clamp of lane 3 during ``rst_n``, and ``bist`` the exact length of a
second BIST. Each kill was seen on a mutated copy of the RTL in a Verilator
run. With the current RTL the mutant check passes at both levels. Seven
mutants change nothing that a port, register or figure shows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why nothing can tell it apart
   * - ``index_group``, the index registers' load enable stuck at 1
     - Loading every cycle only folds the last grants into the held
       registers early. Every value read from them is a sum that stays the
       same, and no 6-bit offset wraps.
   * - ``config_regs``, ``reg_done`` stuck at 1 for ``access_rdata``
     - The ring node samples ``access_rdata`` only after the access is
       done, when its value is the same.
   * - ``pf_mbist``, ``element != DRAIN`` stuck at 1 in ``ce``
     - In the drain it reads addresses 0 and 1, which hold 0 in a good RAM
       and compare equal. The bench cannot inject a RAM fault.
   * - ``pf_mbist``, ``reading`` stuck at 0 for ``compare`` in the drain
     - The drain's code counts as a paired element, so ``reading`` is 1 in
       the drain's first cycle and the good design compares once more, in
       the cycle at address 1. No RAM is enabled in the drain, so that
       compare sees the word read from address 255 by the last element,
       against the same expected 0, exactly as the compare before it. Its
       error bit is registered at the edge at which ``active`` falls, and
       ``fail`` takes errors only while ``active`` is high. The power controller
       starts no BIST before it has seen ``done``, and the bench cannot
       inject a RAM fault. A probe in a copy of the RTL showed the same
       error bits (all 0) in both BISTs of the ``bist`` run.
   * - ``ram_256x128``, ``ce`` stuck at 1
     - The RAM output is used only in the cycle after an enabled read, and
       writes are unchanged.
   * - ``refill_engine``, ``|stage_valid`` stuck at 0 in ``idle``, and
       ``lane_frontend``, ``order_tail == head_next`` stuck at 0
     - A landing still in flight belongs to a burst whose SRQ keeps its
       outstanding mark, which the drain also waits on; the order term is
       already 0 whenever it is used.

Two mutants of the partition's draw in ``bank_arbiter`` (``!take[l][0]``
and ``write_busy`` stuck at 1 in ``request_young``) change one generate
instance only, so that the younger candidate of lane 0 may ask for bank 3
after its oldest has won, or that of lane 2 never asks for bank 1. The
contended cases of the ``latency`` run now use all four banks with each lane
as the hog and catch both in
``signoff run signoff/srq_pf.toml --only lock,design,bench,coverage,mutants``
(18 of 20 control mutants caught).

The refill engine's reset of ``stage_valid`` lost (the top's draw, line 398
of the refill engine) shows only when the partition sees a reset of one or
two edges, because the register before the landing stages is reset and the
stages then empty by the third reset edge. Outside test mode every
partition reset lasts at least the wake's 16 clocks, so only a test-mode
``rst_n`` can show it. The ``resets`` run therefore drops ``rst_n`` in test
mode for a single edge, one to four edges after the edge that takes a
failing last beat, and checks that no error event follows and that the
SRQ's registers read 0. A copy of the RTL with that mutant raises the error
event and ERROR after the resets at the second and third edge. An error
beat is used because a good landing that arrives after the reset is undone
by the wake's ``FI = LI = CI``.
