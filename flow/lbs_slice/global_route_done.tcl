# lbs_slice after global routing

# Give the partitions their own views back for detailed routing
foreach {inst master} $::route_view_swaps {
  if {![$inst swapMaster $master]} {
    utl::error FLW 792 "Could not give [$inst getName] its view back."
  }
}
foreach blockage $::route_view_blockages {
  odb::dbObstruction_destroy $blockage
}

# Drop the routing views' libraries
# The detailed router finds masters by name. With the copies still in the database it read
# them for the partitions, without their M6 obstruction, and routed top wires up to 1.4 um
# into the partitions' edges, onto the partitions' own lane wiring.
foreach lib $::route_view_libs {
  odb::dbLib_destroy $lib
}

# Check that every master name is unique
set names {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[dict exists $names [$master getName]]} {
      utl::error FLW 793 "Master [$master getName] is in [dict get $names [$master getName]] and [$lib getName]."
    }
    dict set names [$master getName] [$lib getName]
  }
}
puts "Routing views: [expr {[llength $::route_view_swaps] / 2}] partitions back on their own views, [llength $::route_view_libs] view libraries dropped"
