Index file grant path alone
===========================

The one-cycle grant runs from the partition's L2 request registers through
the clamps into the index file, which must load its L3 grant register and
every SRQ's updated state at the next edge. After uncertainty, derates, the
clamp and skew are taken off the 1,250 ps cycle, 700 ps are left for the
index file's own logic. This run holds ``index_file`` alone to that figure.

The unit was synthesized at ``SRQ_COUNT`` 64 with the project's synthesis
script (slow corner libraries, LVT, RVT and SLVT) and timed in OpenROAD at
the slow corner with no wire load. The request inputs ``ix_req_*`` arrive
550 ps after the edge and every other port at the edge, so only the grant
paths are near critical. The constraint is ``flow/index_file/grant.sdc``.

Command::

    make -f mk/flow.mk index-file-synth

Result
------

=========================================  ===============
Figure                                     Value
=========================================  ===============
cells                                      49,499 (in the top's synthesis)
worst slack from ``ix_req_*``              +165.6 ps
logic depth of the worst path              11 cells
=========================================  ===============

The worst path::

     550.0  550.0 v input external delay
       5.0  555.0 v ix_req_srq[13] (in)
      28.8  583.8 v _67562_/Y (BUFx2_ASAP7_75t_SL)
      36.9  620.7 v _70924_/Y (AND2x2_ASAP7_75t_R)
      39.8  660.5 v _70925_/Y (BUFx2_ASAP7_75t_R)
      45.2  705.7 v _70926_/Y (BUFx2_ASAP7_75t_R)
      44.9  750.6 v _70927_/Y (BUFx2_ASAP7_75t_R)
      44.6  795.1 v _70928_/Y (BUFx2_ASAP7_75t_R)
      44.4  839.5 v _70929_/Y (BUFx2_ASAP7_75t_R)
      43.5  882.9 v _76613_/Y (BUFx2_ASAP7_75t_R)
      56.0  938.9 v _79787_/Y (AO32x1_ASAP7_75t_R)
      50.8  989.7 v _79793_/Y (OR3x1_ASAP7_75t_R)
      41.4 1031.1 v _91869_/Y (OR3x1_ASAP7_75t_R)
       0.0 1031.1 v srq[6].u_index_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
           1031.1   data arrival time
     -53.4 1196.6   library setup time
            165.6   slack (MET)

At SRQ_COUNT 48
---------------

After the count was set to 48 and the grant counts were folded from a
register, the same check on the RTL of commit 3db47e4 gave:

=========================================  ===============
Figure                                     Value
=========================================  ===============
cells (``index_file`` alone)               37,214
worst slack from ``ix_req_*``              +194.8 ps
logic depth of the worst path              13 cells
=========================================  ===============

The worst path now ends at the L3 status register of lane 3::

     550.0  550.0 ^ input external delay
       2.0  552.0 ^ ix_req_srq[18] (in)
     ...
      18.0 1039.5 ^ _66067_/Y (AO21x2_ASAP7_75t_SL)
       0.0 1039.5 ^ ix_gnt_status[10]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)
     -15.7 1234.3   library setup time
             194.8   slack (MET)

Command::

    make -f mk/flow.mk index-file-synth FLOW_BUILD=build/lead_flow

Notes
-----

The figure has no wire delay. The request fan-out reaches all 64 SRQ
entries, which lie across the south strip of the top, so placement will take
a share of the slack. Flat timing of the L2 to L3 paths after placement
settles the case, and it cannot be read at the top yet (see the top's
placement record). Earlier versions of the RTL gave +23.3 ps, ending in the
16-bit consumer index adder, and +88.3 ps, ending in ``posted_cap``.
