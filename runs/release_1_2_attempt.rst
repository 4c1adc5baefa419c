Release runs of 1.2
===================

First release run
-----------------

``SIGNOFF_JOBS=6 make signoff`` on a clean clone of commit 7b0a9b6 beside
the locked limits, with an empty build folder at 8 OpenROAD threads,
started at 06:56 UTC on 23 December 2026. The partition was built and
signed off. The top's global-route stage stopped on its own clock-rule
check at 09:22, so the step "layout of the top and hand-off views" failed;
the remaining steps were stopped by hand, since each needs the top. This
attempt is not a release. Release 1.1 (commit 2185ff9) stays the signed-off
release.

Partition
~~~~~~~~~

Flow figures (ps; setup at SS, hold at FF; ``build/srq_pf/stages.csv`` of
the clone), beside the release 1.2 build of commit a2cb254, whose scripts
differ only in the ECO's first round (commit 076629d):

=================  =======================  =======================
Stage              This run (7b0a9b6)       Build of a2cb254
=================  =======================  =======================
Clock tree         +2.5 (0.0) / +10.0       +2.5 (0.0) / +10.0
Global route       -15.6 (-204.5) / -3.3    -30.2 (-350.5) / -3.5
Routed, ECO input  -9.0 (-122.3) / -0.1     -32.1 (-390.6) / -0.6
Final              +7.0 (0.0) / +8.1        -9.7 (-9.7) / +5.1
=================  =======================  =======================

``signoff run signoff/srq_pf.toml -j 6 --record``: SIGNOFF PASS, 28
checks passed, lock passed; ``record`` wrote 19 figures to
``runs/signoff.csv`` of the clone, which was not committed since the run
did not end. Setup +8.5 ps, hold +8.1 ps; clock latency 216.2 ps and skew
33.3 ps at SS, slew 45.2 ps at TT (60), port skew 16.9 ps; IR drop 0.533%
(0.8%); 26.2 mW; wire length 380,290 um; mutants 28 of 30 (93.3%),
control 90.0%. The partition's flow took 117 minutes, 34 of them in global
route and 37 in the ECO.

The clock-tree stage's report: 192 register leaves of 0.6 to 37.5 fF
(median 15.0 fF), six RAM leaves of 51.1 to 51.4 fF, worst leaf slew
37.5 ps and worst branch slew 48.7 ps at SS.

The two clean builds differ from the clock-tree stage on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis, floorplan, power grid, scan, global and detailed placement gave
the same files byte for byte in both clean builds. The clock-tree
databases differ: written as DEF, three of 32,568 cells stand in another
orientation (``hold12727`` and ``hold15124`` N and S against FN and FS,
``input8511`` FN against N), with every location equal. The stage reports
the same slack, hold and cell count in both. From there the global route's
repair went to -15.6 ps in one build and -30.2 ps in the other, and the
routed databases to -9.0 and -32.1 ps. Both builds ran from empty folders
at 8 threads with the same scripts up to that stage, so the input is not a
file the build failed to track: the clock-tree stage's placement does not
repeat exactly at 8 threads. Which command flips the cells was not
established.

Top
~~~

Flow figures to the clock-tree stage: setup +0.7 ps, hold +5.0 ps. The
clock-tree stage's report: 358 register leaves of 1.3 to 30.4 fF (median
9.6 fF), one RAM leaf of 25.4 fF, worst leaf slew 33.2 ps and worst branch
slew 84.1 ps at SS, at ``u_pf_clock_gate/clock_gate_in_09467``.

``make check-flat-clock CHECK_STAGE=6_1_cts`` on the clone's partition
and the top's clock-tree database (own output folder): PASS, insertion
338.5 ps and skew 41.0 ps at SS (release 1.1: 326.2 and 34.8 ps at the
same stage), 270.5 and 41.2 ps at TT, 234.7 and 42.3 ps at FF. The top's
registers read 297.5 to 324.7 ps (mean 309.7) and the partition's 314.2
to 338.5 ps (mean 325.8) at SS.

