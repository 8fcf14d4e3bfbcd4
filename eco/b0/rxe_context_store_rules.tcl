# The store's B0 rules: those of every level (repair_rules.tcl), with the
# touched nets routed among guided neighbours and, where that leaves router
# violations, the step run again from its input in new sessions
# (eco/b0/new_route.tcl).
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
# under 60 ps (run G3, fourth session): that new global route moved too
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
# Run X11 then showed that the touched routing fails on that new routing
# too (round 2's hold step, 10 nets: 2 violations from the second iteration
# on, 30 at the eighteenth), and run X14 that it routes clean once the
# untouched nets keep their guides (12, 2, 7, 0 violations).
#
# So the touched nets are routed among guided neighbours, and a step whose
# touched routing still leaves violations stops (ECO-BLOCKED) and runs again
# from its input in a new session, first with a window of nets around the
# violations routed globally anew, then with every net routed from a new
# global route made as the route stage makes its own (new_route.tcl).
source [file join [file dirname [info script]] repair_rules.tcl]
source [file join [file dirname [info script]] new_route.tcl]

set level_eco_route touched
set level_eco_neighbour_rounds 0
