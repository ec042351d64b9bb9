# lbs_slice regions of the strip and channel units

source $::env(FLOW_DIR)/scripts/units.tcl
set block [ord::get_db_block]
set tiles [find_instances lbs_tile]
set reorder [lindex [find_instances lbs_reorder] 0]
set low [dbu_to_um [[$reorder getBBox] yMin]]
set high [dbu_to_um [[$reorder getBBox] yMax]]
set die [$block getDieArea]
set die_top [dbu_to_um [$die yMax]]

# Return the combinational cells that drive a list of pins, back to flops, blocks and ports
proc fan_in_cone {iterms} {
  set cone [dict create]
  set todo $iterms
  while {[llength $todo]} {
    set iterm [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend todo $input
        }
      }
    }
  }
  return [dict values $cone]
}

# Return the instances whose names start with a hierarchy prefix
proc named_cells {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

# Fence a list of cells into a box in um, other cells may also stand there
proc fence {name insts x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  set share [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
  puts [format "Region %s: %d cells, %.1f um2 in %.2f x %.2f um at %.2f %.2f (%.0f%%)" \
    $name [llength $insts] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 $share]
}

# Keep the 8 um channels between the tiles for the lane jogs
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  create_blockage -region [list [dbu_to_um [[$west getBBox] xMax]] $low [dbu_to_um [[$east getBBox] xMin]] $high]
}

# Second crossbar in its channel: the cone of the reorder unit's rx pins and the slot counter
set rx {}
foreach iterm [$reorder getITerms] {
  if {[string match {rx*} [[$iterm getMTerm] getName]]} {
    lappend rx $iterm
  }
}
set channel_west [dbu_to_um [[[lindex $tiles end] getBBox] xMax]]
set channel_east [dbu_to_um [[$reorder getBBox] xMin]]
fence xbar_out [concat [fan_in_cone $rx] [named_cells u_xbar_out.]] $channel_west $low $channel_east $high

# Descriptor stages in the strips over tile 2
set tile2 [[lindex $tiles 2] getBBox]
fence desc_stage1 [named_cells u_desc_stage1.] [dbu_to_um [$tile2 xMin]] $high [dbu_to_um [$tile2 xMax]] $die_top
fence desc_stage2 [named_cells u_desc_stage2.] [dbu_to_um [$tile2 xMin]] 0 [dbu_to_um [$tile2 xMax]] $low

# Credit station in the south strip near the middle, under tiles 1 and 2
fence credit_station [named_cells u_credit_station.] [dbu_to_um [[[lindex $tiles 1] getBBox] xMin]] 0 \
  [dbu_to_um [$tile2 xMax]] $low

# Configuration unit in the west region
fence config [named_cells u_config.] 0 $low [dbu_to_um [[[lindex $tiles 0] getBBox] xMin]] $high
