# Top supply checks, after the grid

# The common check: no supply shape, macro or tap left unconnected
source $::env(FLOW_DIR)/scripts/pdn_check.tcl

# Bumps on straps
# Sign-off feeds the grid at the bump points of BUMPS_TOML (flow/lbs_slice/bumps.py). Each point
# must lie on an M9 strap of its own rail, or sign-off's drop analysis would feed nothing there.
# The flow stops on any point that misses.
proc lbs_check_bumps {path} {
  if {![file readable $path]} {
    utl::error FLW 810 "Bump file $path cannot be read."
  }
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set boxes [dict create]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 811 "No supply net $name."
    }
    set list {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        lappend list [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
    if {$list eq {}} {
      utl::error FLW 812 "Net $name has no M9 strap."
    }
    dict set boxes $name $list
  }
  set file [open $path]
  set net ""
  set points 0
  set missed {}
  while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+)} $line -> name]} {
      set net $name
      continue
    }
    if {![regexp {\["M9", *([-0-9.]+), *([-0-9.]+)\]} $line -> x y]} {
      continue
    }
    if {![dict exists $boxes $net]} {
      utl::error FLW 813 "Bump point ($x, $y) is on rail '$net', which the grid does not have."
    }
    incr points
    set hit 0
    foreach box [dict get $boxes $net] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      lappend missed "$net ($x, $y)"
    }
  }
  close $file
  if {$points == 0} {
    utl::error FLW 814 "No M9 bump point in $path."
  }
  if {$missed ne {}} {
    utl::error FLW 815 "[llength $missed] of $points bump points lie on no M9 strap of their rail: [lrange $missed 0 7]"
  }
  utl::info FLW 816 "All $points bump points lie on M9 straps of their rails."
}
lbs_check_bumps $::env(BUMPS_TOML)
