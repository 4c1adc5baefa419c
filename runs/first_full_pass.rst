First full pass
===============

These runs took both levels from the placed databases of the trial netlist
to GDS and through ``signoff run``. Slacks named "flow" come from the flow's
own reports (OpenROAD, slow and fast corners, 5% derate); those named
"signoff" come from ``signoff run`` on the routed database.

Partition, run pf-17
--------------------

The placed partition of run pf-16 went through the clock tree, global and
detailed routing (no router violation), fill and GDS unchanged. Its first
whole ``signoff run`` passed every layout and decks check (routing, antenna,
grid, IR drop 0.49%, DRC, LVS, equivalence, crossings) and failed on these
items::

    slew/func/TT: 187.97 ps (at most 60), g_bank[3].u_bank/held_valid$_SDFF_PN0_/CLK; 45 of 4327 pins over
    output_setup/func/SS: -0.020324 ns (at least 0), u_refill/accept_valid$_SDFF_PN0_/QN to ix_accept_valid
    setup/func/SS: -0.008621 ns (at least 0) ... 17 of 9979 endpoints miss
    hold/func/FF: -0.012406 ns (at least 0) ... 63 of 9979 endpoints miss
    slew/func/SS: 12 pins over; worst place5902/A 0.3358 ns (at most 0.32)

The clock slew came from the RAM clock pins, which the flow hangs on the
nearest register leaf after the tree is built: each RAM pin and its wire
loaded a leaf of 13 registers. The output miss came from the index-interface
registers (SDFHx1, then an inverter and the port buffer).

Partition, run pf-18
--------------------

Three changes followed. Each RAM clock pin gets a buffer of its own on its
leaf, the registers of the index-interface outputs take SDFHx4, and repair
aims 20 ps under the slew limit. A new ECO stage then repairs setup, hold and
slew on the extracted routed wires and routes the design again. An
incremental route of only the touched nets left guides that missed pins on
untouched nets, and detailed routing stopped on them
(``checkConnectivity break, net axi_rlast``), so the stage routes every
signal net again from a new global route.

=====================  ===========  ===========  ===========
Partition              pf-17        pf-18 ECO    pf-18
                       final        input        final
=====================  ===========  ===========  ===========
Setup, SS (flow)       -8.6 ps      -1.0 ps      -12.7 ps
Hold, FF (flow)        -12.4 ps     -10.7 ps     -2.8 ps
Clock slew (signoff)   188 ps       \            57.4 ps
Output setup           -20.3 ps     \            met
Router violations      0            \            0
=====================  ===========  ===========  ===========

``signoff run`` on pf-18 left only slack and slew open: setup -12.7 ps on 27
endpoints, hold -2.8 ps on 3, and 3 pins at 330.5 ps of slew against 320 ps.
The new route after the ECO's repair moved setup by up to 12 ps and slew by
up to 30 ps, so the ECO now repairs with 15 ps of setup margin and a 270 ps
slew target. The partition's clock runs 289 to 380 ps from its pin at the
slow corner (mean 340 ps), with 91 ps of skew.

Top, trials top-10 and top-11
-----------------------------

The top's first tree (top-10) left the partition's clock gate where the
placer had put it, 240 um from the partition's pin, and its two nets took
479 ps. The gate now sits under the partition's pin, with BUFx12 repeaters
from the port (three over 174 um) and one after the gate, and the pin
arrives at 208 ps at the slow corner. The balance step then inserted
buffers alternately on both sides, since one buffer moves the gap by 20 ps
against a tolerance of 8 ps; it now stops when the gap changes sign::

    clock balance 0: top registers 364.5 ps, partition pin 209.6 ps, partition registers 512.3 ps, gap 147.9 ps
    clock balance 7: top registers 511.7 ps, partition pin 207.6 ps, partition registers 510.3 ps, gap -1.4 ps

Global routing of top-10 overflowed. The placer had spread 3,500 index-file
cells into the channels beside the partition, and their nets could reach the
south strip only across the partition, which the top cannot route over::

    overflow inside the partition's outline: 11,591 global-route cells, all u_index nets

With the channels held to a quarter density and less routing reserve at the
top (run top-11) only 27 nets crossed the partition, but the middle of the
strip, where the index file's grant and offer muxes lie, still ran 10 to 20%
over the horizontal tracks (about 28,000 overflowing cells in the first
iterations). The placer had filled 64% of the free area once each cell was
padded by a site on each side.

Partition, run pf-19
--------------------

