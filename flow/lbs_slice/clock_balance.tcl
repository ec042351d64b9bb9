# lbs_slice clock balance, after the clock tree
#
# The top's registers are balanced to the partitions' insertion delay: port budgets count from
# the mean clock arrival at the registers, and flat timing needs the levels aligned. First, inside
# the regions, the clock gates' branches and each region's free registers are delayed to the
# latest of them. Then the region roots, counted over all their registers, and the partitions'
# clock pins, each counted with the partition's own mean insertion behind it (from
# <partition>_clock.txt, written with its slow view), are delayed to the latest of those. The
# taps come from clock_trunk.tcl. Then the common repair (post_cts.tcl).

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
