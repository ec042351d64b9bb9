# Scan chain stitching

# Chains are stitched by location after global placement. The scan flops are split into
# SCAN_CHAINS columns of equal count, west to east (or rows, see below). Column i becomes chain f + i, with f the
# SCAN_FIRST_CHAIN, and runs from its scan_in up the west half of the column and down the
# east half to its scan_out, in a serpentine of 2 um bands. SDFH has only QN, so every flop
# inverts: a chain of odd length ends in an inverter, and scan_out repeats scan_in.
source $::env(FLOW_DIR)/scripts/units.tcl
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 730 "Only $total scan flops for $chains chains."
}

# Order flops in bands of height $band, alternating direction band by band
proc serpentine {flops band upward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Return the net that scan_in drives, through its port buffer
proc chain_start {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [output_net $block [$iterm getInst] Y]
    }
  }
  set buffer [port_buffer $block "[string map {[ _ ] {}} $name]_buffer" [$bterm getBBox]]
  [$buffer findITerm A] connect $net
  return [output_net $block $buffer Y]
}

# Return the input pin of the buffer that drives scan_out, freed from its tie cell
proc chain_end {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    $bterm disconnect
    remove_idle_ties $net
    set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
    $bterm connect $net
    set driver [port_buffer $block "[string map {[ _ ] {}} $name]_buffer" [$bterm getBBox]]
    [$driver findITerm Y] connect $net
  }
  set input [$driver findITerm A]
  set tied [$input getNet]
  if {$tied ne "NULL"} {
    $input disconnect
    remove_idle_ties $tied
  }
  return $input
}

