Repeat builds of the partition
==============================

Release run 1.1 read -385.0 ps of setup TNS at the partition's route
stage, where run pf-24 had read -292.3 ps from the same scripts (commit
2185ff9). To find the first stage that differs, the partition was built
again from an empty build folder with commit d0b085d, whose flow is that of
2185ff9, at 8 OpenROAD threads beside other 8-thread builds. Its route
stage was then run twice more from the same global route, on copies of the
folder: once holding only the results up to global route, and once holding
every later stage's databases, views and reports as a working folder does.

Setup WNS, setup TNS and hold WNS in ps and the cell count, from the flow's
own reports (the route row from extracted wires, as the ECO stage reads
them):

===============  =============================  =============================
Stage            pf-24, working folder          clean build of d0b085d
===============  =============================  =============================
placement        -13.8 / -280.4 / +9.1, 28,562  -13.8 / -280.4 / +9.1, 28,562
clock tree       +0.1 / 0.0 / +10.0, 32,363     +0.1 / 0.0 / +10.0, 32,363
global route     -13.1 / -305.7 / +5.3, 33,210  -13.1 / -305.7 / +5.3, 33,210
route            -27.1 / -292.3 / -2.0          -27.1 / -292.3 / -2.0
ECO and final    +5.9 / 0.0 / +7.3              +5.9 / 0.0 / +7.3
===============  =============================  =============================

The ECO repeated pf-24 as well: 575 cells changed in its first round and 7
in its second, both routed clean.

All three route runs started from the same global route database (sha256
``6827997c...``) and wrote the same ``6_3_route.odb`` byte for byte
(``81387bb5...``) and the same DEF (``82b12f26...``). Each needed five
iterations (11,424, 1,943, 1,339, 29 and 0 violations) and read -27.1 ps
WNS and -292.3 ps TNS. Synthesis, floorplan, power grid and scan insertion
built once more in a third folder gave the same netlist and databases byte
for byte.

Detailed routing therefore repeats exactly from one global route at 8
threads, with or without later stages' results in the folder, and the
clean build repeats run pf-24 at every stage compared. The -385.0 ps of
release 1.1 is not explained by the working folder. Its stage logs were not
kept, so the stage where it departed is not known, and its inputs outside
the repository (kit, ``/opt/signoff/sdc.tcl``, tool builds) could not be
compared with today's.

Inputs the stamps did not follow
--------------------------------

Reading every stage's scripts against its hash found three kinds of input
that no stamp followed. None of them changed the partition's results
above.

- ``make test`` wrote the placed partition's abstract and timing model over
  ``build/srq_pf/srq_pf.lef`` and ``srq_pf_slow.lib``, and its floorplan of
  the top over ``build/srq_top/2_floorplan.odb``, while the stamps stayed.
  On a copy of the clean build it changed 5,624 lines of
  ``srq_pf_slow.lib`` (cell area 16,833.4 against 16,330.1 um2, pin and
  arc values throughout), and make still held the views stage up to date.
  The top's stages and its sign-off would have read that model. The CI
  targets now write ``build/ci/flow``.
- The kit's files, the sign-off library that every flow SDC sources and the
  tool builds were read but not hashed. They now enter each level's first
  hash.
- A stamp said only that a stage had once run from the scripts that its
  hash names, so a database rewritten by hand or a stamp renamed after a
  script edit went unnoticed. A stamp now holds the sha256 of the files
  its stage wrote, and no stage starts while one of them differs. A
  floorplan database changed by one byte stopped the next stage before
  its tool started.

Not run here: the top level. Whether run top-23 repeats from a clean
partition was not checked.
