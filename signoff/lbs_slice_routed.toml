# Hardened partitions, by the views of their routed builds

[[macro]]
name = "lbs_tile"
lef = "build/lbs_tile/results/asap7/lbs_tile/base/lbs_tile.lef"
gds = "build/lbs_tile/results/asap7/lbs_tile/base/6_final.gds"
lib = { slow = "build/lbs_tile/results/asap7/lbs_tile/base/lbs_tile_slow.lib", typical = "build/lbs_tile/results/asap7/lbs_tile/base/lbs_tile_typical.lib", fast = "build/lbs_tile/results/asap7/lbs_tile/base/lbs_tile_fast.lib" }

[[macro]]
name = "lbs_reorder"
lef = "build/lbs_reorder/results/asap7/lbs_reorder/base/lbs_reorder.lef"
gds = "build/lbs_reorder/results/asap7/lbs_reorder/base/6_final.gds"
lib = { slow = "build/lbs_reorder/results/asap7/lbs_reorder/base/lbs_reorder_slow.lib", typical = "build/lbs_reorder/results/asap7/lbs_reorder/base/lbs_reorder_typical.lib", fast = "build/lbs_reorder/results/asap7/lbs_reorder/base/lbs_reorder_fast.lib" }

# Committed views of the partitions, equal to the ones just built (make handoff-views copies them)
[[rebuilt]]
committed = "handoff/views/lbs_tile.lef"
built = "build/lbs_tile/results/asap7/lbs_tile/base/lbs_tile.lef"

[[rebuilt]]
committed = "handoff/views/lbs_tile_*.lib"
built = "build/lbs_tile/results/asap7/lbs_tile/base/lbs_tile_*.lib"

[[rebuilt]]
committed = "handoff/views/lbs_reorder.lef"
built = "build/lbs_reorder/results/asap7/lbs_reorder/base/lbs_reorder.lef"

[[rebuilt]]
committed = "handoff/views/lbs_reorder_*.lib"
built = "build/lbs_reorder/results/asap7/lbs_reorder/base/lbs_reorder_*.lib"
