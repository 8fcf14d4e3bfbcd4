Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is setup at SS with ideal clocks and placement parasitics
unless the stage says otherwise. Overflow is the global-route estimate after
placement. The records below the table give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - rxe_lane
     - global placement
     - +143
     - 0
     - not run
     - 0
     - not run
     - 2,585
     - :doc:`p1_first_placement`
   * - P2
     - rxe_context_store
     - global placement
     - +84
     - 0
     - not run
     - 30
     - not run
     - 2,483
     - :doc:`p1_first_placement`
   * - P3
     - rxe_cluster
     - global placement
     - -113
     - not recorded
     - not run
     - 168k
     - not run
     - not recorded
     - :doc:`p3_top_placement`
   * - P4
     - rxe_cluster
     - global placement
     - +42
     - 0
     - not run
     - 22k
     - not run
     - 3,387
     - :doc:`p3_top_placement`
   * - B1
     - rxe_cluster
     - sign-off bench
     -
     -
     -
     -
     -
     -
     - :doc:`b1_bench`
   * - B2
     - rxe_cluster
     - sign-off bench
     -
     -
     -
     -
     -
     -
     - :doc:`b2_reset_pulse`
   * - B3
     - rxe_cluster
     - sign-off bench
     -
     -
     -
     -
     -
     -
     - :doc:`b3_empty_segment`
   * - V1
     - every level
     - own checks
     -
     -
     -
     -
     -
     -
     - :doc:`v1_own_checks`
   * - R1
     - rxe_lane
     - GDS
     - +77 (FF +229)
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 3,026
     - :doc:`r1_partition_routing`
   * - R2
     - rxe_context_store
     - GDS
     - +23.5 (FF +296)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 2,883
     - :doc:`r1_partition_routing`
   * - S1
     - rxe_lane
     - whole sign-off, SIGNOFF PASS
     - +74.4
     - 0
     - +0.57
     - 0
     - 0 (stock rules aside)
     - 2,991
     - :doc:`s1_lane_signoff`
   * - P5
     - rxe_cluster
     - global placement (four abstracts and placements compared)
     - +49.5
     - 0
     - not run
     - 3,169 (21,320 in P4)
     - not run
     - 3,376
     - :doc:`p5_top_abstracts`
   * - C1
     - rxe_cluster
     - clock tree
     - +1,232 (flow's first group, see record)
     - 0
     - +9.6 (FF)
     - 4,652 (estimate after placement)
     - not run
     - 3,988
     - :doc:`c1_top_clock_tree`
   * - R3
     - rxe_lane
     - GDS, with repair after routing
     - +77.9 (FF +230)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 3,035
     - :doc:`r3_partition_repair`
   * - R3
     - rxe_context_store
     - GDS, with repair after routing
     - +9.6 (FF +296)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 2,892
     - :doc:`r3_partition_repair`
   * - S2
     - rxe_lane
     - whole sign-off, SIGNOFF PASS
     - +75.3
     - 0
     - +9.2
     - 0
     - 0 (stock rules aside)
     - 3,000
     - :doc:`r3_partition_repair`
   * - S3
     - rxe_context_store
     - whole sign-off, SIGNOFF PASS
     - +9.6
     - 0
     - +5.9
     - 0
     - 0 (stock rules aside)
     - 2,818
     - :doc:`r3_partition_repair`
   * - V2
     - partitions
     - own checks on the final layouts
     -
     -
     -
     -
     -
     -
     - :doc:`v2_own_checks_final`
   * - F1
     - partitions
     - clean checkout to GDS and SIGNOFF PASS, 4,215 s
     - +75.3, +9.6
     - 0
     - +9.2, +5.9
     - 0
     - 0
     - 3,000, 2,818
     - :doc:`f1_clean_checkout`
   * - T1
     - rxe_cluster
     - global route with repair; detailed route stopped at pin access (DRT-0073)
     - 0 violating paths (SS)
     - 0
     - +9.5 (FF)
     - 61 (pin gcells only)
     - not run
     - 4,054
     - :doc:`t1_top_layout`
   * - T2
     - rxe_cluster
     - pin access passes on all 4,749 pins; first detailed-routing iteration
     - 0 violating paths (SS, global route)
     - 0
     - +9.7 (FF, global route)
     - 0
     - 29,419 after the first iteration
     - 3,941
     - :doc:`t2_top_pin_access`
   * - F2
     - all levels
     - clean checkout: partitions to GDS and SIGNOFF PASS at 3,237 s; top stopped in detailed routing at 7,195 s
     - +92.2, +9.6
     - 0
     - +6.3, +5.9
     - 0 (top not reached)
     - 0, 0
     - 2,995, 2,818
     - :doc:`f2_clean_checkout`
   * - T3
     - rxe_cluster
     - first pass to GDS: two detailed-routing iterations, no repair rounds; sign-off run not ended at landing: setup -1.8 ps, hold -0.6 ps, 599 LVS shorts
     - -1.8 (flat timing)
     - -2.5
     - -16.0 (FF, flat timing)
     - 0
     - 16,188 (router)
     - 3,808
     - :doc:`t3_top_first_pass`
   * - T4
     - rxe_cluster
     - routed with no router violation after five iterations; repair rounds stopped; the route stage's database finished in a scratch build and signed off in both modes: SIGNOFF FAIL on ir, slew, slack and the routing rule item (time-out); DRC, LVS and mutants pass
     - -5.4 (sign-off, SS); +4.1 (flat timing)
     - -5.4
     - -1.7 (sign-off, FF); -18.6 (flat timing)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 3,972
     - :doc:`t4_top_clean_route`
   * - F4
     - all levels
     - clean checkout: partitions to GDS and SIGNOFF PASS at 6,053 s; top routed with no router violation at 13,393 s; first repair round not ended at landing
     - +92.2, +9.6; top -17.7 (route stage, SS)
     - 0, 0; top -108.4
     - +6.3, +5.9; top +2.4 (route stage, FF), +2.0 (flat timing)
     - 0
     - 0, 0; top 0 (router)
     - 2,995, 2,818; top 4,140
     - :doc:`f4_clean_checkout`
   * - F5
     - all levels
     - run F4's clean clone resumed at commit 48b3a98: partitions kept by their signatures, SIGNOFF PASS again; top rebuilt from synthesis, routed with no router violation, GDS, whole sign-off run in both modes: SIGNOFF FAIL on hold (one port path), slew, the routing rule item's time-out and three stale pending rows; 24 checks pass, DRC and LVS among them
     - +92.2, +9.6; top +30.7 (sign-off, SS); +9.6 (flat timing)
     - 0, 0; top 0
     - +6.3, +5.9; top -2.2 (sign-off, FF), -2.4 (flat timing)
     - 0
     - 0, 0; top 0 (router), 0 (sign-off deck)
     - 2,995, 2,818; top 4,086
     - :doc:`f5_top_signoff`
   * - J1
     - rxe_cluster
     - run F5's final database judged one corner a session, parasitics before the SDC: the flow agrees with sign-off within 0.1 ps in the func mode (hold -2.1 against -2.2 ps at FF), 2.1 ps apart in the shift mode
     - +30.7 (SS)
     - 0
     - -2.1 (FF)
     - not run
     - not run
     - 4,086
     - :doc:`j1_judging`
   * - A1
     - rxe_cluster
     - scratch: the detailed router's time on run F5's databases with the partitions' abstracts covered on M1 (to M4); an ECO of 95 nets routed in 1,544 s on eight threads and every other net kept its wires
     - not run
     - not run
     - not run
     - 0 (covered to M4)
     - 2 after four ECO iterations
     - 4,086
     - :doc:`a1_abstract_cover`
   * - R9
     - rxe_cluster
     - sign-off's routing group alone on run F5's layout with patience 8: the first strip (to 109.4 of 364.9 um) had not ended after 116 minutes (stopped)
     - not run
     - not run
     - not run
     - not run
     - not ended
     - 4,086
     - :doc:`r9_routing_rules`
   * - E1
     - rxe_cluster
     - the repair stage after routing on run F5's routed database (M1 covered), six threads on a loaded machine
     - see record
     - see record
     - see record
     - not run
     - see record
     - see record
     - :doc:`e1_post_route_repair`
   * - Q1
     - rxe_context_store
     - reading of the store's worst setup path in run F5's sign-off: bank 6's read data to the response registers
     - +9.6 (sign-off, SS)
     - 0
     - not run
     - not run
     - not run
     - 2,818
     - :doc:`q1_store_setup`
   * - F6
     - rxe_cluster
     - the top from synthesis with the covered abstracts, the trunk fix, the 35% transition margin and two repair rounds after routing, on run F4's partitions; route stage 3,986 s (F5: 8,238 s); whole sign-off run in both modes: timing, DRC, LVS, IR and the routing rule item pass, 6 transition misses at SS; SIGNOFF FAIL also on stale pending rows, levels (no partition sign-off in the clone) and record
     - +14.5 (sign-off, SS)
     - 0
     - +4.6 (sign-off, worst over every corner and mode); +2.3 (flat timing, FF)
     - 0 outside partition pins
     - 0 (router); 0 (sign-off deck)
     - 4,369
     - :doc:`f6_top_covered_abstracts`
   * - M1
     - rxe_cluster
     - one transition step on run F6's final repair database with the misses mended at their drivers (4 nets); the two nets of a swapped port buffer came out without wire, since earlier ECO steps had taken the guides off every untouched net (fixed by putting them back, checked on run F4's lane)
     - not run
     - not run
     - not run
     - not run
     - stopped before extraction
     - 4,369
     - :doc:`m1_transition_mend`
   * - B0a
     - rxe_lane
     - the B0 ECO on run F4's signed-off lane: 35 cells added or resized, 0 moved, 0 data pins over 75 ps; sign-off: 27 checks pass (frozen, equiv, rtl, goals, DRC, LVS, slack among them), electrical failed on clock pins at 75 ps until the limit left the sign-off constraints, then passed
     - +89.4 (sign-off, SS)
     - 0
     - +3.3 (sign-off, 10 ps uncertainty)
     - not run
     - 0 (router); 0 (sign-off deck)
     - 3,002
     - :doc:`b0a_lane_eco`
   * - G1
     - all levels
     - release run from a clean clone, stopped at the top's placement: the lane needed no repair; the store's repair took 9,836 s, left 3,281 router violations, and a detailed route that stopped on DRT-1231 left 34 of 20,556 nets wired
     - lane +92.2, store +20.6 (flow, SS, before round 3)
     - 0
     - lane +6.3, store +5.9 (flow, FF, before round 3)
     - not run
     - store 3,281 (router)
     - not read
     - :doc:`g1_release_run`
   * - B0b
     - rxe_context_store
     - the B0 ECO on run F4's signed-off store (scratch): 188 cells added or resized (0.95%), 0 moved, every step routed clean with only its touched nets; the first pass left 17 data pins over 75 ps on two nets with BUFx12f drivers (sign-off: 29 pass, only ``record`` failed); the second pass, with the load split, left none (189 cells, 0.95%; B0 check PASS; its sign-off not run)
     - +8.6 (sign-off, SS)
     - 0
     - +3.3 (sign-off, 10 ps uncertainty)
     - not run
     - 0 (router); 0 (sign-off deck)
     - 2,851
     - :doc:`b0b_store_eco`
   * - B0c
     - rxe_cluster
     - two trials of the top's B0 repair on runs F6's and F5's final databases (scratch, four threads), both stopped: run F6's database lacks guides, run F5's abstracts make each routing step take hours
     - not run
     - not run
     - +0.4 (flow, FF, before the step)
     - not run
     - not reached
     - not read
     - :doc:`b0c_top_eco_trials`
   * - G2
     - all levels
     - run G1 resumed: the partitions route every net again after each repair step (the store: 0 router violations in every step); the store's first result failed sign-off on two output ports at 106.3 and 100.4 ps, mended at their drivers in a second pass (2 rounds, 0 transition misses); both partitions SIGNOFF PASS; the top routed in 3,323 s with 0 router violations (setup -5.9 ps on 1 endpoint at its route stage); stopped in the top's repair with the session
     - store +22.1 (flow, SS, after repair)
     - 0
     - store +9.1 (flow, FF, after repair)
     - not run
     - 0 (router)
     - not read
     - :doc:`g2_release_run`
   * - G3
     - all levels
     - release run from a clean clone of commit 7ab9ee0 on a new machine (run G2's build was lost with the old one): both partitions rebuilt to run G2's figures and SIGNOFF PASS; the top to GDS in 3 h 46 min (route stage 3,382 s, 0 router violations); its repair run again on commit 6570112 mended scan_out[3] but left 2 pins at 153.3 and 151.6 ps at SS (M2 along the die's bottom edge); the store's B0 ECO failed on 30 router violations. Resumed in a later session: the reset pins moved beside the clock (commit defa5f0), the top's third pass to GDS in 6,317 s with no transition miss, SIGNOFF PASS for the top (29 passed) and for the lane's B0; flat timing of the top fails hold by 6.5 ps at FF; the store's B0 routed clean with new global routes but did not converge (514, 326, 351 misses) and was stopped. Resumed again: the fast views' clocked outputs moved to their earliest arrival (the cause of the flat-timing miss), the top's fourth pass to GDS in 7,161 s from the floorplan, SIGNOFF PASS for the top (setup +10.4 ps, hold +7.1 ps), flat timing passes (hold +4.4 ps at FF). Resumed a fourth time: the planted faults of the layout and flat-timing checks caught; the lane's B0 again (same layout, new fast view), SIGNOFF PASS ``rxe_lane_b0`` and its B0 check; the store's B0 with a step run again in a new session: round 1's transition step routed clean from a new global route of every net, but round 2's input had 491 pins over 75 ps against 514; a window of 1,097 nets around the violations left 35; running in round 2 at landing. Resumed a fifth time (commit ab30ce6): the store's B0 with its touched nets routed among neighbours that keep their guides converged in four rounds (514, 24, 10, 0 data pins over 75 ps at SS; 48 cells added, 112 resized, none moved; 0 router violations; repair 3,791 s), to GDS and views, SIGNOFF PASS ``rxe_context_store_b0`` (setup +22.7 ps, hold +4.2 ps) and its B0 check; the top's B0 on those views converged too (285, 29, 3, 0; 186 hold buffers; repair 6,333 s on twelve threads) and passes flat timing on the B0 partitions (hold +1.3 ps at FF), but its database carries A0's partition abstracts (sign-off's macros item) and one pin stands at 75.3 to 75.8 ps
     - top +10.4 (sign-off, SS)
     - 0
     - top +7.1 (sign-off, FF)
     - 0
     - 0 (router)
     - not read
     - :doc:`g3_release_run`
   * - G4
     - all levels
     - release run from a clean clone on a new machine, with the core-reset fix (run B2) and the B0 start on the partitions' B0 masters (run X20) pulled in: both partitions repeated run G3's layouts, SIGNOFF PASS for A0 and B0; the top to GDS in 7,777 s with two output ports over 100 ps (cfg_bvalid 135.8 ps, cfg_rdata[4] 113.5 ps at SS); its sign-off run fails only electrical on them (28 passed); own checks and flat timing pass (setup +9.8 ps, hold +5.0 ps)
     - top +6.2 (sign-off, SS)
     - 0
     - top +7.0 (sign-off, FF)
     - 0
     - 0 (router)
     - not read
     - :doc:`g4_release_run`
   * - G5
     - all levels
     - release run in a clean clone on run G4's build (partitions' A0 up to date by their signatures): the top rebuilt with the output buffers beside their pins, 0 transition misses after routing, SIGNOFF PASS rxe_cluster (setup +2.9 ps, hold +7.0 ps), flat timing passes; both partitions SIGNOFF PASS for A0 and, built again, for B0; the top's B0 start stopped at its router check (6 new markers on one net)
     - top +2.9 (sign-off, SS)
     - 0
     - top +7.0 (sign-off, FF)
     - 0
     - 0 (router); sign-off DRC pass
     - 4,134 (top)
     - :doc:`g5_release_run`
   * - X22
     - rxe_cluster
     - scratch, eight threads: the top's placement on commit 36c4b59 from run G5's floorplan: 93 output buffers placed at most 3.95 um from their pins, every output port's driver within 4.0 um after placement (run G4: 28 of 103 over 20 um); setup -30.2 ps at placement (run G4: -30.6 ps)
     - -30.2 (placement, SS)
     - not read
     - not run
     - not read
     - not run
     - 3,463
     - :doc:`g5_release_run`
   * - G6
     - rxe_cluster (B0)
     - the top's B0 ECO on run G5's A0 top and B0 partitions, in run G5's clone and build: start on the B0 partitions' masters (111 nets rerouted, 0 router violations; 6 new checker markers on one net each, left to the sign-off DRC), four repair rounds, then the data-pin step (11 pins over 75 ps outside the repair constraints' reach mended in two rounds); the project's B0 check passes (1.45% changed, 0 moved, 0 data pins over 75 ps); SIGNOFF PASS rxe_cluster_b0 (setup +2.4 ps, hold +7.0 ps), flat timing of the B0 top passes, ``make handoff`` passes
     - top +2.4 (flow, SS)
     - 0
     - top +7.0 (flow, FF)
     - 0
     - 0 (router); sign-off DRC pass
     - 4,197 (top)
     - :doc:`g6_b0_top`
   * - X23
     - rxe_cluster
     - scratch: the router's checker in four boxes around A0's checker markers on run G5's A0 top (two threads each) read the same markers again, so they do not come from the checker's tiles; each names one net alone
     - not read
     - not read
     - not read
     - not read
     - the same markers
     - not read
     - :doc:`g6_b0_top`
   * - X1
     - rxe_context_store
     - the store from RTL to views on eight threads in a second clean clone of commit 7ab9ee0: every database, view and the layout the same as run G3's on four threads; 4,821 s against 6,800 s
     - +22.1 (flow, SS)
     - 0
     - +9.1 (flow, FF)
     - 0
     - 0 (router)
     - not read
     - :doc:`g3_release_run`
   * - Y1, Y2
     - rxe_context_store
     - scratch: run G3's failed B0 step database (the ECO placed, 30 router violations), every signal wire and guide dropped, every net routed globally again in a new session (Y1 with the A0 route stage's final layer and SRAM pin-channel adjustments, Y2 with none), then the whole detailed routing on three threads: 0 violations after five (Y1) and eight (Y2) iterations, in 35 and 37 minutes
     - not timed
     - not timed
     - not timed
     - 0 (both)
     - 0 (router)
     - not read
     - :doc:`g3_release_run`
   * - Z
     - rxe_context_store
     - scratch, global routing only, on the same database: with the guides dropped but the wires kept the global router leaves 20,577 of 20,579 nets without guides; with the wires dropped too it routes all 20,579 in 20 s, also after an incremental route opened and closed in the same session (the basis of the store's B0 rules, commit 0c0d15f)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not read
     - :doc:`g3_release_run`
   * - H1
     - rxe_context_store
     - a second clone of commit 3a8c2d7 with run G3's store build: the A0 repair again on the new ``eco.tcl`` gave the same databases, netlist and views byte for byte; the B0 ECO with touched routing and an in-session new global route as fallback stopped in round 1 SS on the same 30 router violations
     - +22.1 (flow, SS)
     - 0
     - +9.1 (flow, FF)
     - not run
     - 30 (router, B0)
     - not read
     - :doc:`g3_release_run`
   * - X5, X5b
     - rxe_cluster
     - scratch, six threads: the top's B0 ECO on run G3's fourth-pass top (the store's A0 views standing in): hold step 6 buffers, 0 violations; the transition step (170 nets mended) left 38 router violations with touched routing; run again in a new session with 1,595 nets within 3 um of them, 1 violation and two lane port nets without guides; both stopped
     - not timed
     - not timed
     - +2.1 (flow, FF, B0)
     - not run
     - 38, then 1 (router, B0)
     - not read
     - :doc:`b0c_top_eco_trials`
   * - X7, X8
     - rxe_context_store
     - scratch, four threads: the store's first B0 transition step with the route stage's layer and SRAM pin-channel adjustments set before the incremental global route: from the fourth iteration on the same counts as without them, the same 30 violations. X8: the markers' spot given 80% less global-route capacity: its first 21 iterations the same counts as without it; stopped
     - +22.1 (flow, SS)
     - 0
     - not run
     - not run
     - 30 (router, B0)
     - not read
     - :doc:`g3_release_run`

   * - X9
     - rxe_context_store
     - scratch, four threads: the store's first B0 transition step routed straight from a new global route made as the route stage's (its layer adjustments from A0's placement estimate, three attempts, the SRAM pin channels): 0 violations in five iterations, 2,714 s; round 2's input still had 486 data pins over 75 ps (worst 148.9 ps), the detours on other crossbar nets
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not read
     - :doc:`g3_release_run`
   * - X10
     - rxe_cluster
     - scratch, six threads: the top's first B0 transition step straight from a new global route of every net: 515 of overflow, all inside lanes 2 and 3 at their north edges, which the route stage's rule did not let stand; with overflow allowed inside the partitions' outlines, 9,355 violations in the first detailed iteration; stopped
     - not timed
     - not timed
     - not timed
     - 515 (inside the lanes)
     - stopped
     - not read
     - :doc:`b0c_top_eco_trials`
   * - X11, X14
     - rxe_context_store
     - scratch, four threads: round 2's hold step on run X9's database (5 hold buffers, 10 nets touched): with the untouched nets' guides taken away 2 violations from the second iteration on and 30 at the eighteenth (stopped); with their guides kept 12, 2, 7, 0, and every other net's wires the same but 3 neighbours'
     - not timed
     - not timed
     - +4.2 (flow, FF, B0)
     - not run
     - 0 (router, X14)
     - not read
     - :doc:`g3_release_run`
   * - X12, X13, X15, X16
     - rxe_context_store
     - scratch: the touched nets whose incremental guides cross the spot (6 of 294); the incremental global route gives nets whose guides were dropped no guides (1,082 and 1,099 of 1,099), a global route that is not incremental routes them in 12 s around the other nets' wires; X13 stopped on DRT-0626
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not read
     - :doc:`g3_release_run`
   * - X17
     - rxe_context_store
     - scratch, four threads: the store's first B0 transition step with the untouched nets' guides kept: 1,333, 69, 47, 0 violations, 1,458 s (the same step in run G3's clone, fifth session)
     - +22.1 (flow, SS)
     - 0
     - not run
     - not run
     - 0 (router, B0)
     - not read
     - :doc:`g3_release_run`
   * - X19
     - rxe_context_store
     - scratch, three threads: the store's first B0 transition step run as a re-run session's window would run it (the 294 touched nets and 1,082 more around run X7's markers routed by a global route around the other nets' wires): 3,158, 143, 46, 1, 1, 0 violations, 1,438 s
     - +22.1 (flow, SS)
     - 0
     - not run
     - not run
     - 0 (router, B0)
     - not read
     - :doc:`g3_release_run`
   * - X18
     - rxe_cluster
     - scratch, six threads: the top's first B0 transition step (170 nets mended, 338 touched) with the untouched nets' guides kept: 2,541, 125, 76, 1, 1, 0 violations, 2,939 s
     - +10.4 (flow, SS)
     - 0
     - not run
     - not run
     - 0 (router, B0)
     - not read
     - :doc:`b0c_top_eco_trials`
   * - X21
     - rxe_cluster
     - scratch, six threads: a third SS repair step on run G4's top (two output ports over 100 ps): both nets repeated again, 4 nets routed, 0 router violations, 2,032 s; judged after it: 0 transition misses at SS
     - +6.2 (flow, SS)
     - 0
     - not run
     - not run
     - 0 (router)
     - not read
     - :doc:`g4_release_run`
   * - X20
     - rxe_lane
     - scratch, four threads: the B0 top's new start on run G4's routed lane, its SRAM master standing in for a partition (one pin deeper, one M5 box): 1 new checker marker, 5 nets routed again (11, 3, 0 violations), no new marker after; a strip across the macro stopped at 4 violations
     - not read
     - not read
     - not run
     - not run
     - 0 (router)
     - not read
     - :doc:`x20_b0_start_masters`

Closing table: the top's misses of run F5 by class
==================================================

Each class of what run F5's sign-off found at the top, its cause, the fix
and what run F6 shows after it. Counts are sign-off's unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - class
     - count at run F5
     - cause
     - fix
     - count after
     - run
   * - hold
     - 1 endpoint: -2.2 ps at FF (func), -3.0 ps (shift)
     - the flow judged and repaired hold in sessions with SS and FF loaded and the SDC read before the parasitics, so the port budgets' reference register was another than sign-off's (+2.5 ps where sign-off read -2.2); no repair ran after routing
     - judging one corner a session with the parasitics first (judge.tcl); the repair stage after routing with a hold step at FF (repair.sh)
     - 0: hold met at every corner in both modes. Run G3's third pass then missed hold by 6.5 ps in flat timing on lane 3's outputs, since the fast views held each clocked output's latest arrival; with the fast views at the earliest arrival and a 7 ps hold floor after routing, its fourth pass has +7.1 ps at sign-off and +4.4 ps in flat timing
     - J1, F6, G3
   * - transition, clock
     - 2 pins (``wire21102/A`` 137 ps at SS, the divider gate's clock pin 101.6 ps at TT)
     - the trunk's buffers, legalized off the store, left one 136 um wire
     - the trunk buffered again on legal places after the tree (cts_gates.tcl)
     - 0 clock pins
     - F6
   * - transition, data
     - 82 pins at SS
     - placement's repair buffers (BUFx2, BUFx3) drive 47 to 84 um each; extracted, they came up to 1.5 times the 80 ps that the repair aimed at on global routes
     - repair 35% below the limit at the top, and a transition step after routing
     - 4 pins on two nets, buffered again by each repair round after routing and each time the new BUFx2 stood 130 um from its load (207 ps at SS). Cause of those: ``repair_design`` after routing had no parasitics for its new nets (EST-0027), and legalization moved its buffers up to 53.7 um; they are now mended at their drivers (mend.tcl). Run G3: 0 pins at SS, TT and FF after two more fixes (long single-load wires repeated, commit 6570112; the reset pins beside their synchronizers, commit defa5f0), worst 98.6 ps at SS
     - F6, M1, G3
   * - transition, partition and top-level ports
     - 2 pins (the store's ``tbl_double_errors[0]``)
     - a partition's output driving a long net across the band
     - the transition step after routing; it buffered the store's ``ctx_req_data[131]`` in run F6 but passed over the two below in both rounds (not traced)
     - 2 pins: lane 2's ``ctx_req_data[169]`` into the store (140.7 ps), the output port ``cfg_bresp[1]`` (126.4 ps); both now mended at their drivers (a BUFx12f at lane 2's pin, the port buffer swapped). Run G3: 0 (the mend put a buffer on ``ctx_req_data[169]`` and a repeater on ``cfg_bresp[1]``)
     - F6, M1, G3
   * - routing rule item
     - time-out after 90 minutes (patience 3)
     - the partitions' abstracts held 3.6 million M1 shapes, which the check's router loads for every window
     - the covered abstracts (coarsen.tcl)
     - see :doc:`r9_routing_rules`
     - R9, F6
   * - route time
     - 8,238 s route stage, 7,459 s of it detailed routing
     - the same shapes, in every worker of every iteration
     - the covered abstracts
     - 3,986 s, 1,833 s of it detailed routing; run G3's third pass: 2,758 s
     - A1, F6, G3
