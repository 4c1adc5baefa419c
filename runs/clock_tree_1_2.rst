Clock tree built to its plan
============================

The tree of release 1.1 left four cases of the design review open (C9,
C10, C12 and C13). This record covers the trials that decided the new
structure, each a clock-tree stage (and where named a global-route stage) of
the partition on the placement of the clean build of commit d0b085d, which
repeats run pf-24 (``runs/stage_repeat.rst``). Figures are at SS with the
placement estimate, the partition's registers from its own pin.

Partition trials
----------------

==========  =================================================  ==============  ==========  ===========
Trial       Structure                                          Mean / spread   Leaf loads  Branch slew
                                                               (ps)            median fF   (ps)
==========  =================================================  ==============  ==========  ===========
pf-24       release 1.1: H-tree of 3 levels halved at the box  218.4 / 24.8    13.4 (pins  72.3 (C9,
            middle, leaves up to 48 registers in 50 um                         only)       pf-23)
clk-t1      leaves of equal load in 25 um, regions halved      241.8 / 24.7    4.2 (pins   not read
            again where more than two taps, so that no                         only)
            branch drives more than four taps
clk-t2      halved at the median, one depth for all taps of    220.9 / 28.8    8.5         42.0
            12 loads, gates of up to four leaves
clk-t4      leaves under 10 fF joined within 40 um, leaf       239.4 / 22.6    15.2        41.6
            buffers sized by load
clk-t6      cut into quarters of equal count, the root         194.4 / 24.9    15.2        99.6
            drives four quarters
clk-t7      the root drives two halves                         208.4 / 23.7    15.2        59.8
clk-v1      root midway between the halves, fed from the pin   259.3 / 25.2    15.0        109.9
clk-v3      root at the pin, taps at one depth by count, ram   206.6 / 25.2    15.0        59.6
            leaves on their nearest tap, joins within 30 um
clk-v4      clk-v3 with a balance tolerance of 6 ps            211.7 / 25.0    15.0        59.6
pf-25       clk-v3 with a repeater on the root's 157.5 um arm  208.1 / 22.7    15.0        39.3
==========  =================================================  ==============  ==========  ===========

In clk-t1 the refill engine's 32 tag gates crowd the east, whose regions
went seven branch levels deep, and the balance raised every other group to
308 ps. Halving at the median (clk-t2) keeps one depth for all taps. The
late groups of clk-t4 are a bank's write gate and its copies, whose tap
sat 46 um from them. The quarter tree takes a branch level out of every
path (clk-t6, 24 ps), but the root then drove four arms of up to 190 um. A
root fed from the pin at the centre (clk-v1) left the port's driver a
100 um wire and read 109.9 ps at the root's input. A finer balance step
(clk-v4) added 5 ps of insertion for no less spread.

The tree's own check stops the stage on a clock pin off its leaves. On the
database of clk-t7 it passed (4,340 register and RAM clock pins), and
stopped on a bank RAM's clock pin moved onto a tap net and on a register
clock pin left unconnected.

Top trials
----------

On the top's placement of the same clean build, with the partition's views
of that build (partition registers 218 ps behind its pin):

==========  ============================================  ==================  ============
Trial       Structure                                     Top registers       Branch slew
                                                          mean / spread (ps)  (ps)
==========  ============================================  ==================  ============
clk-ttop    as clk-v3                                     299.2 / 27.2        81.7 (ring
                                                                              clock tap)
clk-ttop2   as pf-25                                      295.7 / 27.2        50.6 (trunk)
==========  ============================================  ==================  ============

In clk-ttop2 the partition's registers read 312.5 ps at SS through the
views and the top's 295.7 ps, 14 ps ahead of them by design, and the ring
clock's 225 um arm took two repeaters.

Both levels flat
----------------

``make check-flat-clock CHECK_STAGE=6_1_cts`` and ``make check-flat-timing
CHECK_STAGE=6_1_cts`` on the partition's clock-tree stage and the top's,
the top built on the partition views of the clean build. Before: the clean
build's partition with the top's tree of commit d0b085d; after: run
pf-25's partition with trial clk-ttop2. Since the top was balanced to the
views of the previous partition, whose registers sit 10 ps later, the
"after" column holds the top about 10 ps late against its own partition.