# Add a buffer beside a port
proc port_buffer {block name box} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove tie cells that no longer drive anything, with their nets
proc remove_idle_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set terms [$net getITerms]
  foreach iterm $terms {
    if {![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  foreach iterm $terms {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Return the net on an output pin, creating one on an unloaded output
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# The clock region of a flop at the top: the west region, the strips and the channel between
# the partitions, as the clock trunk splits them (lbs_slice/clock_trunk.tcl)
set ::partition_box {}
set ::partition_boxes {}
foreach inst [$block getInsts] {
  if {[info exists ::env(SCAN_LOCKUP_LATCH)] && [[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$::partition_box eq ""} {
      set ::partition_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $::partition_box x0 y0 x1 y1
      set ::partition_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
proc clock_region {flop} {
  if {$::partition_box eq ""} {
    return core
  }
  lassign $flop x y
  lassign $::partition_box x0 y0 x1 y1
  if {$y < $y0} {
    return south
  } elseif {$y > $y1} {
    return north
  } elseif {$x < $x0} {
    return west
  } elseif {$x > $x1} {
    return east
  }
  return channel
}

# The centre of a port's pin
proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance between two points, or between a point and a flop's centre
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The cost of a hop: its distance, four times over where the box between its ends overlaps a
# partition by more than 5 um. No buffer stands over a partition, so such a hop takes a long
# unbuffered wire: from the bottom of the second crossbar's channel to the east strip, 10 um
# over the reorder unit's south edge, one took 320 ps and missed setup by 114 ps at placement.
proc hop_cost {a b} {
  set cost [distance $a $b]
  set margin [um 5]
  set x0 [expr {min([lindex $a 0], [lindex $b 0])}]
  set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
  set y0 [expr {min([lindex $a 1], [lindex $b 1])}]
  set y1 [expr {max([lindex $a 1], [lindex $b 1])}]
  foreach box $::partition_boxes {
    lassign $box px0 py0 px1 py1
    if {$x0 < $px1 - $margin && $x1 > $px0 + $margin && $y0 < $py1 - $margin && $y1 > $py0 + $margin} {
      return [expr {4 * $cost}]
    }
  }
  return $cost
}

# The order of a chain's regions, and the direction of each, that makes the costliest hop between
# regions cheapest, and then their sum (hop_cost). A hop between regions runs from a lockup latch that opens
# on the falling edge, so it has half a cycle; the hops from scan_in and to scan_out have their
# ports' budgets, which leave about as much in functional mode. With the regions always in one
# order and each run the same way, a chain of the east column passed from the east strip's
# egress registers, by the north edge, to the west end of the south strip, and that hop missed
# setup by 148 ps at placement.
proc region_order {parts start finish} {
  set best ""
  foreach names [permutations [dict keys $parts]] {
    set count [llength $names]
    for {set turn 0} {$turn < (1 << $count)} {incr turn} {
      set hops {}
      set here $start
      set index 0
      foreach name $names {
        set part [dict get $parts $name]
        if {($turn >> $index) & 1} {
          set first [lindex $part end]
          set last [lindex $part 0]
        } else {
          set first [lindex $part 0]
          set last [lindex $part end]
        }
        lappend hops [hop_cost $here $first]
        set here $last
        incr index
      }
      lappend hops [hop_cost $here $finish]
      set cost [list [tcl::mathfunc::max {*}$hops] [tcl::mathop::+ {*}$hops]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best [list $names $turn]
        set best_cost $cost
      }
    }
  }
  lassign $best names turn
  set order {}
  set labels {}
  set index 0
  foreach name $names {
    set part [dict get $parts $name]
    if {($turn >> $index) & 1} {
      set part [lreverse $part]
      lappend labels "$name (reversed)"
    } else {
      lappend labels $name
    }
    lappend order {*}$part
    incr index
  }
  set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  puts [format "Scan regions in the order %s: costliest hop %.1f um, all hops %.1f um" [join $labels ", "] \
    [expr {[lindex $best_cost 0] / $unit}] [expr {[lindex $best_cost 1] / $unit}]]
  return $order
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

# Stitch each chain
# At the top, each chain runs through one clock region after another, and a lockup latch on
# the clock of the last flop of a region holds its data for half a cycle into the next region.
# The regions' order and directions come from region_order, which also counts the way from the
# chain's last flop to scan_out: ending in the north strip, one chain's last flop missed the
# scan_out budget by 218 ps.
#
# A lockup latch halves the time of its hop, since it opens on the falling edge, and it guards
# hold only where the two regions' clocks may differ by more than a hop's own delay. A hop longer
# than SCAN_LOCKUP_MAX_UM therefore takes no latch: its wire's delay guards hold, and the hold
# repair after the tree sees it as any other scan path. Crossing 150 um and more of the strips
# and the edge of the reorder unit, such half-cycle hops missed setup by 114 to 148 ps at placement.
set lockup [expr {[info exists ::env(SCAN_LOCKUP_LATCH)] ? [[ord::get_db] findMaster $::env(SCAN_LOCKUP_LATCH)] : ""}]
set lockups 0
set long_hops 0

# The centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the flops into columns, and give a column without a register that reset clears the
# nearest such register of another column that has more than one
proc resettable {flop} {
  set name [[lindex $flop 2] getName]
  return [expr {[string match {*$_SDFF*} $name] && ![string match $::env(SCAN_SYNC_PATTERN) $name]}]
}
# With SCAN_CHAIN_SPLIT = rows, the flops are split into rows of equal count instead, north to
# south, and each row is then taken west to east like a column. In the reorder unit a row is an
# output's band, so that no hop runs between the clock branches of two outputs.
set split [expr {[info exists ::env(SCAN_CHAIN_SPLIT)] ? $::env(SCAN_CHAIN_SPLIT) : "columns"}]
if {$split eq "rows"} {
  set flops [lsort -integer -decreasing -index 1 $flops]
}
set columns {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  lappend columns [lsort -integer -index 0 [lrange $flops $first $last]]
}
puts "Scan chains split into $chains $split"
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lindex $columns $chain]
  set found 0
  foreach flop $column {
    if {[resettable $flop]} {
      set found 1
      break
    }
  }
  if {$found} {
    continue
  }
  set cx [expr {([lindex $column 0 0] + [lindex $column end 0]) / 2}]
  set best ""
  for {set donor 0} {$donor < $chains} {incr donor} {
    if {$donor == $chain} {
      continue
    }
    set spare -1
    foreach flop [lindex $columns $donor] {
      incr spare [resettable $flop]
    }
    if {$spare < 1} {
      continue
    }
    set index 0
    foreach flop [lindex $columns $donor] {
      if {[resettable $flop] && ($best eq "" || abs([lindex $flop 0] - $cx) < [lindex $best 0])} {
        set best [list [expr {abs([lindex $flop 0] - $cx)}] $donor $index $flop]
      }
      incr index
    }
  }
  if {$best eq ""} {
    utl::error FLW 731 "No register that reset clears outside the synchronisers for scan chain $chain."
  }
  lassign $best distance donor index flop
  # The column gives back its flop nearest the donor's, so that the chains keep their lengths: on
  # the top, the west column that gave two such registers was four flops shorter than the longest
  set donor_column [lreplace [lindex $columns $donor] $index $index]
  set dx [expr {([lindex $donor_column 0 0] + [lindex $donor_column end 0]) / 2}]
  set back 0
  for {set i 1} {$i < [llength $column]} {incr i} {
    if {abs([lindex $column $i 0] - $dx) < abs([lindex $column $back 0] - $dx)} {
      set back $i
    }
  }
  set given [lindex $column $back]
  lset columns $donor [lsort -integer -index 0 [concat $donor_column [list $given]]]
  lset columns $chain [concat [lreplace $column $back $back] [list $flop]]
  puts "Scan chain $chain takes [[lindex $flop 2] getName] to end on, and gives [[lindex $given 2] getName]"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lindex $columns $chain]
  set regions {}
  foreach flop $column {
    dict lappend regions [clock_region $flop] $flop
  }
  set port [expr {$::env(SCAN_FIRST_CHAIN) + $chain}]
  set parts {}
  foreach region {west north channel east south core} {
    if {![dict exists $regions $region]} {
      continue
    }
    set part [dict get $regions $region]
    set half [expr {[llength $part] / 2}]
    dict set parts $region [concat [serpentine [lrange $part 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $part $half end] $band 0]]
  }
  set order {}
  if {[dict size $parts] > 1} {
    set order [region_order $parts [port_centre $block "scan_in\[$port\]"] \
      [port_centre $block "scan_out\[$port\]"]]
  } else {
    set order [lindex $parts 1]
  }
  set insts [lmap flop $order {lindex $flop 2}]
  set region_of {}
  foreach flop $order {
    dict set region_of [lindex $flop 2] [clock_region $flop]
  }

  # End on a register that reset clears, so that scan_out is known after reset, and on no
  # synchroniser's first stage: bring the last such flop to the end. Synthesis names the
  # registers with a synchronous reset after their cell ($_SDFF_, $_SDFFE_, $_SDFFCE_).
  set pattern $::env(SCAN_SYNC_PATTERN)
  set index [llength $insts]
  while {[incr index -1] >= 0} {
    set name [[lindex $insts $index] getName]
    if {[string match {*$_SDFF*} $name] && ![string match $pattern $name]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 731 "Scan chain $chain holds no register with a reset outside the synchronisers."
  }
  set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]

  set previous [chain_start $block "scan_in\[$port\]"]
  set region ""
  set last_inst ""
  foreach inst $insts {
    set here [dict get $region_of $inst]
    if {$lockup ne "" && $last_inst ne "" && $here ne $region &&
        [distance [centre $last_inst] [centre $inst]] > [um $::env(SCAN_LOCKUP_MAX_UM)]} {
      incr long_hops
    } elseif {$lockup ne "" && $last_inst ne "" && $here ne $region} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_[incr lockups]"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      set previous [output_net $block $latch Q]
      $latch setLocation {*}[$last_inst getLocation]
      $latch setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
    set region $here
    set last_inst $inst
  }

  # Invert once more after an odd count
  set end [chain_end $block "scan_out\[$port\]"]
  set tail [lindex $insts end]
  if {[llength $insts] % 2} {
    regexp {_(L|R|SL)$} [[$tail getMaster] getName] -> vt
    set master [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt]
    set inverter [odb::dbInst_create $block $master "scan_out_inverter_$port"]
    [$inverter findITerm A] connect $previous
    set previous [output_net $block $inverter Y]
    $inverter setLocation {*}[$tail getLocation]
    $inverter setPlacementStatus PLACED
  }

  # Hold scan_out low while scan_en is low: in functional mode the last flop can carry data
  # that no reset clears (an SRAM's unwritten word), and a four-state run of the tile read
  # scan_out unknown after reset.
  set enable [[$tail findITerm SE] getNet]
  regexp {_(L|R|SL)$} [[$tail getMaster] getName] -> vt
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_$vt] "scan_out_gate_$port"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable
  set previous [output_net $block $gate Y]
  $gate setLocation {*}[$tail getLocation]
  $gate setPlacementStatus PLACED
  $end connect $previous
  puts "Scan chain $port: [llength $insts] flops, [[lindex $insts 0] getName] to [$tail getName]"
}
if {$lockup ne ""} {
  puts "Scan lockup latches: $lockups; region changes over more than $::env(SCAN_LOCKUP_MAX_UM) um without one: $long_hops"
} else {
  puts "Scan lockup latches: $lockups"
}