The global route stopped::

    routing: net8919 routed again under the wide rule
    routing: net8935 routed again under the wide rule
    Error: grt.tcl, 39 routing: the wide rule lost on 0 nets (), 2 nets off
    M6 and M7 ({net8919 on M4} {net8919 without a guide on M6 or M7})

``net8919`` is a tap net: ``clock_tap8931`` drives seven BUFx2 balance
cells of the index file's group 2 within about 15 by 22 um. The router
disabled its rule at the 49th of 50 congestion iterations (GRT-0273) and
then routed it on M2 to M5 (guides on M4 15 gcells, M5 5, M2 and M3 8).

Cause
~~~~~

The stage's answer to GRT-0273 routed each such net again by taking an
input pin off it and putting it back inside an incremental global route.
Repeated on this clock-tree database in a scratch folder, that route read
``GRT-0009 rerouting 0 nets`` with ``-verbose``, with every input taken
off and put back and with the clock layers set to M6 and M7 alike, and
``net8919`` kept its guides. Moving the tap driver in place rerouted
nothing either. The router marks no net dirty on such a change, so the
step never routed a net again. Where it seemed to work (run pf-25, the
release 1.2 build's top), the router had left the net on M6 and M7 when
it dropped the rule, the incremental route's empty log replaced the first
route's for the check, and the check found nothing to stop on. A fifth
trial, which swapped the tap driver's cell and back inside the incremental
route, did not finish: the machine that ran it was replaced. The check
itself stopped as designed.

The congestion reports at every tenth iteration showed usage 200 against
a capacity of 20 to 23 on single gcells near the rule nets' loads
(``net8935`` at ``clock_branch8943``, and likewise ``net8914`` and
``net8946``), while M6 was 18.9% used and M7 1.1%. The cause, found on a
later scratch top (*Rule drops at global route*), is the placement of the rule
nets' pins against the supply straps: the router counts a hundred times
the usage of a rule net on a gcell edge where no layer of the net's range
has the tracks that the rule takes (its source, ``Graph2D::getCostNDRAware``),
and a gcell that an M6 or M7 strap covers in part has fewer.

Second release run (stopped)
----------------------------

``SIGNOFF_JOBS=6 make signoff`` on a clean clone of commit bdee876 (the
top's layer figures added), started at 11:21 UTC on 23 December 2026, was
stopped by hand at 12:42 during the partition's ECO, once the cause above
was found. Its partition's clock-tree database was the a2cb254 build's
state of the flipped cells: global route -30.2 ps (TNS -350.5 ps), routed
-32.1 ps, as in that build. Its first global route took 21 min 17 s and
dropped the rule on ``net11495`` and ``net11491`` (GRT-0273). Both stayed
on M6 and M7, the reroute's empty log replaced the route's, and the stage
passed, so this run could not have shown the rule kept. Its placed
partition served the scratch top of *Rule drops at global route*.

Third release run
-----------------

``SIGNOFF_JOBS=6 make signoff`` on a clean clone of commit dc53eb2 beside
the locked limits, with an empty build folder at 8 OpenROAD threads,
started at 12:42 UTC on 23 December 2026.

Flow figures (ps; setup at SS with TNS, hold at FF; ``stages.csv`` of the
clone), beside the second release run for the partition and the release
1.2 build of commit a2cb254 for the top:

===================  ========================  ========================
Stage                This run                  Before
===================  ========================  ========================
Partition, tree      +2.5 (0.0) / +10.0        +2.5 (0.0) / +10.0
Partition, GRT       +1.3 (0.0) / +3.1         -30.2 (-350.5) / -3.5
Partition, routed    -25.6 (-121.7) / -13.4    -32.1 (-390.6) / -0.6
Partition, final     +8.3 (0.0) / +5.6         not reached
Top, tree            +0.2 (0.0) / +5.0         +0.7 (0.0) / +5.0
Top, GRT             -0.0 (0.0) / +5.1         -8.0 (-19.8) / +1.7
Top, routed          -28.2 (-76.6) / -1.1      -75.7 (-1,385.9) / +1.0
Top, ECO round 1     +7.6 / +2.7               +13.2 / +4.1 (trial)
Top, final           +7.6 (0.0) / +5.0         not reached
===================  ========================  ========================

The top stepped 28.2 ps from global route to the routed database, against
67.7 ps in the a2cb254 build, with the layer figures of *Global-route
estimate against the routed extraction*; the ECO round's "before" is that
record's trial on the a2cb254 build's tree. The partition stepped 26.9 ps,
and its routed hold of -13.4 ps, against -0.6 ps before, was repaired by
the ECO (+5.6 ps at the final stage). The top's ECO took 83 minutes, since
its first round routes every signal net again on its global route, and
the top's detailed route 50 minutes.

At the clock-tree stage, 74 of the partition's 141 cells on rule nets had
a pin within 0.35 um of a strap (72 moved, 3 left) and 188 of the top's
(176 moved, 16 left). The first global route kept the rule on all 25 of
the partition's nets in 45 s and on all 69 of the top's in 49 s, without
GRT-0273, and the partition's global-route stage took 312 s against
1,610 s in the second run. The clock-tree stage's report: the partition's
192 register leaves of 0.6 to 37.5 fF (median 15.0 fF), six RAM leaves of
51.1 to 51.4 fF, worst leaf slew 37.5 ps and worst branch slew 48.7 ps at
SS; the top's 360 register leaves of 1.3 to 30.3 fF (median 9.6 fF), one
RAM leaf of 25.4 fF, worst leaf slew 32.4 ps and worst branch slew 84.1 ps
(``u_pf_clock_gate/clock_gate_in_09470``). These reports read parasitics
from before the moves (design review, P6).

The partition's sign-off ran beside the top's layout: ``signoff run
signoff/srq_pf.toml -j 6 --record`` gave SIGNOFF PASS with 28 checks
passed. Setup +8.3 ps and hold +5.6 ps, clock latency 216.1 ps and skew
34.1 ps at SS, clock slew 48.7 ps at TT, port skew 17.0 ps, IR drop 0.534%,
26.1 mW, 379,333 um of wire, mutants 28 of 30 (93.3%) with the control
bar at 18 of 20. ``record`` wrote its figures to the clone's
``runs/signoff.csv``, which is not committed, since the release missed.

``make check-flat-clock CHECK_STAGE=6_1_cts`` on the clone (own output
folder): PASS, insertion 340.1 ps and skew 40.0 ps at SS, 271.5 and
41.1 ps at TT, 235.4 and 42.5 ps at FF (first release run 338.5 and
41.0 ps, release 1.1 326.2 and 34.8 ps at SS at this stage).

The detailed-placement stage of the partition wrote a database that
differs from the second run's, from the same inputs: two registers
(``u_refill/beat_data[153]`` and ``[154]``) stand mirrored, FN and FS
against N and S, and every other line of the DEF is equal. Two reruns of
the stage on the same global placement in a scratch folder gave the
second run's database exactly, and ``optimize_mirroring`` alone repeated
exactly three times. The stage is therefore not fed by an untracked input,
and the mirroring does not always repeat at 8 threads; which command
decides it was not established.

The top's sign-off, ``signoff run signoff/srq_top.toml -j 6 --record``,
read SIGNOFF FAIL: 28 checks passed and ``ir`` failed::

    fail drop/VSS: 1.6401 % (at most 1.6), 11.5 mV at u_pf_clock_gate/u_icg (131.49, 50.76)

Setup +7.6 ps and hold +3.1 ps, clock latency 316.3 ps and skew 33.8 ps
at SS, clock slew 45.1 ps at TT, port skew 14.5 ps, 33.2 mW, 358,950 um of
wire, mutants 30 of 30 with the control bar at 17 of 20, and routing,
DRC, LVS and equivalence passed.

Cause of the miss, read from the sign-off's own voltage map of VSS and
the top's databases of this run. The drop is not the gate's: its power
is 3.3 uW. Every cell of the row at y 50.49 um read 10 to 11.5 mV, rising
from both ends of the row to its middle, while the worst point off that
row read 3.7 mV (0.53%). The row's VSS rail at y 50.76 um lies 0.03 um
below the partition's halo; pdngen ends the M5 straps over the partition's
columns at y 50.24 um (VSS) and 50.51 um (VDD), so that rail has no via
between x 6.4 and 254.8 um and is fed only at its two ends. The floorplan
already takes no cells in the row that reaches into the halo (release
1.0), but the row below it shares the unfed rail and held about 110 cells
here, among them the partition's gate, which stood at (130.90, 50.49)
from the clock-tree stage on, about 1.6 um above the place that the top's
clock script gives it. Release 1.1's top passed the same limit with the
same floorplan; its figure was not recorded.

Fix (commit 7ef20f6): after pdngen, the power-grid stage finds each M2
rail stretch of more than three strap pitches (16.2 um) without a via to
M3, a rail's end counting twice, and blocks the rows on both sides over
its length (``reports/unfed_rails.txt``). On this run's floorplan
database it finds this one stretch of the top's VSS rail and none on the
partition; the stretches beside the context RAM's halo, whose rails end
5.5 um after their last via, stay open to cells. The fifth release run
is its first whole build.

The steps after the top's sign-off that had ended when this record was
written passed: the flat clock at the clock-tree stage, floorplan, scan,
reset, power-down, BIST and the flat timing. ``make check-flat-timing``
over both levels: setup +7.6 ps and hold +5.0 ps in func, queue to RAM
+24.8 ps at SS (release 1.1: +7.0 ps), and the L3 registers 15.5 ps after
the L2 registers at SS (0 to 20). ``make check-flat-clock`` on the final
databases: insertion 333.5 ps and skew 37.2 ps at SS (release 1.1: 339.6
and 36.9 ps), 266.0 and 34.1 ps at TT, 233.1 and 37.3 ps at FF, so the
skew at SS is 0.3 ps worse than release 1.1's. ``make check-area``: 53.0%
flat utilization, SLVT 23.1% of 78,672 cells. The RAM power step started at
18:00 UTC and was stopped with the session, so the RAM power, summed IR,
hand-off read-back and picture steps of this run have no result. Release 1.2 is not released.

Fourth release run
------------------

``SIGNOFF_JOBS=6 make signoff`` on a clean clone of commit 7ef20f6 (the
blocked rows beside an unfed rail), started at 18:42 UTC on 23 December
2026, was stopped by hand at 19:10 during the partition's detailed route.
The strap clearance's free-site search counted rows and cells but no
placement blockage (design review, P7), and the rows blocked under the
partition's halo are empty, so a clock cell under the M6 strap pair at
y 49.5 to 50.2 um, just below them, would have been moved into them. The
partition had reached global route: clock tree +2.9 ps (TNS 0.0) / +7.7
ps, global route -15.5 ps (TNS -135.4 ps) / +8.6 ps, the rule kept on
all 25 nets, 72 of 74 cells near a strap moved.

Fifth release run
-----------------

``SIGNOFF_JOBS=6 make signoff`` on a clean clone of commit 6aece10 (the
blocked rows and the site search that respects them), started at 19:11 UTC
on 23 December 2026. The partition's stages up to global route repeated
the fourth run's figures exactly, so the site search's change moved no
cell of the partition. Its detailed route took 30 minutes and gave
-43.0 ps (TNS -456.2 ps) of setup at SS and +4.1 ps of hold at FF, against
-25.6 ps in the third run. The ECO's setup repair then stopped at its
first move on RSZ-0074::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_arbiter/place7426/Y' and net 'u_arbiter/net7426' at grid (163305, 97185): found route to 1 pins, expected 4

The net has five pins within 2 um, over three gcells, and its guides in
the routed database cover all of them. The error comes from buffer
removal and rebuffering, which build a net's tree from its global route.
The ECO's fallback session needs the first session's repaired database, so
the stage failed, and every later step failed for want of the partition
(19:57 to 20:16). The run is therefore no release.

The ECO stage was then run again in the same folder, each time with the
stamps of the stages before it kept, and each change committed:

- commit 29fe912, the repair again without buffering moves: stopped on the
  same net;
- commit 95c0bb7, the net routed again globally (its driver disconnected
  and connected) and the repair again: stopped on the same net five times;
- commits a76ce90 and 70e50ae, the net and then its driving buffer held
  with ``set_dont_touch``, and buffer removal left out: stopped on the
  same net each time;
- commit e30de12, the repair again with parasitics estimated from
  placement and the routed extraction read over them, so that only the
  nets that the repair changes are estimated, from Steiner trees: the
  repair went on, from -30.8 ps to +11.7 ps at its own estimate, with 118
  hold buffers (design review, G4).

With commit e30de12 the partition's ECO ended with no router violation
after its second round, and the final stage read setup +9.6 ps at SS
and hold +7.5 ps at FF (third run: +8.3 and +5.6 ps). The stage took 51
minutes. ``signoff run signoff/srq_pf.toml -j 5`` on that partition
(own output folder, without ``--record``): 28 checks passed and only
``record`` failed, since its figures were not written to
``runs/signoff.csv``. Setup +9.6 ps, hold +7.5 ps, port skew 16.1 ps at
SS, clock slew 46.8 ps at TT, IR drop 0.534% (VDD_PF, 3.74 mV) and
0.438% (VSS), 26.1 mW, 380,280 um of wire, mutants 28 of 30 with the
control bar at 18 of 20. The partition is therefore signed off on every
design check, from a build that is not clean: its ECO ran five times in
the same folder.

The partition's global route and routed databases are worse than in the
third run (global route -15.5 ps against +1.3 ps, routed -43.0 ps against
-25.6 ps) with the same placement inputs. The clock-tree stage changed
between them (commit 7157bc3: every rule cell held while legalizing, the
estimate made again after the moves), and the clock-tree stage itself
read +2.9 ps against +2.5 ps; where the global route lost the 17 ps was
not read.

The top of the fifth run was not built in this session: with the
partition's ECO fixed at 22:47, the top's flow (about 2 h 50 min) and
sign-off would not have ended before the session. The top's figure for
G3 comes from the scratch top below.

Scratch top top-24
------------------

The top's stages of commit e30de12, run one by one in a scratch checkout
(without make) on the third release run's signed-off partition and its
views, from 21:49 UTC on 23 December 2026, to read the top's IR drop with
the blocked rows before a clean build. ``reports/unfed_rails.txt`` named
the one stretch of the VSS rail at y 50.76 um (x 6.4 to 254.8 um), and
after the clock tree no clock cell stood in the blocked rows; the
partition's gate stayed at the place that the clock script gives it.
Clock tree -0.5 ps (TNS -0.5 ps) / +2.8 ps (third run +0.2 / +5.0 ps);
185 rule cells near a strap, 173 moved, 12 left.

Its first global route took 7 min 52 s, with extra iterations for
congestion, and dropped the rule on ``net8831`` (GRT-0273), driven by
``clock_tap8843``, one of the 12 cells left: both its pins lie under a
VSS M6 strap, its output 0.18 um from an M7 strap (design review, G5).
The stage stopped on its own check, as it should. So that the IR figure
could still be read, the check was made a warning by a local edit of the
scratch checkout, which was not committed, and the stages went on from
global route: -0.1 ps / +5.0 ps after repair.

Top-24 reached its final database at 01:01 UTC (routed -15.4 ps / +1.1
ps, final +6.9 ps / +5.0 ps in the flow's own report). Its sign-off, and
so the IR figure that it was built for, was not run before the session
ended; G3 stays open until a top sign-off reads it.

Sixth release run
-----------------

``SIGNOFF_JOBS=6 make signoff`` on a clean clone of commit bbc06e5 beside
the locked limits, with an empty build folder at 8 OpenROAD threads,
started at 02:50 UTC on 24 December 2026 on a replaced machine, so that
no build of an earlier session was at hand. The partition's clock-tree
stage stopped at 02:54::

    clock: 74 cells on the rule's nets had a pin within 0.35 um of an M6 or M7 strap, 74 moved clear (2 of them pushing other cells aside), 0 still within
    [WARNING DPL-0005] Overlap check failed (2).
     clock_branch11502 (BUFx24_ASAP7_75t_SL) overlaps PHY_EDGE_ROW_256_8_Right_2719 (TAPCELL_ASAP7_75t_L)
     clock_branch11516 (BUFx24_ASAP7_75t_SL) overlaps PHY_EDGE_ROW_219_8_Right_2682 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The fallback of commit ff90b65 (design review, G5) had put the two cells
that had no free place clear of the straps over the caps at the rows'
east ends: it counted only the rule's cells and keepouts as taken, and
legalization moves no fixed cell. Every later step failed for want of the
partition, and the run was stopped by hand at 03:00. It is no release.

Fix (commit 307e8b8): the fallback counts fixed cells as taken too. On
this run's placed partition the clock-tree stage then read "72 moved
clear (0 of them pushing other cells aside), 2 still within", the third
release run's count, and legalization passed; leaf loads and slews were
those of the third run (192 register leaves of 0.6 to 37.5 fF, median
15.0 fF; worst leaf slew 37.5 ps, worst branch slew 48.0 ps at SS). The
stage was stopped there, since the seventh run builds it again.

Seventh release run
-------------------

``SIGNOFF_JOBS=6 make signoff`` on a clean clone of commit dfb1063 (the
fix above and the protocol model's variants as patches, which the flow
does not read) beside the locked limits, with an empty build folder at
8 OpenROAD threads, started at 03:05 UTC on 24 December 2026. The
partition's flow took 52 minutes (03:05 to 03:57) and the top's 92
(03:57 to 05:29), against 117 minutes for the partition alone in the
first release run: the first global route kept the rule without extra
iterations at both levels, and the ECO ran once.

Flow figures (ps; setup at SS with TNS, hold at FF; ``stages.csv`` of the
clone), beside the third release run:

===================  ========================  ========================
Stage                This run                  Third release run
===================  ========================  ========================
Partition, tree      +2.9 (0.0) / +7.7         +2.5 (0.0) / +10.0
Partition, GRT       -15.5 (-135.4) / +8.6     +1.3 (0.0) / +3.1
Partition, routed    -43.0 (-456.2) / +4.1     -25.6 (-121.7) / -13.4
Partition, final     +9.6 (0.0) / +7.5         +8.3 (0.0) / +5.6
Top, tree            +14.0 (0.0) / +1.5        +0.2 (0.0) / +5.0
Top, GRT             +3.8 (0.0) / +5.0         -0.0 (0.0) / +5.1
Top, routed          +2.4 (0.0) / +1.5         -28.2 (-76.6) / -1.1
Top, final           +12.3 (0.0) / +5.0        +7.6 (0.0) / +5.0
===================  ========================  ========================

The partition's figures to its final stage equal those of the fifth
release run, whose ECO was run again in its folder with commit e30de12:
this run's ECO took 20 minutes, its setup repair stopped on RSZ-0074 at
``u_arbiter/net7426`` as in the fifth run and went on by the fallback of
commit e30de12, and it ended with no router violation after its second
round.

Strap clearance and clock rule: 74 of the partition's cells on rule nets
had a pin within 0.35 um of a strap, 72 moved and 2 left
(``clock_branch11502`` and ``clock_branch11516``, BUFx24 at the rows'
east ends, which have no clear place free of fixed cells); 196 of the
top's, all moved, 9 of them pushing other cells aside. The first global
route kept the rule on all 25 of the partition's nets and all 69 of the
top's, without GRT-0273. The clock-tree stage's report, read after global
route: the partition's 192 register leaves of 0.6 to 37.5 fF (median
15.0 fF), six RAM leaves of 51.1 to 51.4 fF, worst leaf slew 37.5 ps and
worst branch slew 48.0 ps at SS; the top's 365 register leaves of 3.2 to
30.3 fF (median 9.7 fF), one RAM leaf of 25.4 fF, worst leaf slew
30.9 ps and worst branch slew 83.2 ps at SS
(``u_pf_clock_gate/clock_gate_in_09447``).

The partition's worst path at global route and routed is the same, lane
2's ``queue_slot[2]`` through the arbiter to lane 0's ``queue_slot[9]``.
Routed, its data took 29.7 ps more (1,221.8 against 1,192.1 ps), most
of it on the buffered long wires of lane 0 (``wire9397``, ``wire9300``,
``place4964``, ``place5008``: 5 to 6 ps each), and both clock arrivals
came 17 to 19 ps earlier, 2.4 ps less in the path's favour. This is the
layer-figure cause of *Global-route estimate against the routed
extraction*, which release 1.2 takes only in its clock part.

Sign-off: ``signoff run signoff/srq_pf.toml -j 6 --record`` gave SIGNOFF
PASS with 28 checks passed: setup +9.6 ps and hold +7.5 ps, clock latency
215.4 ps and skew 31.0 ps at SS, clock slew 46.8 ps at TT, port skew
16.1 ps, IR drop 0.534% on VDD_PF and 0.438% on VSS, 26.1 mW, 380,282 um
of wire, mutants 28 of 30 (93.3%) with the control bar at 18 of 20.
``signoff run signoff/srq_top.toml -j 6 --record`` gave SIGNOFF PASS with
29 checks passed: setup +12.3 ps at SS and hold +5.0 ps at FF in every
mode, clock latency 315.7 ps and skew 36.6 ps at SS, clock slew 38.3 ps
at TT, port skew 10.5 ps, IR drop 1.524% on VSS (10.7 mV at
``clock_balance9121``, 131.7 um, on the rail at y 50.76 um), 0.249% on
VDD and 0.321% on VDD_PF, 33.3 mW, 357,254 um of wire, mutants 30 of 30
with the control bar at 17 of 20, die 45,070 um2. ``record`` wrote both
levels' figures to ``runs/signoff.csv``, which is committed from this run.

Project checks, all passed, in ``make signoff``'s order:

- ``check-flat-clock CHECK_STAGE=6_1_cts``: insertion 341.3 ps and skew
  41.9 ps at SS, 272.6 and 42.3 ps at TT, 236.4 and 43.5 ps at FF.
- ``check-floorplan``: 51.4% flat utilization at placement, every keep-out,
  orientation, pin side and scan-chain target met.
- ``check-scan``, ``check-reset``, ``check-power-down``, ``check-bist``:
  pass on both final netlists.
- ``check-flat-timing``: setup +9.6 ps and hold +5.0 ps in func, pf_off and
  mbist, hold +5.0 ps in scan shift; queue to RAM +22.4 ps at SS
  (release 1.1: +7.0 ps); the L3 registers 12.1 ps after the L2 registers
  at SS (0 to 20).
- ``check-flat-clock`` on the final databases: insertion 335.2 ps and skew
  39.8 ps at SS, 262.9 and 32.0 ps at TT, 229.3 and 34.5 ps at FF.
- ``check-area``: 53.0% flat utilization, SLVT 23.0% of 78,685 cells.
- ``check-clock-rule``: 25 rule nets of the partition and 69 of the top,
  each routed at its rule, 1,880.5 and 2,423.3 um on M6 and M7.
- ``check-ram-power``, ``check-ir-sum`` (worst rail VSS at 1.905% at 1.25
  times the peak workload, limit 3%), ``ir-maps``, ``handoff-readback``
  (28 views in 16 sessions) and ``layout-picture``.

``make signoff`` ended at 06:32 with "20 passed, 0 failed", 3 h 27 min
after it started. The IR maps and the unit picture in ``runs/`` are this
run's.

Against the aims of release 1.2:

- Flat skew at SS: 39.8 ps, 2.9 ps worse than release 1.1's 36.9 ps,
  which the plan of release 1.2 does not allow; insertion 335.2 ps
  against 339.6 ps is better. Read from the check's arrival file: the
  partition's registers arrive at 295.4 to 326.4 ps and the top's at
  298.6 to 335.2 ps. The top's balance pads every group to its latest
  group's mean (330.6 ps at the clock-tree stage), and about 100 index
  file registers of groups 0, 3 and 4 end over 330 ps; the earliest are
  the partition's lane port registers. Balancing toward the median and
  speeding up the late groups (design review, D8) was not built. Neither
  was a change made in this session for it: a clean run takes about
  3.5 hours.
- Static drop on the top's VSS: passed at 1.524%, on the rail of G3.
  The blocked row beside it held 32 cells in this run (27 from the place
  stage's repair, four more from the clock tree and one from global
  route, read from the stage databases), so the block that commit 7ef20f6
  adds holds off global placement only; the drop fell from 1.640% to
  1.524% with fewer cells on the rail.
- Route-stage step: the top lost 1.4 ps from global route to the routed
  database (third run: 28.2 ps); the partition lost 27.5 ps, as above.
- C9 stays open: leaf loads of 0.6 to 37.5 fF (partition) and 3.2 to
  30.3 fF (top) against the plan's band.

Scratch top skew-1: a finer balance at the top's root
-----------------------------------------------------

Cause of the seventh run's flat skew, read from its clock-tree log: the
top's registers are delayed at the root in whole BUFx2 steps of about
15 ps until they stand the routing allowance (14 ps) ahead of the
partition's at the slow corner, and the balance stops within 8 ps of
that aim or on a change of sign. It stopped at a gap of -6.3 ps, the
top's registers 6.3 ps later than aimed. Since the flat skew is the span
of both levels together, the top's late tail (the index file's registers
up to 335.2 ps) and the partition's early port registers (295.4 ps) set
it.

Change (commit 10780f6): after the coarse balance, the repeater that
drives the long net from the clock port to the partition's gate takes the
size among BUFx24, BUFx16f, BUFx12f, BUFx10 and BUFx8 that brings the gap
nearest zero; a gap above 2 ps first takes one more balance buffer.

Trial: the top's stages from the clock tree to the final database, run by
``make top-final`` with this change in a scratch checkout of commit
7ba4d59 (the same flow scripts as dfb1063), on the seventh run's partition and placed top (stamps of the
earlier stages kept), from 06:33 UTC on 24 December 2026. The trim kept
BUFx10 (BUFx16f -8.5 ps, BUFx12f -8.6 ps, BUFx10 -1.5 ps, BUFx8 +4.6 ps).

