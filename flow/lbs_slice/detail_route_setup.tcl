# lbs_slice before detailed routing

# The tie nets that hold the partitions' unused lane inputs low run beside the partition edge,
# not over its pins (edge_guides.tcl)
source $::env(LEVEL_DIR)/edge_guides.tcl
set tie_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set tie 0
  set partition 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set tie 1
    } elseif {[$master getType] eq "BLOCK"} {
      set partition 1
    }
  }
  if {$tie && $partition} {
    lappend tie_nets $net
  }
}
lassign [edge_trunk_guides $tie_nets] edge_nets edge_pins
puts "Edge guides: [llength $tie_nets] tie nets into partitions, $edge_nets of them on a west or east edge, $edge_pins pins"
if {[llength $tie_nets] > 0 && $edge_nets == 0} {
  utl::error FLW 844 "Edge guides: no tie net into a partition lies on a west or east edge."
}
