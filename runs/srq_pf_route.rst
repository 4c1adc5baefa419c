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

The run after that change routed globally without overflow (20.0% of the
resources used, M7 under 2%), and repair at global route left::

    corner summary (design,stage,corner,setup wns ps,hold wns ps): srq_pf,grt,slow,-53.0,21.3
    corner summary (design,stage,corner,setup wns ps,hold wns ps): srq_pf,grt,fast,11.8,-2.8

Detailed routing starts only when the functional setup slack at global route
is above -60 ps and the hold slack above -15 ps (``flow/srq_pf/eco.tcl``).

Detailed route
--------------

The first detailed route converged to two markers and kept them through all
its iterations::

    violation type: Metal Spacing
        srcs: net:map_srq\[6\] inst:g_lane\[0\].u_map/u_ram.u_macro
        bbox = (8.8760, 52.0320) - (8.9000, 52.0800) on Layer M4

Both lay at the top of the lower map RAM of a stack, where the RAM's highest
pin is 30 nm below its edge and its M4 wire ran against the M4 of the upper
RAM abutted on it. The stacked map RAMs now stand 4 um apart, clear of both
keep-outs, so the map column is 88 um high against the 84 um of the banks.
The next route ended with no marker (12,134 after the first pass, then
2,883, 2,191, 19 and 0) in 22 minutes on 8 threads::

    route: 0 violations left by the router

Fill, extraction and views
--------------------------

After the route, ``flow/lib/final.tcl`` checks antennas (the kit has no
antenna rules, so the check finds nothing by construction), fills every free
site with ``FILLER`` and ``FILLERxp5`` cells of all three flavours, writes
``6_final.odb``, the DEF and the netlists, extracts parasitics with the
platform's ``rcx_patterns.rules`` and times both corners on that SPEF. The
filler placement stopped once with ``[ERROR DPL-0050] No fillers found for
RVTN`` while only LVT fillers were given. ``flow/lib/views.tcl`` then writes
the slow, typical and fast timing models in a session each, from an SDC
without ``set_driving_cell``, measures the registers' insertion in each, and
writes the abstract in the typical session. ``flow/lib/gds.tcl`` streams
``6_final.gds`` with the platform's layer map, cells as instances, with the
RAMs as black boxes.

======================  ==========  ==========  ==========  ==========
Stage                   Setup slow  Hold slow   Setup fast  Hold fast
======================  ==========  ==========  ==========  ==========
after the tree          -15.2       +26.4       +41.2       +7.1
global route, repaired  -53.0       +21.3       +11.8       -2.8
routed, extracted       -57.2       +13.5       +10.0       -1.5
======================  ==========  ==========  ==========  ==========

Slacks are in ps with the flow SDC, functional paths only (setup from
``scan_en`` and ``test_mode`` is not timed in the flow). All 20 failing
setup endpoints at the end are index-interface outputs, whose registers must
reach the pin within 12% of the cycle::

    ix_accept_count[5] (output)           386.52  433.97  -47.46 (VIOLATED)
    ix_land_srq[5] (output)               386.52  424.36  -37.84 (VIOLATED)

A path from such a register is an ``SDFHx1`` clock to ``QN`` (about 77 ps at
the slow corner), the inverter that the ``QN``-only scan flop needs (23 ps)
and the port buffer (27 ps). That is 127 ps against the 112 ps that 12% of
the cycle leaves after the 38 ps of uncertainty, before any lateness of the
register's clock against the mean. The flow cannot close these paths: the
registers must hold inverted data so that ``QN`` drives the pin, or the
budget must grow.

The six failing hold endpoints at the fast corner are scan shift paths and
one ring RAM data input, the worst at -1.5 ps.

================  ==========  ==========  ==========  ==========
Clock, from pin   Least (ps)  Mean (ps)   Most (ps)   Spread
================  ==========  ==========  ==========  ==========
slow, views       208.0       249.2       338.5       130.5
typical, views    165.4       195.6       272.6       107.2
fast, views       141.9       166.2       237.1       95.2
================  ==========  ==========  ==========  ==========

The insertion exceeds the partition's share of 200 ps at the slow corner and
the spread exceeds 80 ps at every corner. The spread comes from a tail of
about 50 registers in the bank channels and the refill engine behind long
leaf wires; most registers lie within 60 ps.

Stage times on 8 threads: floorplan 8 s, power grid 38 s, scan 8 s, global
placement 131 s, detailed placement 33 s, tree and repair 165 s, global
route and repair 381 s, detailed route 1,315 s, fill and extraction 118 s,
views 130 s, GDS 18 s. The routed design has 35,253 cells before fill
(4,377 um2, 19.3% SLVT).

Not checked here: DRC and LVS of the GDS (``signoff``), IR drop, and flat
timing with the top.
