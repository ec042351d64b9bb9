# Tonbridge-LBS top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 34000                  # top-level logic only; twice the 17,000-cell estimate

[limits]
ir_drop_pct = 2.5              # top share of the 3% per rail; each partition holds 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Core clock at 1.06 GHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Ingress: the packet processor abuts the west edge
[[timing.port]]
name = ["ig*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Egress: the traffic manager sits farther away
[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# Descriptor bus of the packet processor, north to south
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Reset, scan and the clock port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift: 40% of the shift period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Four cells every two cycles under uniform traffic, measured by the workload run
[[goal]]
figure = "bench_throughput_permille"
min = 990

# The descriptor bus takes exactly two cycles
[[goal]]
figure = "bench_desc_latency_cycles"
min = 2
max = 2

# Die at the RTL freeze: 550 x 275 um, from the partitions' outlines, channels and strips
[[goal]]
figure = "die_area_um2"
max = 151250
