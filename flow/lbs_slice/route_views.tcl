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
set m7 [[ord::get_db_tech] findLayer M7]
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
# The blockage covers the partition to within pin_depth of its west and east edges. In those edge
# strips it covers everything but the y-span of each M6 pin and one M6 pitch either side, since a
# strip left open let global routing jog top nets on M6 in the gcell column over the reorder unit's
# east edge, which has no M6 pin, and detailed routing then met the unit's M6 obstruction there.
set db [ord::get_db]
set pin_depth [um 0.57]
set pin_margin [um 0.064]
set edge_blockages 0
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
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  lappend ::route_view_blockages [odb::dbObstruction_create $block $m6 \
    [expr {$x0 + $pin_depth}] $y0 [expr {$x1 - $pin_depth}] $y1]

  # The M6 signal pins in each edge strip, as y-spans widened by the margin (supply pins are straps)
  set spans [dict create west {} east {}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_m6 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $m6} {
          set on_m6 1
        }
      }
    }
    if {!$on_m6} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] <= $x0 + $pin_depth} {
      set side west
    } elseif {[$pin xMin] >= $x1 - $pin_depth} {
      set side east
    } else {
      utl::error FLW 794 "M6 pin [$iterm getName] of [$inst getName] lies in neither edge strip."
    }
    dict lappend spans $side [list [expr {max($y0, [$pin yMin] - $pin_margin)}] \
      [expr {min($y1, [$pin yMax] + $pin_margin)}]]
  }
  foreach side {west east} {
    # A side without M6 signal pins is blocked a strip's width beyond the edge as well, over the
    # gcell column that straddles it: global routing reads a partly blocked gcell as open. M7 is
    # blocked over the same strip, since global routing took nets down M7 in that column and through
    # a via stack to M4 within the 0.066 um that lie outside the reorder unit.
    set beyond [expr {[llength [dict get $spans $side]] == 0 ? $pin_depth : 0}]
    if {$side eq "west"} {
      set strip [list [expr {$x0 - $beyond}] [expr {$x0 + $pin_depth}]]
    } else {
      set strip [list [expr {$x1 - $pin_depth}] [expr {$x1 + $beyond}]]
    }
    if {$beyond > 0} {
      lappend ::route_view_blockages [odb::dbObstruction_create $block $m7 \
        [lindex $strip 0] $y0 [lindex $strip 1] $y1]
      incr edge_blockages
    }
    # Block the strip between the merged pin spans
    set free $y0
    foreach span [concat [lsort -integer -index 0 [dict get $spans $side]] [list [list $y1 $y1]]] {
      lassign $span low high
      if {$low > $free} {
        lappend ::route_view_blockages [odb::dbObstruction_create $block $m6 \
          [lindex $strip 0] $free [lindex $strip 1] $low]
        incr edge_blockages
      }
      set free [expr {max($free, $high)}]
    }
  }
}
puts "Routing views: [expr {[llength $::route_view_swaps] / 2}] partitions, M6 blocked by the top\
  ($edge_blockages blockages in the edge strips between M6 pins)"
