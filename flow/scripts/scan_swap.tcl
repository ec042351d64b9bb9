# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and Vt. Both have only QN, so D, CLK and
# QN keep their nets, SE joins scan_en, and SI waits for the chains stitched after placement.
# The instance keeps its name, which equivalence checking matches on. odb can't swap masters
# whose pins differ, so each flop is rebuilt.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Refuse flops that have no scan twin
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name] && ![regexp {^DFFHQNx[123]_} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $refused]} {
  utl::error FLW 720 "Flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}

# Rebuild each flop on its scan twin
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "Scan swap: $swapped flops now SDFH"
