# lbs_tile SRAM placement

source $::env(FLOW_DIR)/scripts/macros.tcl
set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set width [dbu_to_um [$die xMax]]
set channel [snap_up $::env(CHANNEL_UM) 0.054]

# The five SRAMs hold one 640-bit word, slice m in g_sram[m]
set srams [find_instances fakeram_256x128]
if {[llength $srams] != 5} {
  utl::error FLW 711 "Expected 5 SRAMs, found [llength $srams]."
}
lassign [master_size [lindex $srams 0]] sram_width sram_height
lassign $::env(TILE_ROW_Y) south_row north_row

# South row of three: slice 0 stands against the west edge of the core and faces slice 1
# across a channel, and slice 2 faces the east logic column, which holds the registered
# read lane.
set x0 [dbu_to_um [$core xMin]]
set x1 [expr {$x0 + $sram_width + $channel}]
set x2 [expr {$x1 + $sram_width}]
put_macro [lindex $srams 0] $x0 $south_row MY
put_macro [lindex $srams 1] $x1 $south_row R0
put_macro [lindex $srams 2] $x2 $south_row MY
block_channel [expr {$x0 + $sram_width}] $south_row $x1 [expr {$south_row + $sram_height}]

# North row of two, centred, facing a channel between them
# Both on the site grid, as put_macro places them, so that the channel's blockage meets both SRAMs
set x3 [snap [expr {($width - $channel) / 2 - $sram_width}] 0.054]
set x4 [snap [expr {($width + $channel) / 2}] 0.054]
put_macro [lindex $srams 3] $x3 $north_row MY
put_macro [lindex $srams 4] $x4 $north_row R0
block_channel [expr {$x3 + $sram_width}] $north_row $x4 [expr {$north_row + $sram_height}]
