# Flat timing of the slice

set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_tile0 lbs_tile u_tile1 lbs_tile u_tile2 lbs_tile u_tile3 lbs_tile u_reorder lbs_reorder}
file mkdir $reports

proc stop {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  return $path
}

# Read the kit's Liberty at one corner
# The standard cells come first, so that the session works in their ps and fF as the constraints do.
proc read_libraries {platform corner} {
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp]
    }
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
    read_liberty [need $platform/lib/NLDM/$sram.lib]
  }
}

# Write a placed level's netlist and estimated parasitics, to test this script before routing
if {[info exists ::env(FLAT_PREPARE_DB)]} {
  read_db [need $::env(FLAT_PREPARE_DB)]
  read_libraries $platform $corner
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_PREPARE_SPEF)

  write_verilog $::env(FLAT_PREPARE_NETLIST)
  exit 0
}

# Read the kit
read_libraries $platform $corner

# Link the top flat over the partitions' netlists
foreach level {lbs_slice lbs_tile lbs_reorder} {
  puts "flat_timing: $level netlist [need $::env(FLAT_NETLIST_$level)]"
  read_verilog $::env(FLAT_NETLIST_$level)
}
if {[catch {link_design lbs_slice} error]} {
  stop "link_design: $error"
}

# Read each level's parasitics, the partitions' under their instances
proc read_parasitics {partitions} {
  puts "flat_timing: lbs_slice parasitics [need $::env(FLAT_SPEF_lbs_slice)]"
  read_spef $::env(FLAT_SPEF_lbs_slice)
  foreach {instance level} $partitions {
    if {[get_cells -quiet $instance] eq ""} {
      stop "the top has no instance $instance"
    }
    puts "flat_timing: $instance parasitics [need $::env(FLAT_SPEF_$level)]"
    read_spef -path $instance $::env(FLAT_SPEF_$level)
  }
}
read_parasitics $partitions

# Read the top's functional constraints
# Clocks are propagated once the netlists hold a clock tree, as at sign-off.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc [need $::env(FLAT_SDC)]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read the parasitics again after timing once
# OpenSTA times the port loads that the constraints set after the parasitics wrongly until they are read
# again, and a second read before any timing adds to the first (a tile net of 19 fF read as 38 fF).
sta::worst_slack_cmd max
read_parasitics $partitions

# Derate the SRAMs as the partitions' constraints do, since those are not read here
# Their views are typical only.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Check the annotation
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set stream [open $reports/annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "can't read $reports/annotation.rpt"
}

# Leave out outputs that drive nothing, such as the SRAM bit that the tile word leaves free
# Each lookup searches the whole design, so a long list is taken as it stands.
set idle 0
set listed ""
if {$unannotated <= 200} {
  regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listed
}
foreach name [split [string trim $listed] "\n"] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr idle
  }
}
set unannotated [expr {$unannotated - $idle}]
puts "flat_timing: $unannotated drivers without parasitics, $partial with loads missing from them, $idle unloaded drivers left out"

# Report slack of the whole slice
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
set results {}
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set results $check [list $wns $tns]
  puts [format "flat_timing: %s %s WNS %.1f ps, TNS %.1f ps" $corner $check $wns $tns]
}

# Report the worst paths across each partition's boundary
puts [format "%-10s %-6s %12s  %s" instance check "slack (ps)" "worst path"]
foreach {instance level} $partitions {
  set boundary [get_pins $instance/*]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts [format "%-10s %-6s %12s  %s" $instance $check - "no constrained path"]
      continue
    }
    set end [lindex $ends 0]
    set path [$end path]
    set from [get_full_name [[$path start_path] pin]]
    set to [get_full_name [$end pin]]
    puts [format "%-10s %-6s %12.1f  %s to %s" $instance $check [sta::time_sta_ui [$end slack]] $from $to]
    report_checks -through $boundary -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/${instance}_$check.rpt
  }
}

# Report the worst path through each port group and long bus, when asked
if {[info exists ::env(FLAT_GROUPS)]} {
  source [file join [file dirname [info script]] port_groups.tcl]
}

# Judge the corner: setup at SS, hold at both
set verdict PASS
if {$unannotated + $partial > 0} {
  puts "flat_timing: [expr {$unannotated + $partial}] drivers have no parasitics or only some"
  set verdict FAIL
}
set binding [expr {$corner eq "SS" ? {setup hold} : {hold}}]
foreach check $binding {
  lassign [dict get $results $check] wns tns
  if {$wns < 0} {
    puts [format "flat_timing: %s %s misses by %.1f ps" $corner $check [expr {-$wns}]]
    set verdict FAIL
  }
}
puts "$verdict flat_timing $corner: setup WNS [format %.1f [lindex [dict get $results setup] 0]] ps, hold WNS [format %.1f [lindex [dict get $results hold] 0]] ps, binding: [join $binding { and }]"
exit [expr {$verdict ne "PASS"}]
