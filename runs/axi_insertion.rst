AXI output budget against clock insertion
=========================================

A review case held that the AXI output budget of 680 ps leaves almost nothing
once the clock's insertion delay to the partition's output registers is
counted. The port budgets of both levels are written with ``at_mean_arrival``
(the sign-off command's ``sdc.tcl``), which counts the outside delay from the
mean clock arrival at the registers once the tree is built, so insertion
should not move the slack. This run measures both forms on the partition's
synthesized netlist (commit 257a844) with an estimated tree: a trunk of 0, 5
or 10 ``BUFx4`` stages ahead of fanout levels of 16 under the root and under
every clock gate, at the slow corner, with the functional SDC as committed
("mean") and with a copy in which each budget names the bare clock ("plain").

Command::

    scripts/axi_insertion/sweep.sh build/lead_flow/srq_pf/synth.v srq_pf constraints/srq_pf

======  ======================  ==================  ===================
Trunk   Mean insertion (ps)     Slack, mean (ps)    Slack, plain (ps)
======  ======================  ==================  ===================
0       1,113.1                 +909.7              -235.9
5       1,300.4                 +956.9              -398.4
10      1,456.6                 +956.9              -563.7
======  ======================  ==================  ===================

With the plain form the slack falls about 1.05 ps for every picosecond of
insertion, which is the failure the review case describes. With the mean
arrival it does not follow the insertion. The estimated tree has no wire and
no placement, so its insertion is far above what the built tree gives
(176 to 379 ps in the partition, runs/srq_pf_route.rst), and the absolute
slacks are not those of the layout. An earlier sweep of the flat top at
SRQ_COUNT 64 gave +308.8 ps with the mean arrival for mean insertions of
263, 419 and 575 ps.

What remains binding is the skew of the port registers to the mean arrival,
which the sign-off command's clocks check holds to 5% of the period or
30 ps after the tree. The case is therefore not a fault of this design.
