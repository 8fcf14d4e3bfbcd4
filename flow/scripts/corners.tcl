source $::env(FLOW_DIR)/scripts/util.tcl

# The stages after placement time SS for setup and FF for hold in one
# session. A partition's view is its routed one from the finishing stage.
set timing_corners {slow SS fast FF}

proc routed_view {partition kind {corner SS}} {
  set dir [file dirname $::build_dir]/$partition/views
  if {$kind eq "lef"} {
    set file $dir/$partition.lef
  } else {
    set file $dir/${partition}_$corner.lib
  }
  if {![file exists $file]} {
    error "routed view $file is missing, finish $partition first"
  }
  return $file
}

proc read_corner_views {} {
  global tech_lef cell_lefs macro_lefs sram_lib level_partitions timing_corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach partition $level_partitions {
    read_lef [routed_view $partition lef]
  }
  suppress_message STA 1212
  define_corners {*}[dict keys $timing_corners]
  dict for {scene corner} $timing_corners {
    foreach lib [concat [corner_libs $corner] [list $sram_lib]] {
      read_liberty -corner $scene $lib
    }
    foreach partition $level_partitions {
      read_liberty -corner $scene [routed_view $partition lib $corner]
    }
  }
}

proc load_corner_checkpoint {file} {
  read_corner_views
  read_db $file
}

# The SDC after the tree, so that port budgets count from the mean clock
# arrival. read_constraints also restores the platform's wire RC, so the
# clock estimate goes back onto the low-resistance layer afterwards.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $::level_clock_wire_layer
  set_propagated_clock [all_clocks]
}

# LAYERS
proc set_level_layers {} {
  global level_route_layers level_clock_layers
  lassign $level_route_layers bottom top
  lassign $level_clock_layers clock_bottom clock_top
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
}

# REPORTS
# Worst slack and total negative slack of one corner, in ps
proc corner_slack {scene side} {
  set worst 1e9
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  # With nothing violating, the worst slack is the least over every path
  # group's worst path; the first group alone (the top's reset bound, say)
  # is not the worst.
  if {$count == 0} {
    set path_ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      set worst 0.0
    }
    foreach path_end $path_ends {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return [list $worst $total $count]
}

proc count_violators {args} {
  utl::teeStringBegin
  report_check_types -violators -format end {*}$args
  set text [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc buffer_master {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# Hold buffers are the repair's own instances with the hold prefix.
proc hold_buffer_share {} {
  set count 0
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]] && [buffer_master [$inst getMaster]]} {
      incr count
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return [list $count $area [expr {100.0 * $area / [cell_area]}]]
}

# Hold buffers as a share of the instances, which is how repair_timing caps them
proc hold_buffer_percent {} {
  global level_hold_area_cap
  set buffer_area [master_area [[ord::get_db] findMaster $::buffer_cell]]
  set cells 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  lassign [hold_buffer_share] count area
  set room [expr {max(0.0, $level_hold_area_cap * [cell_area] - $area) / $buffer_area}]
  return [expr {max(0.1, 100.0 * $room / $cells)}]
}

proc timing_summary {file stage} {
  global timing_corners
  set summary [open $file w]
  puts $summary [format "%-34s %s" level $::level]
  puts $summary [format "%-34s %s" stage $stage]
  dict for {scene corner} $timing_corners {
    foreach side {max min} label {setup hold} {
      lassign [corner_slack $scene $side] worst total count
      puts $summary [format "%-34s %.1f ps" "$label WNS ($corner)" [expr {min(0.0, $worst)}]]
      puts $summary [format "%-34s %.1f ps" "$label worst slack ($corner)" $worst]
      puts $summary [format "%-34s %.1f ps, %d endpoints" "$label TNS ($corner)" $total $count]
    }
    puts $summary [format "%-34s %d" "max transition violations ($corner)" [count_violators -max_slew -scenes $scene]]
    puts $summary [format "%-34s %d" "max capacitance violations ($corner)" [count_violators -max_capacitance -scenes $scene]]
  }
  lassign [hold_buffer_share] count area share
  puts $summary [format "%-34s %d, %.1f um2, %.2f%% of cell area" "hold buffers" $count $area $share]
  puts $summary [format "%-34s %.0f um2" "cell area" [cell_area]]
  puts $summary [format "%-34s %d" instances [llength [[block] getInsts]]]
  close $summary
}

proc clock_report {file} {
  global timing_corners
  set report [open $file w]
  dict for {scene corner} $timing_corners {
    utl::teeStringBegin
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
    set text [utl::teeStringEnd]
    puts $report "CORNER $corner\n$text"
  }
  close $report
}

proc path_report {file} {
  global timing_corners
  set report [open $file w]
  close $report
  dict for {scene corner} $timing_corners {
    set report [open $file a]
    puts $report "SETUP PATHS ($corner)"
    close $report
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    set report [open $file a]
    puts $report "HOLD PATHS ($corner)"
    close $report
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  }
}

# B0 PRE-COUNT
# Data nets whose transition at SS lies between the B0 limit and the SDC's,
# and hold endpoints within the B0 uncertainty step of zero, against the
# instances that a B0 ECO may touch.
proc eco_precount {file} {
  global level_b0_transition level_b0_hold_step level_b0_share
  set_max_transition $level_b0_transition [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators -format end -scenes slow
  set text [utl::teeStringEnd]
  read_sdc_max_transition
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slow_nets [dict create]
  set failing_nets [dict create]
  foreach {line name limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $text] {
    if {$name in $clock_ports} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq {}} {
      continue
    }
    set db_net [[block] findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    if {$slew > 100.0} {
      dict set failing_nets [get_full_name $net] 1
    } else {
      dict set slow_nets [get_full_name $net] 1
    }
  }
  foreach net [dict keys $failing_nets] {
    dict unset slow_nets $net
  }
  set near_endpoints [dict create]
  foreach scene [dict keys $::timing_corners] {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $level_b0_hold_step] {
      if {[get_property $path_end slack] >= 0} {
        dict set near_endpoints [get_full_name [get_property $path_end endpoint]] 1
      }
    }
  }
  set instances 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr instances
    }
  }
  set total [expr {[dict size $slow_nets] + [dict size $near_endpoints]}]
  set budget [expr {int($level_b0_share * $instances)}]
  set report [open $file a]
  puts $report ""
  puts $report "B0 pre-count"
  puts $report [format "%-34s %d" "nets at ${level_b0_transition} to 100 ps (SS)" [dict size $slow_nets]]
  puts $report [format "%-34s %d" "nets above 100 ps (SS)" [dict size $failing_nets]]
  puts $report [format "%-34s %d" "hold endpoints 0 to ${level_b0_hold_step} ps" [dict size $near_endpoints]]
  puts $report [format "%-34s %d of %d (%.0f%% of %d instances), %s" "B0 changes needed" $total $budget \
    [expr {100 * $level_b0_share}] $instances [expr {$total <= $budget ? "fits" : "does not fit"}]]
  close $report
}

