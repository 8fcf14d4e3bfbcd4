# The store's B0 rules: those of every level (repair_rules.tcl), the touched
# nets routed alone, and, where that leaves router violations, every net
# routed again from a new global route of every net (level_eco_fallback,
# called by eco_route in flow/scripts/eco.tcl).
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
# The new global route is made after the step's repair is judged, placed and
# routed once: dropping the wires takes the SPEF's parasitics with them
# (EST-0027, wire load models), and nothing times the layout between here
# and the step's extraction. The global router passes over a net that has a
# wire (run Z), so every signal net's wire and guides go first.
source [file join [file dirname [info script]] repair_rules.tcl]

set level_eco_route touched
set level_eco_neighbour_rounds 0

proc level_eco_fallback {} {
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
