Partition placement
===================

These runs took ``srq_pf`` from synthesis through global placement, timing
repair and detailed placement at 800 MHz, with the flow SDC
(``constraints/srq_pf/flow.sdc``: 5% derate, 38 ps setup uncertainty,
``scan_en`` and ``test_mode`` free), scan flops in place and the RTL's clock
gates. Timing is at the slow corner with placement parasitics and ideal
clocks. The RAMs are timed by their typical-only Liberty with a 10% derate,
so RAM paths are estimates.

Scan enable as a buffer chain
-----------------------------

The first global placement read a worst slack of -989 ps. The worst path ran
from ``scan_en`` through 40 buffers in series to the ``SE`` pins::

    565.0  565.0 v input external delay
     38.3  603.3 v scan_en (in)
     57.0  660.2 v load_slew741/Y (BUFx16f_ASAP7_75t_R)
    ...
     43.7 2148.2 v wire654/Y (BUFx16f_ASAP7_75t_R)
      1.8 2150.0 v u_refill/beat_data[212]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

``scan_en`` drives all 4,163 scan flops. With no fanout limit the repair
inside timing-driven placement buffered the net for slew along its Steiner
tree, which strings the buffers one after another. The flow now sets a
fanout limit of 24 after reading the SDC, so repair builds a tree. The same
limit serves the resets and the wide enables.

Offer trim in one cycle
-----------------------

With the fanout limit the next run read -436 ps after global placement and
-263 ps (TNS -152.8 ns) after repair. The worst paths started at
``ix_offer_*``, which arrive 375 ps into the cycle, and ran through the lane
queues' SRQ compare and the refill engine's trim and tag allocation to the
tag table's clock gate enables, 31 cells deep::

    444.3 ^ ix_offer_srq[3] (in)
    529.8   g_lane[1].u_lane/_2221_/Y (XNOR2x2_ASAP7_75t_SL)
    ...
   1414.0   u_refill/_9565_/Y (AO32x1_ASAP7_75t_SL)  -> g_tag[20].u_gate.u_icg/ENA
   slack -262.9

The RTL of 16:50 reached the same paths with slack to spare, and the runs
below use it or later versions.

Channel blockages
-----------------

Soft blockages over the map and bank channels kept global placement out of
them entirely, so each bank's logic sat north and south of its RAMs, away
from the pins that face the channel. The channels now carry partial
blockages of 50% during global placement. The legalizer treats a partial
blockage as full and failed with ``[ERROR DPL-0036] Detailed placement
failed`` on the bank and crossbar cells that global placement had put in the
channels. The detailed placement stage therefore turns the channel
blockages soft before repair and legalization.

Pins and chains
---------------

Pins are placed at the floorplan without any cell positions. Global
placement now runs once without the pins, places the pins again under the
same side and region constraints, and then runs timing-driven. The scan
chains are stitched by location after that pass, eight chains of 520 or 521
flops on ``clk``.

Results
-------

=====================================  ========  ========  ==========  =========  ======
Run                                    Stage     WNS (ps)  TNS (ps)    Hold (ps)  Cells
=====================================  ========  ========  ==========  =========  ======
no fanout limit                        gpl       -989.5    -1,615,348  -9.9       24,649
fanout limit 24                        gpl       -435.9    -248,355    -10.2      25,323
fanout limit 24                        place     -262.9    -152,773    7.2        26,566
RTL of 16:50, soft blockages           place     -72.1     -698        8.0        26,799
partial blockages, soft at placement   place     -78.1     -873        7.3        26,716
pins after placement, chains stitched  place     -57.6     -1,128      10.0       26,901
RTL of the final run                   place     -54.5     -1,411      9.6        26,816
port registers beside their pins       gpl       -295.2    -272,412    -8.4       25,389
port registers beside their pins       place     -175.5    -22,868     9.3        26,756
=====================================  ========  ========  ==========  =========  ======

Port registers
--------------

With the RTL of the final run the worst paths were the index-interface
outputs, whose 88% output delay leaves 112 ps from the clock edge to the
pin::

    ix_req_srq[9] (output)                112.00  166.49  -54.49 (VIOLATED)
    pf_idle (output)                      112.00  157.54  -45.54 (VIOLATED)
    ix_accept_count[1] (output)           112.00  150.41  -38.41 (VIOLATED)

The placer had left the lanes' L2 registers near the lanes in the north,
across the RAM row from their pins on the south edge. Global placement now
holds every register that drives an output port or is the only load of an
input port beside its pin (912 in the partition) and releases them to the
legalizer. The index-interface outputs then left the worst list.

The final run
-------------

The final run has 26,756 cells (3,608.5 um2, 24.9% SLVT), a worst setup
slack of -175.5 ps, a TNS of -22.9 ns and a worst hold slack of +9.3 ps at
the slow corner. Its stage times on 8 threads were: synthesis 31 s,
floorplan 8 s, power grid 27 s, scan replacement 7 s, global placement
176 s, repair and detailed placement 76 s, views 10 s.

All paths worse than -60 ps start at ``scan_en``. It reaches the ``SE`` pin
of every scan flop, so with 565 ps of input delay it is timed at the
1,250 ps functional period, and repair strung about 30 buffers between the
port and the AXI registers at the east edge::

    565.0 + 31.8   scan_en (in)
    ...            place7194 ... place7179 (BUFx24_ASAP7_75t_SL), 25 ps each
   1339.0          u_refill/axi_arid[0]$_SDFF_PN0_/SE      slack -175.5

No mode has that path: the functional mode holds ``scan_en`` at 0 and scan
shift runs at 10 ns. Without the paths that start at ``scan_en`` or
``test_mode`` the worst slack is -52.5 ps, on the refill offer::

    375.0  ix_offer_index[1] (in)
    490.0  g_lane[1].u_lane/_2267_ (BUFx12f)  the lane's pending-read compare, 6 cells
    762.6  u_refill/...                       trim and length, 16 cells
   1223.1  u_refill/axi_arlen[3]$_SDFF_PN0_/D  slack -52.5

The next endpoints are ``axi_arlen[0]`` to ``[4]`` (-42 to -53 ps) and the
tag table's ``remain`` registers (-31 to -32 ps), all on the offer's trim
in one cycle.

Not checked here
----------------

Clock tree, routing and the fast corner are not run yet, so hold is read at
the slow corner with ideal clocks. The lanes are in order from west to east,
but their cells' centroids lie at x = 81, 101, 145 and 190 um against the
quarters' centres at 30, 90, 150 and 210 um. Placement regions for the lanes
were tried and dropped: as fences global placement diverged
(``[ERROR GPL-0305] RePlAce diverged``), and the legalizer did not finish
within ten minutes with regions alone.
