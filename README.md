# Imaizumi-RXE cluster

The RXE cluster scans network payload for bounded-repetition regular expressions at 25.6 Gb/s. It runs a 64-state DFA over 16 byte classes whose transition records carry counter guards, so a rule such as `x{n,m}` costs one 11-bit counter instead of thousands of states. Four lanes scan one byte a cycle each at 800 MHz, each lane interleaving two flows, and a shared context store parks the state of 2,048 flows between segments. It is built in ASAP7 as three hardened levels: `rxe_lane` (placed four times), `rxe_context_store` and the top `rxe_cluster`, with 24 SRAM macros in all.

![Final layout of the top: the dispatcher band across the middle, the lanes and the store as blocks (run G3, fourth pass, the flow's final database)](runs/img/rxe_cluster_final.png)

The design is **not signed off** as a whole. A `core_rst_n` low for a single clock edge broke the core reset on the RTL of every earlier release run (run B2); the fix (commit 2f3a104) is built in the release run G4 (`make signoff RECORD=1` from a clean clone; its record gives the commits that it pulled and when). On it, both partitions have SIGNOFF PASS for A0 (`rxe_lane`: setup +92.2 ps, hold +6.3 ps; `rxe_context_store`: setup +22.1 ps, hold +9.1 ps) and for B0 (`rxe_lane_b0`: setup +89.4 ps, hold +3.3 ps at B0's 10 ps hold uncertainty, 0.18% of instances changed; `rxe_context_store_b0`: +22.7 ps, +4.2 ps, 0.80%), the same figures as run G3's. The top's A0 reached GDS (setup +6.2 ps at SS, hold +7.0 ps at FF in the flow's judging) with two output ports over the 100 ps transition limit, `cfg_bvalid` and `cfg_rdata[4]` (135.8 and 113.5 ps at SS). Its whole sign-off run passes every other item in both modes at SS, TT and FF (SIGNOFF FAIL, 28 passed, failed `electrical`: setup +6.2 ps, hold +7.0 ps, DRC on the 193 windows drawn, LVS, IR, the routing rules, power 123.58 mW as an estimate), its own checks pass, and flat timing of the cluster passes (setup +9.8 ps at SS, hold +5.0 ps at FF). A third repair round, now in the flow (commit 08e96df), cleared both ports in a scratch step (run X21). The top's B0 was not run on the fix. On the RTL before the fix, run G3 had SIGNOFF PASS at every level for A0 (the top: setup +10.4 ps, hold +7.1 ps, commit 3a8c2d7) and for the partitions' B0; its B0 top converged but was not signed off (it carried A0's partition abstracts). Figures in this README name their run; those of runs before G4 are of the RTL before the fix.


## Targets and results

Every timing and power figure rests on the typical-only SRAM model, so it is an estimate. Runs are described in [runs/index.rst](runs/index.rst). Partition figures come from the clean checkout of commit 3ff0c0f (run F2: two whole `signoff run`s and the layout check on the same databases; run F4 rebuilt them to the same sign-off figures and run F5 signed them off again), the bench and mutant figures from those sign-off runs. The store's core-clock row and `runs/signoff.csv` carry run G2's partition sign-off runs (commit a1a8c4f). The top's figures come from run F6 (this pass's flow on run F4's partitions, its whole sign-off run in both modes) where a row names it, else from run F5, the whole sign-off run of a clean-checkout build.

| target | specification | measured | run |
|---|---|---|---|
| scan rate, sustained workload | at least 25.6 Gb/s | 25.600 Gb/s (4.000 bytes a cycle over 4,006 cycles) | B1, S2, S3 |
| core clock, every mode and corner | 800 MHz, no negative slack | lane setup +92.2 ps, hold +6.3 ps; store setup +22.1 ps, hold +9.1 ps (sign-off of runs G2, G3 and, on the reset fix, G4); top: every setup and hold item met at SS, TT and FF in both modes, worst setup +10.4 ps at SS and worst hold +7.1 ps at FF (sign-off of run G3's fourth pass). Flat timing of that top: setup +11.1 ps at SS, hold +4.4 ps at FF (the third pass missed hold by 6.5 ps there, see run G3). On the reset fix (run G4): top setup +6.2 ps, hold +7.0 ps (sign-off), flat timing +9.8 ps and +5.0 ps | G2, G3, G4 |
| control and scan clocks | 400 MHz divided, 100 MHz shift | shift mode timed by sign-off at every level; the top's ctl_clk is built behind the divider's gate; the top meets hold in the shift mode at every corner (sign-off of run F6; flat timing +2.3 ps at FF) | F2, C1, F6 |
| uncertainty | 40 ps setup, 5 ps hold (10 ps for B0) | in every SDC; B0's copies come from `eco/b0/sdc.patch` | |
| B0 ECO, lane | hold 10 ps, 75 ps on data nets, setup met, at most 3% added or resized and 2% moved, hold buffers at most 10% | SIGNOFF PASS `rxe_lane_b0` on run G3's lane (again on commit 60b69e5, the same layout): setup +89.4 ps, hold +3.3 ps, 0.18% of instances changed, 0.07% moved (sign-off), the same on the reset fix in run G4; the project's B0 check passes (0 data pins over 75 ps at SS, TT and FF); estimates | B0a, G3, G4 |
| B0 ECO, store | as for the lane | SIGNOFF PASS `rxe_context_store_b0` on run G3's store (commit ab30ce6) and again on the reset fix in run G4: setup +22.7 ps, hold +4.2 ps, 0.80% of instances changed, 0.32% moved (sign-off); 514, 24, 10, then 0 data pins over 75 ps at SS in four rounds, 48 cells added and 112 resized, 0 moved by legalization, 0 router violations; the project's B0 check passes (0 data pins over 75 ps at SS, TT and FF, hold buffers 7.41%); estimates. The earlier tries on this store (router violations in one spot, or a new global route of every net whose detours kept 486 to 491 pins over 75 ps) are in run G3's record | G3, G4, X9 to X17 |
| B0 ECO, top | as for the lane | run G3's build (commit ab30ce6, on the B0 partitions' views): 285, 29, 3, then 0 data pins over 75 ps at SS in four rounds, 217 cells added (186 hold buffers) and 156 resized, 1.15% of cells, 0 moved, 0 router violations (flow: setup +7.0 ps at SS, hold +7.0 ps at FF); flat timing of the B0 top on the B0 partitions passes (setup +8.0 ps at SS, hold +1.3 ps at FF, skew at most 54.5 ps); the project's B0 check misses one pin (`u_context_store/ctx_req_data[55]`, 75.3 ps at SS, 75.8 ps at FF); sign-off's `macros` item fails, since the top's database carries A0's partition abstracts, and `lvs` finds 14 shorts and 2 opens on the store's port nets, where the B0 store's pin shapes differ from A0's; its other items judged by landing pass (drc was running): miss | B0c, X18, G3 |
| port budgets | ingress 440/500 ps, match 625/500 ps, AXI4-Lite 1,125 ps | in `flow/sdc/rxe_cluster.sdc`, passed by `signoff --early` | CI |
| max transition | 100 ps (75 ps on data nets for B0) | lane and store 0 misses (sign-off); top 0 misses at SS, TT and FF in both modes (sign-off of run G3's fourth pass; third pass worst 98.6 ps at SS on `cfg_rdata[4]`; run F6: 6 pins at SS, worst 207 ps); run G4's top on the reset fix: 2 output ports over (`cfg_bvalid` 135.8 ps, `cfg_rdata[4]` 113.5 ps at SS), in `signoff/pending`, cleared by a third repair round in run X21 | G3, G4, X21 |
| hold buffers | at most 8% of cell area (10% for B0) | lane 5.90%, store 7.40%, top 5.29% (layout check of run G3's fourth pass) | F2, G3 |
| B0 pre-count | 3% of instances | lane 24 of 587, store 146 of 594 changes, top 171 of 972 (run G3's fourth pass; run F5: 655 of 888) | F2, G3 |
| SLVT cells | at most 25% | lane 3.77%, store 5.06%, top 7.37% of cells (run G3's fourth pass) | F2, G3 |
| starting utilization | lane 52%, store 50% | lane 53.1%, store 51.8%; top 77.2% over its L (80,358 um2 of core, partitions counted as macros) | P1, P2, T4 |
| plain channels at the top | at most 12 um | 11.98, 9.98 and 9.99 um (layout check); the dispatcher band (27 um) is the marked band for top logic | T4, F6 |
| top's layout | a GDS and a whole sign-off run in both modes | SIGNOFF PASS of run G3's fourth pass (commit 3a8c2d7): DRC 0 violations on the windows drawn, LVS, IR, the routing rule item and every design check pass (the third pass signed off too, commit 7c3c151) | G3 |
| skew at port registers | within 5% of the period (62.5 ps) of the mean of all port registers (flat timing, func mode) | top 41.2 ps (sign-off, run G3's fourth pass); flat timing of that top at FF: lanes 10.6 to 36.8 ps, store 9.1 ps, top 20.9 ps | F6, G3 |
| routing layers | partitions M1 to M6, top M1 to M7 | held by the flow and by `flow/checks/targets.tcl` | P1 |
| static IR drop | at most 3% per rail (1.5% per level) | lane 0.34%, store 0.33%; top 0.99% (sign-off of run G3's fourth pass) | F2, G3 |
| planned cells | lane 15,000, store 13,500, top 18,000 (corrected plan) | 14,877, 13,516, 18,108 at synthesis; 19,570, 19,847 and 32,400 placed, 130,527 in the cluster (layout check of run G3's fourth pass; run F5: 29,626 and 127,722) | F2, G3 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 96.7% and 90%, store 93.3% and 75% (again in run G4); top 96.7% and 90% | F2, F5, G4 |
| coverage | 90% of lines and branches | lane 100% and 99.3%, store 100% and 95.3% (again in run G4), top 99.42% and 98.21%, no exclusions | F2, F5, G4 |
| scan chains | every flop but the synchronizers, balanced within 10% | every level's final netlist shifts through every chain, the top's ten chains (2,257 to 2,258 flops) through all five partitions; no chain ends on a synchronizer stage | F2, F5 |
| control outputs after reset | none unknown, ctl_phase included | none unknown in any release order (four-state simulation) | V1 |

## How the release run got here

Both partitions pass a whole sign-off run in both modes (SIGNOFF PASS), rebuilt from a clean checkout (runs F2 and F4, signed off again in run F5, and rebuilt and signed off with the current flow in run G2). The top goes through the flow to GDS; its last whole sign-off run of a clean-checkout build is run F5's (SIGNOFF FAIL on one hold path, 86 transition pins and the routing rule item's time-out). Run F6 built the top again from synthesis with this pass's flow (covered partition abstracts, the clock trunk buffered again, a 35% transition margin, judging one corner a session and two repair rounds after routing) on run F4's partitions, in a fresh clone whose partition signatures were written again outside the stages (see its record): its route stage took 3,986 s instead of 8,238 s, and its sign-off run meets setup and hold at every corner in both modes; it leaves 6 transition misses at SS, which stand in `signoff/pending`. Its routing rule item now ends, in 44 minutes, and passes, and DRC and LVS pass. That run's verdict is SIGNOFF FAIL on those transition pins (open), on the hold and routing rows of `signoff/pending` under which nothing failed any more (now removed), on `levels` (the clone held the partitions' builds but not their own sign-off runs) and on `record` (`runs/signoff.csv` holds run F5's figures). RTL freeze is declared at commit 736e93c (see below).

Since then the repair after routing mends each transition miss at its driver (run M1), and the B0 timing ECO, its sign-off configurations, its own target check and `make handoff` are in the flow. The release run G1 (`make signoff` from a clean clone) found that the repair's routing of only the touched nets could not work in the store's SRAM pin channels (3,281 router violations, run G1). The partitions now route every net again from its guides after each repair step (commit fb3a187), and mend their own port nets at their drivers (a1a8c4f). Run G2 signed both partitions off again on those commits and was lost with its machine before its top was finished.

The release run G3 (`make signoff RECORD=1` from a clean clone of commit 7ab9ee0, empty build and `HOME`, bare environment, resumed twice in later sessions on the same build by the content signatures, as its record says) rebuilt both partitions line for line as run G2 did and signed them off again: **SIGNOFF PASS** for `rxe_lane` (setup +92.2 ps, hold +6.3 ps) and `rxe_context_store` (setup +22.1 ps, hold +9.1 ps). Its top took three passes in that build. The first left the output port `scan_out[3]` at 149.3 ps (fixed by commit 6570112), the second two reset inputs that crossed the die under the store on M2 (153.3 and 151.6 ps). With the reset pins moved to the east channel beside the clock and the synchronizers (commit defa5f0), the third pass (synthesis to GDS in 6,317 s on twelve threads) has no transition miss. Its whole sign-off run in both modes passed every item but one, a stale row of `signoff/pending` under which nothing failed any more (setup +7.2 ps, hold +3.3 ps, worst transition 98.6 ps at SS, DRC 0 on the 193 windows drawn, LVS, IR 0.99%). The row is removed (commit 7c3c151), and a second whole run on that commit gave **SIGNOFF PASS** for `rxe_cluster` (29 passed, every timing, electrical, DRC, LVS, IR, routing, bench, coverage and mutant item, in both modes at SS, TT and FF). The project's own A0 checks on that build pass (scan shift through every chain of every level, floorplan, scan and layout targets with their planted faults, the planted faults of flat timing, the four-state reset simulation) but one: flat timing of the top fails hold at FF by 6.5 ps on lane 3's `hit_data` into the top's match merge, which the top's sign-off, timing lane 3 through its FF view, reads met (see open items). The lane's B0 ECO signed off (**SIGNOFF PASS** `rxe_lane_b0`: setup +89.4 ps, hold +3.3 ps with the B0 uncertainty, 0.18% of instances changed, 0.07% moved). The store's B0 ECO is open: its router failure of the first attempt is traced and fixed (every net routed again from a new global route, commit 0c0d15f), but that way each step changes every net's wire and the 75 ps aim finds new misses each round (514, 326, 351 pins over 75 ps at SS), so the run was stopped in its fourth round. The top's B0 ECO, the B0 sign-off runs of the store and the top, and the hand-off of the release run are not reached; see run G3's record.

In a third session the cause of that flat-timing miss was found: `write_timing_model` keeps each clocked output's latest arrival at the fast corner too, so the top read lane 3's outputs 7.4 ps late. The fast views now carry the earliest arrival (`flow/scripts/hold_view.tcl`), the top keeps 7 ps of hold after routing for the lumped clock-pin load of the views, and the top's fourth pass (floorplan to GDS in 7,161 s) signed off and passes flat timing. The store's B0 ECO, tried with touched routing and a new global route in the same session as fallback (run H1), stopped on the same 30 router violations.

In a fifth session the store's B0 ECO converged. The router had failed because the ECO's routing took the untouched nets' guides away while the detailed router ran: it then moves neighbours where it needs to and cannot route them back. With every untouched net keeping its guides (`eco/b0/new_route.tcl`, eco.tcl's routing with that one change; A0 is unchanged), the first transition step routes clean (1,333, 69, 47, 0 violations), and the store's B0 went 514, 24, 10, 0 data pins over 75 ps at SS in four rounds, each routing only its touched nets, and signed off (**SIGNOFF PASS** `rxe_context_store_b0`). A new global route of every net, now made as the route stage makes it, still sends crossbar nets on detours (run X9: 486 pins over 75 ps after round 1), so it stays only as the last way for a step whose touched routing and window fail. The top's B0 ECO, on the B0 partitions' views, went 285, 29, 3, 0 pins over 75 ps in four rounds with 0 router violations (186 hold buffers, where the store's A0 views had called for 6), and flat timing of the B0 top across the B0 partitions passes; it is not signed off, since its database carries A0's partition abstracts (found by sign-off's `macros` item) and one pin stands 0.3 to 0.8 ps over 75 ps.

In a fourth session the planted faults of the layout and flat-timing checks were caught on the fourth-pass top, so every own A0 check of the top passes, and the lane's B0 was built again (same layout, new fast view) and signed off again. The store's B0 step that leaves router violations now runs again from its input in a new session: with every net routed from a new global route it routes clean, but that moves too many slews (round 2's input: 491 pins over 75 ps against 514; 117 of them had been under 60 ps), and with only the nets within 3 um of the violations it leaves 35. The violations sit in one spot of the crossbar's port 3 queue where the ECO changes almost no cell (run G3's record). A scratch trial of the top's B0 (run X5) shows the same kind of failure in its first transition step (38 violations; 1 with the window).

The release run G4 (`make signoff RECORD=1` from a clean clone, started on a new machine on which run G3's build no longer existed) carries the core-reset fix of run B2 and the B0 start on the B0 partitions' masters (run X20), both pulled into its clone before the makes that read them started. The store's stages ran on eight threads (4,442 s to its views, against 6,800 s on four). Both partitions repeated run G3's layouts and figures line for line and signed off again for A0 and B0 (**SIGNOFF PASS** `rxe_lane`, `rxe_context_store`, `rxe_lane_b0`, `rxe_context_store_b0`), and their own checks pass. The top went from synthesis to GDS in 7,777 s on a loaded machine and was left with two output ports over 100 ps, `cfg_bvalid` (a 145 um single-load net from the register block to the bottom edge, with one repeater at its middle, since the mend adds one repeater a round and the top has two rounds) and `cfg_rdata[4]`. Its whole sign-off run fails only `electrical` on those two pins (28 passed, DRC, LVS, IR and the routing rules among them), and its own checks pass, flat timing included (hold +5.0 ps at FF). The top's B0 and the hand-off were not reached.

## RTL freeze

RTL freeze is declared at commit 736e93c, the last change to `rtl/`. The runs of this first layout pass called for no RTL change. From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

| change | reason | record |
|---|---|---|
| `rxe_reset_sync.sv`: each partition takes the synchronizer's output and registers it once at its `core_reset` port, so every level enters and leaves reset at the same edge; `rxe_dispatcher.sv`: ready stays low in the reset cycle | the bench run `reset_pulse` (a `core_rst_n` low for one edge) failed on the frozen RTL: `in_tready` high 4 and 7 cycles after the pulse, a match from before the reset delivered 7 cycles after it, and lost and repeated matches afterwards | run B2 ([runs/b2_reset_pulse.rst](runs/b2_reset_pulse.rst)) |

## Open items

- The top times its partitions through their views, where a partition's clock pin is one lumped capacitance: on run G3's third-pass top, with the new fast views, the flow read hold 3.1 ps better than flat timing on lane 3's outputs (the buffer at lane 3's clock pin 24.0 ps against 18.7 ps), and the top's own clock tree read 1 to 3% slower per stage in the flow's session than in flat timing (not traced). The top keeps 7 ps of hold after routing for it; flat timing is the check of record for paths across a partition's edge.
- The repair after routing routes only the nets whose pins changed, and the router keeps every other net's wires in its first iteration (run A1c: all 30,492 other nets the same), but its later iterations rip up neighbours of new violations: in run F6's repair 63 untouched nets were routed again, four of them clock nets. Holding the other wires (special nets in a scratch session, the changed wiring spliced back) is not written. A step costs 8 to 16 minutes at the top on twelve threads, since the router passes over the whole die.
- The flow's stages before routing still judge and repair with SS and FF in one session and the SDC read before any parasitics (the port budgets' reference register then differs from sign-off's); the repair after routing judges as sign-off does (run J1). In the shift mode the flow's sessions leave 951 of the top's 3,770 registers without a scan_clk arrival (their clock gates' test enable is held at 1, which OpenSTA does not pass), so the reference register there still differs from sign-off's by about 2 ps; hold after routing is repaired to 3 ps in the func mode for it.
- Run G3's first two top passes left transition misses (`scan_out[3]` at 149.3 ps, then the two reset inputs at 153.3 and 151.6 ps, laid on M2 under the store); both causes are fixed (a mend that keeps strong drivers and repeats long wires, commit 6570112; the reset pins beside the clock, commit defa5f0), and the third pass has none.
- Run G4's top (on the core-reset fix) left two output ports over 100 ps, `cfg_bvalid` and `cfg_rdata[4]` (135.8 and 113.5 ps at SS), each a single-load net of about 145 um from the register block to the bottom edge that the mend repeats once a round. The top now repairs in up to three rounds (commit 08e96df); a third SS step on run G4's database cleared both at SS (run X21), but no release run has built the top with it. The row stands in `signoff/pending`.
- The top's B0 ECO is open. In run G3's build it converged, but its database carried A0's partition abstracts (`b0_start.tcl` started from A0's top database), so it was routed against them and not against the B0 partitions' LEFs (sign-off's `macros` item: 25 differences for the lane, 41 for the store; `lvs`: 14 shorts and 2 opens on the store's port nets). The B0 start now swaps each partition to its B0 master and routes again the nets on changed pins and in new checker markers (commit 826174e, tried on a stand-in in run X20); it has not yet run on the top. One pin of run G3's B0 top, `u_context_store/ctx_req_data[55]`, stood at 75.3 ps at SS and 75.8 ps at FF in the project's B0 check; it is one of lane 0's reserved context bits, driven as a constant 0 and held at 0 by case analysis, so the net never switches. Both stand in `signoff/pending` under their own keys; the hand-off of the release run follows.
- The B0 ECOs of the store and the top keep the untouched nets' guides while the router runs; A0's repair (`eco.tcl`) still takes them away, as A0 was built. The lane's B0 (signed off) was built that way too. The fallbacks of a failed touched step (a window of nets around the violations routed globally anew, then every net) have not been needed in a run since; the window, exercised on the store's first transition step, routed clean (run X19), and the new global route of every net routes clean but moves slews (run X9).
- Run X1 showed that the flow's results do not depend on the thread count (the store on eight threads gave run G3's databases, views and layout bit for bit). The store's stages now run on eight threads (`STORE_THREADS`); in run G4 it reached its views in 4,442 s, against 6,800 s on four in run G3.
- The store's setup slack is +9.6 ps, on bank 6's read data to the response registers (run Q1): the far bank, the SRAM's clock 67 ps late behind its hold buffer, and seven repair buffers that detour on the last net. Not changed in this pass. Both partitions' hold (+6.3 and +5.9 ps at sign-off) is below the B0 stepping's 10 ps.
- The top's setup after routing rests on repairing it to 45 ps on the estimates (`level_setup_margin` of the top, commit 48b3a98): in run F4, with 20 ps, the dispatcher's `record_flow` to `predecessor_chunk` path (27 logic levels) lost 37.8 ps from global route to the extracted layout. If later changes take that margin away, the path calls for an RTL change (a pipeline stage or a shallower compare), which the freeze admits with that report line.
- Flat timing judges the port registers' skew in the func mode only, for the same reason as the shift-mode item above.
- The top's routes may use free tracks over the partitions' upper layers (M5 and up; M1 to M4 are covered in the abstracts since commit ed9c1ee); sign-off extracts flat, but the partitions' own views do not see that coupling.
- The repair after routing at the partitions routes every net again from its guides after each step (run G2: 1,571 to 2,091 s a step on four threads, 0 router violations), so the wires of untouched nets change; the top's A0 repair and the B0 ECOs route only the touched nets (the lane's B0 taking up the nets that the router's markers name if violations stand; the store's and the top's running a failed step again in new sessions, see above). Even so the router reroutes some untouched neighbours in its later iterations: in run B0b 286 of 20,211 untouched nets changed part of their wires, three of them clock leaf nets. The re-run of a step whose router stopped on DRT-1231 (commit cb6ae08) has not yet met such a pin.
- The partitions' transition mend (port nets, `mend.tcl`) and the B0 rules of the partitions still take BUFx12f for the strongest buffer and would swap a stronger one down; only the top's rules keep it (commit 6570112, after run G3's `scan_out[3]`). No partition net met it in runs G2 and G3.
- The B0 stage has run on run F4's lane and store (runs B0a, B0b) and on run G3's lane and store (both SIGNOFF PASS); they ran again on the core-reset fix in run G4 (both SIGNOFF PASS); the top's B0 converged in run G3's build but has not run on the fix, and the B0 sign-off run of the top and `make handoff` of the release run are not reached. `make handoff` of A0 was run on run F6's build outside the repository (every product written and read back).
- The B0 repair aims data nets at 75 ps through a data-path limit in its own constraint copies; sign-off applies such a limit to the clock tree's first pins too, so the B0 sign-off copies keep 100 ps and the project's B0 check judges 75 ps on data pins.
- Full rate needs the source to send at least 47 other segments between two segments of one flow (for segments of 8 to 32 bytes) and no more than one match for every ten bytes of each segment. One flow sending back to back scans at about 0.46 byte a cycle with 32-byte segments, below the 0.5 that one flow could reach, because a single flow that fills every chunk must change lanes.
- The power-up sequence needs both resets asserted together, since the divider's enable flop has no other reset.
- Two scheduler faults planted in a scratch copy are caught by the protocol models but by no bench run, because the design never produces the timing that exposes them (see run B1).
- Icarus 13 cannot read the RTL as written (variable indices on packed arrays), so the four-state simulation reads it as Yosys elaborates it.

Every item that the sign-off command finds and that is not met stands in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file |
| `tb/`, `model/` | the self-checking testbench and its transaction-level reference model |
| `tests/cases/` | the rule tables, payloads and directed cases that the testbench runs |
| `model/murphi/` | two Murphi models of the context-ownership protocol (`make model`) |
| `flow/` | our Yosys and OpenROAD flow: `scripts/` one Tcl script per stage, `levels/` each level's floorplan, `sdc/` constraints by level and mode, `checks/` the floorplan and scan target check |
| `designs/`, `design.json` | design descriptions of the partitions and the top |
| `eco/b0/` | the B0 revision's constraint patches and repair rules, applied by make to copies in `build/b0/` |
| `signoff/` | sign-off configurations of A0 and B0, the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes for the chip team, the design review and the protocol models |
| `runs/` | the table of runs, their records and pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). Sign-off is the installed command `signoff`; only its SIGNOFF PASS counts as signed off. `make model` needs `rumur`, from the Debian package of that name.

## Build and test

The test command, which CI runs through `.ci/run`:

```
make ci
```

Since commit fce36fc the lane's placement, targets and early checks run beside the function checks: a clean clone of that commit passed in 897 s (15 minutes) with one four-thread check running beside it, a clean clone of commit 60b69e5 in 1,249 s (21 minutes) beside a four-thread B0 run and a four-thread scratch routing, a clean clone of commit 86a3f21 in 1,028 s (17 minutes) beside the top's twelve-thread B0 run, and a clean clone of commit 91c35c3 in 1,296 s (22 minutes) beside the top's twelve-thread B0 sign-off run. Before that, in sequence, a clean clone of commit 61d7e53 passed in 1,593 s (27 minutes) with nothing else running, commit dc0e4fd in 1,466 s; commit a1a8c4f passed in 2,049 s (34 minutes) beside the release run's top, two sign-off runs and a B0 run (load 9 to 12 on 15 cores); commit 89d4282 passed in 1,588 s on a lighter load; before coverage was added, 14 to 27 minutes. It runs `signoff run --only lock,design,bench,coverage,mutants` on every level, takes the lane from RTL through global placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and their planted-fault test, holds the placed lane to the floorplan and scan targets and shows each planted fault caught, and runs `signoff run --early` on every level.

Other targets:

| command | result |
|---|---|
| `make rxe_lane-place` (or `-synth`, `-floorplan`, `-pdn`, `-abstract`, `-cts`, `-route`, `-repair`, `-finish`) | one level through one stage, in `build/LEVEL/`; `-finish` writes the GDS and, for a partition, its routed views |
| `make signoff` | every level to GDS (A0), the B0 ECO of every level, `signoff run` on the partitions and then the top for both revisions, then the project's own checks and `make handoff` (`RECORD=1` writes `runs/signoff.csv`); it names every step that failed |
| `make b0-finish-LEVEL` | the B0 timing ECO of one level on its routed A0 database, in `build/b0/LEVEL/` (GDS and, for a partition, views) |
| `make signoff-LEVEL_b0` | the whole `signoff run` of one level's B0 revision |
| `make b0-check-LEVEL`, `make b0-faults` | the B0 targets that sign-off does not measure (cells added or resized and moved against A0, hold-buffer and SLVT shares, 75 ps on data pins at every corner in both modes), and their planted faults |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF under each corner's name (ASAP7 has one extraction rule set) and the SDC of each mode, for A0 and B0 at every level, in `build/handoff/` with a manifest |
| `make signoff-LEVEL` | the whole `signoff run` of one level |
| `make own-checks` | scan shift, floorplan and scan targets, layout targets with their planted faults, flat timing with its planted faults, four-state reset simulation, the B0 targets with their planted faults |
| `make layout-LEVEL` | hold-buffer share, SLVT share, cell counts, B0 pre-count and the top's channels on a finished level |
| `make flat-timing-rxe_cluster` | flat timing of the top on the partitions' netlists and parasitics, SS and FF in both modes, with skew at port registers in the func mode |
| `make targets-LEVEL` | the floorplan and scan target check of a placed level |
| `make pictures`, `make picture-final-LEVEL` | the placement and final-layout pictures in `runs/img/` |
| `make model` | the Murphi models, outside CI |
| `make reset-xsim` | the four-state reset simulation in Icarus |
| `make scan-shift-LEVEL` | the scan shift through every chain of a level's final netlist |

Each stage saves a database and is redone only when the content of its inputs changes. `THREADS` (default 4, the partitions) and `TOP_THREADS` (default 12, the top and its sign-off run) are part of a stage's inputs, so runs repeat exactly at a fixed thread count. `build/` may be a link to a folder on a scratch disk.
