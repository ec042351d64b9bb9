# Timing and area summary of a stage

# Run with the level's flow settings in the environment (see the Makefile's report target).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# Report the worst setup paths at the slow corner and hold at the fast one
puts "\nSetup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
puts "\nHold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -digits 1

# Count cells by kind and threshold voltage
set counts [dict create L 0 R 0 SL 0 other 0]
set area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  set area [expr {$area + $size}]
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts "\nCells $cells, standard-cell area [format %.1f $area] um2, macro area [format %.1f $macro_area] um2"
puts "Utilisation [format %.1f [expr {100 * ($area + $macro_area) / $core_area}]]% of [format %.1f $core_area] um2"
foreach vt {L R SL} {
  puts "Vt $vt: [dict get $counts $vt] ([format %.1f [expr {100.0 * [dict get $counts $vt] / $cells}]]%)"
}
