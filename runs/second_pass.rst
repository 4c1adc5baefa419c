Second pass: the top's congestion
=================================

This pass went after the top's global-route overflow of the first pass
(run top-12, 30,808 cells over capacity in the index file's strip) and the
partition's three open items of run pf-19. Figures named "flow" come from
the flow's own reports (OpenROAD, slow and fast corners, 5% derate);
"estimate" means a five-iteration ``global_route -allow_congestion`` on a
placed database, without clock tree or repair, run by hand in a scratch
folder. Trials ran from scratch copies of the partition's pf-19 views.

Synthesis buffers
-----------------

Yosys's mapping script ends with ``buffer -c``, and the top's netlist held
4,211 ``BUFx2`` cells. Placed where the mapper left them, they stretched the
index file's nets. Removing them at the floorplan and letting repair buffer
the placed nets changed the estimate of the placed top as follows::

    placed top of run top-12, buffers kept      wire 707,643 um   overflow 26,738
    same netlist, 4,607 buffers removed         wire 594,059 um   overflow  1,678
    and the partition 12 um lower (fake LEF)    wire 583,584 um   overflow    479

Other synthesis scripts changed little: the index file alone came to 37,214
cells with the Kogge-Stone adder map and ABC's speed script, 37,171 with the
default adder map, and 38,865 and 39,890 with ABC's area script (grant-path
slack 188 to 230 ps against 700 ps, no wire). The flow now removes the
mapper's buffers at the floorplan of both levels.

Trials on the top (top-13)
--------------------------

With the buffers removed, the top went through the clock tree and global
routing (50 iterations, no overflow allowed) twice:

=====================================  ========  ======  ======  ========
Trial                                  Setup at  Hold    Wire    Overflow
                                       the tree  (flow)  usage   at 50
=====================================  ========  ======  ======  ========
A, buffers removed                     +10.8 ps  +2.2    43.9%   2,202
B, and west column open, less reserve  +16.1 ps  -1.6    41.9%   1,861
=====================================  ========  ======  ======  ========

The overflow lay between x = 80 and 130 um over the whole height of the
strip, on the horizontal layers M2, M4 and M6. Two findings explain it:

- The partition's grant pins (``ix_req_*``, ``ix_gnt_status``,
  ``ix_gnt_valid``) sit between x = 54 and 125 um at the top, and
  ``ix_gnt_slot`` between 113 and 170 um. The lane muxes of all 48 SRQs
  and the predecoded lane numbers that every SRQ reads converge there. The
  64 ``ix_offer_context`` pins, whose data comes from the context RAM at
  the strip's east end, are spread over the partition's whole south edge.
- The placer spread the 77 registers of each SRQ over about 190 um of the
  strip (for every SRQ, the mean x lay between 107 and 140 um, the extremes
  at about 10 and 210 um), so that each SRQ's control nets run the strip's
  width. 2,329 nets crossed the cut at x = 120 um and 718 the cut at 40 um.

Three attempts to keep each SRQ together failed:

