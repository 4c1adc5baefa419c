Third pass: the index file in groups
====================================

This pass went after the top's routing, which had not converged in any
earlier run (94,289 violations in the second detailed iteration of run
top-16), and the partition's slack misses of run pf-21. Figures named
"flow" come from the flow's own reports (OpenROAD, slow and fast corners,
5% derate); "estimate" is a five-iteration ``global_route
-allow_congestion`` on a placed database, run by hand in a scratch folder.

Why every SRQ spread over the strip
-----------------------------------

In the top's synthesized netlist of run top-18, each SRQ register's output
was followed through buffers and inverters to the first gates it reaches,
and those gates were grouped by the SRQs whose registers they read
(a script on ``synth.v``)::

    gates read by the registers of two or more SRQs        2,254
      of them within one group of eight (srq / 8 equal)       495
      across two groups                                     1,753

The RTL wrote every select as eight groups of eight, but synthesis of the
flat index file had mixed the terms of all SRQs in its AND-OR trees, so each
SRQ's registers shared gates with SRQs anywhere in the file. No placement
keeps such a netlist together, which is why the placer spread each SRQ's
registers over about 190 um of the strip and 2,329 nets crossed its middle.

The RTL change
--------------

The index file's SRQs now sit in ``index_group``, a module of eight SRQs
with ``keep_hierarchy``: their registers, their next-state logic and the
group's share of every select (the four lanes' grant reads, the doorbell's
and the register port's reads, the refill need and busy lines). The index
file ORs the six groups' parts. Synthesis cannot mix terms across groups.
The function is unchanged; the bench passes its twelve runs with the same
figures.

A first version passed the doorbell and register reads from group to
group, so that only one copy of each would cross the strip. At global
placement its register read ran through all six groups and missed by
-445.5 ps (flow), so the reads became a tree of the groups' parts
(commit ddcc299).

The partition's refill ports (``ix_offer_*``, ``ix_accept_*``,
``ix_land_*``) now lie in the east 88 um of its south edge, beside the
refill engine and, at the top, the context RAM that feeds the offer's 64
context bits; the lanes' grant ports and the rest keep the west of it.

Top, trial top-19
-----------------

The top of commit a72dc24 ran through global routing in a scratch folder
on the partition views of run pf-21. Each group's registers lay within 40
to 75 um (10% to 90% of their x positions)::

    group 1  x mean  40.7   22.5 to  60.5
    group 5  x mean  75.6   46.1 to 103.2
    group 2  x mean  93.8   73.6 to 115.5
    group 4  x mean 155.3  120.2 to 190.1
    group 0  x mean 161.9  127.3 to 196.1
    group 3  x mean 173.8  133.9 to 203.3

    estimate, placed top      wire 415,433 um   overflow 0   (594,059 and 1,678 in run top-12's trial)

    flow  gpl    functional setup  -9.9 ps   hold +20.1 ps   41,515 cells
          place  functional setup  +3.5 ps   hold +36.9 ps
          cts    setup  +6.9 ps   hold  +4.1 ps   44,147 cells
          grt    setup -23.2 ps   hold  +2.9 ps   no overflow, 22.5% of the tracks

Detailed routing of the trial finished with no violation after its fifth
iteration (20,536, 4,623, 156, 9, 1, 1, 0; 32 minutes on six threads),
against 120,038 and 90,327 in the first two iterations of run top-18. The
ECO's first round repaired setup from -55.0 ps to +15.2 ps and hold from
-4.3 ps, and its new route read +7.2 ps and -2.0 ps; the second round put
42 hold buffers in and routed 84 nets again, with no violation left.

Partition, run pf-22
--------------------

The partition's netlist is unchanged (it is synthesized from its own list
of sources now, and the netlist was compared byte for byte). The refill
ports moved east, and the ECO has its second round. Flow figures::

    cts        setup -13.5 ps   hold  +8.3 ps   33,116 cells
    grt        setup -14.5 ps   hold  -6.1 ps   no overflow
    eco in     setup  +8.1 ps   hold  -5.3 ps   0 router violations
    new route  setup -12.4 ps   hold -48.7 ps   after 155 cells repaired
    final      setup +10.8 ps   hold  +2.1 ps   after the second round's 289 cells

The ECO's first global route of the whole level ended with four gcells one
track over beside the AXI read pins (GRT-0116, the stage stopped); the ECO
now routes on with the overflow reported, and detailed routing ended with
no violation. The new route moved hold at FF from -5.3 ps to -48.7 ps on
scan-in pins of the banks' held data, which is why the second round is
needed. Clock insertion from the partition's pin, over 4,327 registers::

    slow     203.7 to 322.0 ps, mean 264.7 ps
    typical  164.5 to 262.4 ps, mean 210.5 ps
    fast     141.8 to 230.0 ps, mean 180.8 ps

