# Carnallite-SRQ

Carnallite-SRQ is the shared receive queue (SRQ) prefetch engine of a 4x400G
RDMA NIC. It keeps up to 32 work queue entries (WQEs) of every SRQ in on-chip
RAM and hands them to the NIC's four receive pipelines through four consume
lanes, so that a receive never waits on a host read. A refill engine fetches
WQEs from the host rings over AXI4, and an index file keeps the producer,
fetch, landed and consumer indices of every SRQ. The block is written in
SystemVerilog and built in ASAP7 at 800 MHz with two power domains: the
switched partition `srq_pf` (VDD_PF: lanes, crossbar, ring store, refill
engine) and the always-on top `srq_top` (VDD: index file, context RAM,
configuration ring node, power controller, clamps). It holds 48 SRQs
(`SRQ_COUNT`) and 13 RAMs.

![srq_top and srq_pf by unit](runs/srq_top_units.png)

The picture (`make layout-picture`) shows the routed top of run top-23
with its partition in the north and east, cells coloured by unit and RAMs
outlined: the index file fills the south strip, the lanes the partition's
north strip and the refill engine its east column.

## Status

Release 1.1 (commit 2185ff9, `runs/release_1_1.rst`) is the signed-off
release. `make signoff` from a clean checkout beside the locked limits
built it whole: both levels SIGNOFF PASS (setup +7.0 and +5.3 ps, hold
+5.6 and +5.1 ps) and all 19 steps pass, flat clock 339.6 ps and 36.9 ps
at SS. `signoff/pending` holds no row.

Release 1.2 rebuilds the clock tree to its plan at both levels
(`runs/clock_tree_1_2.rst`): leaves within about 25 um and sized by load,
a tree of equal-count quarters with one depth for every tap and at most
four buffers a branch, repeaters on the root's long arms, a leaf of its own
for each RAM column on its nearest tap, a global route that keeps the
clock rule on the tree's upper nets and stops when the router drops it,
and a check that stops the clock-tree stage on a clock pin off the tree.
The tree's wide nets are estimated at the resistance that the extraction
gives them, and the top's slow corner takes layer figures fitted on its
routed extraction (`runs/route_gap.rst`).

Its first release run (commit 7b0a9b6) signed off the partition and
stopped at the top's global route, where the router had dropped the clock
rule on a tap net. The cause was the rule nets' pins beside the M6 and M7
supply straps, and the reroute that was meant to restore the rule rerouted
nothing (`runs/rule_drop.rst`). With those pins kept clear (commit
dc53eb2), the first global route keeps the rule on every net without a
drop at both levels, in under a minute against 21 minutes with drops.
The third release run, of commit dc53eb2 (`runs/release_1_2_attempt.rst`),
signed off the partition (setup +8.3 ps, hold +5.6 ps, skew 34.1 ps at
SS) and missed the top's sign-off on one item: static IR drop on VSS
reads 1.640% against 1.6%, at the partition's clock gate
`u_pf_clock_gate/u_icg`. Every other check of the top passed, with setup
+7.6 ps, hold +3.1 ps, clock skew 33.8 ps at SS and the clock rule kept on
all 69 of its nets, and the top stepped 28.2 ps from global route to the
routed database against 67.7 ps before. Release 1.2 is therefore not
released, and release 1.1 stays the signed-off release. The drop was the
row's, not the gate's: the row under the partition's halo shared a VSS
rail that pdngen left without a via over 248 um, and the worst point off
that row read 0.53%. The power-grid stage now keeps cells off rows beside
such a rail (commit 7ef20f6). The fourth release run was stopped
to keep the strap clearance from moving clock cells into those rows
(review case P7). The fifth (commit 6aece10) stopped in the partition's
ECO on a router-tree error of the setup repair (RSZ-0074, review case
G4), so it is no release either. With the ECO's fallback (commit
e30de12) run again in the same folder, the partition passed every
design check of `signoff` (setup +9.6 ps, hold +7.5 ps, IR 0.534%), and
a scratch top on the third run's partition (top-24) showed a clock-rule
drop at a tap left under a strap crossing (review case G5, fixed in
commit ff90b65 but not yet in a whole build). Release 1.2 needs a clean
run of the current commit (`runs/release_1_2_attempt.rst`).

Release 1.0 (commit 7f68cfb, `runs/release_1_0.rst`) was built whole by
`make signoff` from a clean checkout and carries the misses listed in its
record.

