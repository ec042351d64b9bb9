# After global placement

# Free the feedthrough nets for repair, but keep their buffers, which serve the ports.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq $::env(FEEDTHROUGH_BUFFER)} {
    foreach pin {A Y} {
      [[$inst findITerm $pin] getNet] setDoNotTouch 0
    }
    incr count
  }
}
puts "Feedthroughs: $count nets freed"

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
