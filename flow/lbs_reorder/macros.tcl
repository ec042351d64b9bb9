# lbs_reorder SRAM placement

source $::env(FLOW_DIR)/scripts/macros.tcl
set die [[ord::get_db_block] getDieArea]
set height [dbu_to_um [$die yMax]]
set band [expr {$height / 4}]
set channel [snap_up $::env(CHANNEL_UM) 0.054]
set column $::env(REORDER_WEST_COLUMN_UM)

# Each output has its band, output 0 north. RAM A faces the input registers in the
# west column, RAM B and RAM C face the egress logic in the east.
for {set output 0} {$output < 4} {incr output} {
  set prefix "g_output\[$output\].u_output"
  set ram_a [find_instance fakeram7_64x256 $prefix.u_ram_a]
  set ram_b [find_instance fakeram7_64x256 $prefix.u_ram_b]
  set ram_c [find_instance fakeram7_64x28 $prefix.u_ram_c]
  lassign [master_size $ram_a] wide_width wide_height
  lassign [master_size $ram_c] narrow_width narrow_height

  set bottom [snap [expr {$height - ($output + 1) * $band + ($band - $wide_height) / 2}] 0.27]
  set x_b [expr {$column + $wide_width}]
  set x_c [expr {$x_b + $wide_width + $channel}]
  put_macro $ram_a $column $bottom R0
  put_macro $ram_b $x_b $bottom MY
  put_macro $ram_c $x_c [expr {$bottom + $wide_height - $narrow_height}] MY
  block_channel [expr {$x_b + $wide_width}] $bottom $x_c [expr {$bottom + $wide_height}]
}