## Targets and results

Release 1.1's figures come from its release run (commit 2185ff9,
`runs/release_1_1.rst`, its `signoff --record` figures in the history of
`runs/signoff.csv`); "pass" stands where that run recorded the verdict but
not the figure. Release 1.2's come from its third release run (commit
dc53eb2, `runs/release_1_2_attempt.rst`), which signed off the partition
and missed the top's IR drop; "not reached" marks the checks over both
levels that had not ended when this table was written. "signoff" is `signoff run signoff/NAME.toml
--record`, with extracted parasitics at SS, TT and FF and 5% OCV; the other
entries name the make target that measured the figure.

| Target | Limit | Release 1.1 (2185ff9) | Release 1.2, third release run (dc53eb2) | Measured by |
| --- | --- | --- | --- | --- |
| Consume latency, prefetched WQE | at most 7 cycles | 6 | 6 | bench, `test=latency` |
| Throughput, lanes on distinct banks | 4.0 WQEs a cycle | 4.000 | 4.000 | bench, `test=distinct` |
| Throughput, SRQs spread evenly, refill streaming | at least 2.5 | 2.695 | 2.695 | bench, `test=spread` |
| Refill rate | at least 2.0 WQEs a cycle | 2.000 | 2.000 | bench, `test=refill` |
| Bench runs | all pass | pass on the RTL and the final netlists of both levels | pass on the RTL and the final netlists of both levels | bench, gatesim (signoff) |
| Mutants caught | bars of `signoff` | pass at both levels | partition 28 of 30 (control 18 of 20), top 30 of 30 (control 17 of 20) | mutants (signoff) |
| Setup and hold, srq_pf | 1.25 ns, every mode, SS to FF | setup +7.0 ps, hold +5.6 ps | setup +8.3 ps, hold +5.6 ps | signoff |
| Clock, srq_pf alone | 50 ps spread, 60 ps slew at TT | pass | latency 216.1 ps, skew 34.1 ps at SS, slew 48.7 ps at TT, port skew 17.0 ps | signoff |
| Static IR drop, srq_pf | 0.8% at the peak workload | pass, 26.5 mW | worst rail 0.534%, 26.1 mW | signoff |
| Routing and decks, srq_pf | no violation | pass | routing, DRC, LVS and equivalence pass | signoff |
| Setup and hold, srq_top | 1.25 ns, every mode, SS to FF | setup +5.3 ps, hold +5.1 ps | setup +7.6 ps, hold +3.1 ps | signoff |
| Clock, srq_top | 60 ps slew at TT | pass | slew 45.1 ps at TT; latency 316.3 ps, skew 33.8 ps at SS, port skew 14.5 ps | signoff |
| Static IR drop, srq_top | 1.6% at the peak workload | pass, 33.0 mW | **fail**: VSS 1.640% at `u_pf_clock_gate/u_icg`, 33.2 mW | signoff |
| Routing and decks, srq_top | no violation | pass | routing, DRC, LVS and equivalence pass | signoff |
| IR drop summed over both levels | 3% at 1.25 times the peak workload | worst VSS 1.162% | not reached | `make check-ir-sum` |
| RAM power | R8 | pass | not reached | `make check-ram-power` |
| Clock insertion and skew over both levels, routed | 350 ps and 80 ps | 339.6 and 36.9 ps at SS | 333.5 and 37.2 ps at SS, 266.0 and 34.1 ps at TT, 233.1 and 37.3 ps at FF | `make check-flat-clock` |
| The same at the clock-tree stage | 350 ps and 80 ps | 326.2 and 34.8 ps at SS | 340.1 and 40.0 ps at SS, 271.5 and 41.1 ps at TT, 235.4 and 42.5 ps at FF | `make check-flat-clock CHECK_STAGE=6_1_cts` |
| Setup and hold over both levels | 1.25 ns, every mode, SS and FF | hold +4.6 ps (FF, scan shift), +5.1 ps in func; L3 6.4 ps after L2 at SS (0 to 20); queue to RAM +7.0 ps | setup +7.6 ps, hold +5.0 ps in every mode; L3 15.5 ps after L2 at SS; queue to RAM +24.8 ps | `make check-flat-timing` |
| Flat utilization, SLVT share | 53%, at most 35% | 53.0%, 22.6% of 78,797 cells | 53.0%, 23.1% of 78,672 cells | `make check-area` |
| Die area | 43,900 to 45,600 um2 | 45,070 um2 | not reached | signoff goals |
| Scan shift, reset, power-down, BIST | every chain, no unknown, all 13 RAMs | pass | pass | `make check-scan`, `check-reset`, `check-power-down`, `check-bist` |
| Hand-off views | read back | pass | not reached | `make handoff-readback` |

