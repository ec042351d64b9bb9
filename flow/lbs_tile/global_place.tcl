# lbs_tile before global placement

source $::env(FLOW_DIR)/scripts/feedthroughs.tcl
source $::env(FLOW_DIR)/scripts/macros.tcl

# Keep the write lane's beat registers in one region
# Left to the placer, a fifth of them went to the south band below the SRAMs, 100 um from their
# clock gates, and their clock arrived up to 125 ps after the mean at SS. The hold buffers that
# those then needed on the shared lane wire cost the other beat's registers their setup. The
# region holds the west column of the north row and the middle band beside it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set srams [find_instances fakeram_256x128]
set south [[lindex $srams 0] getBBox]
set north [[lindex $srams 3] getBBox]
set region [odb::dbRegion_create $block write_lane_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$south yMax] [$north xMin] [$north yMax]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_input\.(first|second)_data\[} [string map {\\ {}} [$inst getName]]]} {
    $region addInst $inst
    incr count
  }
}
puts [format "Write lane registers: %d in x %.3f to %.3f um, y %.3f to %.3f um" $count \
  [dbu_to_um [$core xMin]] [dbu_to_um [$north xMin]] [dbu_to_um [$south yMax]] [dbu_to_um [$north yMax]]]
