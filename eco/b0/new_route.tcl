# B0: A STEP ROUTED AGAIN FROM A NEW GLOBAL ROUTE, IN A NEW SESSION
# Sourced by a level's B0 rules after repair_rules.tcl. The step's touched
# nets are routed first (eco.tcl's mode touched). Where that leaves router
# violations, level_eco_fallback below stops the step (ECO-BLOCKED) and
# writes the marker line to ECO_BLOCKED_FILE; repair.sh then runs the step
# again from its input, and in that session, the first detailed routing of
# it, eco_route below drops every signal wire and guide, routes every net
# globally as the route stage routes it, and has the detailed router route
# every net from those guides (eco.tcl's mode all). A step that still leaves
# violations fails.
#
# The global route follows route.tcl, which A0 keeps as it is (a change to
# it would change every A0 routing): the layer adjustments from the layer
# use in the placement's estimate (the level's A0 reports/place_timing.txt),
# given back 0.10 at a time on a layer that overflows, up to four retries;
# the SRAM pin channels' region adjustments; the level's
# level_before_route; its count of congestion iterations; and at a level
# with partitions, overflow allowed only in gcells of no capacity at
# partition pins. The store's first new global route without those
# adjustments (commit db2e853) gave the nets on the worst pins of its next
# round 1.4 to 8 times A0's guides, and their wires long detours.
#
# Dropping the wires takes the SPEF's parasitics with them (EST-0027, wire
# load models), but nothing times the layout between the step's repair and
# its extraction. The global router passes over a net that has a wire (run
# Z), so every signal net's wire and guides go first.

set b0_new_route_marker "# every net: a new global route in a new session"

proc b0_new_route_asked {} {
  if {![info exists ::env(ECO_EXTRA_NETS)] || ![file exists $::env(ECO_EXTRA_NETS)]} {
    return 0
  }
  return [expr {[lsearch -exact [split [read_text $::env(ECO_EXTRA_NETS)] "\n"] $::b0_new_route_marker] >= 0}]
}

proc level_eco_fallback {} {
  if {![info exists ::env(ECO_BLOCKED_FILE)]} {
    error "b0 rules: no ECO_BLOCKED_FILE, so the step cannot be run again"
  }
  set channel [open $::env(ECO_BLOCKED_FILE) a]
  puts $channel $::b0_new_route_marker
  close $channel
  error "ECO-BLOCKED: the touched nets' routing left violations; the step runs again from its input, every net routed from a new global route"
}

# The route stage's layer adjustments (from the layer use in the level's A0
# placement estimate), its SRAM pin channels and its level_before_route.
proc b0_route_stage_adjustments {} {
  global level_route_layers level_adjustment_range level_adjustment_gain
  set estimate_file [file join [file dirname [file dirname $::env(BUILD_DIR)]] $::env(LEVEL) reports place_timing.txt]
  if {![file exists $estimate_file]} {
    error "b0 rules: A0's placement estimate $estimate_file is missing"
  }
  lassign $level_route_layers bottom_layer top_layer
  lassign $level_adjustment_range least most
  set adjustments [dict create]
  foreach {line layer usage} [regexp -all -inline -line {^(M[0-9]+)\s+[0-9]+\s+[0-9]+\s+([0-9.]+)%} [read_text $estimate_file]] {
    set number [string range $layer 1 end]
    if {$number < [string range $bottom_layer 1 end] || $number > [string range $top_layer 1 end]} {
      continue
    }
    dict set adjustments $layer [expr {min($most, max($least, $level_adjustment_gain * $usage / 100.0))}]
  }
  if {[dict size $adjustments] == 0} {
    error "b0 rules: no layer use in $estimate_file"
  }
  set channels 0
  if {[llength [insts_of_master $::sram_name]] > 0} {
    set sram_master [[lindex [insts_of_master $::sram_name] 0] getMaster]
    set channel_width [hold_channel_width $sram_master $::level_hold_buffers_per_pin $::level_channel_density]
    foreach sram [insts_of_master $::sram_name] {
      set box [$sram getBBox]
      set bottom [expr {[dbu_to_um [$box yMin]] - $::level_macro_halo}]
      set top [expr {[dbu_to_um [$box yMax]] + $::level_macro_halo}]
      if {[$sram getOrient] in {MY R180}} {
        set near [expr {[dbu_to_um [$box xMax]] + $::level_macro_halo}]
        set region [list $near $bottom [expr {$near + $channel_width}] $top]
      } else {
        set near [expr {[dbu_to_um [$box xMin]] - $::level_macro_halo}]
        set region [list [expr {$near - $channel_width}] $bottom $near $top]
      }
      foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $::level_channel_adjustment
      }
      incr channels
    }
  }
  puts "b0 rules: $channels SRAM pin channels adjusted by $::level_channel_adjustment"
  if {[llength [info procs ::level_before_route]] > 0} {
    ::level_before_route
  }
  return $adjustments
}

