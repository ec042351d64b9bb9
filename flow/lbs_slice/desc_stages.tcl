# lbs_slice descriptor stages

# The plan puts descriptor stage 1 in the north strip, under the desc_in pins, and stage 2 in
# the south strip, over the desc_out pins, with the bus between them crossing tile 2 on M7.
# Left to itself, the global placer put 90% of stage 1 beside stage 2 in the south strip (one
# net to the pin and one to stage 2 weigh the same to it): desc_in then crossed the die to stage 1
# and missed setup by 629 ps, and the 1,024 flops crowded the south strip, whose horizontal
# tracks overflowed. So each stage's flops are put in a block of rows beside its pins, bit by
# bit in the pins' order, and fixed there (FIRM).
#
# Synthesis joins the stages through an inverter (both flops have only QN). Stage 1's inverter
# stands beside its flop and drives the bus across tile 2 on M7, where no buffer can stand: it
# becomes DESC_DRIVER, and the bus nets are dont_touch, since the resizer took about a second for
# each of them, in every repair, buffering a wire that it could only buffer in the strips.
source $::env(FLOW_DIR)/scripts/units.tcl

set ::desc_stage_rows $::env(DESC_STAGE_ROWS)
set ::desc_driver [[ord::get_db] findMaster $::env(DESC_DRIVER)]
if {$::desc_driver eq "NULL"} {
  utl::error FLW 765 "No master $::env(DESC_DRIVER)."
}

# The inverter after a stage 1 flop, which drives the bus to stage 2
proc bus_driver {flop} {
  set net [[$flop findITerm QN] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match INV* [[[lindex $loads 0] getMaster] getName]]} {
    utl::error FLW 766 "[$flop getName] does not drive one inverter."
  }
  set inverter [lindex $loads 0]
  set bus [[$inverter findITerm Y] getNet]
  foreach iterm [$bus getITerms] {
    if {[$iterm isInputSignal] && ![string match "u_desc_stage2.*" [string map {\\ {}} [[$iterm getInst] getName]]]} {
      utl::error FLW 767 "[$bus getName] reaches [[$iterm getInst] getName], not stage 2 only."
    }
  }
  return $inverter
}

# Flops of a stage, by bit, and the x of each bit's pin
proc desc_stage_flops {block stage port} {
  set by_name {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_desc_stage${stage}.q\\\[*" $name]} {
      dict set by_name $name $inst
    }
  }
  set flops {}
  for {set bit 0} {$bit < 512} {incr bit} {
    set name "u_desc_stage${stage}.q\[$bit\]\$_DFF_P_"
    if {![dict exists $by_name $name]} {
      utl::error FLW 760 "Descriptor stage $stage has no flop for bit $bit."
    }
    set inst [dict get $by_name $name]
    set bterm [$block findBTerm "${port}\[$bit\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 761 "No pin ${port}\[$bit\]."
    }
    set box [$bterm getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
  return [lsort -integer -index 0 $flops]
}

# The rows of the strip that lie within y_low and y_high and span x_low to x_high, nearest the
# pins first
proc strip_rows {block y_low y_high x_low x_high from_top} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 {*}[expr {$from_top ? "-decreasing" : ""}] $rows]
  return [lmap entry $rows {lindex $entry 1}]
}

# Whether a box overlaps a placed instance in the same row
proc spot_taken {taken x_low x_high} {
  foreach span $taken {
    lassign $span low high
    if {$x_low < $high && $x_high > $low} {
      return 1
    }
  }
  return 0
}

