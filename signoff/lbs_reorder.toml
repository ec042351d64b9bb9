include = "signoff/lbs_reorder.limits.toml"
design = "designs/lbs_reorder.json"

# Flow results
[files]
synth = "build/lbs_reorder/results/asap7/lbs_reorder/base/1_2_yosys.v"
odb = "build/lbs_reorder/results/asap7/lbs_reorder/base/6_final.odb"
gds = "build/lbs_reorder/results/asap7/lbs_reorder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbs_reorder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbs_reorder/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains; functional mode holds scan_en low"

# Partition budgets, derived from the top's budgets and the floorplan (doc/floorplan.rst)

# Read lanes from the tiles through the second crossbar
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Egress links, through the east strip to the traffic manager
[[timing.port]]
name = ["eg_valid*", "eg_last*", "eg_err*", "eg_data*", "eg_side*"]
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["eg_ready*"]
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Credits to the ingress ports, west along the south strip
[[timing.port]]
name = ["credit_*"]
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Configuration unit
[[timing.port]]
name = ["inject_arm*", "inject_disarm*", "inject_double", "inject_word*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["inject_pending*", "event_parity*"]
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset and scan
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
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