# Overflow by layer from the global router's table, as route.tcl reads it.
proc b0_route_overflow {text} {
  set overflow [dict create]
  foreach {line layer total} [regexp -all -inline -line {^(M[0-9]+|Total)\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $text] {
    dict set overflow $layer $total
  }
  if {![dict exists $overflow Total]} {
    error "b0 rules: no overflow table in the global router's output"
  }
  return $overflow
}

# Overflow outside gcells of no capacity, from the congestion report; at a
# level without partitions every overflow counts (route.tcl's pin_gcell_overflow).
proc b0_other_overflow {total report} {
  if {$total == 0} {
    return 0
  }
  if {[llength $::level_partitions] == 0} {
    return $total
  }
  if {![file exists $report]} {
    error "b0 rules: congestion report $report is missing"
  }
  set other 0
  foreach {line capacity overflow} [regexp -all -inline {comment: capacity:([0-9]+) usage:[0-9]+ overflow:([0-9]+)} [read_text $report]] {
    if {$capacity != 0} {
      incr other $overflow
    }
  }
  return $other
}

proc b0_drop_routes {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
  return $dropped
}

# Every signal wire and guide dropped, every net routed globally again.
proc b0_new_global_route {} {
  set adjustments [b0_route_stage_adjustments]
  set iterations [expr {[info exists ::level_congestion_iterations] ? $::level_congestion_iterations : 20}]
  set report $::reports_dir/b0_new_route_congestion.rpt
  set dropped [b0_drop_routes]
  for {set attempt 1} {1} {incr attempt} {
    set shown {}
    dict for {layer adjustment} $adjustments {
      set_global_routing_layer_adjustment $layer [format %.2f $adjustment]
      lappend shown [format "%s %.2f" $layer $adjustment]
    }
    puts "b0 rules: layer adjustments, attempt $attempt: [join $shown {, }]"
    file delete $report
    utl::teeStringBegin
    global_route -allow_congestion -congestion_iterations $iterations -verbose -congestion_report_file $report
    set overflow [b0_route_overflow [utl::teeStringEnd]]
    set other [b0_other_overflow [dict get $overflow Total] $report]
    if {$other == 0} {
      puts "b0 rules: overflow [dict get $overflow Total], none outside gcells of no capacity at partition pins"
      break
    }
    if {$attempt > 4} {
      error "b0 rules: the new global route overflows by [dict get $overflow Total] after $attempt attempts ($report)"
    }
    dict for {layer adjustment} $adjustments {
      if {[dict exists $overflow $layer] && [dict get $overflow $layer] > 0} {
        dict set adjustments $layer [expr {max(0.0, $adjustment - 0.10)}]
      }
    }
    b0_drop_routes
  }
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0 &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "b0 rules: the new global route left $unguided nets without guides"
  }
  puts "b0 rules: $dropped guides and every signal wire dropped, every net routed globally again in $attempt attempts"
}

# The new session gives the touched routing over to the new global route and
# a detailed routing of every net (eco.tcl's mode all, which keeps each
# net's new guides and handles DRT-1231 as before).
rename eco_route eco_route_touched
proc eco_route {touched drc_file iterations} {
  if {![b0_new_route_asked]} {
    return [eco_route_touched $touched $drc_file $iterations]
  }
  puts "b0 rules: a step run again: [dict size $touched] touched nets, every net routed from a new global route"
  # eco_begin's incremental global route is closed first.
  global_route -end_incremental
  b0_new_global_route
  global_route -start_incremental
  set ::level_eco_route all
  lassign [eco_route_touched [dict create] $drc_file $iterations] routed violations extra how
  set ::level_eco_route touched
  return [list $routed $violations $extra "a new session: every net routed from a new global route as the route stage routes it; $how"]
}
