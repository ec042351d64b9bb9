# Plain names for flow-made cells and nets

# The scan stitching named its port buffers and nets after their ports, with brackets that
# are not escaped (scan_out[1]_buffer). Extraction writes them in a form that no timer matches
# to the netlist, so rename them before the final database is written.
proc plain_name {name} {
  return [string map {[ _ ] {}} $name]
}

set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $inst rename [plain_name $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] == 0 && [regexp {(^|[^\\])\[} $name]} {
    $net rename [plain_name $name]
    incr renamed
  }
}
puts "Renamed $renamed cells and nets with bare brackets"
