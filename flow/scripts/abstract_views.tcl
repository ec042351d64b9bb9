# Partition views for the top

# Run with one corner in CORNERS: with several loaded, every view gets the slow corner's
# clock-to-output. The views come from a copy of the SDC without set_driving_cell, since the
# model writer would count the driving cell into the clock pin and into every other arc.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 720 "Write views with one corner a session, not '$corner'."
}
set stage $::env(ABSTRACT_SOURCE)

# Copy the SDC without its driving cells
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set copy [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
puts "Views SDC: $dropped set_driving_cell lines dropped"

load_design $stage.odb ${stage}_views.sdc
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$stage ne "3_place"} {
  # Time the partition on its built tree, with extracted parasitics once it is routed
  if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $view

  # The mean clock arrival at the registers, which the top balances its own registers to
  # (lbs_slice/clock_balance.tcl): registers only, without clock gates and SRAMs
  if {$corner eq "slow"} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getType] ne "CORE"} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 721 "No clocked register to take the mean clock arrival from."
    }
    set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_clock.txt w]
    puts $file [format "mean_register_clock_arrival_ps %.1f" [expr {$sum / $count}]]
    puts $file "registers $count"
    puts $file "source $stage, corner $corner"
    close $file
    puts [format "Mean clock arrival at %d registers: %.1f ps at SS" $count [expr {$sum / $count}]]
  }
} else {
  # Write a placed partition's model with ideal clocks and no source latency
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $view

  # Zero the clock tree paths in a placed view. The model writer times the clock through the
  # clock gates into their unbuffered nets even with ideal clocks (1.0 to 1.6 ns here), while
  # its arcs are ideal, and the top would take that delay off every output arc.
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set tree_path 0
  set zeroed 0
  set file [open $view w]
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set tree_path 1
    } elseif {[regexp {^\s*(timing|pin)\(} $line]} {
      set tree_path 0
    }
    if {$tree_path && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
      set line "${indent}values(\"0.00000\");"
      incr zeroed
    }
    puts $file $line
  }
  close $file
  puts "Clock tree path values zeroed: $zeroed"
}

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Block every obstructed layer over the whole outline. The bloated obstructions end at the
# occupied shapes' extent, which moved between the stage with the tree and the routed one
# (y 243.563 um against the outline's 244), so the top, built on the first, differed from the
# routed partition's LEF on all twelve layers; over the whole outline the LEF is the same at
# every stage, and the top routes over a partition on M7 only in either case.
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set file [open $lef_file]
set lines [split [read $file] "\n"]
close $file
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set obstructions 0
set rects 0
set file [open $lef_file w]
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
  } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
    set obstructions 0
  } elseif {$obstructions && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$outline"
    incr rects
  }
  puts $file $line
}
close $file
if {$rects == 0} {
  utl::error FLW 722 "No obstruction in $lef_file to widen to the outline."
}
puts "LEF obstructions widened to the outline: $rects"
puts "Wrote $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef from $stage"
