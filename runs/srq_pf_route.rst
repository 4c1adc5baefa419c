Partition clock tree and routing
================================

These runs took ``srq_pf`` from its placed database through the clock tree,
timing repair at the slow and fast corners, global and detailed routing,
fill, GDS and its views for the top. Every stage after placement loads the
SS and FF Liberty of all three threshold flavours and the RAMs' typical view
in each corner, and repairs setup and hold at both. The SDC is read again
with ``::clock_tree_built`` set once the tree is built, so that port budgets
count from the registers' mean clock arrival. Clock latencies are the mean,
least and greatest arrival at the partition's registers from its clock pin,
measured by ``flow/lib/clock_tree.tcl`` with the same procedure that
``at_mean_arrival`` uses.

Clock tree
----------

The first tree used LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``) with the
tree builder's own clustering. Its insertion at the slow corner was 387 ps on
average (318 to 454 ps), 135 ps of spread, far over the 200 ps that the
partition has of the 350 ps limit::

    clock (design,stage,clock,corner,min,mean,max,spread ps,registers): srq_pf,cts_built,clk,slow,318.6,387.1,454.1,135.5,4259
    clock (design,stage,clock,corner,min,mean,max,spread ps,registers): srq_pf,cts_built,clk,fast,187.9,224.5,265.6,77.7,4259

The tree has two parts. The tree builder treats the 52 clock gates as macro
sinks and builds one tree to them, with a tree of its own below each gate
(four levels for the 131 registers of a lane's output buffer). The ungated
registers get a second tree, delayed by five buffers to meet the gated
branches. The latest leaf drove 60 fF at 105 ps of slew. The run was stopped
in hold repair, with 3,393 endpoints failing by up to 105 ps, almost all on
scan paths between registers clocked far apart.

SLVT clock buffers, leaf clusters of at most 12 sinks within 20 um, and a
tree that ignores the RAMs as obstructions followed. The obstruction-aware
tree had routed the refill engine's leaves from a branch point west of the
fourth bank, about 80 um away, and left 72 registers between 400 and 480 ps.

=====================================  ==========  ==========  ==========
Tree (slow corner, before repair)      Mean (ps)   Range (ps)  Spread
=====================================  ==========  ==========  ==========
LVT buffers, stock clusters            387         318-454     135
SLVT buffers, clusters 12 / 20 um      338         281-384     103
same, later RTL                        306         272-479     207
same, not obstruction aware            293         265-391     126
=====================================  ==========  ==========  ==========

The RAMs' clock pins are taken off the net before the tree is built and put
on the leaf of the nearest ungated register afterwards, since the tree
builder would give them a macro tree of their own.

With the later RTL no register was more than 40 ps late beside a leaf that
was on time, and the tree came out at 283 to 379 ps (mean 315 ps) at the
slow corner and 176 to 245 ps (mean 196 ps) at the fast one. Hold repair at
both corners then left +8.4 ps at the fast corner and +24.5 ps at the slow
one, and setup -28.5 ps.

Global route
------------

The first global route after that tree stopped::

    M2              435789        132033           30.30%             1 /  0 /  6
    M4              428775        121336           28.30%             1 /  0 /  3
    M6              466922         70104           15.01%             1 /  0 /  6
    Total          2833871        643059           22.69%             3 /  1 / 16
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
    [ERROR GRT-0116] Global routing finished with congestion.

All 16 gcells lie on the east edge between y = 100 and 118 um, where the
AXI read data pins and their registers meet, and each is one track short in
the horizontal direction. The platform reserves 25% of every layer for the
detailed router, while M5 to M7 were less than 20% used. The reserve is now
15% on M4 to M7 and stays at 25% on M2 and M3.
