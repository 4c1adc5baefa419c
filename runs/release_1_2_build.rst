Release 1.2 build (not a release)
=================================

``SIGNOFF_JOBS=6 make signoff`` on a clean clone of commit a2cb254, with an
empty build folder at 8 OpenROAD threads, started at 02:19 UTC on 23
December 2026. The clone lay in a scratch folder with no locked limits
beside it, so ``signoff``'s lock check read not applicable: this build is
not a release run, and release 1.1 (commit 2185ff9) stays the signed-off
release. The build was stopped in the top's ECO stage, the last stage
named under Top below. Two earlier starts were stopped on purpose: one of commit
a1ceeb7, when the top's global route on run pf-25's views stopped on its
own rule check (fixed in 7d62177), and one of 7d62177, once run pf-25
showed the tree balanced on half its wires' resistance (fixed in
a2cb254; both in ``runs/clock_tree_1_2.rst``).

Partition
---------

Flow figures (ps; setup at SS, hold at FF; ``build/srq_pf/stages.csv`` of
the build):

=================  ===============  ===============  ==========================
Stage              Setup (TNS)      Hold             Clock at SS, mean / spread
=================  ===============  ===============  ==========================
Clock tree         +2.5 (0.0)       +10.0            220.7 / 23.2
Global route       -30.2 (-350.5)   -3.5             232.1 / 35.9
Routed, ECO input  -32.1 (-390.6)   -0.6
ECO, first round   -113.0 routed    +1.1
Final              -9.7 (-9.7)      +5.1             217.0 / 39.3
=================  ===============  ===============  ==========================

``signoff run signoff/srq_pf.toml --record`` on the final database:
SIGNOFF PASS, 27 checks passed, lock not applicable (no locked limits
beside the clone). Setup +4.8 ps (``u_refill/land_srq[0]`` to
``ix_land_srq[0]``), hold +5.6 ps; clock latency 217.0 ps, skew 39.3 ps at
SS, slew 49.4 ps at TT (60), port skew 22.0 ps (62.5); IR drop VSS 0.436%
and VDD_PF 0.533% (0.8%); 26.2 mW; 0 router violations; DRC, LVS and
equivalence pass; mutants 28 of 30 (control 18 of 20). The flow's own final
report read -9.7 ps on the same output, whose register is clocked
34.3 ps after the reference register that the flow's constraints take for
the mean; ``signoff`` counts the budget from its own mean.

The ECO's first round lost 110 ps: its repair for wire length put BUFx2
and BUFx3 cells (``wire15969``, ``wire15973``, ``wire15975``) on lane 0's
queue paths, sized on wire-load figures since their nets had no route, and
routed they took 61 to 67 ps each. The second round repaired most of it
but not the output above. Commit 076629d leaves that repair out of the
first round, as it already was out of the second. Run from this build's
routed partition in a scratch folder, the first round then ended at
-4.5 ps routed (against -113.0 ps), with 337 cells new or resized against
378, and the flow's final stage read setup -4.5 ps on the same output
(-9.7 ps in the build), hold +6.4 ps (+5.1 ps), and 216.1 ps mean and
34.1 ps of spread at SS (217.0 and 39.3 ps), the next output at +7.9 ps.
``signoff run signoff/srq_pf.toml`` (own output folder, no --record) on
that partition: setup +9.1 ps, hold +7.9 ps, skew 34.1 ps at SS, slew
47.3 ps at TT, port skew 17.3 ps; every check passed but ``record``, whose
wire length (378,660 um) lies more than 2% from the figure that release
1.1 recorded (388,500 um), so its verdict reads FAIL until a release run
records its own figures.

Top
---

On the build's partition views. Flow figures (ps):

=================  ===============  ===============  ===========================
Stage              Setup (TNS)      Hold             Clock at SS, top registers
                                                     mean / max; partition's max
=================  ===============  ===============  ===========================
Clock tree         +0.7 (0.0)       +5.0             313.0 / 325.0; 342.3
Global route       -8.0 (-19.8)     +1.7             325.0 / 337.4; 342.7
Routed, ECO input  -75.7 (-1,385.9) +1.0
=================  ===============  ===============  ===========================

Release 1.1's top read -24.7 ps (TNS -130.5) and hold -1.3 ps at global
route and -55.5 ps routed. The top's step from global route to the routed
database grew from 30.8 ps to 67.7 ps: the worst routed paths run from the
doorbell registers to ``u_index/ix_gnt_status[6]``, ``[9]`` and ``[10]``
through weak drivers on heavy nets (an INVx1 on 11.6 fF at 130 ps of slew,
a NAND2x1 at 144 ps), which the global-route estimate did not show; they
were not analysed further. In the ECO's first round the repair reached
+15.0 ps on the extracted wires by resizing 212 cells and adding 19
buffers, with 41 hold buffers; the build was stopped in that round's
detailed route. The global route kept the rule on all 69 of the top's nets (one
routed again after GRT-0273). The partition's pin is reached at 113.2 ps
by the estimate, and the latest partition register at 342.7 ps, against
339.6 ps flat insertion in release 1.1.

Not run
-------

The build was stopped before the top's ECO ended, so the top's final
stage, views, hand-off and sign-off and the project's checks over both
levels were not run. A release run of the next commit must run from a clone beside the
locked limits.
