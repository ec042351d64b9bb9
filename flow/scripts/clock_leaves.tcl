# Clock leaf split after the tree
#
# The tree builder's leaf clusters can run along a channel beside the SRAMs or across an SRAM
# row: in the tile, leaf nets of 20 registers spanned up to 100 um and gave 254 ps of clock slew
# at TT (limit 60 ps), and the latest port registers. Each leaf net whose registers spread over
# more than CLOCK_LEAF_SPAN_UM is cut into groups no wider or taller than that, and each group
# but the first gets a copy of the leaf buffer, fed from the same net, at its centre. Leaf
# buffers that the tree builder left away from their registers (up to 50 um in the tile) move
# to them. The tree's dummy loads and any SRAM clock buffer stay on the first buffer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {$::env(CLOCK_LEAF_SPAN_UM) * $dbu}]

# Cut a list of {x y iterm} into runs whose coordinate (index) spans no more than span
proc cut_runs {sinks index span} {
  set runs {}
  set run {}
  set start ""
  foreach sink [lsort -integer -index $index $sinks] {
    set value [lindex $sink $index]
    if {$start ne "" && $value - $start > $span} {
      lappend runs $run
      set run {}
      set start ""
    }
    if {$start eq ""} {
      set start $value
    }
    lappend run $sink
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# Cut sinks into groups no taller and no wider than span
proc cut_groups {sinks span} {
  set groups {}
  foreach row [cut_runs $sinks 1 $span] {
    lappend groups {*}[cut_runs $row 0 $span]
  }
  return $groups
}

# A copy of a driver at x y, fed from its input net, that takes over a group of {x y iterm} sinks
proc copy_driver {block driver name input group x y} {
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $out
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $out
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

# The clock port's net above a clock net, through buffers and inverters only, or "" below a
# clock gate or anything else
proc port_above {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Find the leaf nets: driven by a buffer, loading registers and dummy loads only
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $inst
      continue
    }
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)} [$master getName]] && ($output eq "NULL" || [$output getNet] eq "NULL" ||
        [string match sram_clock_buffer_* [$inst getName]])} {
      continue
    }
    if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]] ||
        [[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {!$leaf || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    continue
  }
  lappend leaves [list $driver $sinks]
}

# Cut each one, and copy its buffer for every group but the first. A leaf buffer also moves
# to its registers when it stands away from them.
set copies 0
set cut 0
set moved 0
foreach leaf $leaves {
  lassign $leaf driver sinks
  set groups [cut_groups $sinks $span]
  set input [[$driver findITerm A] getNet]
  set index 0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach sink $group {
      incr sx [lindex $sink 0]
      incr sy [lindex $sink 1]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    if {[incr index] == 1} {
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $span / 3} {
        $driver setLocation $x $y
        incr moved
      }
      continue
    }
    copy_driver $block $driver "[$driver getName]_split_$index" $input $group $x $y
    incr copies
  }
  if {[llength $groups] > 1} {
    incr cut
  }
}
puts "Clock leaves: $cut of [llength $leaves] cut at $::env(CLOCK_LEAF_SPAN_UM) um with $copies buffer copies, $moved buffers moved to their registers"

# Branch nets: the same cut one level up. In the tile, a BUFx12 of the write lanes' gated branch
# drove eight leaf buffers over 167 um, from y = 14 to 159 um, and its far loads read 332 ps of
# slew at SS (limit 320 ps) and arrived up to 114 ps after the mean. A net of the tree that
# drives clock buffers only, over more than CLOCK_BRANCH_SPAN_UM, is cut the same way: each
# group but the first gets a copy of the driver at its centre, fed from the driver's input.
set branch_span [expr {$::env(CLOCK_BRANCH_SPAN_UM) * $dbu}]
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set branch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $inst
      continue
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} {
      set branch 0
      break
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      # a dummy load of the tree builder
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  # Only the tree builder's own buffers: the top's hand-built trunk (clock_*) keeps its shape
  if {!$branch || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2 ||
      ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  if {[lindex $xs end] - [lindex $xs 0] <= $branch_span && [lindex $ys end] - [lindex $ys 0] <= $branch_span} {
    continue
  }
  lappend branches [list $driver $sinks]
}
set branch_copies 0
foreach branch $branches {
  lassign $branch driver sinks
  set input [[$driver findITerm A] getNet]
  # The largest group stays on the driver
  set by_size {apply {{a b} {expr {[llength $a] - [llength $b]}}}}
  set index 0
  foreach group [lsort -decreasing -command $by_size [cut_groups $sinks $branch_span]] {
    if {[incr index] == 1} {
      continue
    }
    set sx 0
    set sy 0
    foreach sink $group {
      incr sx [lindex $sink 0]
      incr sy [lindex $sink 1]
    }
    copy_driver $block $driver "[$driver getName]_branch_$index" $input $group \
      [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    incr branch_copies
  }
}
puts "Clock branches: [llength $branches] over $::env(CLOCK_BRANCH_SPAN_UM) um cut with $branch_copies buffer copies"

# Far groups near the clock port: a group of clock buffers on the free registers' tree that lies
# within CLOCK_ROOT_BRANCH_UM of the clock port and farther than that from the buffer that drives
# it takes a copy of that buffer fed from the port, as a tap of its own that clock_balance.tcl
# delays to the others (or the buffer itself, when all its loads are such a group). In the tile
# the reset and event registers stand by their pins beside the clock pin, and their branch came
# down 115 um from the middle band: they arrived 74 ps after the mean.
set ::clock_root_taps {}
if {[info exists ::env(CLOCK_ROOT_BRANCH_UM)]} {
  source $::env(FLOW_DIR)/scripts/units.tcl
  set far [expr {$::env(CLOCK_ROOT_BRANCH_UM) * $dbu}]
  set port_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set far_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
        continue
      }
      set output [$inst findITerm Y]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL" ||
          [string match sram_clock_buffer_* [$inst getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
    if {$driver ne "" && [llength $sinks] > 0 && [string match clkbuf_* [$driver getName]]} {
      lappend far_nets [list $driver $sinks]
    }
  }
  foreach entry $far_nets {
    lassign $entry driver sinks
    set port_net [port_above [[$driver findITerm A] getNet]]
    if {$port_net eq ""} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set groups [cut_groups $sinks $branch_span]
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far || abs($x - $port_x) + abs($y - $port_y) > $far} {
        continue
      }
      if {[llength $groups] == 1} {
        set tap $driver
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $port_net
        $driver setLocation $x $y
      } else {
        set tap [copy_driver $block $driver "[$driver getName]_port_[incr index]" $port_net $group $x $y]
      }
      lappend ::clock_root_taps [list [$tap findITerm A] free [$tap getName]]
    }
  }
  puts "Clock branches: [llength $::clock_root_taps] fed from $::env(CLOCK_PORT) beside it"
}
