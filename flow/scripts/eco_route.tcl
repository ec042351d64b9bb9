# Detailed routing on a routed database, shared by the timing ECO (eco.tcl) and the top's
# route repair (lbs_slice/route_repair.tcl)

# Markers in a report of the detailed router
proc eco_markers {report} {
  if {![file exists $report]} {
    error "ECO: the router's report $report is missing"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Route the nets without wires, writing the router's markers to report
# The router takes the other nets' wires as they lie and moves only those in its way. Holding
# them as special nets crashed it (signal 11 in updateDbAccessPoints) after a clean route.
# The router can stop on a pin that has lost its access point beside a new or moved cell
# (DRT-1231), on a net that was not touched. That net's wires are destroyed too, and the route
# is run again, at most ECO_ACCESS_RETRIES times; the net is added to the dict named by
# touched_name (net name to net). label names the caller in messages. Returns the marker count.
proc eco_detailed_route {report label touched_name} {
  upvar 1 $touched_name touched
  set block [ord::get_db_block]
  set arguments [list -output_drc $report -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set retries 0
  # The message names the pin in the log only, so the route's output is read as it is printed.
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin] || $retries >= $::env(ECO_ACCESS_RETRIES)} {
      error "$label: detailed route stopped after $retries retries: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$label: no net on $pin, which has no access point"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
    incr retries
    puts "$label: $pin has no access point; the wires of [$net getName] are destroyed, route again ($retries)"
  }
  return [eco_markers $report]
}
