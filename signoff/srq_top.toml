include = ["signoff/srq_top.limits.toml", "signoff/srq_top.bumps.toml"]
patience = 4
design = "designs/srq_top.json"

[files]
synth = "build/srq_top/synth.v"
odb = "build/srq_top/6_final.odb"
gds = "build/srq_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srq_top/func.sdc"]

[[mode]]
name = "pf_off"
sdc = ["constraints/srq_top/pf_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srq_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/srq_top/mbist.sdc"]

[[macro]]
name = "srq_pf"
lef = "build/srq_pf/srq_pf.lef"
gds = "build/srq_pf/6_final.gds"
lib = { slow = "build/srq_pf/srq_pf_slow.lib", typical = "build/srq_pf/srq_pf_typical.lib", fast = "build/srq_pf/srq_pf_fast.lib" }

# ram power comes from power.macro_mw alone, so each Liberty copy has its power tables zeroed
[[macro]]
name = "fakeram7_128x64"
lib = "build/lib/fakeram7_128x64.lib"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lib = "build/lib/fakeram_256x128.lib"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/lib/fakeram7_256x32.lib"
model = ["sim/fakeram7_256x32.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "pf_off", "mbist"]
reason = "board resets, asserted asynchronously and released through a reset synchronizer on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed and the tester holds both resets steady"

# partition outputs that are constant
[[crossing]]
scheme = "static"
from = ["u_pf.axi_arlen"]
to = ["axi_arlen"]
reason = "bits 7 to 5 of the partition's burst length are tied low, since a burst is at most 16 beats, so the flat netlist sees a source without a clock"

# power manager
[[crossing]]
scheme = "synchroniser"
from = ["pm_sleep_req"]
reason = "the board's power manager is asynchronous to clk, so its request enters through a two-flop synchronizer"

# ring register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "request on ring_clk and acknowledge on clk form a four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.tx_data"]
reason = "the frame fields stay still while the request is high, and clk uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_rdata", "u_config.access_status"]
reason = "read data and status are loaded before the acknowledge rises and held until the next request, and ring_clk takes them only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout flow, and the RTL leaves scan_in unread and scan_out low"

[power]
# the peak window of the workload run: four lanes consuming while refill streams
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
