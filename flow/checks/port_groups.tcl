# Slack through port groups

# Start the table
set group_dir $reports/port_groups
file delete -force $group_dir $reports/port_groups.tsv
file mkdir $group_dir
set table [open $reports/port_groups.tsv.part w]
puts $table [join {record level group label direction budget check slack instance startpoint endpoint report} \t]

# Read the -max budgets of a partition's functional constraints
# The file is evaluated in an interpreter of its own, in which every other command does nothing, so the lane lists
# come from the file's own procedures.
proc read_budgets {path} {
  set child [interp create]
  $child eval {
    set budgets {}
    unset -nocomplain ::env(FLOW_SCAN_FREE)
    rename source read_file
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_ports {patterns} { return $patterns }
    proc delay {direction args} {
      set index [lsearch -exact $args -max]
      if {$index >= 0} {
        lappend ::budgets [list $direction [lindex $args [expr {$index + 1}]] [lindex $args end]]
      }
    }
    proc set_input_delay {args} { delay input {*}$args }
    proc set_output_delay {args} { delay output {*}$args }
  }
  $child eval [list read_file $path]
  set budgets [$child eval { set budgets }]
  interp delete $child
  return $budgets
}

# Name a group by its bus and lane, or by its patterns
proc group_label {patterns} {
  if {[llength $patterns] < 8} {
    return [join $patterns " "]
  }
  set indices {}
  foreach name $patterns {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
      return [join $patterns " "]
    }
    lappend indices $index
  }
  set step [expr {[lindex $indices 1] - [lindex $indices 0]}]
  return "$bus lane [expr {[lindex $indices 0] % $step}]"
}

proc instance_pins {instance patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $instance/$pattern]
    if {$found eq ""} {
      stop "no pin $instance/$pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Mean clock arrival at a partition's flops, midway between early and late
proc mean_clock_arrival {instance} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet $instance/*/CLK] {
    if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock prop*" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      set total [expr {$total + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
      incr count
    }
  }
  if {!$count} {
    stop "no clocked flop in $instance"
  }
  return [expr {$total / $count}]
}

# Worst path through some pins at one check, on one instance's pins or all of them
proc worst_path {side arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc write_group {table group_dir level index label direction budget side instance arguments} {
  set end [worst_path $side $arguments]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$end eq ""} {
    puts $table [join [list group $level $index $label $direction $budget $check - - - - -] \t]
    return
  }
  set from [get_full_name [[[$end path] start_path] pin]]
  set to [get_full_name [$end pin]]
  set slack [format %.1f [sta::time_sta_ui [$end slack]]]

  # Take the path's figures first, since the report frees the path ends found before it
  set report $group_dir/$level-$index-$check.json
  report_checks {*}$arguments -path_delay $side -format json > $report
  puts $table [join [list group $level $index $label $direction $budget $check $slack $instance $from $to \
    [file tail $report]] \t]
}

# Period and setup uncertainty
set clock [get_clocks core_clk]
puts $table [join [list clock - - - - - period [format %.1f [get_property $clock period]] - - - -] \t]

# Partition port groups, worst of the instances
set levels {lbs_tile {u_tile0 u_tile1 u_tile2 u_tile3} lbs_reorder {u_reorder}}
foreach {level instances} $levels {
  foreach instance $instances {
    set mean [sta::time_sta_ui [mean_clock_arrival $instance]]
    puts $table [join [list latency $level - - - - mean [format %.1f $mean] $instance - - -] \t]
  }
  set index 0
  foreach budget [read_budgets [need constraints/$level/func.sdc]] {
    lassign $budget direction delay patterns
    set label [group_label $patterns]
    puts "port_groups: $level $label"
    foreach side {max min} {
      set worst ""
      foreach instance $instances {
        set pins [instance_pins $instance $patterns]
        set end [worst_path $side [list -through $pins]]
        if {$end ne "" && ($worst eq "" || [$end slack] < [lindex $worst 0])} {
          set worst [list [$end slack] $instance $pins]
        }
      }
      set instance [expr {$worst eq "" ? [lindex $instances 0] : [lindex $worst 1]}]
      set pins [expr {$worst eq "" ? [instance_pins $instance $patterns] : [lindex $worst 2]}]
      write_group $table $group_dir $level $index $label $direction $delay $side $instance [list -through $pins]
    }
    incr index
  }
}

# Long buses of the top
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
proc tile_pins {tiles patterns} {
  set pins {}
  foreach tile $tiles {
    lappend pins {*}[instance_pins $tile $patterns]
  }
  return $pins
}
set buses [list \
  write [list -through [tile_pins $tiles {wr_in*}]] \
  read [list -through [instance_pins u_reorder {rx*}]] \
  occupancy [list -through [tile_pins $tiles {occupancy*}]] \
  credits [list -through [instance_pins u_reorder {credit_*}]] \
  configuration [list -through [concat [tile_pins $tiles {inject_arm inject_disarm inject_double inject_word* inject_bit*}] \
    [instance_pins u_reorder {inject_arm* inject_disarm* inject_double inject_word*}]]] \
  events [list -through [concat [tile_pins $tiles {inject_pending event_*}] \
    [instance_pins u_reorder {inject_pending* event_parity*}]]] \
  descriptor_in [list -from [get_ports desc_in*]] \
  descriptor_across [list -from [get_pins u_desc_stage1.*/CLK] -to [get_pins u_desc_stage2.*/D]] \
  descriptor_out [list -to [get_ports desc_out*]]]
foreach {bus arguments} $buses {
  puts "port_groups: bus $bus"
  foreach side {max min} {
    write_group $table $group_dir lbs_slice $bus $bus - - $side - $arguments
  }
}

close $table
file rename -force $reports/port_groups.tsv.part $reports/port_groups.tsv
puts "port_groups: wrote $reports/port_groups.tsv"
