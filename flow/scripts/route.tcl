source $::env(FLOW_DIR)/scripts/corners.tcl

load_corner_checkpoint $build_dir/5_1_cts.odb
read_built_constraints
set_dont_use $dont_use_cells
set_level_layers
lassign $level_route_layers bottom_layer top_layer

# LAYER ADJUSTMENTS
# Each layer keeps back a share of its tracks in proportion to its use in the
# placement's estimate, so the crowded lower layers leave room for pin access
# and the detailed router, and the long nets go up.
set estimate [exec cat $reports_dir/place_timing.txt]
set adjustments [dict create]
foreach {line layer usage} [regexp -all -inline -line {^(M[0-9]+)\s+[0-9]+\s+[0-9]+\s+([0-9.]+)%} $estimate] {
  set layer_number [string range $layer 1 end]
  if {$layer_number < [string range $bottom_layer 1 end] || $layer_number > [string range $top_layer 1 end]} {
    continue
  }
  lassign $level_adjustment_range least most
  dict set adjustments $layer [expr {min($most, max($least, $level_adjustment_gain * $usage / 100.0))}]
}
if {[dict size $adjustments] == 0} {
  error "no layer use in the placement's route estimate"
}

# SRAM PIN CHANNELS
# The channels in front of the SRAM pins hold the hold buffers and the pins'
# escapes, so they get fewer global routes than the layers elsewhere.
if {[llength [insts_of_master $sram_name]] > 0} {
  set sram_master [[lindex [insts_of_master $sram_name] 0] getMaster]
  set channel_width [hold_channel_width $sram_master $level_hold_buffers_per_pin $level_channel_density]
  foreach sram [insts_of_master $sram_name] {
    set box [$sram getBBox]
    set bottom [expr {[dbu_to_um [$box yMin]] - $level_macro_halo}]
    set top [expr {[dbu_to_um [$box yMax]] + $level_macro_halo}]
    if {[$sram getOrient] in {MY R180}} {
      set near [expr {[dbu_to_um [$box xMax]] + $level_macro_halo}]
      set region [list $near $bottom [expr {$near + $channel_width}] $top]
    } else {
      set near [expr {[dbu_to_um [$box xMin]] - $level_macro_halo}]
      set region [list [expr {$near - $channel_width}] $bottom $near $top]
    }
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $level_channel_adjustment
    }
  }
}

if {[llength [info procs level_before_route]] > 0} {
  level_before_route
}