=================================  ====================  ====================
Figure (ps)                        Before                After
=================================  ====================  ====================
Insertion and skew at SS           326.3 / 36.1          310.5 / 27.5
Insertion and skew at TT           254.0 / 32.1          242.8 / 26.1
Insertion and skew at FF           215.4 / 30.3          207.4 / 26.9
Setup, func at SS                  +0.8                  +3.6
Hold, worst mode at FF             -1.2 (shift)          +4.4 (shift)
Queue to RAM setup at SS           +55.0                 +47.6
L3 after L2 at SS                  -3.3                  -0.4
=================================  ====================  ====================

The release 1.1 figures at this stage were 326.2 and 34.8 ps. Both flat
timing runs read FAIL on the L3 window of 0 to 20 ps, which the top's 14 ps
routing allowance leaves open until routing (release 1.1 routed: 6.4 ps).
The RAMs now arrive with the registers that feed them rather than behind
a matching buffer, which costs the queue-to-RAM path 7.4 ps here.

Global route and the clock rule
-------------------------------

With the clocks defined, the global router takes every net that the timer
traces a clock through as a clock net, so release 1.1 routed gate and
matching nets on M6 and M7 at single width, and it dropped the rule on the
north-east tap net ``net11528`` of the clean build (GRT-0273) without
stopping. The global route now runs before the constraints are read and
keeps the tree's own marking.

=========  ====================================  =========  ===================================
Trial      Tree and global route                 Extra      Rule
                                                 iterations
=========  ====================================  =========  ===================================
pf-24      release 1.1, clocks defined           54         dropped on 1 tap net, not stopped
clk-t8b    release 1.1, tree's marking           54         dropped on ``net11528``, stage
                                                            stopped
clk-t7     clk-t7, tree's marking                11         kept on 24 nets
clk-v3     clk-v3, tree's marking                52         dropped on ``net11495``, stage
                                                            stopped
pf-25      pf-25, rule nets routed again         about 60   dropped on 2 tap nets in the
                                                            refill engine, routed again under
                                                            the rule, kept on 25 nets
=========  ====================================  =========  ===================================

Widening M6 and M7 (layer adjustments of 0.10 and 0.05 against 0.15) did
not keep the rule on ``net11495``: the overflow that the router relieves
lies on the lower layers among the refill engine's tag gates, which the
tap net only passes. The router drops a rule only while overflow persists,
and by the end of its iterations the overflow is gone, so each net that
lost its rule is routed again under it by an incremental route, and the
stage then checks every rule net's guides.

In pf-25's first global-route stage the repair's legalization moved the
taps' loads, and with the clock layers widened for incremental routes 31
rule nets went to M2 and M3; the check stopped the stage, and incremental
routes keep the clock layers on M6 and M7. The stage then stopped twice
more after the repair's incremental route, on the tap net ``net11498``
with a guide on M5, first over more than two gcells and then, with ten
gcells allowed, over more than ten. Legalization of the repair's cells had
moved the tap's loads, which made the net dirty. With the tree's cells
locked during that legalization, the stage passes: the rule holds on all 25
nets after the repair, and no net below the taps came back marked as a
clock net.

=============================  ==========================  ====================
Global-route stage, SS         Release 1.1 tree and route  Run pf-25
=============================  ==========================  ====================
Setup before repair (TNS)      -47.7 ps (-944.0)           -52.8 ps (-1,715.2)
Setup after repair (TNS)       -13.1 ps (-305.7)           -14.1 ps (-25.9)
Hold after repair, FF          +5.3 ps                     +2.4 ps
Registers, mean / spread       226.2 / 29.5 ps             214.3 / 26.9 ps
Worst leaf / branch slew                                   49.3 / 56.3 ps
Register leaf loads                                        0.7 to 40.6 fF,
                                                           median 15.8
=============================  ==========================  ====================

Routed partition and its sign-off
---------------------------------

Run pf-25 went on through detailed routing, the ECO and the final stage
with the flow of commit ff560b5, and ``signoff run signoff/srq_pf.toml``
(own output folder, 3 jobs) judged its final database: SIGNOFF PASS, 29
checks.

=============================  ==========================  ====================
Partition, SS unless named     Release 1.1 (release run)   Run pf-25
=============================  ==========================  ====================
Routed, before the ECO         -27.1 ps, hold -2.0 ps      -22.1 ps, hold -10.0
Flow's final stage             +6.8 ps, hold +5.6 ps       -0.1 ps (``bist_done``),
                                                           hold +5.6 ps
