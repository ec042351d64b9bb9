# Partition routing views for global routing

# The global router keeps most of the layer above a BLOCK master's top obstruction closed over it
# (M7 over the partitions, whose LEFs obstruct M1 to M6): M7 had 1,051,947 resources with the
# partitions' views, against 3,663,603 with the same views typed CORE. So global routing runs on
# copies of the views without their M6 obstruction, with the top's own M6 blockage over each
# partition in its place, which leaves M7 open. The detailed router gets the real views back
# (global_route_done.tcl).
source $::env(LEVEL_DIR)/global_route_setup.tcl
source $::env(FLOW_DIR)/scripts/units.tcl
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set ::route_view_blockages {}
set ::route_view_swaps {}
set ::route_view_libs {}

# Write each partition's LEF without its M6 obstruction
# The copies stay out of the results folder, where the GDS merge would read them as a second set of masters.
foreach lef $::env(ADDITIONAL_LEFS) {
  set name [file rootname [file tail $lef]]
  if {$name ni {lbs_tile lbs_reorder}} {
    continue
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set dropped [regsub {(\n    LAYER M6 ;\n     RECT  [^\n]*\n)(  END\n)} $text "\n\\2" copy]
  if {$dropped != 1} {
    utl::error FLW 790 "$lef has no single M6 obstruction to leave out of its routing view."
  }
  file mkdir $::env(OBJECTS_DIR)/route_views
  set route_lef $::env(OBJECTS_DIR)/route_views/${name}_route.lef
  set file [open $route_lef w]
  puts -nonewline $file $copy
  close $file
  read_lef -lib $route_lef
  lappend ::route_view_libs [[ord::get_db] findLib ${name}_route]
}

# Swap the partitions to the routing views, and block M6 over each but its pins
set db [ord::get_db]
set pin_depth [um 0.57]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set copy [[$db findLib [$master getName]_route] findMaster [$master getName]]
  if {$copy eq "NULL" || ![$inst swapMaster $copy]} {
    utl::error FLW 791 "No routing view for [$inst getName]."
  }
  lappend ::route_view_swaps $inst $master
  set box [$inst getBBox]
  lappend ::route_view_blockages [odb::dbObstruction_create $block $m6 \
    [expr {[$box xMin] + $pin_depth}] [$box yMin] [expr {[$box xMax] - $pin_depth}] [$box yMax]]
}
puts "Routing views: [expr {[llength $::route_view_swaps] / 2}] partitions, M6 blocked by the top"
