Both levels placed at SRQ_COUNT 48
==================================

These runs took both levels through placement with ``SRQ_COUNT`` at 48, the
registered refill offer and the event pick from registers (RTL of commit
0dc8f6a). The top stood on the partition's abstract and slow-corner timing
model written from the partition's placed database, as in continuous
integration. Timing is at the slow corner with placement parasitics, 5%
derate, 38 ps setup uncertainty and ideal clocks.

Commands::

    make -f mk/flow.mk pf-place FLOW_BUILD=build/lead_flow
    FLOW_LEVEL=srq_pf FLOW_OUT=build/lead_flow/srq_pf ABSTRACT_DB=build/lead_flow/srq_pf/5_2_place.odb \
      FLOW_SDC=constraints/srq_pf/flow.sdc openroad -no_init -exit flow/lib/abstract.tcl
    # then flow/lib/floorplan, pdn, scan, place_global and place_detail for srq_top, each with
    # FLOW_LEVEL=srq_top FLOW_OUT=build/lead_flow/srq_top FLOW_SDC=constraints/srq_top/flow.sdc

Results
-------

=======================  ======  ========  ==========  ===============  =========  ======  ==========  ======
Level                    Stage   WNS (ps)  TNS (ps)    Functional WNS   Hold (ps)  Cells   Area um2    SLVT
=======================  ======  ========  ==========  ===============  =========  ======  ==========  ======
srq_pf                   place   -14.5     -111        -14.5            +9.2       26,306  3,609.4     22.8%
srq_top                  gpl     -354.0    -162,131    -200.1           +8.3       44,996  5,845.3     15.6%
srq_top                  place   -88.8     -1,312      -29.6            +24.5      46,148  5,954.9     17.3%
=======================  ======  ========  ==========  ===============  =========  ======  ==========  ======

Both levels are within 5% of the period on their functional paths. The
figures that include ``scan_en`` and ``test_mode`` time those free inputs
at the core period, which no mode has (shift runs at 10 ns). At 64 SRQs the
top had read -73.6 ps on its functional paths (run top-5).

The top's worst functional path is the partition reset::

      0.0    0.0 v input external delay
      2.2    2.2 v rst_n (in)
     ...  u_reset_sync, then u_power/_570_ (AND2x4) and _571_ (AO21x2)
    253.2  714.5 v u_pf/rst_n (srq_pf)
            -29.6   slack (VIOLATED), against 684.8 ps required

The partition's model asks for its ``rst_n`` 527 ps before the edge,
because the reset fans out to every partition register behind a buffer
tree. The path runs through the test-mode bypass of the reset synchronizer
and the test-mode select in ``power_ctrl``
(``pf_rst_n = test_mode ? rst_n : release_q``). The flow SDC leaves
``test_mode`` free so that repair also sees the shift paths, and so times
this path at the core period. In every sign-off mode ``test_mode`` is held
by case analysis: at 0 in ``func``, ``pf_off`` and ``mbist``, where the pin is
driven by the register ``release_q`` alone, and at 1 in ``shift``, which
runs at 10 ns. The path is therefore not a functional one, and the report's
filter, which drops only paths that start at ``test_mode``, let it through.

Without that path the worst functional slack at the top is +21.9 ps, on the
index file's shared read port (from ``u_config/request_address`` into
``c_consumer``), followed by the L3 slot
registers at +36 ps.

Placed cells over both levels are 72,454 against about 50,000 planned (see
the synthesis record).
