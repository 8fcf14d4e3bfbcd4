# The store's B0 rules: those of every level (repair_rules.tcl), the touched
# nets routed alone, and, where that leaves router violations, the step run
# again from its input in a new session, first with the nets around the
# violations, then with every net routed from a new global route
# (level_eco_fallback, called by eco_route in flow/scripts/eco.tcl, and
# eco_route below).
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
# So a step whose touched routing leaves violations stops (ECO-BLOCKED), and
# repair.sh runs it again from its input, in two ways, each the first
# detailed routing of its session:
# 1. the touched nets with the nets around the violations: every signal net
#    named by a marker, and every signal net but the clock nets on a cell
#    within b0_window_margin of a marker, lose their wires from the start
#    (ECO_EXTRA_NETS, as for DRT-1231); every other net keeps its wires;
# 2. where that still leaves violations, every signal wire and guide is
#    dropped and every net is routed globally again before the detailed
#    router routes every net from those guides.
# A step that still leaves violations fails. The marker lines below, in
# ECO_BLOCKED_FILE, tell the next session which way to take.
#
# Dropping the wires takes the SPEF's parasitics with them (EST-0027, wire
# load models), but nothing times the layout between the step's repair and
# its extraction. The global router passes over a net that has a wire (run
# Z), so every signal net's wire and guides go first.
source [file join [file dirname [info script]] repair_rules.tcl]

set level_eco_route touched
set level_eco_neighbour_rounds 0
set b0_window_marker "# the nets around the router's violations, in a new session"
set b0_new_route_marker "# every net: a new global route in a new session"
set b0_window_margin 3.0

proc b0_extra_lines {} {
  if {![info exists ::env(ECO_EXTRA_NETS)] || ![file exists $::env(ECO_EXTRA_NETS)]} {
    return {}
  }
  return [split [read_text $::env(ECO_EXTRA_NETS)] "\n"]
}

proc b0_new_route_asked {} {
  return [expr {[lsearch -exact [b0_extra_lines] $::b0_new_route_marker] >= 0}]
}

# Signal nets named by the router's markers, and the signal nets but clock
# nets of every cell within margin microns of a marker.
proc b0_window_nets {drc_file margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  set windows {}
  set markers 0
  foreach {all srcs x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read_text $drc_file]] {
    incr markers
    foreach {word name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
    lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  if {$markers == 0} {
    error "b0 rules: no router marker read from $drc_file"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {[$box xMin] <= $wx1 && [$box xMax] >= $wx0 && [$box yMin] <= $wy1 && [$box yMax] >= $wy0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set names [$net getName] 1
      }
    }
  }
  puts "b0 rules: $markers markers, $cells cells within $margin um of them, [dict size $names] nets"
  return [lsort [dict keys $names]]
}

proc level_eco_fallback {} {
  if {![info exists ::env(ECO_BLOCKED_FILE)]} {
    error "b0 rules: no ECO_BLOCKED_FILE, so the step cannot be run again"
  }
  set channel [open $::env(ECO_BLOCKED_FILE) a]
  if {[lsearch -exact [b0_extra_lines] $::b0_window_marker] >= 0} {
    puts $channel $::b0_new_route_marker
    close $channel
    error "ECO-BLOCKED: the routing of the nets around the violations left violations too; the step runs again from its input, every net routed from a new global route"
  }
  set names [b0_window_nets $::b0_drc_file $::b0_window_margin]
  puts $channel [join $names "\n"]
  puts $channel $::b0_window_marker
  close $channel
  error "ECO-BLOCKED: the touched nets' routing left violations; the step runs again from its input with [llength $names] nets around them routed from the start"
}

# Every signal wire and guide dropped, every net routed globally again.
proc b0_new_global_route {} {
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
  global_route -critical_nets_percentage 0 -allow_congestion -congestion_iterations 20 -verbose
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
  puts "b0 rules: $dropped guides and every signal wire dropped, every net routed globally again"
}

# The second way gives the touched routing over to the new global route and
# a detailed routing of every net (eco.tcl's mode all, which keeps each
# net's new guides and handles DRT-1231 as before).
rename eco_route eco_route_touched
proc eco_route {touched drc_file iterations} {
  set ::b0_drc_file $drc_file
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
  return [list $routed $violations $extra "a new session: every net routed from a new global route; $how"]
}
