# Feedthrough buffers

# A lane that only passes through a partition leaves synthesis as one buffer between an
# input port and an output port. Keep that buffer through global placement, which would
# otherwise remove it and leave a bare wire from pin to pin that buffer_ports skips, and
# give it the drive for the wire across the partition and the channel beyond.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(FEEDTHROUGH_BUFFER)]
set count 0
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
  if {[[lindex [$input getBTerms] 0] getIoType] ne "INPUT" || [[lindex [$output getBTerms] 0] getIoType] ne "OUTPUT"} {
    continue
  }
  $inst swapMaster $master
  $inst setDoNotTouch 1
  $input setDoNotTouch 1
  $output setDoNotTouch 1
  incr count
}
puts "Feedthroughs: $count buffers kept as $::env(FEEDTHROUGH_BUFFER)"
