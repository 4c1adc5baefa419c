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

The picture is the routed top of run top-18 (M2 to M7 in colour), with the
partition in the north and east and the index file in the south strip,
where its wiring still overflows detailed routing.

## Status

The design is not signed off. Both levels have been taken from the RTL of
commit 398a3f8 to GDS and through `signoff run`. The partition (run pf-21)
fails only its slack check: setup -11.1 ps on 14 endpoints and hold
-18.8 ps on 56 scan-in pins, both left by the ECO's new route; its 26 other
checks pass, among them every layout, decks, equivalence, crossings,
netlist-simulation, clock, power and IR check. The top's global route came
down from 30,808 overflowing cells (run top-12) to 444 (run top-18), but
detailed routing does not converge in the index file's strip (94,289
violations in its second iteration, run top-16), so this pass routed the
top on with two iterations to reach GDS and sign-off with its routing
faults listed. Every miss stands in `signoff/pending` with its figure. The
RTL is not frozen: the index file's placement (each SRQ's registers spread
over most of the strip) and the partition's grant pins are the next steps
(`runs/second_pass.rst`).

## Targets and results

Each figure names the run that made it (`runs/table.csv`, records in
`runs/`). "pf-21" and "top-18" are `signoff run signoff/NAME.toml --record`
on those runs' layouts (RTL of commit 398a3f8), with extracted parasitics
at SS, TT and FF and 5% OCV (`runs/signoff.csv`); "bench", "coverage" and
"mutants" are their RTL checks.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Consume latency, prefetched WQE | at most 7 cycles | 6 | bench, `test=latency` |
| Throughput, lanes on distinct banks | 4.0 WQEs a cycle | 4.000 | bench, `test=distinct` |
| Throughput, SRQs spread evenly, refill streaming | at least 2.5 | 2.733 | bench, `test=spread` |
| Refill rate | at least 2.0 WQEs a cycle | 2.000 | bench, `test=refill` |
| Bench runs | all pass | 12 of 12 at both levels, and on both levels' synthesized and final netlists from three seeds and all-ones | bench, pf-21 and top-18 gatesim |
| Line and branch coverage | at least 90% | top 99.8% and 99.3%, partition 100% and 100% | coverage, pf-21 and top-18 |
| Mutants caught, all and control | 85% and 70% | partition 90% and 80%, top 100% and 85% | mutants, pf-21 and top-18 |
| Setup and hold, srq_pf | 1.25 ns, every mode, SS to FF | setup -11.1 ps on 14 endpoints (SS); hold -18.8 ps on 56 scan-in pins (FF); index-interface outputs met | pf-21 |
| Clock, srq_pf alone | 200 ps of the insertion limit | 288 ps mean from its pin at SS, 72 ps skew, 56.0 ps slew (limit 60), port skew 36.8 ps | pf-21 |
| Static IR drop, srq_pf | 0.8% at the peak workload | 0.496% (3.5 mV), power 27.0 mW | pf-21 |
| Routing and decks, srq_pf | no violation | 0 router violations, DRC and LVS clean, equivalence proved | pf-21 |
| Grant path of the index file alone | 700 ps budget | +194.8 ps slack, no wire | runs/index_file_r6.rst |
| Routing, srq_top | no overflow, no violation | global route 444 over capacity; detailed routing ended after two iterations: 50,859 router violations and 24,544 shorts at sign-off | top-18 |
| Static IR drop, srq_top | 1.6% at the peak workload | VSS 4.94% on rails that routing shorts join; power 33.7 mW | top-18 |
| Setup and hold over both levels | 1.25 ns, every mode, SS and FF | setup -459.8 ps (SS), hold -90.3 ps (FF); L2 to L3 grant +320.6 ps, grant to RAM +154.3 ps | `make check-flat-timing`, pf-21 and top-18 |
| Clock insertion and skew over both levels | 350 ps and 80 ps | 600.9 ps and 177.3 ps at SS, 408.1 ps and 135.0 ps at FF | `make check-flat-clock`, pf-21 and top-18 |
| Flat utilization, SLVT share | 53%, at most 35% | 53.1%, 18.7% of 79,975 cells | `make check-area`, pf-21 and top-18 |
| Scan shift | every chain | 28 chains (8 in the partition, 20 at the top over both levels, 8,736 flops) shift a random pattern through | `make check-scan`, final netlists of pf-21 and top-18 |
| Four-state reset | no control output unknown | 20 control outputs known from cycle 2 on the final netlists | `make check-reset`, pf-21 and top-18 |
| Four-state power-down and wake | no unknown, no lost doorbell | 3 supply cycles, 8 `rst_n` pulses, 2,558 doorbells, 0 unknowns; fails with one clamp removed | `make check-power-down`, final netlists of pf-21 and top-18 |
| Memory BIST | all 13 RAMs pass | passes over the ring; fails with a stuck bit in each RAM type | `make check-bist`, final netlists of pf-21 and top-18 |
| Placed cells | about 50,000 | 79,975 over both levels (34,608 in the partition) | `make check-area`, pf-21 and top-18 |

The placed cell count misses its target. The index file keeps about 80 bits
of state with their own next-state and compare logic for each SRQ, and
synthesizes to about twice the planned 16,000 cells at 48 SRQs once the
mapper's buffers are removed.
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
