# The store's B0 rules: those of every level (repair_rules.tcl), and the
# routing of the store's own repair after routing (every net routed again,
# as flow/levels/rxe_context_store_repair.tcl sets for A0), here from new
# global routes of every net.
#
# Run G3's B0 store routed only the touched nets in detail, then every net
# from the guides that it had: the untouched nets' guides as read from A0's
# database, with the incremental global route's new guides for the 313
# touched ones. All four attempts held the same 30 violations, 25 of them in
# one spot of the crossbar's port 3 queue, where the guides differed from
# A0's on seven nets only. On that same placement (the ECO's failed step
# database), every guide dropped and every net routed globally again in a
# new session, the whole detailed routing ended with 0 violations in eight
# iterations (run Y2, no layer adjustments) or five (run Y1, with the route
# stage's final adjustments), in about 35 minutes on three threads.
#
# The new global route is made once the step's repair is placed (eco_place),
# before eco_route: dropping the wires takes the SPEF's parasitics with them
# (EST-0027, wire load models), so it must follow the judging and the repair
# (a first try that dropped them when this file was read judged 79 hold
# misses at FF that the extracted layout does not have; stopped). The
# global router passes over a net that has a wire, so every signal net's
# wire and guides go, the ECO's open incremental route is closed, every net
# is routed globally again, and a new incremental route is opened for
# eco_route, which routes the touched nets on it and gives every net to the
# detailed router (mode all). Nothing times the layout between here and the
# step's extraction.
source [file join [file dirname [info script]] repair_rules.tcl]

set level_eco_route all

rename eco_place eco_place_shared
proc eco_place {} {
  eco_place_shared
  global_route -end_incremental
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
  global_route -start_incremental
}
