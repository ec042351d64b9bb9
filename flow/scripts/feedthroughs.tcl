# Feedthrough buffers

# A lane that only passes through a partition leaves synthesis as one buffer between an
# input port and an output port. Keep that buffer, which global placement would otherwise
# remove, leaving a bare wire from pin to pin that buffer_ports skips. Give it the drive for
# the wire across the partition, and fix it in the row of its east pin, against the east
# edge: the wire from the west pin then runs straight across the SRAM rows on M6, and no
# feedthrough needs a vertical escape over an SRAM that stands against the west edge.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(FEEDTHROUGH_BUFFER)]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the rows that end at the east edge, and those that start at the west edge, and the fixed
# cells already in them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set east_rows {}
set west_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == [$core xMax]} {
    dict set east_rows [$box yMin] [list $row [$box xMax] {}]
  }
  if {[$box xMin] == [$core xMin]} {
    dict set west_rows [$box yMin] [list $row [$box xMin] {}]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    if {[dict exists $east_rows [$box yMin]]} {
      lassign [dict get $east_rows [$box yMin]] row free taken
      lappend taken [list [$box xMin] [$box xMax]]
      dict set east_rows [$box yMin] [list $row $free $taken]
    }
    if {[dict exists $west_rows [$box yMin]]} {
      lassign [dict get $west_rows [$box yMin]] row free taken
      lappend taken [list [$box xMin] [$box xMax]]
      dict set west_rows [$box yMin] [list $row $free $taken]
    }
  }
}

# Return the x of the easternmost free spot for a cell left of free, clear of the fixed cells
proc free_spot {row free taken width site_width} {
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + ($free - $width - $origin) / $site_width * $site_width}]
  foreach span [lsort -integer -decreasing -index 0 $taken] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      set x [expr {$origin + ($left - $width - $origin) / $site_width * $site_width}]
    }
  }
  return $x
}

# Return the x of the westernmost free spot for a cell right of free, clear of the fixed cells
proc west_spot {row free taken width site_width} {
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + ($free - $origin + $site_width - 1) / $site_width * $site_width}]
  foreach span [lsort -integer -increasing -index 0 $taken] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      set x [expr {$origin + ($right - $origin + $site_width - 1) / $site_width * $site_width}]
    }
  }
  return $x
}

# The row of a pin's centre
proc pin_row {pin core row_height} {
  set box [[lindex [$pin getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
}

# An input buffer for a feedthrough whose west pin has a row at the west edge
# Without it the port's driver alone drives the wire across the partition, and where the router
# detours that wire the lane misses its budget. Where an SRAM stands against the west edge there
# is no row, and the lane keeps its one buffer.
set input_master ""
if {[info exists ::env(FEEDTHROUGH_INPUT_BUFFER)]} {
  set input_master [[ord::get_db] findMaster $::env(FEEDTHROUGH_INPUT_BUFFER)]
  if {$input_master eq "NULL"} {
    utl::error FLW 720 "No cell $::env(FEEDTHROUGH_INPUT_BUFFER) for the feedthrough input buffers."
  }
}
set inputs 0
set supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    dict set supplies [$net getSigType] $net
  }
}

# Keep, size and place each feedthrough buffer
set kept 0
set fixed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    continue
  }
  if {[llength [$input getBTerms]] != 1 || [llength [$input getITerms]] != 1} {
    continue
  }
  if {[llength [$output getBTerms]] != 1 || [llength [$output getITerms]] != 1} {
    continue
  }
  set east_pin [lindex [$output getBTerms] 0]
  if {[[lindex [$input getBTerms] 0] getIoType] ne "INPUT" || [$east_pin getIoType] ne "OUTPUT"} {
    continue
  }
  $inst swapMaster $master
  incr kept

  # Add the input buffer beside the west pin
  set west_row [pin_row [lindex [$input getBTerms] 0] $core $row_height]
  if {$input_master ne "" && [dict exists $west_rows $west_row]} {
    lassign [dict get $west_rows $west_row] row free taken
    set x [west_spot $row $free $taken [$input_master getWidth] $site_width]
    set name "feedthrough_input_[incr inputs]"
    set buffer [odb::dbInst_create $block $input_master $name]
    set wire [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $wire
    [$inst findITerm A] connect $wire
    # Connect its supply pins here: the flow's later global_connect skips dont_touch cells (ODB-0383)
    foreach pin [$buffer getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {[dict exists $supplies $type]} {
        $pin connect [dict get $supplies $type]
      }
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $west_row
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $wire setDoNotTouch 1
    dict set west_rows $west_row [list $row [expr {$x + [$input_master getWidth]}] $taken]
  }
  $inst setDoNotTouch 1
  $input setDoNotTouch 1
  $output setDoNotTouch 1

  set row_y [pin_row $east_pin $core $row_height]
  if {![dict exists $east_rows $row_y]} {
    continue
  }
  lassign [dict get $east_rows $row_y] row free taken
  set x [free_spot $row $free $taken [$master getWidth] $site_width]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict set east_rows $row_y [list $row $x $taken]
  incr fixed
}
puts "Feedthroughs: $kept buffers kept as $::env(FEEDTHROUGH_BUFFER), $fixed fixed at the east edge"
if {$input_master ne ""} {
  puts "Feedthroughs: $inputs input buffers $::env(FEEDTHROUGH_INPUT_BUFFER) at the west edge"
}
