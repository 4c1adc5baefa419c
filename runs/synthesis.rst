Synthesis and die size
======================

Each level is synthesized alone by ``flow/lib/synth.tcl`` with the slow
corner libraries (LVT, RVT and SLVT, LVT flops), no adder map, and plain
flops kept to ``DFFHQNx1`` so that every one has a scan twin. The partition
is a black box at the top. Counts come from the synthesized netlists by
``flow/lib/count.tcl``, before scan replacement, port buffering and repair.
Clock gates are not counted as flops.

Commands::

    make synth-counts
    make top-synth SRQ_COUNT=48 FLOW_BUILD=build/srq48

The flow synthesizes the RTL's own default of ``SRQ_COUNT`` and passes no
parameter unless the count is given on make's command line, as in the second
command. The count given is part of the synthesis stage's hash.

Cells by level and unit
-----------------------

RTL as of the final run, ``SRQ_COUNT`` 64.

=================  ======  ======  =========  ======
Unit               Cells   Flops   Area um2   RAMs
=================  ======  ======  =========  ======
lane_frontend x4   8,621   2,228   1,216.2
map_ram x4         372     4       34.8       4
bank_arbiter       576     2       62.4
ring_bank x4       4,844   564     568.8      8
crossbar           3,160   0       341.1
refill_engine      6,162   1,320   801.4
pf_mbist           159     17      19.3
glue               124     28      15.7
**srq_pf**         24,018  4,163   3,059.9    12
index_file         49,499  5,144   6,127.1
event_queue        2,237   136     251.5
ring_node          803     153     99.1
config_regs        763     86      83.7
context_store      584     26      58.8       1
pf_clamp           732     0       90.0
power_ctrl         378     64      47.2
ao_mbist           265     16      28.1
reset and gate     28      4       3.4
**srq_top**        55,289  5,629   6,788.9    1
**both levels**    79,307  9,792   9,848.8    13
=================  ======  ======  =========  ======

SLVT cells are 30.8% of the partition, 18.9% of the top and 22.5% of both
levels, against the limit of 35%. After placement and repair the partition
reads 24.9% and the top 13.3%.

The plan's estimate was about 50,000 placed cells, 21,000 always on and
29,000 switched. The partition is 17% under its share. The top is 2.6 times
its share, and the index file alone is 3.1 times its estimate of 16,000.
Most of it is per-SRQ next-state logic, replicated 64 times, that the design
review's fix for the index file size would evaluate only for the SRQs that
change in a cycle.

SRQ count
---------

``SRQ_COUNT`` scales only the top. The first complete synthesis gave:

===============  =========  =========  ======================
SRQ_COUNT        64         48         Difference
===============  =========  =========  ======================
index_file       59,959     45,479     -14,480
srq_top          65,459     50,455     -15,004
both levels      89,476     74,472
===============  =========  =========  ======================

With the RTL of the final run, 48 gives 43,160 cells at the top (index_file
37,985, 4,694 um2) and 67,178 over both levels, against 55,289 and 79,307 at
64.

Neither count reaches the target of about 50,000 placed cells. At 48 the
index file is still about 2.2 times its estimate.

Die
---

The top's floorplan script derives the die from the synthesized netlists of
both levels each time it runs, so the die follows ``SRQ_COUNT`` and the RTL.
The floorplan stage of each level writes its synthesized standard cell area
and RAM area (from the LEF sizes) to ``synth_area.txt``, and the top adds the
two levels:

    core area = (1.25 x cell area + RAM area) / 0.53

The RAM area is that of the thirteen RAMs, 13,001.5 um2 (eight
``fakeram_256x128`` of 16.72 x 84 um, four ``fakeram7_256x32`` of 8.36 x
42 um and one ``fakeram7_128x64`` of 16.72 x 21.6 um).

The factor of 1.25 is the growth of cell area from synthesis to the routed
design: the scan flop is 0.073 um2 larger than the plain flop (7% here), port
buffers and repair at placement took the partition from 3,060 to 3,613 um2
with the scan flops included (18%), and about 7% is allowed for the clock
tree and hold buffers.

The die is a 3:2 rectangle with a core margin m of 0.54 um, so a die of
height h has a core of (1.5 h - 2m) x (h - 2m). The script solves

    h = (5m + sqrt(m^2 + 6 x core area)) / 3

and rounds h to a whole number of row pairs (0.54 um). The width 1.5 h is
then a whole number of sites (15 sites of 0.054 um for each row pair).

The first synthesis had fixed the die at 272.97 x 181.98 um from 10,457 um2
of cells. The formula gives these dies:

==============  ==========  ==========  ==========  ===============
``SRQ_COUNT``   Partition   Top         Core        Die
==============  ==========  ==========  ==========  ===============
64              3,142 um2   6,775 um2   47,921 um2  269.73 x 179.82
48              3,173 um2   5,270 um2   44,444 um2  259.20 x 172.80
==============  ==========  ==========  ==========  ===============

The cell areas are those of the RTL at each run, and the
partition's differs only because its RTL changed between them. At 48 the
partition's west edge lies 11.2 um from the die's, against 21.7 um at 64.

The partition's size does not follow the count. Its width is set by its RAM
row. From the west: the core margin (0.54 um), two stacks of map RAMs with a
6 um channel (22.72 um), a 4 um gap, four banks of two ring RAMs with an 8 um
channel (41.44 um each) with 4 um gaps between them, and a 4 um gap before
the refill engine, whose column keeps the remaining 31.5 um. That is
240.03 um (4,445 sites). The height is the 84 um RAM row, a 10 um strip on
the south edge for the index interface and about 25 um on the north edge for
the lanes, the arbiter and the crossbar's output registers: 119.88 um
(444 rows). The two RAMs of a map stack stand 4 um apart, so the stacks
reach 4 um into the north strip.

At the top the partition lies in the northeast with a 6 um channel to the
north edge and an 8 um channel to the east edge. The top's logic fills the
south strip and the west strip that remain, and the context RAM sits at the
east end of the south strip. The floorplan stops if the partition and its
channels do not fit.
