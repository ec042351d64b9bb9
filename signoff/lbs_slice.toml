include = "signoff/lbs_slice.limits.toml"
design = "design.json"
