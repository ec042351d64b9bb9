# After global placement

# Free the feedthrough buffers' output nets for repair, but keep the buffers, which serve the
# ports. The input nets stay dont_touch: the resizer cannot buffer a net ahead of a dont_touch
# load, and stopped global routing's repair on one of them (RSZ-3006, rd_in[198]).
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq $::env(FEEDTHROUGH_BUFFER)} {
    [[$inst findITerm Y] getNet] setDoNotTouch 0
    incr count
  }
}
puts "Feedthroughs: $count nets freed"

# Wide select nets get their buffer trees from the placed loads (the top)
if {[info exists ::env(SELECT_TREE_REGISTERS)]} {
  source $::env(FLOW_DIR)/scripts/select_tree.tcl
}

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
