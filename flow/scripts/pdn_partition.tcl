# Partition power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M6 straps run from edge to edge and are the supply pins, so the top can drop
# its via stacks onto them anywhere over the partition.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supplies are M4 bars across each macro, joined by M5 straps to the M6 straps above.
# The halo, where the core straps stop, lies one row inside the rows' own keep-out. With 2 um
# above and below, the rows next to each SRAM row had no M5 strap and dropped 15.6% along their
# rails; with the straps ending exactly on the keep-out's edge, the rail there got no via and
# VSS dropped 3.8%.
set masters [lsort -unique [lmap inst [find_macros] {[$inst getMaster] getName}]]
set narrow [expr {[info exists ::env(PDN_NARROW_SRAM)] ? $::env(PDN_NARROW_SRAM) : ""}]
set masters [lsearch -all -inline -not -exact $masters $narrow]
puts "SRAM grid over $masters"
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - 0.27}]
define_pdn_grid -name sram -macro -cells $masters -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_SRAM_M5_PITCH) -offset $::env(PDN_SRAM_M5_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Grid of a short SRAM
# An SRAM only 6 um tall lies under one M6 strap of each net, and its M4 bars take their current
# from the few M5 straps that cross them. Those straps stand closer and wider over it, so that each
# bar has more vias, with two cuts each.
if {$narrow ne ""} {
  puts "Short SRAM grid over $narrow"
  define_pdn_grid -name narrow -macro -cells $narrow -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_stripe -grid narrow -layer M5 -width $::env(PDN_NARROW_SRAM_M5_WIDTH) \
    -spacing $::env(PDN_M5_SPACING) -pitch $::env(PDN_NARROW_SRAM_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
  add_pdn_connect -grid narrow -layers {M4 M5}
  add_pdn_connect -grid narrow -layers {M5 M6}
}
