# lbs_slice clock trunk, before the clock tree
#
# The clock enters at the middle of the south edge. A trunk of buffers runs west and east along
# the south strip, with a buffer every CLOCK_TRUNK_STEP_UM. Two spines climb from it, one in the
# west region and one in the second crossbar's channel, where there are rows, to a trunk along
# the north strip. Each partition's clock pin, on its south edge, has a tap buffer of its own on
# the south trunk. The top's registers are split into regions (the west region, the channel and
# the east strip in north and south halves, the strips in pieces of at most CLOCK_REGION_UM),
# each with a root buffer at the centre of its sinks, fed from the nearest trunk buffer. The tree
# builder then builds a tree below each region root and below each clock gate only (-clk_nets),
# so the trunk is not rebuilt, and no tree runs over a partition. A region root fed across a
# partition had 270 ps on that wire alone, and a single root for the north strip left its
# registers 650 to 995 ps apart. clock_balance.tcl then delays the early taps after the tree.
# ::clock_taps keeps the taps for it.

source $::env(FLOW_DIR)/scripts/pre_cts.tcl

set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]
set ::dbu $dbu
set ::die_x0 [[$block getDieArea] xMin]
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

# The channel between the two partitions furthest east holds the second spine
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set ::channel_x [expr {([[[lindex $ordered end-1] getBBox] xMax] + [[[lindex $ordered end] getBBox] xMin]) / 2}]

proc clock_region {x y} {
  set piece [expr {int(floor(($x - $::die_x0) / ($::env(CLOCK_REGION_UM) * $::dbu)))}]
  set middle [expr {($::part_y0 + $::part_y1) / 2}]
  if {$y < $::part_y0} {
    return south_$piece
  }
  if {$y > $::part_y1} {
    return north_$piece
  }
  set half [expr {$y < $middle ? "south" : "north"}]
  if {$x < $::part_x0} {
    return west_$half
  }
  if {$x > $::part_x1} {
    return east_$half
  }
  return channel_$half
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

# The trunk: a root beside the clock port, and buffers every CLOCK_TRUNK_STEP_UM
set port [$block findBTerm $::env(CLOCK_PORT)]
set port_box [$port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set south_y [expr {$::part_y0 / 2}]
set north_y [expr {($::part_y1 + [[$block getDieArea] yMax]) / 2}]
set step [expr {$::env(CLOCK_TRUNK_STEP_UM) * $dbu}]
set die [$block getDieArea]

foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root [trunk_buffer clock_trunk_root $root_x $south_y]
[buffer_input $root] connect $clock_net
set ::trunk [list [list $root $root_x $south_y]]

# A chain of trunk buffers from a buffer to a point, a step apart, first along x and then y
proc trunk_chain {name from x y} {
  lassign [$from getLocation] fx fy
  set index 0
  set previous $from
  foreach axis {x y} {
    while {1} {
      set gap [expr {$axis eq "x" ? $x - $fx : $y - $fy}]
      if {abs($gap) < $::step / 4} {
        break
      }
      set move [expr {abs($gap) < $::step ? $gap : ($gap > 0 ? $::step : -$::step)}]
      if {$axis eq "x"} {
        set fx [expr {$fx + $move}]
      } else {
        set fy [expr {$fy + $move}]
      }
      set inst [trunk_buffer ${name}_[incr index] $fx $fy]
      [buffer_input $inst] connect [buffer_output $previous]
      lappend ::trunk [list $inst $fx $fy]
      set previous $inst
    }
  }
  return $previous
}
set ::step $step

# The south trunk, the spines in the west region and the channel, and the north trunk
set west_x [expr {([$die xMin] + $::part_x0) / 2}]
set channel_x $::channel_x
set south_west [trunk_chain clock_trunk_south_west $root $west_x $south_y]
set south_east [trunk_chain clock_trunk_south_east $root [expr {[$die xMax] - $step / 4}] $south_y]
set west_top [trunk_chain clock_trunk_west_spine $south_west $west_x $north_y]
set channel_bottom ""
set best 1e12
foreach entry $::trunk {
  lassign $entry inst tx ty
  if {$ty == $south_y && abs($tx - $channel_x) < $best} {
    set best [expr {abs($tx - $channel_x)}]
    set channel_bottom $inst
  }
}
set channel_top [trunk_chain clock_trunk_channel_spine $channel_bottom $channel_x $north_y]
set middle_x [expr {($west_x + $channel_x) / 2}]
trunk_chain clock_trunk_north_west $west_top $middle_x $north_y
trunk_chain clock_trunk_north_middle $channel_top [expr {$middle_x + $step / 2}] $north_y
trunk_chain clock_trunk_north_east $channel_top [expr {[$die xMax] - $step / 4}] $north_y

# The trunk buffer nearest to a point
proc nearest_trunk {x y} {
  set best ""
  set distance 1e12
  foreach entry $::trunk {
    lassign $entry inst tx ty
    set d [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$d < $distance} {
      set distance $d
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
  set tap [trunk_buffer clock_tap_$name $x $south_y]
  $iterm connect [buffer_output $tap]
  [buffer_input $tap] connect [buffer_output [nearest_trunk $x $south_y]]
  lappend ::clock_taps [list [buffer_input $tap] partition $name]
}

# A root at the centre of each region's sinks
set tree_nets {}
set ::clock_region_sinks {}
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
    lappend ::clock_region_sinks [list $iterm [[buffer_output $tap] getName]]
  }
  [buffer_input $tap] connect [buffer_output [nearest_trunk $x $y]]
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