The RTL of commit c0c25b4 resets the lanes' response-order registers, which
the four-state power-down simulation had found carrying unknowns into lane
3's requests after a wake. The partition went through the whole flow again
with the ECO's margins. Its flow reported setup +7.0 ps and hold -0.8 ps
before the ECO and +6.4 ps and -0.7 ps after it. ``signoff run`` passed 25
checks, among them every layout, decks, equivalence, crossings and
netlist-simulation check, and failed on these items::

    output_setup/func/SS: -0.006918 ns (at least 0), u_refill/accept_count[1]$_SDFF_PN0_/QN to ix_accept_count[1]; 7 of 656 endpoints miss
    hold/func/FF: -0.000693 ns (at least 0), g_lane[1].u_lane/capture_qpn[0]$_DFFE_PP_/QN to g_lane[1].u_map/u_ram.u_macro/addr_in[0]; 1 of 9979 endpoints miss
    slew/func/TT: 99.33 ps (at most 60), g_lane[3].u_lane/g_buffer[0].order[0]$_DFF_P_/CLK; 7 of 4327 pins over

The clock runs 255 to 325 ps from the partition's pin at the slow corner
(mean 290 ps). A metal-and-sizing ECO on this database for the three items
would change the partition's views and so the top's tree, and was left for
the next pass.

Top, run top-12
---------------

The top of commit c0c25b4 was placed without cell padding and with
routability-driven spreading, on the views of run pf-19. The tree put the
partition's pin at 199 ps and met timing before routing (setup +5.2 ps,
hold +4.0 ps at the tree). Global routing still overflowed in the middle of
the strip, mostly on the horizontal layers::

    M2   476243   286801   60.22%   5 /  1 / 16348
    M4   472859   265939   56.24%   5 /  1 /  9940
    M6   342504   136072   39.73%   4 /  0 /  3262
    Total                           19 /  7 / 30808

Repair on those wires left setup at -193.8 ps and hold at -33.4 ps. This
pass routed on regardless, to reach GDS and sign-off: the first detailed
iteration took about 25 minutes and left 187,617 violations, so the flow
stopped after the second (186,484, mostly shorts and spacing in the strip)
and skipped the ECO's second route. The flow's final report reads setup
-410.9 ps at SS and hold -23.9 ps at FF, with clock insertion 492 to 589 ps
at the top's registers and 456 to 530 ps at the partition's at SS.

The cause is the index file's wiring, not its area: the strip is about 46 um
high and 258 um wide, and the four lanes' grant muxes and the offer and
register-read muxes gather all 48 SRQs' state across its whole width. A
clean top needs the index file's state and muxes restructured (for example
banked by SRQ with a registered second mux level, as the grant budget of R6
allows) or a floorplan that gives it a squarer region; neither was done in
this pass.

Sign-off of top-12
------------------

``signoff run signoff/srq_top.toml --record`` on top-12 passed the
function, equivalence, structure, placement, macro, grid, antenna, power,
corner and parasitics checks, and failed as the overflow predicts::

    routing: 83,103 router violations, 62,340 shorts
    drc: 17,308 markers in 21 rules; lvs: 392 shorts, among them VDD to VDD_PF to VSS
    ir: VSS 6.99% (48.9 mV) against 1.6%, along the row under the partition's south edge
    slack: setup -410.9 ps at SS on 281 of 9,507 endpoints, hold -20.8 ps on 9
    clocks: slew 194.7 ps on 384 of 4,413 pins against 60 ps
    gatesim: every run fails from the all-ones start

The gate-level failure is not a layout fault. The top's bench simulates the
partition as its RTL, whose lane assertions count from the partition's
reset. That reset comes from a ``power_ctrl`` register, which starts at one,
so the assertions run before the top's reset has reached the partition. The
partition's reset should also follow the top's synchronized reset.

The project's checks ran on both final netlists: scan shift through all 28
chains, four-state reset, four-state power-down and wake with every
partition net unknown while VDD_PF is off (0 unknowns, 2,558 doorbells, no
loss), and memory BIST over the ring all pass, and each fails on its planted
fault (a clamp tied open, a stuck RAM bit, a cut scan input, a lost reset).
Flat timing over both levels reads setup -410.9 ps and hold -23.9 ps, with
the L2-to-L3 grant path at -26.3 ps and grant to RAM at +144.4 ps; flat
clock insertion is 588.9 ps with 131.3 ps of skew at SS; flat utilization is
53.4% and the SLVT share 18.4%.
