# Macro placement helpers

source $::env(FLOW_DIR)/scripts/units.tcl

# Return the instances of a master, sorted by name
proc find_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Return the one instance of a master inside a hierarchy, named like g_output[0].u_output
proc find_instance {master_name hierarchy} {
  set found {}
  foreach inst [find_instances $master_name] {
    if {[string first "$hierarchy." [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 710 "Expected one $master_name in $hierarchy, found [llength $found]."
  }
  return [lindex $found 0]
}

# Round to the placement grid, sites in x and rows in y
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Round up to the placement grid
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Place a macro by its lower-left corner in um and fix it
# The default grid is a site in x, and in y the least common multiple of the row height and the
# M4 pitch (2.16 um), so that the SRAMs' M4 pins, which stand on every M4 track, stay on track.
proc put_macro {inst x y orientation {x_step 0.054} {y_step 2.16}} {
  set x [snap $x $x_step]
  set y [snap $y $y_step]
  puts [format "Placing %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Width and height of a master in um, rounded up to whole sites and rows
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [snap_up [expr {[$master getWidth] / double($dbu)}] 0.054] \
    [snap_up [expr {[$master getHeight] / double($dbu)}] 0.27]]
}

# Keep cells out of a pin channel, and away from its mouths while they spread
proc block_channel {x1 y1 x2 y2} {
  puts [format "Channel %.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
  create_blockage -region [list $x1 $y1 $x2 $y2]
  set mouth $::env(CHANNEL_MOUTH_UM)
  create_blockage -region [list $x1 [expr {$y1 - $mouth}] $x2 $y1] -soft
  create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $mouth}]] -soft
}