Sign-off setup / hold          +7.0 / +5.6 ps              +0.8 / +5.6 ps
Sign-off clock latency / skew  224.9 / 37.7 ps             217.8 / 45.5 ps
Sign-off clock slew at TT      38.0 ps                     50.2 ps
Rule nets routed               not checked                 25 of 25 keep the
                                                           rule, 1,846 um on M6
                                                           and M7, 101.6 um
                                                           below (pin access,
                                                           at most 13.0 um a
                                                           net)
=============================  ==========================  ====================

Two causes came out of reading the routed database:

- ``bist_done``, ``bist_fail`` and ``pf_idle`` share the index outputs'
  budget of 12% of the cycle but were left out of the list of outputs
  whose registers take the strong scan flop, so ``bist_done`` left from an
  SDFHx1 (66.7 ps clock to output) and the ECO could not mend it.
- The registers' spread grew from 26.9 ps at global route to 45.5 ps
  routed. The late leaves (up to 248.2 ps) all hang from tap
  ``clock_tap11498``, whose stage took 51.4 ps at global route and 66.5 ps
  routed, and the balance buffer behind it 28.7 and 35.3 ps. The tree had
  been balanced with its wide nets at 6 ohm/um, half of what the
  extraction gives them (*Global-route estimate against the routed
  extraction*, Cause), so branches with long tap nets came late once
  routed.

Both were changed for release 1.2: the three outputs join the strong
outputs, and the tree's wide nets are estimated at 12 ohm/um at the clock
tree stage and without the rule at global route. At the clock-tree stage
(scratch folder, from pf-25's placement) that gives 220.7 ps mean and
23.2 ps of spread at SS (208.1 and 22.7 ps before, the delay estimated
higher), setup +2.5 ps, and a worst branch slew of 48.7 ps.

The top's global-route stage on pf-25's views (run top-26) stopped on its
own rule check: the partition's gated clock (2.9 um from its gate to the
partition's pin) and two nets between the root's abutting balance buffers
had no guide on M6 or M7, which no net that short needs. The check now
asks for an M6 or M7 guide only where a net's guides span more than ten
gcells; it still stops on the partition's longest tap net with its M6 and
M7 guides removed. Run top-26's global route then kept the rule on all 69
of its nets, setup -6.5 ps and hold +2.8 ps after repair (release 1.1:
-24.7 ps and -1.3 ps).

Estimates as extracted, and the tap span
----------------------------------------

The release build (commit a2cb254) estimates the tree's wide nets at
12 ohm/um and takes the rule off for the global-route estimate. Its
partition's global-route stage read setup -30.2 ps (TNS -350.5) and hold
-3.5 ps after repair, 232.1 ps mean and 35.9 ps of spread at SS, and a
worst branch slew of 87.2 ps at ``clock_tap11498/A``; routed, before the
ECO, -32.1 ps and hold -0.6 ps. The step from global route to the routed
database fell to 1.9 ps of setup (14.0 ps in release 1.1, 8.0 ps in run
pf-25), so the estimate now reads the tree as the extraction does, and
the skew that pf-25 met only once routed shows at global route.

The late branch is a matter of span. At the clock-tree stage the taps and
branches of the lane strip reach far: ``clock_tap11498`` drives 7 loads
over a half-perimeter of 163 um (farthest 92.6 um), ``clock_branch11497``
and ``clock_branch11502`` 149 and 137 um, because the quarters are cut by
count and the lanes' gates spread along the north edge. A trial in a
scratch folder from pf-25's placement cut taps to a half-perimeter of
60 um, with a branch over every four taps where a quarter then has more:
at the clock-tree stage 223.3 ps mean and 29.2 ps of spread (220.7 and
23.2 ps without), and at global route setup -0.5 ps and hold +2.5 ps, but
a spread of 46.7 ps and a worst branch slew of 107.3 ps, because the long
reaches moved to the branches above the taps (``clock_branch11501`` over
166 um). A second trial added BUFx24 repeaters on every branch or tap arm
over 70 um (three arms in the partition, 70 to 77 um): at the clock-tree
stage 237.8 ps mean and 21.4 ps of spread, and at global route 247.7 ps
mean, 26.0 ps of spread, a worst branch slew of 53.5 ps and setup -33.2 ps
after repair (232.1 ps, 35.9 ps, 87.2 ps and -30.2 ps in the release
build). The skew falls by a third but the insertion rises by about a
stage, which the flat insertion (339.6 ps in release 1.1, 350 ps limit)
cannot spare without a shorter trunk; neither trial is taken.
