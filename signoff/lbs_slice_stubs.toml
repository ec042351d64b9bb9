# Hardened partitions before they are built
# The early checks read the top's netlist with the partitions as black boxes of their RTL ports.

[[macro]]
name = "lbs_tile"

[[macro]]
name = "lbs_reorder"