- a region a column for four SRQs: ``GPL-0301``, since regions keep all
  other cells out, and with narrow spines of 4.5 um ``GPL-0307`` (the
  regions' density is counted below zero);
- each SRQ's registers held on a grid in a block of 9.7 x 22.7 um during the
  timing-driven pass: ``GPL-0305`` (divergence);
- only each SRQ's 16 consumer-index registers held at its block's centre:
  placement finished, and the estimate rose to 80,915.

The top of this pass (run top-14) therefore keeps trial B's settings and
routes on from 20 global-route iterations. A clean top needs the
partition's grant and offer pins spread along its south edge in the order
of the index file's logic, or the index file's per-SRQ logic kept in one
place (a module a SRQ, placed by region), which the next pass takes up.

Partition, run pf-20
--------------------

The partition ran with the buffers removed, far clock sinks split onto a
buffer of their own, a hold margin of 15 ps, and the registers of the
index-interface outputs clocked one buffer ahead of their leaf. The last
change loaded the tree's trunk nets and moved the clock later: 273 to
423 ps at the slow corner, against 256 to 325 ps in pf-19. The margin of
15 ps took 5,098 hold buffers at the tree. Flow, final: setup -30.6 ps,
hold -3.7 ps. Both changes were taken back.

Partition, run pf-21
--------------------

The RTL of commit 398a3f8 clocks the reorder buffers' order tags from the
free clock: they lie with the lane's control logic, 100 um from the data
flops' clock gate, and took 99 ps of clock slew in pf-19 and 451 ps of
insertion in pf-20. The partition is 4 um lower (115.56 um), 2 um from
each of its south and north strips, for the top's strip. Its clock runs 256
to 328 ps from the pin at the slow corner (mean 288 ps). Flow figures::

    cts     setup -10.9 ps   hold  +8.1 ps   33,571 cells
    grt     setup -31.1 ps   hold  -3.7 ps   no overflow
    eco in  setup -11.4 ps   hold  -0.2 ps   0 router violations
    final   setup -16.3 ps   hold -18.8 ps   0 router violations

The ECO's repair and its new route from a new global route left setup at
-16.3 ps (lane 1's queue slots, from the banks' held RAM numbers) and hold
at -18.8 ps, on scan-in pins of shift paths. A second ECO round, or a
detailed route that keeps the untouched nets' guides, is the next step for
the partition.

Top, run top-14
---------------

On the partition of run pf-21, 4 um lower, the strip is 50.8 um high.
With trial B's settings the top's global route came down to 177 cells over
capacity after 20 iterations (wire 632,441 um, 31.2% of the tracks)::

    M2   509432   235660   46.26%   2 / 0 /  52
    M4   539779   227607   42.17%   2 / 0 /  93
    M6   354351   113897   32.14%   1 / 0 /  24
    Total                           7 / 0 / 177

Timing did not follow. The clock nets had routed through the strip with
the signals, and the top's registers, 437 to 511 ps from the clock port at
the tree (slow corner), read 491 to 720 ps at global route. Repair left
setup at -95.2 ps and hold at -114.8 ps on scan-in pins of the index file,
and the route stage stopped under its hold floor of -40 ps::

    Error: route.tcl, 21 global route left setup -95.2 ps and hold -114.8 ps, under the floors of -150 and -40 ps

The next run routes the clock nets on M4 to M7, where M5 and M7 ran under
16% full, and leaves the hold misses of global route to the ECO on the
routed wires.

Top, run top-15
---------------

With the clock nets on M4 to M7 the registers still read 471 to 736 ps at
global route (slow corner), and repair left setup at -165.4 ps and hold at
-115.8 ps (473 cells over capacity after the repair's incremental route).
The latest registers are those of the SRQs' gated clocks: the placer
spreads each SRQ's registers over most of the strip, the tree builder's
leaves under each SRQ's clock gate reach registers 40 um and more from
their buffer, and the flow had split 135 such leaves onto buffers of their
own, each at the end of a long wire::

    clock: 7 of 16 sinks of clknet_2_2__leaf_u_index\/srq\[6\].index_clk split off at 190.1 21.7
    hold/FF: u_index/srq[37].stopped (clock 302 ps) to u_index/srq[6].landed_held[0]/SI (clock 557 ps): -115.8 ps

The worst setup path was a register read whose select net, a buffer driving
15 loads across the strip, took 378 ps. The next run keeps the tree
builder's leaves at the top (the split stays in the partition, where it
served three outlying registers) and routes with floors of -250 ps (setup)
and -150 ps (hold), leaving both to the ECO on the routed wires.

Top, run top-16
---------------

With the tree builder's leaves kept, the top's registers ran 440 to 475 ps
at the tree and 471 to 607 ps at global route (slow corner). Global routing
left 436 cells over capacity after the repair's incremental route, with
setup at -142.1 ps and hold at -93.2 ps. Detailed routing did not converge::

    [INFO DRT-0199]   Number of violations = 120747.    (first pass)
    [INFO DRT-0199]   Number of violations = 91606.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 94289.     (iteration 2)

    Viol/Layer     M2     M3     M4     M5     M6
    Short       12845   4975   7372   1056    984
    eolKeepOut  15171   8570  13374   3145   1107

Global routing with 5% and 10% of reserve had shown a nearly routable strip
that detailed routing could not realize: the violations spread over the
whole strip, on every layer from M2 to M6. The run was stopped in its third
iteration. The top of this pass (run top-17) routes the same database on
with two iterations, as run top-12 did, to reach GDS and sign-off with the
routing faults listed.

Top, run top-17
---------------

The same netlist and placement as top-16 went through the tree and global
routing again. Before repair the figures matched top-16 within 1.2 ps
(setup -105.4 ps, hold -67.4 ps), but repair on the global routes left setup
at -390.4 ps and hold at -126.4 ps, against -142.1 ps and -93.2 ps in
top-16, and the route stage stopped under its setup floor of -250 ps.
Global routing of this congested strip does not repeat exactly, and repair
on its detours is not a guide to the routed result. The next run (top-18)
routes on regardless, with two detailed iterations and no ECO route.

Top, run top-18
---------------

The tree and global routing ran a third time on the same placement (444
cells over capacity, setup -390.4 ps and hold -126.4 ps after repair), and
detailed routing ended after two iterations, as in run top-12, with no ECO
route::

    [INFO DRT-0199]   Number of violations = 120038.
    [INFO DRT-0199]   Number of violations = 90327.

The flow's final report reads setup -459.8 ps at SS and hold -90.3 ps at
FF. The top's registers run 472 to 601 ps from the clock port at SS, and
the partition's 422 to 498 ps. Over both levels (``make check-flat-clock``,
pf-21 and top-18) insertion is 600.9 ps and skew 177.3 ps at SS, 408.1 ps
and 135.0 ps at FF; ``make check-area`` reads 53.1% flat utilization and
18.7% SLVT of 79,975 cells.