Top, run top-20
---------------

The top of commit a9b65fd (RTL of commit ddcc299) on the views of run
pf-22. The die is 260.01 x 173.34 um, 0.8 um wider and 0.5 um higher than
before, since the index file's synthesized area grew by 2.7% (5,342 um2
against 5,203 um2 for the top's cells) and the flow sizes the die from it.
Flow figures::

    gpl        functional setup -56.9 ps   hold +20.1 ps   41,592 cells
    place      functional setup  -0.0 ps   hold +36.5 ps
    cts        setup  +2.9 ps   hold  +3.9 ps   44,366 cells
    grt        setup -12.2 ps   hold  -3.2 ps   no overflow, 22.6% of the tracks
    eco in     setup -73.8 ps   hold  -9.3 ps   0 router violations
    new route  setup  -2.0 ps   hold  -0.3 ps   after 245 cells repaired
    final      setup +19.5 ps   hold  +5.0 ps   after the second round's 52 cells

Detailed routing converged in 29 minutes on eight threads::

    [INFO DRT-0199]   Number of violations = 20440, 4884, 4104, 174, 9, 7, 2, 2, 0

The ECO took 39 minutes, its new route of every signal net included, and
left no router violation after either round. The top's registers run 416
to 471 ps from the clock port at the slow corner (mean 437 ps), 263 to 307
ps at the fast corner.

Sign-off, runs pf-22 and top-20
-------------------------------

``signoff run signoff/NAME.toml --record``, every mode, SS, TT and FF::

    srq_pf   SIGNOFF OPEN, 26 passed; open: clocks, electrical
             setup +10.8 ps (SS), hold +2.1 ps (FF), IR 0.519%, 27.0 mW,
             0 router violations, DRC and LVS clean, coverage 100/100%,
             mutants 90/80%
             electrical: 50 pins over the 320 ps slew limit at SS (worst
             560.6 ps, two-pin nets of placement buffers about 100 um long)
             clocks: 78.5 ps of clock slew at TT on 8 of 4,327 pins

    srq_top  SIGNOFF OPEN, 27 passed; open: lvs, levels
             setup +19.5 ps (SS), hold +1.5 ps (FF), IR 1.049% (7.3 mV),
             33.2 mW, 0 router violations, DRC clean, clock 455 ps mean at
             SS with 55 ps skew and 41.5 ps slew, coverage 99.8/99.3%,
             mutants 100/75%
             lvs: 1 short, pf_axi_arlen[5] to [6] to [7]
             levels: srq_pf's run is OPEN

The partition's first sign-off of pf-22 stopped in its bench: its design
file lists the RTL files that the bench builds around the partition, and
it did not yet name the index file's package and group module (commit
d9f73e2). The top's first sign-off read FAIL only because the pending rows
of top-18 (routing, DRC, IR, slack, clocks, electrical) found nothing left
to excuse; with the rows removed it was run again.

The LVS short comes from the partition's synthesis, which maps a module's
constants to one tie cell: ``axi_arlen[7:5]`` are constant, and the
partition's netlist reads ``assign axi_arlen[6] = axi_arlen[5]`` and
``assign axi_arlen[7] = axi_arlen[5]``.

Project checks on the final netlists of pf-22 and top-20::

    check-scan         PASS  28 chains, 8,736 flops at the top, 4,327 in the partition
    check-reset        PASS  20 control outputs known from cycle 2 (the RTL is not
                             counted: Icarus does not parse index_group.sv, as it did
                             not parse index_file.sv before)
    check-power-down   PASS  3 supply cycles, 8 rst_n pulses, 2,558 doorbells, 0 unknowns
    check-bist         PASS  13 RAMs
    check-area         PASS  flat utilization 52.6%, SLVT 22.3% of 78,729 cells
    check-flat-timing  FAIL  setup -41.4 ps at SS (func, pf_off, mbist), hold -2.9 ps at SS;
                             L2 to L3 +325.9 ps, grant to queue +340.1 ps, queue to RAM
                             +157.8 ps; one driver partially annotated (the tie net above)
    check-flat-clock   FAIL  clk insertion 503.4 ps and skew 131.4 ps at SS, 388.9 and
                             97.1 ps at TT, 334.8 and 87.5 ps at FF

The flat setup miss is the synchronized reset through the power
controller's combinational reset (review L6) into the partition's lane 3
clock gates: launched at 496.9 ps from the top's reset synchronizer and
captured at 304.5 ps inside the partition. Each level alone meets it.
