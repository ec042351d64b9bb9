# Tonbridge-LBS intermediate tile partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 36000                  # twice the 18,000-cell estimate

[limits]
ir_drop_pct = 0.5              # partition share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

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

# Outline at the RTL freeze: 47% starting utilization, 72.954 x 244 um
[[goal]]
figure = "die_area_um2"
max = 17801
