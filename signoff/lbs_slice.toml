include = ["signoff/lbs_slice.limits.toml", "signoff/lbs_slice_bumps.toml", "signoff/lbs_slice_$partitions.toml"]

design = "design.json"

# The partitions' views: "routed" for sign-off, "stubs" for the early checks before they exist.
# The variant names the flow variant of the top's results.
[vars]
partitions = "routed"
variant = "base"

# Flow results
[files]
synth = "build/lbs_slice/results/asap7/lbs_slice/$variant/1_2_yosys.v"
odb = "build/lbs_slice/results/asap7/lbs_slice/$variant/6_final.odb"
gds = "build/lbs_slice/results/asap7/lbs_slice/$variant/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains; functional mode holds scan_en low"

# Lockup latches that the flow's scan stitching puts on a chain hop between clock regions within
# SCAN_LOCKUP_MAX_UM (flow/scripts/scan_stitch.tcl); the chain plan allows them. Their number
# follows the placement: the top of 2e29e92 had none, that of 524c06d one.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) on scan chain hops between clock regions, which the chain plan allows; they lie on the scan path only"

# SRAM simulation models
[[mutants.keep]]
module = "fakeram_256x128"
reason = "simulation model of a kit SRAM macro, which synthesis takes from the kit's views"

[[mutants.keep]]
module = "fakeram7_64x256"
reason = "simulation model of a kit SRAM macro, which synthesis takes from the kit's views"

[[mutants.keep]]
module = "fakeram7_64x28"
reason = "simulation model of a kit SRAM macro, which synthesis takes from the kit's views"

[[mode]]
name = "func"
sdc = ["constraints/lbs_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbs_slice/shift.sdc"]

# Hardened partitions; their views come from their own builds
