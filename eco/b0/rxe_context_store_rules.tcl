# The store's B0 rules: those of every level (repair_rules.tcl), the touched
# nets routed alone, and, where that leaves router violations, the step run
# again from its input in a new session, with every net routed from a new
# global route of every net (level_eco_fallback, called by eco_route in
# flow/scripts/eco.tcl, and eco_route below).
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
# first detailed routing of its session. So where the touched nets' routing
# leaves violations, the step now stops (ECO-BLOCKED, with the marker line
# below in ECO_BLOCKED_FILE), and repair.sh runs it again from its input.
# In that new session the step's repair comes out the same, and before any
# detailed routing every signal wire and guide is dropped and every net is
# routed globally again; the detailed router then routes every net from
# those guides. A step that still leaves violations fails.
#
# Dropping the wires takes the SPEF's parasitics with them (EST-0027, wire
# load models), but nothing times the layout between the step's repair and
# its extraction. The global router passes over a net that has a wire (run
# Z), so every signal net's wire and guides go first.
source [file join [file dirname [info script]] repair_rules.tcl]

set level_eco_route touched
set level_eco_neighbour_rounds 0
set b0_new_route_marker "# every net: a new global route in a new session"

proc level_eco_fallback {} {
  if {![info exists ::env(ECO_BLOCKED_FILE)]} {
    error "b0 rules: no ECO_BLOCKED_FILE, so the step cannot be run again with a new global route"
  }
  set channel [open $::env(ECO_BLOCKED_FILE) a]
  puts $channel $::b0_new_route_marker
  close $channel
  error "ECO-BLOCKED: the touched nets' routing left violations; the step runs again from its input, every net routed from a new global route"
}

proc b0_new_route_asked {} {
  return [expr {[info exists ::env(ECO_EXTRA_NETS)] && [file exists $::env(ECO_EXTRA_NETS)] &&
    [lsearch -exact [split [read_text $::env(ECO_EXTRA_NETS)] "\n"] $::b0_new_route_marker] >= 0}]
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

# In the session that runs a step again, the touched routing gives way to
# the new global route and a detailed routing of every net (eco.tcl's mode
# all, which keeps each net's new guides and handles DRT-1231 as before).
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
  return [list $routed $violations $extra "a new session: every net routed from a new global route; $how"]
}