# GLOBAL ROUTE
# A layer that overflows gives back part of its adjustment, and the route is
# tried again. An overflow that remains stops the stage with the congestion report.
set overflow_file $reports_dir/route_overflow.txt
proc route_overflow {text} {
  set overflow [dict create]
  foreach {line layer total} [regexp -all -inline -line {^(M[0-9]+|Total)\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $text] {
    dict set overflow $layer $total
  }
  return $overflow
}

# A partition pin inside a gcell that the partition's shapes fill leaves that
# gcell no capacity, and the one net that reaches the pin counts as overflow
# there. The detailed router reaches such pins from the side, so at a level
# with partitions the stage goes on when the congestion report lists overflow
# only in gcells of no capacity. Its counts differ from the layer table's
# total (49 against 192), so the report is what is judged.
proc pin_gcell_overflow {report} {
  if {[llength $::level_partitions] == 0} {
    return {0 1}
  }
  if {![file exists $report]} {
    error "congestion report $report is missing"
  }
  set pin_overflow 0
  set other_overflow 0
  foreach {line capacity overflow} [regexp -all -inline {comment: capacity:([0-9]+) usage:[0-9]+ overflow:([0-9]+)} [exec cat $report]] {
    if {$capacity == 0} {
      incr pin_overflow $overflow
    } else {
      incr other_overflow $overflow
    }
  }
  return [list $pin_overflow $other_overflow]
}
proc record_overflow {step overflow} {
  set total [expr {[dict exists $overflow Total] ? [dict get $overflow Total] : 0}]
  set report [open $::overflow_file a]
  puts $report [format "%-28s %d" $step $total]
  close $report
  return $total
}
# Where a level sets its own count of congestion iterations, the incremental
# routes take it too: at the top, the overflow at partition pins never falls,
# and the default count took half an hour, on one thread, each time. They
# also allow congestion there (else GRT-0232), and the congestion report
# decides as for the first route.
proc incremental_options {} {
  if {[info exists ::level_congestion_iterations]} {
    return [list -allow_congestion -congestion_iterations $::level_congestion_iterations]
  }
  return {}
}

proc global_route_step {step args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args {*}[incremental_options]} message]
  set text [utl::teeStringEnd]
  set total [record_overflow $step [route_overflow $text]]
  lassign [expr {$total > 0 ? [pin_gcell_overflow $::reports_dir/route_congestion.rpt] : {0 0}}] pins other
  if {$failed || $other > 0} {
    error "global route overflows after $step ($total, $other of it outside partition pins), see $::reports_dir/route_congestion.rpt: $message"
  }
}
set congestion_iterations [expr {[info exists level_congestion_iterations] ? $level_congestion_iterations : 20}]
set adjustment_step 0.10
set adjustment_retries 4
file delete $overflow_file
for {set attempt 1} {1} {incr attempt} {
  set shown {}
  dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer [format %.2f $adjustment]
    lappend shown [format "%s %.2f" $layer $adjustment]
  }
  puts "layer adjustments, attempt $attempt: [join $shown {, }]"
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $reports_dir/route_congestion.rpt
  set overflow [route_overflow [utl::teeStringEnd]]
  set total [record_overflow "global route, attempt $attempt" $overflow]
  lassign [expr {$total > 0 ? [pin_gcell_overflow $reports_dir/route_congestion.rpt] : {0 0}}] pins other
  if {$other == 0} {
    if {$total > 0} {
      set report [open $overflow_file a]
      puts $report [format "%-28s %d in the congestion report, all in gcells of no capacity at partition pins" \
        "  of it" $pins]
      close $report
    }
    break
  }
  if {$attempt > $adjustment_retries} {
    error "global route overflows by $total after $attempt attempts, see $reports_dir/route_congestion.rpt"
  }
  dict for {layer adjustment} $adjustments {
    if {[dict exists $overflow $layer] && [dict get $overflow $layer] > 0} {
      dict set adjustments $layer [expr {max(0.0, $adjustment - $adjustment_step)}]
    }
  }
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin $level_slew_margin -cap_margin $level_cap_margin
global_route -start_incremental
legalize
global_route_step "after design repair" -end_incremental -congestion_report_file $reports_dir/route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $level_setup_margin
repair_timing -hold -hold_margin $level_hold_margin -max_buffer_percent [hold_buffer_percent]
global_route -start_incremental
legalize
global_route_step "after timing repair" -end_incremental -congestion_report_file $reports_dir/route_congestion.rpt
check_placement -verbose -report_file_name $reports_dir/route_check_placement.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this finds nothing
# unless the rules change.
if {[check_antennas -report_file $reports_dir/route_antennas_global.txt] > 0} {
  repair_antennas -iterations 3
  check_placement -verbose -report_file_name $reports_dir/route_check_placement.rpt
}

# GATE BEFORE DETAILED ROUTING
estimate_parasitics -global_routing
timing_summary $reports_dir/route_global_timing.txt "global route"
puts [exec cat $reports_dir/route_global_timing.txt]
lassign [corner_slack slow max] setup_slack
lassign [corner_slack fast min] hold_slack
if {$setup_slack < -$level_route_setup_miss || $hold_slack < -$level_route_hold_miss} {
  write_checkpoint $build_dir/5_2_route_global.odb
  error [format "timing at global route is too far from closure for detailed routing: setup %.1f ps, hold %.1f ps" \
    $setup_slack $hold_slack]
}

# DETAILED ROUTE
set drc_file $reports_dir/route_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter $level_route_iterations -verbose 1
set violations [regexp -all {violation type} [exec cat $drc_file]]
set report [open $overflow_file a]
puts $report [format "%-28s %d" "router DRC violations" $violations]
close $report
check_antennas -report_file $reports_dir/route_antennas.txt

# The database is written before extraction, which drops the router's patches.
write_checkpoint $build_dir/5_2_route.odb.partial

# REPORTS
# Parasitics from the kit's extraction rules, read into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $build_dir/5_2_route.spef
}
timing_summary $reports_dir/route_timing.txt route
set report [open $reports_dir/route_timing.txt a]
puts $report [exec cat $overflow_file]
close $report
eco_precount $reports_dir/route_timing.txt
clock_report $reports_dir/route_clock.txt
path_report $reports_dir/route_paths.txt
puts [exec cat $reports_dir/route_timing.txt]

file rename -force $build_dir/5_2_route.odb.partial $build_dir/5_2_route.odb
gui::show "source $::env(FLOW_DIR)/scripts/route_image.tcl" false