# Put the flops in columns of one flop a row, as many rows as DESC_STAGE_ROWS, spread
# evenly under the pins' span
proc place_desc_stage {block stage port rows {columns_of ""}} {
  set flops [desc_stage_flops $block $stage $port]
  set count [llength $flops]
  set row_count [llength $rows]
  set columns [expr {int(ceil(double($count) / $row_count))}]
  set first [lindex $flops 0 0]
  set last [lindex $flops end 0]
  if {$columns_of ne ""} {
    lassign $columns_of first last
  }
  set site [[[lindex $rows 0] getSite] getWidth]
  set flop_width [[[lindex $flops 0 1] getMaster] getWidth]
  set width $flop_width
  if {$stage == 1} {
    set width [expr {$width + [$::desc_driver getWidth]}]
  }
  set pitch [expr {double($last - $first) / max(1, $columns - 1)}]
  if {$pitch < $width + $site} {
    utl::error FLW 762 "Stage $stage's pins are too close for $columns columns of flops."
  }

  # Fixed cells already in the rows
  set taken {}
  foreach row $rows {
    dict set taken [[$row getBBox] yMin] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      if {[dict exists $taken [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }

  set index 0
  foreach entry $flops {
    lassign $entry pin_x inst
    set column [expr {$index / $row_count}]
    set row [lindex $rows [expr {$index % $row_count}]]
    set box [$row getBBox]
    # Each row steps east by a fraction of the column pitch, so that the column's bits stand at
    # their own x and take their own M7 track across the partition: with a column's 14 bits one
    # above the other, its nets met in one global-routing cell column (0.57 um, about six M7
    # tracks free) and global routing took them round through the channels on M3.
    set stagger [expr {($index % $row_count) * $pitch / $row_count}]
    set x [expr {$first + round($column * $pitch + $stagger) - $width / 2}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    # Step east a site at a time past any cell in the way
    while {[spot_taken [dict get $taken [$box yMin]] $x [expr {$x + $width}]]} {
      incr x $site
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    if {$stage == 1} {
      set inverter [bus_driver $inst]
      $inverter swapMaster $::desc_driver
      $inverter setOrient [$row getOrient]
      $inverter setLocation [expr {$x + $flop_width}] [$box yMin]
      $inverter setPlacementStatus FIRM
      [[$inverter findITerm Y] getNet] setDoNotTouch 1
    }
    dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
    incr index
  }
  puts [format "Descriptor stage %d: %d flops in %d rows and %d columns, %.3f um apart, x %.1f to %.1f um" \
    $stage $count $row_count $columns [dbu_to_um $pitch] [dbu_to_um $first] [dbu_to_um $last]]
  return [list $first $last]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set partition_low [um $::env(PARTITION_ORIGIN_Y)]
set partition_high [expr {$partition_low + [um 244]}]

# Stage 1 in the north strip's rows nearest the north edge, stage 2 in the south strip's
# rows nearest the south edge
# The rows must hold the pins' span and a flop's width beyond it
proc pin_span {block port} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match "${port}\\\[*" [string map {\\ {}} [$bterm getName]]]} {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
    }
  }
  set xs [lsort -integer $xs]
  return [list [expr {[lindex $xs 0] - [um 2]}] [expr {[lindex $xs end] + [um 2]}]]
}
lassign [pin_span $block desc_in] in_low in_high
lassign [pin_span $block desc_out] out_low out_high
set span [list [expr {min($in_low, $out_low)}] [expr {max($in_high, $out_high)}]]
set north [strip_rows $block $partition_high [$die yMax] {*}$span 1]
set south [strip_rows $block [$die yMin] $partition_low {*}$span 0]
if {[llength $north] < $::desc_stage_rows || [llength $south] < $::desc_stage_rows} {
  utl::error FLW 763 "The strips have [llength $north] and [llength $south] rows over the descriptor pins, not $::desc_stage_rows."
}
# Stage 2 takes stage 1's columns, so that each bit runs straight down tile 2 on M7: with
# each stage spread under its own pins, every bus net needed a jog of 5 to 7 um, which has no
# horizontal layer over the partition, and global routing overflowed there on 10,000 cells.
set columns [place_desc_stage $block 1 desc_in [lrange $north 0 [expr {$::desc_stage_rows - 1}]]]
set south_rows [lrange $south 0 [expr {$::desc_stage_rows - 1}]]
place_desc_stage $block 2 desc_out $south_rows $columns

# In the same columns each bus net still jogged by up to about 1 um, from the driver's output pin,
# which stands beside stage 1's flop, to stage 2's data pin. Over the partition the top has no
# horizontal layer, so global routing put 1,464 of its 1,597 overflowing cells on those jogs just
# above the south strip, and the bus took the channels beside tile 2 instead of M7 over it. Move
# each stage 2 flop along its row so that its data pin stands under its driver's pin.
proc align_stage2 {block rows} {
  set site [[[lindex $rows 0] getSite] getWidth]
  set row_y {}
  foreach row $rows {
    dict set row_y [[$row getBBox] yMin] [$row getBBox]
  }
  # The bus loads, by driver
  set pairs {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "u_desc_stage1.q\\\[*" $name]} {
      continue
    }
    set driver [[bus_driver $inst] findITerm Y]
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pairs [list $driver $iterm]
      }
    }
  }
  if {[llength $pairs] != 512} {
    utl::error FLW 768 "Found [llength $pairs] descriptor bus loads, not 512."
  }
  set stage2 {}
  foreach pair $pairs {
    dict set stage2 [[lindex $pair 1] getInst] 1
  }
  # Cells already in the rows, other than stage 2
  set taken {}
  foreach y [dict keys $row_y] {
    dict set taken $y {}
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![dict exists $stage2 $inst]} {
      set box [$inst getBBox]
      if {[dict exists $taken [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set max_jog 0
  set off_pin 0
  foreach pair [lsort -command {apply {{a b} {
      expr {[[[lindex $a 0] getBBox] xMin] - [[[lindex $b 0] getBBox] xMin]}}}} $pairs] {
    lassign $pair driver load
    set inst [$load getInst]
    set box [$inst getBBox]
    set row [dict get $row_y [$box yMin]]
    set driver_box [$driver getBBox]
    set load_box [$load getBBox]
    set target [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set offset [expr {([$load_box xMin] + [$load_box xMax]) / 2 - [$box xMin]}]
    set x [expr {$target - $offset}]
    set x [expr {[$row xMin] + round(double($x - [$row xMin]) / $site) * $site}]
    set width [$box getDX]
    set placed 0
    set steps {0}
    for {set step 1} {$step <= 60} {incr step} {
      lappend steps $step -$step
    }
    foreach step $steps {
      set candidate [expr {$x + $step * $site}]
      if {![spot_taken [dict get $taken [$box yMin]] $candidate [expr {$candidate + $width}]]} {
        set x $candidate
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 769 "No free spot for [$inst getName] within 60 sites of its driver's pin."
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
    set jog [expr {abs($x + $offset - $target)}]
    set max_jog [expr {max($max_jog, $jog)}]
    if {$jog > $site} {
      incr off_pin
    }
  }
  puts [format "Descriptor stage 2 aligned under its drivers: %d of 512 bus nets more than a site off, largest jog %.3f um" \
    $off_pin [dbu_to_um $max_jog]]
}
align_stage2 $block $south_rows
