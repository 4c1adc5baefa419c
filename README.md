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

![srq_top after placement](runs/srq_top_placed.png)

The picture is the top after detailed placement (run top-9 in
`runs/table.csv`), with the partition as a macro in the north and east and
the index file filling the south and west strips.

## Status

The design is not signed off. The RTL, the testbench, the protocol models,
the constraints of every mode and the flow through placement exist for both
levels at full size. The partition has also been taken through its clock
tree, routing (no router violation, no antenna fault) and GDS in run pf-15,
with 57 ps of setup still missing at the slow corner; the top has been
placed but not routed. The full `signoff run`, the power-down simulation and
the IR maps come next, so every layout, timing and decks check of `signoff`
is still open. Open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it. "bench" is `signoff run
signoff/srq_top.toml --only lock,design,bench` on commit 0dc8f6a; "place"
rows are the flow's own reports at the slow corner with 5% derate, 38 ps
setup uncertainty and ideal clocks (runs/table.csv), which `signoff` does not
judge.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Consume latency, prefetched WQE | at most 7 cycles | 6 | bench, `test=latency` |
| Throughput, lanes on distinct banks | 4.0 WQEs a cycle | 4.000 | bench, `test=distinct` |
| Throughput, SRQs spread evenly, refill streaming | at least 2.5 | 2.733 | bench, `test=spread` |
| Refill rate | at least 2.0 WQEs a cycle | 2.000 | bench, `test=refill` |
| Bench runs | all pass | 12 of 12 at both levels | bench |
| Line and branch coverage | at least 90% | 99.8% and 99.3% | `--only coverage`, srq_top |
| Mutants caught, all and control | 85% and 70% | partition 90% and 80%, top 100% and 85% | `--only mutants` |
| Grant path of the index file alone | 700 ps budget | +194.8 ps slack, no wire | runs/index_file_r6.rst |
| Setup at placement, srq_pf | 1.25 ns | WNS -14.5 ps, hold +9.2 ps | place, run pf-16 |
| Setup at placement, srq_top | 1.25 ns | functional WNS +21.9 ps (-29.6 ps on the test-mode reset bypass, which no mode times at 1.25 ns), hold +24.5 ps | place, run top-9 |
| SLVT share of cells | at most 35% | 22.8% (partition), 17.3% (top) | place, runs pf-16 and top-9 |
| Flat utilization | 53% | 49.7% after placement of the partition | `make test`, floorplan check |
| Placed cells | about 50,000 | 72,454 (26,306 and 46,148) at `SRQ_COUNT` 48 | runs pf-16 and top-9 |
| Clock insertion and skew | 350 ps and 80 ps | partition alone 208 to 338 ps at SS; the top's trial tree about 790 ps | runs pf-15 and top-8 |
| Setup and hold after routing, srq_pf | 1.25 ns | setup -57.2 ps (SS), hold -1.5 ps (FF) | run pf-15, flow's own extraction |
| Static IR drop | 3% per rail at 1.25 times the peak | not run | |
| Power-down simulation on the final netlist | no unknown, no lost doorbell | not run | |
| Memory BIST on the final netlist | passes | not run (passes on RTL, `test=bist`) | |

The placed cell count misses its target. The index file keeps about 80 bits
of state with their own next-state and compare logic for each SRQ, and
synthesizes to about 2.4 times the planned 16,000 cells at 48 SRQs.
`SRQ_COUNT` was set to 48, the lowest accepted count, which comes nearest to
50,000 (runs/synthesis.rst).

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
