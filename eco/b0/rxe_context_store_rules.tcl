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
# Inside one session the global router routes nothing more once an
# incremental route has been opened and closed (a full route after it left
# 20,577 of 20,579 nets without guides, run Z), so the new global route is
# made here, when the step's session has read the database and before
# eco_begin opens the ECO's incremental route, with the step's own corner
# and constraints loaded. The ECO's touched nets are then routed
# incrementally on that route held in memory, and eco_route (mode all) gives
# every net to the detailed router from its guides.
source [file join [file dirname [info script]] repair_rules.tcl]

set level_eco_route all

# The global router passes over a net that has a wire, so every signal
# net's wire goes too (eco_route in the mode all destroys them anyway). The
# step's timing stays on the SPEF read before.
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
global_route -allow_congestion -congestion_iterations 20 -verbose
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
