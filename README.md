# Imaizumi-RXE cluster

The RXE cluster scans network payload for bounded-repetition regular expressions at 25.6 Gb/s. It runs a 64-state DFA over 16 byte classes whose transition records carry counter guards, so a rule such as `x{n,m}` costs one 11-bit counter instead of thousands of states. Four lanes scan one byte a cycle each at 800 MHz, each lane interleaving two flows, and a shared context store parks the state of 2,048 flows between segments. It is built in ASAP7 as three hardened levels: `rxe_lane` (placed four times), `rxe_context_store` and the top `rxe_cluster`, with 24 SRAM macros in all.

![Final layout of the top: the dispatcher band across the middle, the lanes and the store as blocks (run G5, the flow's final database)](runs/img/rxe_cluster_final.png)

## Status

The design is **signed off** at every level for both revisions, on the core-reset fix, and no row stands in `signoff/pending`. No ECO script or metal patch stands outside the flow: every change below is built by make. The release run G5 ([runs/g5_release_run.rst](runs/g5_release_run.rst); the steps of `make signoff RECORD=1` in a clean clone of commit ceb18ff, brought to 9f499c2 and then 03be0c1 as its record says) built A0 at every level and B0 of both partitions on the RTL fix of the one-edge core reset (commit 2f3a104, run B2); run G6 ([runs/g6_b0_top.rst](runs/g6_b0_top.rst), in run G5's clone and build, brought to commit 03636bd) built the top's B0 on them:

- **SIGNOFF PASS** `rxe_lane` (setup +92.2 ps, hold +6.3 ps), `rxe_context_store` (+22.1 ps, +9.1 ps), `rxe_lane_b0` (+89.4 ps, +3.3 ps at B0's 10 ps of hold uncertainty, 0.18% of instances changed) and `rxe_context_store_b0` (+22.7 ps, +4.2 ps, 0.80%) (run G5).
- **SIGNOFF PASS** `rxe_cluster`, the top's A0 (29 passed, every timing, electrical, DRC on the 193 windows drawn, LVS, IR, routing, bench, coverage and mutant item in both modes at SS, TT and FF): setup +2.9 ps at SS, hold +7.0 ps at FF, no transition over 100 ps, IR 0.99%, power 123.50 mW (an estimate). Each output port but the scan outputs has its buffer on the nearest free site to its pin (commit ceb18ff), which removes the cause of run G4's two output ports over 100 ps. Flat timing of the cluster passes (setup +2.9 ps at SS, hold +4.7 ps at FF, port-register skew at most 39.3 ps) (run G5).
- **SIGNOFF PASS** `rxe_cluster_b0`, the top's B0 (30 passed, the equivalence proof against the RTL and A0's netlist, DRC on the 193 windows drawn, LVS and every timing item in both modes at SS, TT and FF): setup +2.4 ps at SS, hold +7.0 ps at FF with 10 ps of hold uncertainty, IR 0.99%, power 123.55 mW (an estimate). Its start on the B0 partitions' masters leaves 6 router checker markers that each name one net alone to this DRC (commit 5767d32); its data-pin step (commit a5e4cf1, rounds in 03636bd) takes the pins outside the clock network that the B0 repair constraints do not reach to 75 ps. The project's B0 check passes (465 instances added or resized, 1.45% of A0's cells, 0 moved, 0 data pins over 75 ps at every corner in both modes, hold buffers 5.76%), flat timing of the B0 top passes (setup +2.4 ps at SS, hold +1.3 ps at FF in both modes, port-register skew at most 40.1 ps) and `make handoff` wrote A0 and B0 of every level (run G6).

## Targets and results

Every timing and power figure rests on the typical-only SRAM model, so it is an estimate. Each figure names the run that measured it; [runs/index.rst](runs/index.rst) lists the runs and links their records.

| target | specification | measured | run |
|---|---|---|---|
| scan rate, sustained workload | at least 25.6 Gb/s | 25.600 Gb/s (4.000 bytes a cycle over 4,006 cycles) | B1, G5 |
| core clock, every mode and corner | 800 MHz, no negative slack | lane setup +92.2 ps, hold +6.3 ps; store setup +22.1 ps, hold +9.1 ps; top setup +2.9 ps at SS, hold +7.0 ps at FF (sign-off, worst over SS, TT and FF in both modes); flat timing of the cluster setup +2.9 ps at SS, hold +4.7 ps at FF (func), +5.4 ps (shift) | G5 |
| control and scan clocks | 400 MHz divided, 100 MHz shift | the shift mode is timed by sign-off at every level; the top's ctl_clk is built behind the divider's gate; the top meets hold in the shift mode at every corner (sign-off) | C1, G5 |
| uncertainty | 40 ps setup, 5 ps hold (10 ps for B0) | in every SDC; B0's copies come from `eco/b0/sdc.patch` | |
| B0 ECO, lane | hold 10 ps, 75 ps on data nets, setup met, at most 3% added or resized and 2% moved, hold buffers at most 10% | SIGNOFF PASS `rxe_lane_b0`: setup +89.4 ps, hold +3.3 ps, 0.18% of instances changed, 0.07% moved; the project's B0 check passes (0 data pins over 75 ps at SS, TT and FF, hold buffers 5.90%) | G5 |
| B0 ECO, store | as for the lane | SIGNOFF PASS `rxe_context_store_b0`: setup +22.7 ps, hold +4.2 ps, 0.80% of instances changed, 0.32% moved; 514, 24, 10, then 0 data pins over 75 ps at SS in four rounds; the project's B0 check passes (0 data pins over 75 ps at SS, TT and FF, hold buffers 7.41%) | G5 |
| B0 ECO, top | as for the lane | SIGNOFF PASS `rxe_cluster_b0`: setup +2.4 ps, hold +7.0 ps, equivalent to the RTL, goals 1.43% changed and 0.42% moved (sign-off's count); the project's B0 check passes (465 instances added or resized, 1.45%, 0 moved; 0 data pins over 75 ps at SS, TT and FF in both modes; hold buffers 5.76%) | G6 |
| port budgets | ingress 440/500 ps, match 625/500 ps, AXI4-Lite 1,125 ps | in `flow/sdc/rxe_cluster.sdc`, passed by `signoff --early` | CI |
| max transition | 100 ps (75 ps on data nets for B0) | lane and store 0 misses; top 0 misses (sign-off, SS, TT and FF in both modes); B0 at every level 0 data pins over 75 ps at SS, TT and FF (B0 check) | G5, G6 |
| hold buffers | at most 8% of cell area (10% for B0) | lane 5.90%, store 7.49%, top 5.45% (layout check); B0: lane 5.90%, store 7.41%, top 5.76% (B0 check) | G5, G6 |
| B0 pre-count | 3% of instances | lane 24 of 587, store 149 of 595, top 210 of 964 changes | G5 |
| SLVT cells | at most 25% | lane 3.77%, store 5.06%, top 6.75% of cells | G5 |
| starting utilization | lane 52%, store 50% | lane 53.1%, store 51.8%; top 77.2% over its L (80,358 um2 of core, partitions counted as macros) | P1, P2, G5 |
| plain channels at the top | at most 12 um | 11.98, 9.98 and 9.99 um (layout check); the dispatcher band (27 um) is the marked band for top logic | G5 |
| top's layout | a GDS and a whole sign-off run in both modes | SIGNOFF PASS `rxe_cluster` (commit 9f499c2): DRC passes on the 193 windows drawn, LVS, IR, the routing rule item and every design check pass; B0: SIGNOFF PASS `rxe_cluster_b0` (commit 03636bd), DRC on the 193 windows drawn, LVS, IR and every design check pass | G5, G6 |
| skew at port registers | within 5% of the period (62.5 ps) of the mean of all port registers (flat timing, func mode) | top 26.0 ps at FF, 39.3 ps at SS; lanes 10.2 to 29.6 ps, store 7.6 to 12.1 ps (flat timing) | G5 |
| routing layers | partitions M1 to M6, top M1 to M7 | held by the flow and by `flow/checks/targets.tcl` | P1 |
| static IR drop | at most 3% per rail (1.5% per level) | lane 0.34%, store 0.33%; top 0.99% (sign-off) | G5 |
| planned cells | lane 15,000, store 13,500, top 18,000 (corrected plan) | 14,877, 13,516, 18,098 at synthesis; 19,570, 19,847 and 32,143 placed, 130,270 in the cluster (layout check) | G5 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 96.7% and 90%, store 93.3% and 75%; top 96.7% and 90% | G5 |
| coverage | 90% of lines and branches | lane 100% and 99.3%, store 100% and 95.3%, top 99.42% and 98.21%, no exclusions | G5 |
| scan chains | every flop but the synchronizers, balanced within 10% | every level's final netlist shifts through every chain, the top's ten chains (2,257 to 2,258 flops) through all five partitions; no chain ends on a synchronizer stage | G5 |
| control outputs after reset | none unknown, ctl_phase included | none unknown in any release order (four-state simulation) | V1, G5 |


## RTL freeze

RTL freeze is declared at commit 736e93c. From there an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

| change | reason | record |
|---|---|---|
| `rxe_reset_sync.sv`: each partition takes the synchronizer's output and registers it once at its `core_reset` port, so every level enters and leaves reset at the same edge; `rxe_dispatcher.sv`: ready stays low in the reset cycle (commit 2f3a104) | the bench run `reset_pulse` (a `core_rst_n` low for one edge) failed on the frozen RTL: `in_tready` high 4 and 7 cycles after the pulse, a match from before the reset delivered 7 cycles after it, and lost and repeated matches afterwards | run B2 ([runs/b2_reset_pulse.rst](runs/b2_reset_pulse.rst)) |

## Open items

- The B0 start of the top leaves to the sign-off DRC the router checker's new markers that name one net alone (commit 5767d32): in run G6, 6 such markers on two nets, of the same kind as the 89 that A0's layout carries; the GDS of A0 and of the B0 top passed the sign-off DRC with them, on the 193 windows that the deck drew. A new marker between two nets, or between a net and a block, still stops the start.
- The data-pin step after the B0 repair rounds (commit a5e4cf1) runs at the top only. The B0 repair constraints' 75 ps on data paths reaches only pins with a clocked arrival, and the project's B0 check judges every pin outside the clock network; the partitions' B0 checks pass at every corner, so their stages keep the rounds alone.
- The mend's cut of a long single-load wire into segments of at most 40 um (commit ceb18ff) first ran in a real round in run G6's B0 repair (15 repeaters on 8 nets of 67 to 103 um). In the top's A0 (run G5) no transition miss reached the repair after routing, so the A0 layout does not exercise it.
- The top times its partitions through their views, where a partition's clock pin is one lumped capacitance: the flow read hold on lane 3's outputs 3.1 ps better than flat timing (run G3), and the top's own clock tree reads 1 to 3% slower per stage in the flow's sessions than in flat timing (not traced). The top keeps 7 ps of hold after routing for it, and flat timing is the check of record for paths across a partition's edge.
- The repair after routing routes only the nets whose pins changed (the top's A0 and the B0 ECOs) or every net again from its guides (the partitions' A0). The router still rips up some untouched neighbours in its later iterations (run F6: 63 untouched nets, four of them clock nets; run B0b: 286 of 20,211, three clock leaf nets). Holding the other wires is not written. A step costs 8 to 16 minutes at the top on twelve threads, since the router passes over the whole die.
- The flow's stages before routing judge and repair with SS and FF in one session, with the SDC read before any parasitics, so the port budgets' reference register can differ from sign-off's; the repair after routing judges one corner a session as sign-off does (run J1). In the shift mode the flow's sessions leave 951 of the top's 3,770 registers without a `scan_clk` arrival (their clock gates' test enable is held at 1, which OpenSTA does not pass), so the reference register there differs from sign-off's by about 2 ps; hold after routing is repaired to 3 ps in the func mode for it. Flat timing judges the port registers' skew in the func mode only, for the same reason.
- The top's setup after routing rests on repairing it to 45 ps on the estimates (`level_setup_margin`): in run F4, with 20 ps, the dispatcher's `record_flow` to `predecessor_chunk` path (27 logic levels) lost 37.8 ps from global route to the extracted layout. Without that margin the path calls for an RTL change (a pipeline stage or a shallower compare).
- The top's routes may use free tracks over the partitions' upper layers (M5 and up; M1 to M4 are covered in the abstracts). Sign-off extracts flat, but the partitions' own views do not see that coupling.
- The partitions' transition mend (`mend.tcl`) and their B0 rules take BUFx12f for the strongest buffer and would swap a stronger one down; only the top's rules (`mend_long.tcl`) keep it. No partition net has met it.
- The B0 repair aims data nets at 75 ps through a data-path limit in its own constraint copies (and, at the top, its data-pin step through the check's own rule); sign-off would apply such a limit to the clock tree's first pins too, so the B0 sign-off configurations keep 100 ps and the project's B0 check (`make b0-check-LEVEL`) judges 75 ps on every pin outside the clock network.
- Full rate needs the source to send at least 47 other segments between two segments of one flow (for segments of 8 to 32 bytes) and no more than one match for every ten bytes of each segment. One flow sending back to back scans at about 0.46 byte a cycle with 32-byte segments, below the 0.5 that one flow could reach, because a single flow that fills every chunk must change lanes. Why the figures below full rate move with the odd or even cycle on which the bench starts (run B2) is not traced.
- IDLE reads set for two core cycles while a lone empty segment's beat is still in its lane's input register, between the dispatcher's and the lane's clear cycles (run B3, [runs/b3_empty_segment.rst](runs/b3_empty_segment.rst)). An access accepted then touches no segment buffer and no slot. The RTL is kept, and the interface gives the timing, which the `short` run checks.
- The `short` run's empty segments (run B3) came after the sign-off runs G5 and G6, which ran the bench before them. They pass on the RTL at every level, but the gate-level simulation of the netlists has not run them.
- The bench run `reset_pulse` checks a one-edge `core_rst_n` with the source idle and busy, with one seed. It does not check a register access cut by that reset, `SCAN_BYTES` and the interrupts across it, or how soon `in_tready` rises after the initialization.
- The power-up sequence needs both resets asserted together, since the divider's enable flop has no other reset.
- Two scheduler faults planted in a scratch copy are caught by the protocol models but by no bench run, because the design never produces the timing that exposes them (run B1).
- Icarus 13 cannot read the RTL as written (variable indices on packed arrays), so the four-state simulation reads it as Yosys elaborates it.

Every item that the sign-off command finds and that is not met stands in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file |
| `tb/`, `model/` | the self-checking testbench and its transaction-level reference model |
| `tests/cases/` | the rule tables, payloads and directed cases that the testbench runs |
| `model/murphi/` | two Murphi models of the context-ownership protocol (`make model`) |
| `flow/` | our Yosys and OpenROAD flow: `scripts/` one Tcl script per stage, `levels/` each level's floorplan and rules, `sdc/` constraints by level and mode, `checks/` the project's own checks |
| `designs/`, `design.json` | design descriptions of the partitions and the top |
| `eco/b0/` | the B0 revision's constraint patches and repair rules, applied by make to copies in `build/b0/` |
| `signoff/` | sign-off configurations of A0 and B0, the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes for the chip team, the design review and the protocol models |
| `runs/` | the table of runs, their records and pictures, and `signoff.csv` |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). Sign-off is the installed command `signoff`; only its SIGNOFF PASS counts as signed off. `make model` needs `rumur`, from the Debian package of that name.

## Build and test

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on every level, takes the lane from RTL through global placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and their planted-fault test, holds the placed lane to the floorplan and scan targets and shows each planted fault caught, and runs `signoff run --early` on every level. A clean clone of commit 0f9e4e6 with an empty `HOME` passed in 512 s on an idle machine (run B3); commit 03636bd passed in 1,394 s at `nice 19` beside run G6 on a loaded machine (run G6's record).

Other targets:

| command | result |
|---|---|
| `make rxe_lane-place` (or `-synth`, `-floorplan`, `-pdn`, `-abstract`, `-cts`, `-route`, `-repair`, `-finish`) | one level through one stage, in `build/LEVEL/`; `-finish` writes the GDS and, for a partition, its routed views |
| `make signoff` | every level to GDS (A0), the B0 ECO of every level, `signoff run` on the partitions and then the top for both revisions, then the project's own checks and `make handoff` (`RECORD=1` writes `runs/signoff.csv`); it names every step that failed |
| `make b0-finish-LEVEL` | the B0 timing ECO of one level on its routed A0 database, in `build/b0/LEVEL/` (GDS and, for a partition, views); at the top, after the repair rounds, the data-pin step (`flow/scripts/b0_data_mend.sh`) |
| `make signoff-LEVEL`, `make signoff-LEVEL_b0` | the whole `signoff run` of one level's A0 or B0 revision |
| `make b0-check-LEVEL`, `make b0-faults` | the B0 targets that sign-off does not measure (cells added or resized and moved against A0, hold-buffer and SLVT shares, 75 ps on data pins at every corner in both modes), and their planted faults |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF under each corner's name (ASAP7 has one extraction rule set) and the SDC of each mode, for A0 and B0 at every level, in `build/handoff/` with a manifest |
| `make own-checks` | scan shift, floorplan and scan targets, layout targets with their planted faults, flat timing with its planted faults, four-state reset simulation, the B0 targets with their planted faults |
| `make layout-LEVEL` | hold-buffer share, SLVT share, cell counts, B0 pre-count and the top's channels on a finished level |
| `make flat-timing-rxe_cluster` | flat timing of the top on the partitions' netlists and parasitics, SS and FF in both modes, with skew at port registers in the func mode |
| `make targets-LEVEL` | the floorplan and scan target check of a placed level |
| `make pictures`, `make picture-final-LEVEL` | the placement and final-layout pictures in `runs/img/` |
| `make model` | the Murphi models, outside CI |
| `make reset-xsim` | the four-state reset simulation in Icarus |
| `make scan-shift-LEVEL` | the scan shift through every chain of a level's final netlist |

Each stage saves a database and is redone only when the content of its inputs changes. `THREADS` (default 4, the lane and the partitions' sign-off runs), `STORE_THREADS` (default 8, the store's stages) and `TOP_THREADS` (default 12, the top and its sign-off runs) are part of a stage's inputs, so runs repeat exactly at a fixed thread count. `build/` may be a link to a folder on a scratch disk.
