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

![srq_top after routing](runs/srq_top_routed.png)

The picture is the routed top of run top-12 (M2 to M7 in colour), with the
partition in the north and east and the index file in the south strip,
where its wiring overflows.

## Status

The design is not signed off. Both levels have been taken from the RTL of
commit c0c25b4 to GDS and through `signoff run`. The partition (run pf-19)
ends SIGNOFF OPEN: 26 checks pass, among them every layout, decks,
equivalence, crossings, netlist-simulation, power and IR check, and three
items stay open (output setup -6.9 ps, hold -0.7 ps, clock slew 99 ps on
seven pins). The top's global route overflows in the index file's strip, and
this first pass routed it on regardless (run top-12), so its routing, DRC,
LVS, IR, timing and clock checks fail with the overflow's shorts and
detours, and its gate-level runs fail from the all-ones start. Every miss
stands in `signoff/pending` with its figure. The RTL is not frozen: a clean
top needs the index file restructured (`runs/first_full_pass.rst`).

## Targets and results

Each figure names the run that made it (`runs/table.csv`, records in
`runs/`). "bench", "coverage" and "mutants" are `signoff run` at commit
c0c25b4; "pf-19" is `signoff run signoff/srq_pf.toml` on that run's layout,
with extracted parasitics at SS, TT and FF and 5% OCV (`runs/signoff.csv`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Consume latency, prefetched WQE | at most 7 cycles | 6 | bench, `test=latency` |
| Throughput, lanes on distinct banks | 4.0 WQEs a cycle | 4.000 | bench, `test=distinct` |
| Throughput, SRQs spread evenly, refill streaming | at least 2.5 | 2.733 | bench, `test=spread` |
| Refill rate | at least 2.0 WQEs a cycle | 2.000 | bench, `test=refill` |
| Bench runs | all pass | 12 of 12 at both levels, and on the partition's synthesized and final netlists | bench, pf-19 gatesim |
| Line and branch coverage | at least 90% | top 99.8% and 99.3%, partition 100% and 100% | coverage |
| Mutants caught, all and control | 85% and 70% | partition 90% and 80%, top 100% and 85% | mutants |
| Setup and hold, srq_pf | 1.25 ns, every mode, SS to FF | setup met but for -6.9 ps on 7 index-interface outputs; hold -0.7 ps on one endpoint at FF | pf-19 |
| Clock, srq_pf alone | 200 ps of the insertion limit | 290 ps mean from its pin (255 to 325 ps), 70 ps skew, 99 ps slew on 7 pins against 60 ps | pf-19 |
| Static IR drop, srq_pf | 0.8% at the peak workload | 0.548% (3.8 mV), power 26.8 mW | pf-19 |
| Routing and decks, srq_pf | no violation | 0 router violations, DRC and LVS clean, equivalence proved | pf-19 |
| Grant path of the index file alone | 700 ps budget | +194.8 ps slack, no wire | runs/index_file_r6.rst |
| Routing, srq_top | no overflow, no violation | global route 30,808 over capacity; 83,103 router violations and 62,340 shorts at sign-off | top-12 |
| Static IR drop, srq_top | 1.6% at the peak workload | VDD 0.28%, VDD_PF 0.26%, VSS 6.99% along the row under the partition, on shorted rails | top-12 |
| Setup and hold over both levels | 1.25 ns, every mode, SS and FF | setup -410.9 ps (SS, func), hold -23.9 ps (FF); L2 to L3 grant -26.3 ps, grant to RAM +144.4 ps | `make check-flat-timing`, pf-19 and top-12 |
| Clock insertion and skew over both levels | 350 ps and 80 ps | 588.9 ps and 131.3 ps at SS, 393.5 ps and 93.0 ps at FF | `make check-flat-clock`, pf-19 and top-12 |
| Flat utilization, SLVT share | 53%, at most 35% | 53.4%, 18.4% of 83,014 cells | `make check-area`, pf-19 and top-12 |
| Scan shift | every chain | 28 chains (8 in the partition, 20 at the top over both levels, 8,736 flops) shift a random pattern through | `make check-scan`, final netlists |
| Four-state reset | no control output unknown | 20 control outputs known from cycle 2 on the final netlists | `make check-reset` |
| Four-state power-down and wake | no unknown, no lost doorbell | 3 supply cycles, 8 `rst_n` pulses, 2,558 doorbells, 0 unknowns; fails with one clamp removed | `make check-power-down`, final netlists |
| Memory BIST | all 13 RAMs pass | passes over the ring; fails with a stuck bit in each RAM type | `make check-bist`, final netlists |
| Placed cells | about 50,000 | 83,014 over both levels (34,713 in the partition) | `make check-area`, pf-19 and top-12 |

The placed cell count misses its target. The index file keeps about 80 bits
of state with their own next-state and compare logic for each SRQ, and
synthesizes to about 2.4 times the planned 16,000 cells at 48 SRQs.
`SRQ_COUNT` was set to 48, the lowest accepted count, which comes nearest to
50,000 (runs/synthesis.rst). The same logic overflows the top's global route
in the south strip under the partition (`runs/first_full_pass.rst`).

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
| `make handoff` | GDS, abstract, Liberty at three corners, netlists, SPEF and each mode's SDC of both levels, and the UPF, in `build/handoff/` |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make index-file-synth` | the index file alone against its grant budget |

`make signoff` has not yet been run whole from a clean checkout; the runs
named above were made stage by stage with the same targets.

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
| `make check-flat-timing` | setup and hold over both levels in `sta`, every mode at SS and FF, with the grant paths |
| `make check-flat-clock` | clock insertion and skew over both levels at every corner |
| `make check-area` | flat utilization and the SLVT share of cells |
| `make power-sources` | the bump sources of the top (`signoff/srq_top.bumps.toml`, generated) |
| `make ir-maps`, `make check-ram-power` | IR maps of each rail from `signoff`'s voltage files, and RAM power against R8 |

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
