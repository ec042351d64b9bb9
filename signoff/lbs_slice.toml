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
