# Buffer trees of wide select nets, rebuilt after global placement

# A register whose output selects thousands of multiplexers gets its buffers from synthesis, and
# the placer strings them out: the second crossbar's slot register drives about 2,300 (bit 0) and
# 2,900 (bit 1) inputs along its 244 um channel, and its worst branch ran through seven buffers
# in series, each with 26 to 83 loads (-49.3 ps at placement into the reorder unit's rx pins).
# For each register output named in SELECT_TREE_REGISTERS (instance patterns), the buffers
# behind it are taken out and a tree is built in their place from the placed loads: each node
# splits its loads into four groups along their longer extent and drives each group through a
# buffer at the group's centre, down to SELECT_TREE_LEAF loads a buffer. The resizer sizes the
# buffers afterwards, and detailed placement legalises them. Inverters and logic stay as loads,
# so every load keeps its polarity.
source $::env(FLOW_DIR)/scripts/units.tcl

set block [ord::get_db_block]
set ::select_buffer [[ord::get_db] findMaster $::env(SELECT_TREE_BUFFER)]
if {$::select_buffer eq "NULL"} {
  utl::error FLW 790 "No master $::env(SELECT_TREE_BUFFER)."
}
set ::select_leaf $::env(SELECT_TREE_LEAF)
set ::select_count 0

# The loads behind a net, through its buffers, and the buffers and nets passed
proc select_loads {net loads_var buffers_var nets_var} {
  upvar $loads_var loads $buffers_var buffers $nets_var nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        select_loads $out loads buffers nets
      }
    } else {
      lappend loads $iterm
    }
  }
}

# The centre of a pin
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive the loads from net, through a tree of buffers
proc select_build {block net loads name} {
  if {[llength $loads] <= $::select_leaf} {
    foreach iterm $loads {
      $iterm connect $net
    }
    return 1
  }
  set points [lmap iterm $loads {concat [pin_centre $iterm] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set count [llength $points]
  set depth 1
  for {set group 0} {$group < 4} {incr group} {
    set part [lrange $points [expr {$group * $count / 4}] [expr {($group + 1) * $count / 4 - 1}]]
    if {[llength $part] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $::select_buffer "${name}_$group"]
    $buffer setLocation {*}[centroid $part]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # The net takes a name of its own: a buffer and a net of one name make the netlist unreadable
    # (Yosys: "Cannot add cell ... because a signal with the same name was already created")
    set out [odb::dbNet_create $block "${name}_${group}_out"]
    [$buffer findITerm Y] connect $out
    incr ::select_count
    set depth [expr {max($depth, 1 + [select_build $block $out [lmap point $part {lindex $point 2}] "${name}_$group"])}]
  }
  return $depth
}

# Take the buffers off a net and build its tree from the placed loads, and the same behind each
# inverter among the loads: behind the slot register's inverter, synthesis's buffers drove 55 and
# 83 loads over the channel (-98.6 ps at placement on flow 7895e01).
proc select_rebuild {block root name label} {
  set loads {}
  set buffers {}
  set nets {}
  select_loads $root loads buffers nets
  foreach load $loads {
    $load disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set before $::select_count
  set depth [select_build $block $root $loads $name]
  puts [format "Select tree of %s: %d loads, %d synthesis buffers replaced by %d in %d levels" \
    $label [llength $loads] [llength $buffers] [expr {$::select_count - $before}] [expr {$depth - 1}]]
  set index 0
  foreach load $loads {
    set inst [$load getInst]
    if {![string match INV* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ![$out isDoNotTouch]} {
      select_rebuild $block $out "${name}_inverted_[incr index]" "$label through [$inst getName]"
    }
  }
}

foreach pattern $::env(SELECT_TREE_REGISTERS) {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    incr found
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      select_rebuild $block [$iterm getNet] "select_tree_[incr ::select_trees]" \
        "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {$found == 0} {
    utl::error FLW 791 "No register matches the select tree pattern $pattern."
  }
}