================================  ========================  ========================
Top, flow (setup / hold, ps)      Seventh release run       skew-1
================================  ========================  ========================
Clock tree                        +14.0 / +1.5              +14.0 / +1.5
Global route                      +3.8 / +5.0               -0.1 / +5.1
Routed                            +2.4 / +1.5               -12.3 / +0.1
Final                             +12.3 / +5.0              +11.7 / +5.0
================================  ========================  ========================

``make check-flat-clock`` on the scratch top and the run's partition (own
output folder): insertion 330.6 ps and skew 36.2 ps at SS (seventh run
335.2 and 39.8 ps; release 1.1 339.6 and 36.9 ps), 260.6 and 32.1 ps at
TT, 227.3 and 34.4 ps at FF. ``make check-flat-timing``: setup +9.6 ps,
hold +5.0 ps in every mode, queue to RAM +22.4 ps, the L3 registers
10.6 ps after the L2 registers at SS.

Matched register by register, the top's clk registers came 2.8 ps
earlier on the mean and the partition's 1.0 ps earlier, so the top moved
1.8 ps toward its aim against the partition, where the trim meant 4.8 ps
at the clock-tree stage's estimate. The top's own spread fell from 36.6
to 35.4 ps, its latest registers (``u_index/group[0]``, ``srq[2]``) 5.3 ps
earlier. The gain of 3.6 ps in flat skew is therefore part trim and part
the route's variation from run to run, which this single trial does not
separate. The top's global-route branch slew at the gate's near repeater
rose from 109.3 to 119.9 ps at SS (estimate), since a BUFx10 drives the
long net.

``signoff run signoff/srq_top.toml -j 7`` on skew-1 (own output folder,
no ``--record``) read SIGNOFF FAIL with 28 checks passed. The two failures
come from the scratch folder, not the design:

- ``levels``: "no run of its own has judged this GDS" for srq_pf. The
  partition's sign-off run is in the release run's folder, not beside
  this one.
- ``record``: the top's power read 7.1 mW against the recorded 33.3 mW,
  and VDD_PF read 0%. The partition's power run was missing here for the
  same reason.

Every design check passed: setup +11.7 ps at SS and hold +4.2 ps at FF,
clock latency 312.8 ps and skew 35.3 ps at SS, clock slew 36.4 ps at TT,
port skew 11.0 ps, IR drop on VSS 1.407% (9.85 mV at
``clock_balance9121``, on the unfed rail; release run 1.524%), and
routing, DRC, LVS and equivalence.
