Release run
===========

The release run is ``make signoff`` on a clean clone of commit 7f68cfb
with an empty build folder, at 8 OpenROAD threads and ``SIGNOFF_JOBS=6``.
It started at 20:49 and its last check ended at 01:18 (UTC, 21 and 22
December 2026). Two earlier attempts from clean clones were stopped: 590b6e1
at the partition's global route (overflow, ``runs/fifth_pass.rst``), and
6e1c638 ten minutes in, to take the top's floorplan change of 7f68cfb.

The run was not left to itself in two places.

- The partition's ECO did not converge (``runs/fifth_pass.rst``). After 58
  minutes both of its sessions were stopped, the route stage's database was
  copied to ``6_4_eco.odb``, the ECO's stamp was set by hand, and ``make
  signoff`` was started again in the same folder. Every other stage ran
  once, from its own inputs.
- ``signoff`` ran in the clone without the locked limits beside it, so its
  lock check was not applicable, and the pending rows of 7f68cfb no longer
  matched the results (slew, DRC and IR rows with nothing left to excuse).
  Both levels were therefore judged again on the release run's databases
  from a clone of commit 33e2e55 beside the locked limits, with the
  pending rows of the release (committed in 4175878).
  Between 7f68cfb and those commits only the bench, the pending rows, the
  partition's structure allowance for ``test_mode`` and documents changed,
  and no input of the layout.

Layout
------

Flow figures, OpenROAD extraction, setup at SS and hold at FF (ps):

=========  =====================  ==========  ==========  =========
Level      Stage                  Setup       Hold        Cells
=========  =====================  ==========  ==========  =========
srq_pf     placement              -20.2       +9.2        28,181
srq_pf     clock tree             +2.8        +10.0       31,891
srq_pf     global route           -3.7        +3.6        32,501
srq_pf     route (and final)      -32.3       -9.3        32,501
srq_top    placement              -36.6       +30.6       43,579
srq_top    clock tree             +0.5        +5.0        44,406
srq_top    global route           -10.0       -3.8        44,617
srq_top    route                  -37.7       -19.7       44,617
srq_top    ECO and final          +16.0       +5.0
=========  =====================  ==========  ==========  =========

The partition routed in 32 minutes and the top in 23, both to no
violation. The top's ECO repaired setup and hold on the kept guides and
routed clean in two rounds (31 minutes). The partition's ECO is described
in ``runs/fifth_pass.rst``.

Sign-off
--------

``signoff run signoff/NAME.toml --record``, every mode, SS, TT and FF::

    srq_pf   SIGNOFF OPEN, 27 passed; open: slack
             setup -32.3 ps (SS, 84 endpoints), hold -8.2 ps (FF, 36 endpoints)
             IR 0.498% VDD_PF, 0.486% VSS (0.8%), 26.2 mW
             clock slew 41.8 ps at TT, port skew 22.6 ps; slew 0 pins over
             (worst 192 ps); DRC, LVS, routing, equivalence, gatesim 24/24
             and mutants pass

    srq_top  SIGNOFF OPEN, 26 passed; open: slack, clocks, levels
             setup +16.0 ps (SS), hold -5.5 ps (FF) on one endpoint
             (scan_in[17]), -0.9 ps at TT
             clocks: 65.7 ps of slew at TT on 9 of 4,413 pins (60 ps)
             IR 1.123% VSS, 0.307% VDD, 0.322% VDD_PF (1.6%), 32.6 mW
             DRC, LVS, routing, electrical, equivalence, gatesim pass
             levels: the partition's run is OPEN

The release run's own sign-off (pending rows of 7f68cfb) read FAIL at both
levels, on the stale rows above, on the partition's allowance for an
unread ``test_mode`` that the partition now reads, and on the misses.

Project checks
--------------

On the final netlists and parasitics of the release run (the two fault
targets from the release clone afterwards)::

    check-floorplan     PASS
    check-scan          PASS  8 partition chains of 541 flops, 20 top chains of 150 to 541
    check-reset         PASS  20 control outputs known from cycle 2, netlist and RTL
    check-power-down    PASS  3 supply cycles, 8 rst_n pulses, 2,497 doorbells, 0 unknowns
    check-bist          PASS  13 RAMs, done after 2,700 cycles
    check-flat-timing   FAIL  setup -32.3 ps at SS, hold -8.2 ps at FF (the partition's);
                              L3 30.4 ps after L2 at SS (0 to 20); L2 to L3 +269.5 ps,
                              grant to queue +342.9 ps, queue to RAM +110.0 ps
    check-flat-clock    FAIL  clk insertion 374.2 ps and skew 60.1 ps at SS, 295.9 and
                              46.4 ps at TT, 254.4 and 38.5 ps at FF
                        PASS  at the clock-tree stage: 343.6 and 34.1 ps at SS
    check-area          PASS  52.7% flat, SLVT 22.9% of 77,346 cells
    check-ram-power     PASS  ring RAMs 1.5 mW, other RAMs 0.5 mW
    check-ir-sum        PASS  at 1.25 times the workload: VSS 1.404%, VDD_PF 1.025%,
                              VDD 0.384% (3%)
    handoff-readback    PASS  28 views in 16 sessions
    check-power-down-fault  PASS  fails with the clamp on ix_req_valid[0] tied open
    check-bist-fault    PASS  fails with a stuck bit in each RAM type

Before and after closure
------------------------

==========================================  ==================  ==================
Figure                                      pf-22 and top-20    release run
==========================================  ==================  ==================
Flat insertion and skew at SS               503.4 / 131.4 ps    374.2 / 60.1 ps
Flat setup at SS                            -41.4 ps (reset)    -32.3 ps
Partition setup / hold                      +10.8 / +2.1 ps     -32.3 / -8.2 ps
Partition pins over the slew limit          50 (560.6 ps)       0
Partition clock slew at TT                  78.5 ps             41.8 ps
Top setup / hold                            +19.5 / +1.5 ps     +16.0 / -5.5 ps
Top clock slew at TT                        41.5 ps             65.7 ps (9 pins)
Top LVS                                     one short           clean
Top VSS drop                                1.049%              1.123% (1.82% in top-21)
L3 after L2 at SS                           not measured        30.4 ps
Cells over both levels                      78,729              77,346
==========================================  ==================  ==================

The partition's setup and hold misses are the cost of releasing without its
ECO. On run pf-23's routed database the same ECO script ended at +7.0 ps
and +8.2 ps, so the miss lies in the ECO's hold repair at the AXI corner
and not in the script's timing repair.

Not run or not met
------------------

- The partition carries no ECO (above), and the top's one hold endpoint and
  nine clock pins were not mended, since a further ECO and sign-off did not
  fit the session.
- Clock insertion misses 350 ps by 24.2 ps once routed, and L3 trails L2 by
  30.4 ps, since the index file has no taps of its own (design review, C6
  and C7).
- ``signoff``'s lock check ran only in the second judgement, not inside the
  release run itself.
- The mutants of the release run's own sign-off came from the bench of
  7f68cfb, which left two survivors in ``bank_arbiter`` (96 and 109). The
  second judgement used the bench that catches them.