proc read_sdc_max_transition {} {
  set limit {}
  foreach line [split [exec cat [sdc_file]] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
      set limit $value
    }
  }
  if {$limit eq {}} {
    error "no design-wide set_max_transition in [sdc_file]"
  }
  set_max_transition $limit [current_design]
}

# ONE CORNER A SESSION
# Sign-off times one corner a session. With SS and FF in one session, two
# things differ from it: the port budgets' reference register (the SDC's
# at_mean_arrival) is the one nearest the mean at both corners together, not
# at each (at the top, in run F5's route stage, a register 26 ps later than
# the FF mean, so the flow read +2.5 ps of hold where sign-off read -2.2 ps),
# and the generated ctl_clk takes the slow corner's latency up to its divider
# at FF too. The judging and the repair after routing therefore load one
# corner a session, with the partitions' views of that corner.
proc load_single_corner {file corner} {
  global tech_lef cell_lefs macro_lefs sram_lib level_partitions
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach partition $level_partitions {
    read_lef [routed_view $partition lef]
  }
  suppress_message STA 1212
  foreach lib [concat [corner_libs $corner] [list $sram_lib]] {
    read_liberty $lib
  }
  foreach partition $level_partitions {
    read_liberty [routed_view $partition lib $corner]
  }
  read_db $file
}

# The mode's SDC after the tree; func is the flow's own SDC_FILE, shift its
# _shift twin beside it.
proc mode_sdc {mode} {
  set file [sdc_file]
  if {$mode eq "shift"} {
    set file [file rootname $file]_shift.sdc
  }
  if {![file exists $file]} {
    error "constraint file $file of mode $mode is missing"
  }
  return $file
}

proc read_mode_constraints {mode} {
  set ::clock_tree_built 1
  read_constraints [mode_sdc $mode]
  set_wire_rc -clock -layer $::level_clock_wire_layer
  set_propagated_clock [all_clocks]
}

# Worst slack (the least over every path group), total negative slack and
# failing endpoints of the one loaded corner, in ps
proc session_slack {side} {
  set worst 1e9
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  if {$worst == 1e9} {
    error "no $side path in the session"
  }
  return [list $worst $total $count]
}

# Pins over the SDC's transition limit in the loaded corner: {pin slew limit}
proc session_slew_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -format end
  set text [utl::teeStringEnd]
  set misses {}
  foreach {line name limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $text] {
    lappend misses [list $name $slew $limit]
  }
  return $misses
}
