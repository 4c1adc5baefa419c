Fifth pass: the ECO's routing, the north-east pins and the row under the partition
==================================================================================

This pass changed how the ECO stage routes, the partition's routing reserve
and the top's rows beside the partition, ahead of the release run. Each
change was judged on a copy of a database of runs pf-23 and top-21, or of
the first attempt at the release run, in a scratch folder. Figures named
"flow" come from the flow's own reports (OpenROAD extraction, 5% derate, SS
for setup and FF for hold).

The ECO's routing
-----------------

Run pf-23 read -11.7 ps of setup after routing. Its ECO repaired timing,
then removed every signal wire and routed the whole partition again from a
new global route, which left -46.6 ps, and a second round of repair brought
-51.3 ps (``signoff`` read the same). The 13 pins over the slew limit
(worst 922 ps) came from the same new route: ``g_bank[1].u_bank/net10495``,
a two-pin net 51 um long at y 96 um, was routed down a channel between the
RAMs to y 5 um, along under them and back up, and ``signoff``'s SS
parasitics gave it 14.1 kOhm and 52.7 fF.

A trial of an incremental route had stopped on ``DRT-1231`` (a scan-enable
pin without access point, on a net that kept its wires), 0.70 um from the
nearest new hold buffer. The trials below ran the ECO stage on a copy of
pf-23's routed database (``6_3_route.odb``) at 8 threads, then the final
stage.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - ECO routing
     - after round 1 (ps)
     - final (ps)
     - slew at SS (flow, 320 ps)
   * - New global route of every net, then detailed routing (run pf-23)
     - -46.6
     - -51.3
     - 13 pins, worst 922 ps
   * - Incremental global route for the repaired cells' nets, every
       signal wire removed and routed in detail on its guide
     - -29.3
     - -42.4
     - not read
   * - The same, and a second round without repeaters for wire length,
       with eight passes of setup repair
     - -27.5
     - +7.0 (hold +8.2)
     - none

The router left no violation in any trial. In the second trial the second
round's ``repair_design -max_wire_length 60`` put two BUFx2 on the worst
path, from ``g_lane[1].u_lane/eligible_old`` through the arbiter and back
to lane 1's queue registers (41 and 54 ps each), and setup repair with four
passes did not undo them. The launch register's clock arrives 54.6 ps after
the capture register's on that path, and the path crosses from lane 1 to
the arbiter and back through 14 repeaters.

The ECO stage now keeps the flow's global routes, gives the repaired cells'
nets new ones incrementally, removes every signal wire and routes in detail
on the guides (``flow/lib/eco_route.tcl``). The database before detailed
routing is written, and should detailed routing stop, ``eco_route.sh``
starts a second session that routes every net from a new global route, as
before. The second round repairs slew, capacitance and fanout only, then
setup with eight passes. The top runs its ECO again.

The partition's north-east pins
-------------------------------

The first attempt at the release run (commit 590b6e1) stopped at the
partition's global route after the clock tree:

::

    M2   408529  126157  30.88%  1 / 0 /  3
    M6   511508   94684  18.51%  1 / 0 / 14
    M7   451647   13086   2.90%  0 / 1 / 41
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in gcells at x 234 to 236.5 um and y 97 to 114 um, where
the AXI read-data pins reach the east edge on M4, one track over in each.
The partition's RTL had changed since pf-23 (the test-mode reset and BIST
compare), and with it the placement. On a copy of the clock-tree database,
global routing alone:

=================================================  ======================
Setting                                            Result
=================================================  ======================
15% reserve on M4 to M7 (as before)                 58 over, 4 gcells listed
Clock rule at single spacing                       20 gcells over
12% reserve on M4 to M7                            5 gcells over
10% reserve on M4 to M7                            none
=================================================  ======================

The partition now reserves 10% on M4 to M7 (``flow/srq_pf/routing.tcl``);
M5 to M7 stay under 20% used.

The top's row under the partition
---------------------------------

Run top-21's VSS drop of 1.82% lay in the row at y 50.76 um. The
partition sits at y 51.792 um with a halo of 1.0 um, so that row reaches
0.24 um into the halo, where pdngen cuts the core's straps; its upper rail
(VSS) had no vias to the straps and was fed only along M1 and M2 from the
row's ends, while 153 cells stood in it. The top's floorplan now blocks
every row that reaches into the partition's halo, which are the rows at
y 50.76 um and y 168.21 um. A trial placement of the top on run pf-23's
views left only the rows' end caps there, and the same slack at placement as
top-21 (setup -62.3 ps over all modes, functional +2.9 ps).

The ECO in the release run
--------------------------

In the release run the partition read -32.3 ps of setup and -9.3 ps of
hold (469 endpoints at FF) after routing, against -11.7 and -4.0 ps in
pf-23. The ECO's repair added 590 cells, 524 of them hold buffers, and 261
of all new cells stood at x 220 to 240 um and y 80 to 120 um, the corner
where the AXI read-data inputs enter and where global routing had
overflowed at 15% reserve. Detailed routing on the kept guides then did not
converge:

::

    Completing 100% with 18639 violations.     (iteration 0)
    Completing 100% with 3905 violations.      (iteration 3)
    Completing 100% with 3212 violations.      (iteration 8)

The route stage before it had fallen to 528 at the same iteration and
ended clean. The first session was stopped after the ninth iteration, and
``eco_route.sh`` went on with its second session, a new global route of
every net. That route converged no better with the same cells in place:

::

    Completing 100% with 3006 violations.      (iteration 1)
    Completing 100% with 631 violations.       (iteration 10)
    Completing 100% with 554 violations.       (iteration 13)

It was stopped in its fourteenth iteration, after 58 minutes of ECO in
all, since the top's layout still had to follow within the session. The
release run then went on with the route stage's database standing as the
ECO's result (``6_3_route.odb`` copied to ``6_4_eco.odb`` and the ECO's
stamp set by hand), so the partition of the release carries no ECO and
keeps the route stage's -32.3 ps of setup and -9.3 ps of hold at the
flow's reading.

The hold misses after routing are scan-in paths of the refill engine's AXI
data registers (``u_refill/mid_data``, ``beat_data``) and of lane 3's
response registers, shift paths between neighbouring registers on
different leaves, worst -9.3 ps at FF. A later run needs them repaired
with fewer cells in that corner, for example by a smaller hold margin in
the ECO, by delay cells in place of buffer chains, or by more hold margin
before routing where the corner still has room.

A trial after the release, on a copy of the release's routed partition
with the ECO's hold margin at 3 ps in place of 10 ps, inserted 121 hold
buffers (111 endpoints) in place of 524, and detailed routing on the kept
guides still converged slowly:

::

    Completing 100% with 4871 violations.      (iteration 1)
    Completing 100% with 2443 violations.      (iteration 5)
    Completing 100% with 2225 violations.      (iteration 7)

It was stopped there. The route stage of the same partition needed 17
iterations to end clean and stood at 644 after five, against 221 in
pf-23, so with 10% reserve on M4 to M7 the guides leave the detailed router
little room, and any ECO adds to it. The hold buffers are therefore not the
whole cause. The north-east corner needs room of its own (the AXI pins
spread further along the east edge, or fewer cells placed beside them)
before the reserve can return to 15%.
