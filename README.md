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

Both levels are signed off: `signoff run signoff/NAME.toml --record` reads
SIGNOFF PASS on the partition of run pf-24 (28 checks) and on the top of
run top-23 (29 checks, with the partition's PASS under `levels`), built by
`make handoff` with commit baef732 in the working build folder
(`runs/sixth_pass.rst`), and every project check below passes on the same
databases, so `signoff/pending` holds no row. The same commit was built
whole by `make signoff` from a clean checkout (release 1.1, commit
2185ff9, `runs/release_1_1.rst`): both levels SIGNOFF PASS (setup +7.0 and
+5.3 ps, hold +5.6 and +5.1 ps) and all 19 steps pass, flat clock
339.6 ps and 36.9 ps at SS.

Work toward release 1.2 rebuilt the clock tree to its plan at both levels
(`runs/clock_tree_1_2.rst`): leaves within about 25 um and sized by load,
a tree of equal-count quarters with one depth for every tap and at most
four buffers a branch, repeaters on the root's long arms, a leaf of its own
for each RAM column on its nearest tap, a global route that keeps the
clock rule on the tree's upper nets and stops when it cannot, and a check
that stops the clock-tree stage on a clock pin off the tree. The partition
of run pf-25 reads 208.1 ps and 22.7 ps at the clock-tree stage at SS
(218.4 and 24.8 ps before), and over both levels 310.5 ps and 27.5 ps
(326.3 and 36.1 ps before), and the partition's global-route stage keeps
the clock rule on all its 25 nets with setup -14.1 ps (TNS -25.9 ps)
after repair. The leaf loads are not equal (0.6 to 37.5 fF). No level has
yet been routed in detail, signed off or built whole with the new tree, so
release 1.1 stands as the signed-off release.

Closed since release 1.0: the partition's setup and hold (its AXI pins now
stand at an even pitch along its east edge, where 200 of them had crowded
into 20 um and the ECO did not route), the top's hold at `scan_in[17]` and
the ring's inputs (the flow repairs their hold with 15 ps of margin), the
top's clock slew (the ECO splits a leaf whose routed wire breaks the
limit), flat clock insertion (342.9 ps, was 374.2 ps) and the L3 clock
offset (6.1 ps after L2, was 30.4 ps). The design review's open cases (the
leaf loads, the clock rule that global routing drops, balance at FF, the
RAM branches and others) are in *Carnallite-SRQ design review*.

Release 1.0 (commit 7f68cfb, `runs/release_1_0.rst`) was built whole by
`make signoff` from a clean checkout and carries the misses listed in its
record: the partition without its ECO (setup -32.3 ps, hold -8.2 ps), the
top's hold at `scan_in[17]` (-5.5 ps) and one leaf at 65.7 ps of clock
slew. `signoff` judged its databases a second time from commit 33e2e55,
because the run's own judgement had neither the locked limits nor the
release's pending rows.

## Targets and results

Each figure comes from runs pf-24 and top-23 (commit baef732, working build
folder). "signoff" in the last column is `signoff run signoff/NAME.toml
--record` on their databases, with extracted parasitics at SS, TT and FF and
5% OCV (`runs/signoff.csv`); the other entries name the make target that
measured it on the same databases.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Consume latency, prefetched WQE | at most 7 cycles | 6 | bench, `test=latency` |
| Throughput, lanes on distinct banks | 4.0 WQEs a cycle | 4.000 | bench, `test=distinct` |
| Throughput, SRQs spread evenly, refill streaming | at least 2.5 | 2.695 | bench, `test=spread` |
| Refill rate | at least 2.0 WQEs a cycle | 2.000 | bench, `test=refill` |
| Bench runs | all pass | 12 of 12 on the RTL and on the final netlists of both levels | bench, gatesim (signoff) |
| Mutants caught | bars of `signoff` | partition 28 of 30 (control 18 of 20), top 30 of 30 (control 17 of 20); the survivors are argued unobservable in the design review | mutants (signoff) |
| Setup and hold, srq_pf | 1.25 ns, every mode, SS to FF | setup +8.9 ps (SS), hold +7.3 ps (FF) | signoff |
| Clock, srq_pf alone | 50 ps spread, 60 ps slew at TT | latency 224.9 ps, skew 37.7 ps at SS, slew 38.0 ps at TT, port skew 17.0 ps | signoff |
| Static IR drop, srq_pf | 0.8% at the peak workload | VSS 0.553%, VDD_PF 0.539%, power 26.5 mW | signoff, `make ir-maps` |
| Routing and decks, srq_pf | no violation | 0 router violations, DRC, LVS and equivalence pass | signoff |
| Setup and hold, srq_top | 1.25 ns, every mode, SS to FF | setup +3.3 ps (SS), hold +5.0 ps (FF) | signoff |
| Clock, srq_top | 60 ps slew at TT | latency 320.8 ps, skew 40.3 ps, slew 47.0 ps at TT | signoff |
| Static IR drop, srq_top | 1.6% at the peak workload | VSS 0.841%, VDD 0.286%, VDD_PF 0.326%, power 33.0 mW | signoff |
| Routing and decks, srq_top | no violation | 0 router violations, DRC on the 98 of 486 windows that the deck ran, LVS and equivalence pass | signoff |
| IR drop summed over both levels | 3% at 1.25 times the peak workload | VDD_PF 1.081%, VSS 1.051%, VDD 0.357% | `make check-ir-sum` |
| RAM power | R8 | ring RAMs 1.5 mW, others 0.5 mW, as modeled | `make check-ram-power` |
| Clock insertion and skew over both levels, routed | 350 ps and 80 ps | 342.9 ps and 41.7 ps at SS, 276.7 and 42.3 ps at TT, 242.9 and 43.8 ps at FF | `make check-flat-clock` |
| The same at the clock-tree stage | 350 ps and 80 ps | 326.3 and 36.1 ps at SS | `make check-flat-clock CHECK_STAGE=6_1_cts` |
| Setup and hold over both levels | 1.25 ns, every mode, SS and FF | setup +3.3 ps (SS), hold +2.4 ps (FF, scan shift), +5.0 ps in func; L3 6.1 ps after L2 at SS (0 to 20); L2 to L3 +349.2 ps, queue to RAM +12.1 ps | `make check-flat-timing` |
| Flat utilization, SLVT share | 53%, at most 35% | 53.0%, 22.7% of 78,727 cells | `make check-area` |
| Die area | 43,900 to 45,600 um2 | 45,070 um2 | signoff goals |
| Placed cells | about 79,000 (first planned 50,000) | 78,727 over both levels | `make check-area` |
| Scan shift | every chain | 28 chains (8 in the partition, 20 at the top over both levels) shift a random pattern through | `make check-scan` |
| Four-state reset | no control output unknown | 20 control outputs known from cycle 2, on the final netlists and on the RTL | `make check-reset` |
| Four-state power-down and wake | no unknown, no lost doorbell | 3 supply cycles, 8 `rst_n` pulses, 2,464 doorbells, 0 unknowns | `make check-power-down` |
| Memory BIST | all 13 RAMs pass | passes over the ring, done after 2,700 cycles | `make check-bist` |
| Hand-off views | read back | 28 views in 16 sessions | `make handoff-readback` |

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
`signoff` and each check below, by hand in the working build folder.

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
