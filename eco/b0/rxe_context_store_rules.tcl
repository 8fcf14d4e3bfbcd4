# The store's B0 rules: those of every level (repair_rules.tcl), the touched
# nets routed alone, and, where that leaves router violations, the step run
# again from its input in a new session, every net routed from a new global
# route made as the route stage makes its own (level_eco_fallback, called by
# eco_route in flow/scripts/eco.tcl, and eco_route below).
#
# Run G3's B0 store first routed only the touched nets in detail, then every
# net from the guides that it had: the untouched nets' guides as read from
# A0's database, with the incremental global route's new guides for the 313
# touched ones. All four attempts held the same 30 violations, 25 of them in
# one spot of the crossbar's port 3 queue, where the guides differed from
# A0's on seven nets only. On that same placement (the ECO's failed step
# database), every guide dropped and every net routed globally again in a
# new session, the whole detailed routing ended with 0 violations in eight
# iterations (run Y2, no layer adjustments) or five (run Y1, with the route
# stage's final adjustments), in about 35 minutes on three threads.
#
# Its second try (commit 0c0d15f) made that new global route in every step:
# every step routed clean, but every net's wire changed in every step, and
# the 75 ps aim found new misses on nets that no step had touched (514, 326
# and 351 pins over 75 ps at SS in three rounds; run B0b, routing only the
# touched nets, went 499, 71, 38, 17). So the touched nets are routed alone
# first, and the new global route is kept for a step whose touched routing
# leaves violations. The neighbour rounds are skipped: in run G3 they held
# the same 30 violations as the touched attempt, at 20 to 30 minutes each.
#
# Run H1 (commit 3a8c2d7) made that new global route in the step's own
# session, after the touched attempt's detailed routing: 6,526 violations in
# the first iteration and the same 30 at the end, in 4,204 s. Every clean
# routing of this placement (the steps of 0c0d15f, runs Y1 and Y2) was the
# first detailed routing of its session. Commit db2e853 therefore ran such
# a step again from its input in a new session, every net routed from a new
# global route first: round 1's transition step then routed clean (0
# violations in seven iterations, 2,029 s), but round 2's input had 491 data
# pins over 75 ps against round 1's 514, 117 of them on pins that had been
# under 60 ps (run G3, fourth session). Routing every net again moves too
# many slews for the 75 ps aim to converge.
#
# The window (commit 60b69e5: every signal net named by a marker, and the
# nets on the cells within 3 um of the markers, 1,376 nets, routed from the
# start in a new session) went down to 3 violations and ended on 35, so it
# is no longer tried. The new global route of commit db2e853 had none of the
# route stage's adjustments: the six nets on round 2's worst pins had 1.4
# to 8 times the guides that A0 had given them (net7010: 137 against 37,
# its four loads 69 ps before and 130 ps after), so their wires took long
# detours.
#
# So a step whose touched routing leaves violations stops (ECO-BLOCKED), and
# repair.sh runs it again from its input, as the first detailed routing of
# a new session: every signal wire and guide is dropped and every net is
# routed globally as the route stage routes it (route.tcl: the layer
# adjustments from A0's placement estimate, given back 0.10 at a time on a
# layer that overflows, and the SRAM pin channels' region adjustments),
# then the detailed router routes every net from those guides. A step that
# still leaves violations fails. The marker line below, in
# ECO_BLOCKED_FILE, tells the next session to take that way.
#
# Dropping the wires takes the SPEF's parasitics with them (EST-0027, wire
# load models), but nothing times the layout between the step's repair and
# its extraction. The global router passes over a net that has a wire (run
# Z), so every signal net's wire and guides go first.
source [file join [file dirname [info script]] repair_rules.tcl]

set level_eco_route touched
set level_eco_neighbour_rounds 0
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

# The route stage's layer adjustments, from the layer use in A0's placement
# estimate (reports/place_timing.txt of the level's A0 build, the file that
# route.tcl reads), and its SRAM pin channels.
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
  if {$channels == 0} {
    error "b0 rules: no SRAM found for the pin channels"
  }
  puts "b0 rules: $channels SRAM pin channels adjusted by $::level_channel_adjustment"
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

# Every signal wire and guide dropped, every net routed globally again as
# the route stage routes it: four retries, 0.10 given back each time on a
# layer that overflows.
proc b0_new_global_route {} {
  set adjustments [b0_route_stage_adjustments]
  set dropped [b0_drop_routes]
  for {set attempt 1} {1} {incr attempt} {
    set shown {}
    dict for {layer adjustment} $adjustments {
      set_global_routing_layer_adjustment $layer [format %.2f $adjustment]
      lappend shown [format "%s %.2f" $layer $adjustment]
    }
    puts "b0 rules: layer adjustments, attempt $attempt: [join $shown {, }]"
    utl::teeStringBegin
    global_route -allow_congestion -congestion_iterations 20 -verbose
    set overflow [b0_route_overflow [utl::teeStringEnd]]
    if {[dict get $overflow Total] == 0} {
      break
    }
    if {$attempt > 4} {
      error "b0 rules: the new global route overflows by [dict get $overflow Total] after $attempt attempts"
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
