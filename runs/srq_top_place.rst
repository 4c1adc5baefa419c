Top placement
=============

These runs took ``srq_top`` through the same stages as the partition, with
``srq_pf`` as a macro whose abstract and slow-corner timing model were
written from the partition's placed database in the same build. Timing is at
the slow corner with placement parasitics and ideal clocks, so the paths
through ``u_pf`` rest on the partition's model and the RAM paths on a
typical-only view with a 10% derate. All top figures are estimates in that
sense. Every top run used a scratch SDC under ``build/`` that sources
``constraints/srq_top/flow.sdc`` and adds input delays on the three
asynchronous inputs (see the record of the flow checks).

Power grid
----------

The first grid stopped with::

    [WARNING PDN-0178] Remaining channel (23.8680, 177.0640) - (272.4300, 181.4490) on M7 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The north channel is 4.4 um of rows between the partition and the die edge.
With M8 straps at a 10.8 um pitch for three supplies no ``VDD`` strap crossed
it, so the M7 straps there had nothing to reach. M8 and M9 now run at a
3.6 um pitch (0.8 um wide, 0.4 um apart), so every supply crosses every
channel, and M7 runs at 5.4 um. The next run stopped at
``[ERROR PSM-0025] VDD does not contain any terminals``: the top had no
supply pins. Its M9 straps are now its supply pins, where the bumps land.
``VDD``, ``VDD_PF`` and ``VSS`` then passed ``check_power_grid``, with the
partition's M7 ``VDD_PF`` and ``VSS`` pins joined from M8.

Results
-------

=====================================  ========  ========  ==========  =========  ======
Run                                    Stage     WNS (ps)  TNS (ps)    Hold (ps)  Cells
=====================================  ========  ========  ==========  =========  ======
first complete run                     gpl       -497.5    -812,350    11.2       58,077
first complete run                     place     -168.5    -112,444    19.7       59,264
port registers, final RTL               gpl       -251.6    -206,009    -0.1       59,128
port registers, final RTL               place     -119.4    -916        17.3       60,252
=====================================  ========  ========  ==========  =========  ======

The final run has 60,252 cells (7,749.5 um2, 13.3% SLVT) and reads 50.0%
flat utilization with the partition. Its stage times on 8 threads were:
synthesis 180 s, floorplan 9 s, power grid 62 s, scan replacement 8 s,
global placement 549 s (final overflow 0.099), repair and detailed placement
75 s. Scan chains 8 to 18 hold 498 or fewer flops on ``clk`` and chain 19
holds 150 on ``ring_clk``.

The worst slack, -119.4 ps, is from ``scan_en`` into the partition's model,
and the other 37 violating endpoints are ``scan_en`` paths to the ring
node's ``SE`` pins (-6 ps at worst). No mode has those paths, as in the
partition. Leaving out paths that start at ``scan_en`` and ``test_mode``,
and those through the partition's model (see below), the top's own worst
slack is -73.6 ps, from ``ev_ready`` to the event queue's output register::

    560.0  560.0 ^ input external delay
      5.1  565.1 ^ ev_ready (in)
     52.8  640.4 ^ u_events/_2252_/Y (BUFx12f_ASAP7_75t_SL)
     46.8  687.2 ^ u_events/_2368_/Y (AND5x2_ASAP7_75t_SL)
    ...    20 cells of round-robin pick over the pending events
     47.6 1223.0 v u_events/_4000_/Y (OR5x1_ASAP7_75t_SL)
     36.0 1259.1 v u_events/_4002_/Y (OA31x2_ASAP7_75t_SL)
      3.3 1262.4 v u_events/ev_srq[0]$_SDFFE_PN0P_/D       slack -73.6

``ev_srq[0]`` to ``[5]`` and ``ev_type`` read -43 to -74 ps. The pick of the
next event waits on ``ev_ready`` in the same cycle. The next worst top paths
are the index file's lookahead registers at +7.9 ps.

Paths through the partition
---------------------------

The partition's timing model was written from its placed database, before
its clock tree, and carries the unbuffered clock net's delay as the clock
tree path (``max_clock_tree_path`` 791 ps, ``min_clock_tree_path`` 0). At
the top the clock-to-output arcs then start 670 ps early::

    0.0    0.0 ^ u_pf/clk (srq_pf)
  -670.3 -670.3 ^ u_pf/ix_req_srq[18] (srq_pf)

so the grant path from the partition's L2 registers through the clamps to
the index file, the case of the design review's R6, cannot be judged at the
top yet. It must be judged again once the partition's views are written
after its clock tree.

The clamp enable from the power controller's register reaches the clamps
with +122.8 ps of slack. From ``test_mode``, which the flow leaves free, it
has +558.7 ps.
