# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 with 19.
set_wire_rc -clock -layer M5
