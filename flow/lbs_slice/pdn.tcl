# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid in the strips and channels, and the straps over everything
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
# Set the M7 straps clear of the partitions' east and west edges. A strap that crossed an edge
# dropped its via onto the partition's M6 supply pin with the via's M6 standing 0.10 um outside
# the edge, among the partition's signal pins: at offset 2.0 that was tile 0's east edge, where
# detailed routing of flow 321c0b2 ended with 150 of its 163 markers (shorts and spacing on M6
# between VDD and rd_in/wr_in). The offset is the M7 track that leaves the widest gap between
# any strap and any edge; the pair of straps takes 1.632 um of each 10.8 um pitch.
proc m7_strap_offset {width spacing pitch} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set track [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / $dbu}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend edges [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
    }
  }
  if {$edges eq {}} {
    utl::error FLW 800 "No partition to set the M7 straps clear of."
  }
  set best_offset -1
  set best_gap -1e9
  for {set k 1} {$k * $track < $pitch + $track} {incr k} {
    set offset [format %.3f [expr {$k * $track}]]
    set gap 1e9
    foreach center [list $offset [expr {$offset + $width + $spacing}]] {
      foreach edge $edges {
        set d [expr {fmod($edge - $center, $pitch)}]
        if {$d < 0} { set d [expr {$d + $pitch}] }
        set d [expr {min($d, $pitch - $d) - $width / 2.0}]
        set gap [expr {min($gap, $d)}]
      }
    }
    if {$gap > $best_gap} {
      set best_gap $gap
      set best_offset $offset
    }
  }
  if {$best_gap < 0.3} {
    utl::error FLW 801 [format "No M7 strap offset leaves 0.3 um to the partitions' edges (best %.3f um)." $best_gap]
  }
  utl::info FLW 802 [format "M7 straps at offset %.3f um, %.3f um clear of %d partition edges." \
    $best_offset $best_gap [llength $edges]]
  return $best_offset
}
set m7_offset [m7_strap_offset 0.544 0.544 $::env(PDN_M7_PITCH)]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_PITCH) \
  -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M8_PITCH) -offset 5.0

# M9 straps under the bump columns (flow/lbs_slice/bumps.py)
# M9 is thin (sign-off reads 0.4 ohm a square), so at 1.6 um a 50 um run between bumps was 31
# squares, and the top of 2e29e92 read 4.73% of drop on VDD by the reorder unit. Flow cd30231
# laid one 8 um strap a column, which the deck's maximum M9 width (M9.W.5, 2.0 um) refuses. Each
# column now takes four straps of its rail, 1.8 um wide and 14.7 um across in all, centred on the
# column, so that all four lie under the 16 um pad. At 1.0 um spacing (the deck's spacing for
# edges over 1 um long) and at 2.0 um, pdngen laid only the first and third strap of each column
# and said nothing; at 2.5 um it lays all four. A strap's offset is its centre; the core starts
# at x = 0. The check after the grid (pdn_done.tcl) stops the flow if a bump point misses.
set m9_width 1.8
set m9_space 2.5
set m9_count 4
set m9_group [expr {$m9_count * $m9_width + ($m9_count - 1) * $m9_space}]
foreach {net column} {VDD 49.2 VSS 24.2} {
  for {set k 0} {$k < $m9_count} {incr k} {
    set offset [expr {$column - $m9_group / 2.0 + $m9_width / 2.0 + $k * ($m9_width + $m9_space)}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch 50.0 \
      -offset [format %.3f $offset]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Widen the M8 to M9 via pitch, since the default arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Widen the M6 to M7 via pitch, since pdngen's default breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Partitions: the M7 straps that cross them drop onto their M6 supply pins
define_pdn_grid -name partitions -macro -cells {lbs_tile lbs_reorder} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
