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

The picture is the routed top of run top-20 (M2 to M7 in colour), with the
partition in the north and east, the index file in the south strip and the
context RAM at the strip's east end.

## Status

The design is not signed off. Both levels have been taken from the RTL of
commit ddcc299 to GDS and through `signoff run` in every mode, and every
miss stands in `signoff/pending` with its figure. Both levels route with
no violation. The partition (run pf-22) ends OPEN with 26 checks passing;
its slack is met, and two listed misses remain: 50 pins over the slew
limit and clock slew of 78.5 ps at TT on 8 pins. The top (run top-20) ends
OPEN with 27 checks passing: its routing, DRC, IR, slack, clock and
electrical checks pass, and one LVS short stays open, where one tie cell
inside the partition drives three constant output bits. Over both levels,
flat timing misses by -41.4 ps on the reset into the partition's clock
gates, and clock insertion and skew miss their targets (503.4 ps and 131.4
ps at SS).

The top's routing converged once the index file's SRQs were grouped in
modules of eight that synthesis keeps apart (`runs/third_pass.rst`):
synthesis of the flat file had mixed the selects of all SRQs, so that no
placement could keep an SRQ together. The RTL is frozen at commit ddcc299;
a later RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Each figure names the run that made it (`runs/table.csv`, records in
`runs/`). "pf-22" and "top-20" are `signoff run signoff/NAME.toml --record`
on those runs' layouts (RTL of commit ddcc299), with extracted parasitics
at SS, TT and FF and 5% OCV (`runs/signoff.csv`); "bench", "coverage" and
"mutants" are their RTL checks.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Consume latency, prefetched WQE | at most 7 cycles | 6 | bench, `test=latency` |
| Throughput, lanes on distinct banks | 4.0 WQEs a cycle | 4.000 | bench, `test=distinct` |
| Throughput, SRQs spread evenly, refill streaming | at least 2.5 | 2.733 | bench, `test=spread` |
| Refill rate | at least 2.0 WQEs a cycle | 2.000 | bench, `test=refill` |
| Bench runs | all pass | 12 of 12 at both levels, and on both levels' synthesized and final netlists from three seeds and all-ones | bench, pf-22 and top-20 gatesim |
| Line and branch coverage | at least 90% | top 99.8% and 99.3%, partition 100% and 100% | coverage, pf-22 and top-20 |
| Mutants caught, all and control | 85% and 70% | partition 90% and 80%, top 100% and 75% | mutants, pf-22 and top-20 |
| Setup and hold, srq_pf | 1.25 ns, every mode, SS to FF | setup +10.8 ps (SS), hold +2.1 ps (FF); index-interface outputs met; 50 pins over the 320 ps slew limit at SS (worst 560.6 ps) | pf-22 |
| Clock, srq_pf alone | 200 ps of the insertion limit | 295 ps from its pin at SS (registers 204 to 322 ps), 114 ps skew, 78.5 ps slew at TT on 8 pins (limit 60), port skew 57.8 ps | pf-22 |
| Static IR drop, srq_pf | 0.8% at the peak workload | 0.519% (3.6 mV), power 27.0 mW | pf-22 |
| Routing and decks, srq_pf | no violation | 0 router violations, DRC and LVS clean, equivalence proved | pf-22 |
| Grant path of the index file alone | 700 ps budget | +194.8 ps slack, no wire | runs/index_file_r6.rst |
| Routing, srq_top | no overflow, no violation | global route without overflow (22.6% of the tracks), 0 router violations after nine iterations and both ECO rounds, DRC clean; LVS: 1 short of three constant partition outputs | top-20 |
| Static IR drop, srq_top | 1.6% at the peak workload | 1.049% (7.3 mV); power 33.2 mW | top-20 |
| Setup and hold, srq_top | 1.25 ns, every mode, SS to FF | setup +19.5 ps (SS), hold +1.5 ps (FF), with the partition's timing views | top-20 |
| Clock, srq_top | tree from the southwest corner | 455 ps mean at SS, 55 ps skew, 41.5 ps slew (limit 60), port skew 19.4 ps | top-20 |
| Setup and hold over both levels | 1.25 ns, every mode, SS and FF | setup -41.4 ps (SS, reset into the partition's clock gates), hold -2.9 ps (SS); L2 to L3 grant +325.9 ps, grant to RAM +157.8 ps | `make check-flat-timing`, pf-22 and top-20 |
| Clock insertion and skew over both levels | 350 ps and 80 ps | 503.4 ps and 131.4 ps at SS, 334.8 ps and 87.5 ps at FF | `make check-flat-clock`, pf-22 and top-20 |
| Flat utilization, SLVT share | 53%, at most 35% | 52.6%, 22.3% of 78,729 cells | `make check-area`, pf-22 and top-20 |
| Scan shift | every chain | 28 chains (8 in the partition, 20 at the top over both levels, 8,736 flops) shift a random pattern through | `make check-scan`, final netlists of pf-22 and top-20 |
| Four-state reset | no control output unknown | 20 control outputs known from cycle 2 on the final netlists | `make check-reset`, pf-22 and top-20 |
| Four-state power-down and wake | no unknown, no lost doorbell | 3 supply cycles, 8 `rst_n` pulses, 2,558 doorbells, 0 unknowns; fails with one clamp removed | `make check-power-down`, final netlists of pf-22 and top-20 |
| Memory BIST | all 13 RAMs pass | passes over the ring; fails with a stuck bit in each RAM type | `make check-bist`, final netlists of pf-22 and top-20 |
| Placed cells | about 50,000 | 78,729 over both levels (34,115 in the partition) | `make check-area`, pf-22 and top-20 |

The placed cell count misses its target. The index file keeps about 80 bits
of state with their own next-state and compare logic for each SRQ, and
synthesizes to about twice the planned 16,000 cells at 48 SRQs once the
mapper's buffers are removed.
`SRQ_COUNT` was set to 48, the lowest accepted count, which comes nearest to
50,000 (runs/synthesis.rst). Flat, the same logic overflowed the top's
global route in the south strip under the partition
(`runs/first_full_pass.rst`, `runs/second_pass.rst`); in groups of eight
SRQs kept as modules it routes (`runs/third_pass.rst`).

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
