include = "signoff/lbs_tile.limits.toml"
design = "designs/lbs_tile.json"

# Flow results
[files]
synth = "build/lbs_tile/results/asap7/lbs_tile/base/1_2_yosys.v"
odb = "build/lbs_tile/results/asap7/lbs_tile/base/6_final.odb"
gds = "build/lbs_tile/results/asap7/lbs_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbs_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbs_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains; functional mode holds scan_en low"

# Partition budgets, derived from the top's budgets and the floorplan (doc/floorplan.rst).
# Lane buses carry a budget per lane in the SDC; each entry here is the smallest of its lanes.

# Write lanes: lane 0 registered here, lanes 1 to 3 passed through
[[timing.port]]
name = ["wr_in*"]
modes = ["func"]
input_ns = [0.0, 0.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["wr_out*"]
modes = ["func"]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Read lanes: lanes 0 to 2 passed through, lane 3 this tile's
[[timing.port]]
name = ["rd_in*"]
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rd_out*"]
modes = ["func"]
output_ns = [0.0, 0.315]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Occupancy to the ingress ports, west along the north strip
[[timing.port]]
name = ["occupancy*"]
modes = ["func"]
output_ns = [0.0, 0.735]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Configuration unit
[[timing.port]]
name = ["inject_arm", "inject_disarm", "inject_double", "inject_word*", "inject_bit*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["inject_pending", "event_*"]
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset, position and scan
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift: the top's 4.0 ns and 0.5 ns of wiring to this partition
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
