# lbs_slice clock balance, after the clock tree
#
# The top's registers are balanced to the partitions' insertion delay: port budgets count from
# the mean clock arrival at the registers, and flat timing needs the levels aligned. First, inside
# the regions, the clock gates' branches and each region's free registers are delayed to the
# latest of them. Then the region roots, counted over all their registers, and the partitions'
# clock pins, each counted with the partition's own mean insertion behind it (from
# <partition>_clock.txt, written with its slow view), are delayed to the latest of those. The
# taps come from clock_trunk.tcl. Then the common repair (post_cts.tcl).

# Reconnect the region sinks that the tree builder dropped
#
# The tree builder left the clock pin of u_ingress2.g_entry[1].u_gate_bank0 on no net (flow
# 2176afe), and its 256 registers had no clock. Each such pin goes to the nearest leaf buffer of
# its own region's tree.
set dropped 0
foreach entry $::clock_region_sinks {
  lassign $entry iterm root
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set distance 1e12
  foreach pattern [list "clkbuf_leaf_*_$root" "clkbuf_*_$root"] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] bx by
      set d [expr {abs($bx - $x) + abs($by - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $inst
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 1 "No buffer of the tree below $root for [[$iterm getInst] getName]."
  }
  $iterm connect [[$best findITerm Y] getNet]
  incr dropped
  puts [format "Clock pin %s/%s reconnected to %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
puts "Clock pins dropped by the tree builder: $dropped"

source $::env(FLOW_DIR)/scripts/clock_leaves.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
set latency {}
foreach path $::env(CLOCK_PARTITION_FILES) {
  set file [open $path]
  if {![regexp {mean_register_clock_arrival_ps ([0-9.]+)} [read $file] -> mean]} {
    utl::error FLW 1 "No mean clock arrival in $path"
  }
  close $file
  dict set latency [regsub {_clock\.txt$} [file tail $path] {}] $mean
  puts "Partition [file tail $path]: mean clock arrival $mean ps at SS behind its pin"
}
set ::env(CLOCK_PARTITION_LATENCY_PS) $latency
set taps [gate_taps]
set outer {}
foreach entry $::clock_taps {
  lassign $entry input kind name
  if {$kind eq "partition"} {
    lappend outer $entry
    continue
  }
  set free [free_tap [[[$input getInst] findITerm Y] getNet] $name]
  lappend taps [expr {$free ne "" ? $free : $entry}]
  lappend outer [list $input gated $name]
}
balance_clock_taps $taps
balance_clock_taps $outer
set ::clock_balanced 1
source $::env(FLOW_DIR)/scripts/post_cts.tcl
