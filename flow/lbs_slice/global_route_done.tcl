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
puts "Routing views: [expr {[llength $::route_view_swaps] / 2}] partitions back on their own views"