The planned size was first about 50,000 placed cells. The index file keeps
about 80 bits of state with their own next-state and compare logic for each
SRQ and came to about twice its estimate, and taps, clock, hold and repair
buffers add about 8,500 cells, so the plan now counts about 79,000
(*Carnallite-SRQ specification*, *Die and utilization*).

## Building

The project needs the installed tools: `signoff` (the sign-off command, which
judges every level and is the project's only sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout,
with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model`
also needs the Debian package `rumur`. Build outputs go to `build/`.

| Command | Does |
| --- | --- |
| `make test` | the checks of every landing, which `.ci/run` calls |
| `make signoff` | both levels from the sources to GDS and hand-off views, `signoff run --record` at both levels, and the project's checks below; ends with `N passed, N failed` and takes some hours |
| `make bench` | all twelve testbench runs on the RTL |
| `make model` | the Murphi protocol models and their broken variants |
| `make libs` | run-time copies of the RAM Liberty with power tables zeroed |
| `make pf-gds`, `make top-gds` | one level through routing, the ECO stage, fill and GDS |
| `make handoff` | GDS, abstract, Liberty with supply pins at three corners, netlists, SPEF at each corner and each mode's SDC of both levels, and the UPF, in `build/handoff/` |
| `make handoff-readback` | reads the hand-off views back in OpenROAD, KLayout, Yosys and OpenSTA |
| `make layout-picture` | the picture above, cells by unit |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make index-file-synth` | the index file alone against its grant budget |

`make signoff` ran whole from a clean checkout of 2185ff9 for release 1.1
with no manual step (19 passed, 0 failed), and of 7f68cfb for release 1.0,
with one manual step where the partition's ECO was stopped
(`runs/release_1_0.rst`). Runs pf-24 and top-23 ran `make handoff`, then
`signoff` and each check below, by hand in the working build folder. A
release run is made from a checkout beside the locked limits: elsewhere
`signoff`'s lock check reads not applicable, as it did for the release 1.2
build.

The project's own checks cover what `signoff` does not measure. Each prints
one result line, fails when an input is missing or a line of its tool's
output is not understood, and has a `-fault` target that passes only when
the check fails on a fault that it plants in a copy.

| Command | Checks |
| --- | --- |
| `make check-scan` | scan shift of a random pattern through every chain of both final netlists (Icarus) |
| `make check-reset` | four-state reset of the final netlists: no control output unknown (Icarus) |
| `make check-power-down` | four-state power-down and wake on the final netlists, every partition net unknown while VDD_PF is off, doorbells and ring accesses throughout (Icarus) |
| `make check-bist` | memory BIST of all thirteen RAMs over the ring on the final netlists |
| `make check-flat-timing` | setup and hold over both levels in `sta`, every mode at SS and FF, with the grant paths and the L2 and L3 clock arrivals |
| `make check-flat-clock` | clock insertion and skew over both levels at every corner; `CHECK_STAGE=6_1_cts` judges the trees at the clock-tree stage |
| `make check-area` | flat utilization and the SLVT share of cells |
| `make check-clock-rule` | the clock rule on both final databases: every net that the clock-tree stage put under it keeps it, no wire below its width, nets over ten gcells on M6 or M7 |
| `make power-sources` | the bump sources of the top (`signoff/srq_top.bumps.toml`, generated) |
| `make ir-maps`, `make check-ram-power` | IR maps of each rail from `signoff`'s voltage files, and RAM power against R8 |
| `make check-ir-sum` | the two levels' drops of each rail added, at 1.25 times the peak workload, against 3% |

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the partition's flow through placement, `signoff run --early`
on the placed partition and on the synthesized top, the top's floorplan on
the partition's placed views, and the floorplan and scan check with its
planted faults. It ends with a line `N passed, N failed` and takes about 20
minutes on 15 cores.

## Documents

`doc/` holds the specification, the interface manual (ports, registers, ring
frames and the outcome wherever requests meet), the protocol models, the
design review table and the integration notes. `runs/` holds the run table
(`runs/table.csv`) and a record of each run that decided something.
