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
