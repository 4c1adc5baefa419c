include = "signoff/srq_pf.limits.toml"
patience = 2
design = "designs/srq_pf.json"

[files]
synth = "build/srq_pf/synth.v"
odb = "build/srq_pf/6_final.odb"
gds = "build/srq_pf/6_final.gds"

# Port budgets derived from the top's. Grants and other inputs from top registers arrive 30% into
# the cycle, and index outputs leave pin registers within 12% of it. Lane and AXI ports add the
# top's port buffer (55 ps), channel wire (10 ps) and, on outputs, clamp (45 ps) to its budget.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ix_gnt_*", "ix_offer_*", "map_wr_*", "lane_enable", "bist_start", "rst_n"]
modes = ["func", "mbist"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["ix_req_*", "ix_accept_*", "ix_land_*", "bist_done", "bist_fail", "pf_idle"]
modes = ["func", "mbist"]
output_pct = [0.0, 88.0]

[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.745]
output_ns = [0.0, 0.79]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.61]

# every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/srq_pf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srq_pf/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/srq_pf/mbist.sdc"]

# ram power comes from power.macro_mw alone, so each Liberty copy has its power tables zeroed
[[macro]]
name = "fakeram_256x128"
lib = "build/lib/fakeram_256x128.lib"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/lib/fakeram7_256x32.lib"
model = ["sim/fakeram7_256x32.v"]

# the context ram lies in the always-on part of the bench; the bench needs only its model
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[allow]]
what = "constant_output"
names = ["axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a burst takes at most 16 beats of 32 bytes, so arlen never exceeds 15 and its top three bits are tied low"

[[allow]]
what = "unread_input"
names = ["ix_offer_context[59]", "ix_offer_context[60]", "ix_offer_context[61]", "ix_offer_context[62]", "ix_offer_context[63]"]
reason = "bits 63 to 59 of the context word are reserved and written as 0"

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
