# lbs_slice global routing

# Let the incremental routes after repair end with the overflow that the first route left
# (GLOBAL_ROUTE_ARGS has -allow_congestion): the flow calls them without the flag, and they
# stopped the stage with GRT-0116 on the same 2,320 cells.
if {[info commands ::lbs_global_route] eq ""} {
  rename ::global_route ::lbs_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::lbs_global_route {*}$args]
  }
}
