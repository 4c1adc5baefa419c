Flow checks on bad inputs
=========================

The flow stops on four kinds of fault before placement: a constraint that
matches nothing, an unconstrained endpoint or input, an illegal macro
placement and an unconnected supply pin. Each was planted once by hand in a
scratch copy under ``build/`` and the flow's own check was run on it, with
the partition's floorplan and power grid databases as the base. None of these
copies is committed.

=============================  ============================================  =========================================================
Fault planted                  Check that ran                                Result
=============================  ============================================  =========================================================
extra ``set_input_delay`` on   ``check_constraints`` after ``read_sdc``      ``[WARNING STA-0366] port 'lane9_req_valid' not found.``
``lane9_req_valid``                                                          then ``1 constraint objects ... match nothing``, exit 1
first ring RAM moved 5 um      ``check_macros``                              ``illegal macro placement: g_bank[0].u_bank/g_ram[0]...``
east onto its neighbour                                                      ``overlaps g_bank[0].u_bank/g_ram[1]...``, exit 1
``VDD`` of lane 0's map RAM    ``check_supplies``                            ``1 unconnected supply pins, first``
disconnected after the grid                                                  ``{g_lane[0].u_map/u_ram.u_macro/VDD}``, exit 1
=============================  ============================================  =========================================================

The unconstrained case was met for real rather than planted. The top's first
floorplan run read ``constraints/srq_top/flow.sdc`` and stopped::

    Warning: There are 3 input ports missing set_input_delay.
      pm_sleep_req
      ring_rst_n
      rst_n
    Warning: There is 1 unconstrained endpoint.
      u_power/u_sleep_sync.meta$_DFF_P_/D
    Error: floorplan.tcl, 7 check_setup is not clean

The asynchronous inputs carry a ``set_max_delay -ignore_clock_latency`` but no
input delay, so the bound has no arrival to start from and the first stage
of the sleep request synchronizer is untimed. The SDC needs an input delay on
each of the three ports. Until it has one, the top was run with a scratch
SDC under ``build/`` that sources the committed file and adds
``set_input_delay 0`` on the three ports (``rst_n`` and ``pm_sleep_req`` on
``clk``, ``ring_rst_n`` on ``ring_clk``). Top figures in the other records
rest on that scratch SDC.

Continuous integration on a clean clone
---------------------------------------

``bash .ci/run`` ran on a fresh clone of commit e9bd478 with an empty
``HOME`` and no build folder, beside other work on the machine. It took
about 20 minutes and ended with ``11 passed, 0 failed``. The partition's
function checks took 88 s for the bench and 426 s for the mutants, the top's
100 s and 521 s, both beside the flow. The floorplan check passed on the
partition after detailed placement and the top after its floorplan, and
failed as it must on the planted RAM orientation and pin side. The top's
scan chains are stitched only at its global placement, which this check
does not reach, so it prints them as not checked.
