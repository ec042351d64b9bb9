# lbs_slice clock trunk, before the clock tree
#
# The clock enters at the middle of the south edge. A trunk of buffers runs west and east along
# the south strip. Each partition's clock pin, on its south edge, has a tap buffer of its own on
# the trunk, and the top's registers are split by region (west region, north strip, south strip,
# second crossbar's channel, east strip), each region with a root buffer at the centre of its
# sinks, fed from the nearest trunk buffer. The tree builder then builds a tree below each region
# root and below each clock gate only (-clk_nets), so the trunk is not rebuilt, and no tree runs
# over a partition. clock_balance.tcl then delays the early taps after the tree.
# ::clock_taps keeps the taps for it.

source $::env(FLOW_DIR)/scripts/pre_cts.tcl

set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$::buffer_master eq "NULL"} {
  utl::error FLW 1 "No cell $::env(CLOCK_TRUNK_BUFFER) for the clock trunk"
}

# Partitions and the regions between them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  utl::error FLW 1 "No partition in the design"
}
set ::part_x0 1e12
set ::part_x1 -1e12
set ::part_y0 1e12
set ::part_y1 -1e12
foreach inst $partitions {
  set box [$inst getBBox]
  set ::part_x0 [expr {min($::part_x0, [$box xMin])}]
  set ::part_x1 [expr {max($::part_x1, [$box xMax])}]
  set ::part_y0 [expr {min($::part_y0, [$box yMin])}]
  set ::part_y1 [expr {max($::part_y1, [$box yMax])}]
}

proc clock_region {x y} {
  if {$y < $::part_y0} {
    return south
  }
  if {$y > $::part_y1} {
    return north
  }
  if {$x < $::part_x0} {
    return west
  }
  if {$x > $::part_x1} {
    return east
  }
  return channel
}

# Sort the clock net's loads into partition pins and regions
set clock_net [$block findNet $::env(CLOCK_PORT)]
if {$clock_net eq "NULL"} {
  utl::error FLW 1 "No clock net $::env(CLOCK_PORT)"
}
set partition_pins {}
array set region_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partition_pins $iterm
    continue
  }
  lassign [$inst getLocation] x y
  lappend region_sinks([clock_region $x $y]) $iterm
}

# A buffer at a place, with a new net on its output
proc trunk_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc buffer_input {inst} {
  return [$inst findITerm A]
}
proc buffer_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# The trunk: a root beside the clock port, and buffers every CLOCK_TRUNK_STEP_UM both ways
set port [$block findBTerm $::env(CLOCK_PORT)]
set port_box [$port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y [expr {$::part_y0 / 2}]
set step [expr {$::env(CLOCK_TRUNK_STEP_UM) * $dbu}]
set die [$block getDieArea]

foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root [trunk_buffer clock_trunk_root $root_x $trunk_y]
[buffer_input $root] connect $clock_net
set ::trunk [list [list $root $root_x]]
foreach direction {-1 1} side {west east} {
  set previous $root
  set x $root_x
  set index 0
  while {1} {
    set x [expr {$x + $direction * $step}]
    if {$x < [$die xMin] + $step / 4 || $x > [$die xMax] - $step / 4} {
      break
    }
    set inst [trunk_buffer clock_trunk_${side}_[incr index] $x $trunk_y]
    [buffer_input $inst] connect [buffer_output $previous]
    lappend ::trunk [list $inst $x]
    set previous $inst
  }
}

# The trunk buffer nearest to a point in x
proc nearest_trunk {x} {
  set best ""
  set distance 1e12
  foreach entry $::trunk {
    lassign $entry inst tx
    if {abs($tx - $x) < $distance} {
      set distance [expr {abs($tx - $x)}]
      set best $inst
    }
  }
  return $best
}

# A tap buffer below each partition's clock pin
set ::clock_taps {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set name [[$iterm getInst] getName]
  set tap [trunk_buffer clock_tap_$name $x $trunk_y]
  $iterm connect [buffer_output $tap]
  [buffer_input $tap] connect [buffer_output [nearest_trunk $x]]
  lappend ::clock_taps [list [buffer_input $tap] partition $name]
}

# A root at the centre of each region's sinks
set tree_nets {}
foreach region [lsort [array names region_sinks]] {
  set sx 0.0
  set sy 0.0
  foreach iterm $region_sinks($region) {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $region_sinks($region)]
  set x [expr {$sx / $count}]
  set y [expr {$sy / $count}]
  set tap [trunk_buffer clock_region_$region $x $y]
  foreach iterm $region_sinks($region) {
    $iterm connect [buffer_output $tap]
  }
  [buffer_input $tap] connect [buffer_output [nearest_trunk $x]]
  lappend ::clock_taps [list [buffer_input $tap] free $region]
  lappend tree_nets [[buffer_output $tap] getName]
  puts [format "Clock region %s: %d sinks, root at (%.1f, %.1f) um" $region $count \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Trees below the region roots and below every clock gate
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
puts "Clock trunk: [llength $::trunk] buffers, [llength $partition_pins] partition taps, [llength $tree_nets] tree nets"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets]}"
