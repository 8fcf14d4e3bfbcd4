# Imaizumi-RXE cluster

The RXE cluster scans network payload for bounded-repetition regular expressions at 25.6 Gb/s. It runs a 64-state DFA over 16 byte classes whose transition records carry counter guards, so a rule such as `x{n,m}` costs one 11-bit counter instead of thousands of states. Four lanes scan one byte a cycle each at 800 MHz, each lane interleaving two flows, and a shared context store parks the state of 2,048 flows between segments. It is built in ASAP7 as three hardened levels: `rxe_lane` (placed four times), `rxe_context_store` and the top `rxe_cluster`, with 24 SRAM macros in all.

The design is **not signed off** as a whole. Both partitions pass a whole sign-off run in both modes (SIGNOFF PASS), rebuilt from a clean checkout (runs F2 and F4, signed off again in run F5). The top now goes through the flow to GDS and has a whole sign-off run in both modes of the flow's own final database: `make signoff` started from a clean checkout of commit 65ec74a (run F4) and, stopped by the end of a session in the top's repair round, was resumed on the same clone and build at commit 48b3a98, where the content signatures kept the partitions and rebuilt the top from synthesis (run F5). In it the top meets setup at every corner (+30.7 ps at SS), its IR drop (0.99% on VDD) and scan ends are within limits, and 24 checks pass, DRC, LVS, mutants and coverage among them; it misses hold by 2.2 ps (3.0 ps in the shift mode) on one input-port path at FF and the transition limit on 86 pins at SS, and the routing rule item had not finished after 90 minutes (SIGNOFF FAIL, on those and on three pending rows that no longer failed and are now removed; each miss stands in `signoff/pending`). See Open items. RTL freeze is declared at commit 736e93c (see below).

![Final layout of the top: the dispatcher band across the middle, the lanes and the store as blocks (run F5, the flow's final database)](runs/img/rxe_cluster_final.png)

## Targets and results

Every timing and power figure rests on the typical-only SRAM model, so it is an estimate. Runs are described in [runs/index.rst](runs/index.rst). Partition figures come from the clean checkout of commit 3ff0c0f (run F2: two whole `signoff run`s and the layout check on the same databases; run F4 rebuilt them to the same sign-off figures and run F5 signed them off again), the bench and mutant figures from those sign-off runs, and the top's from run F5, the whole sign-off run of the flow's own final database, unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| scan rate, sustained workload | at least 25.6 Gb/s | 25.600 Gb/s (4.000 bytes a cycle over 4,006 cycles) | B1, S2, S3 |
| core clock, every mode and corner | 800 MHz, no negative slack | lane setup +92.2 ps, hold +6.3 ps; store setup +9.6 ps, hold +5.9 ps (sign-off); top setup +30.7 ps at SS, hold -2.2 ps on one input-port path at FF (sign-off; flat timing setup +9.6 ps, hold -2.4 ps): miss | F2, F5 |
| control and scan clocks | 400 MHz divided, 100 MHz shift | shift mode timed by sign-off at every level; the top's ctl_clk is built behind the divider's gate; at the top, sign-off finds hold -3.0 ps in the shift mode on the same port path, flat timing -1.7 ps | F2, C1, F5 |
| uncertainty | 40 ps setup, 5 ps hold (10 ps for B0) | in every SDC | |
| port budgets | ingress 440/500 ps, match 625/500 ps, AXI4-Lite 1,125 ps | in `flow/sdc/rxe_cluster.sdc`, passed by `signoff --early` | CI |
| max transition | 100 ps (75 ps on data nets for B0) | lane and store 0 misses (sign-off); top 86 pins over at SS, 2 at TT, 1 at FF, worst 137 ps (sign-off, no repair round after routing): miss | F2, F5 |
| hold buffers | at most 8% of cell area (10% for B0) | lane 5.90%, store 7.40%, top 5.19% | F2, F5 |
| B0 pre-count | 3% of instances | lane 24 of 587, store 146 of 594 changes, top 655 of 888 | F2, F5 |
| SLVT cells | at most 25% | lane 3.77%, store 5.06%, top 5.76% of cells | F2, F5 |
| starting utilization | lane 52%, store 50% | lane 53.1%, store 51.8%; top 77.2% over its L (80,358 um2 of core, partitions counted as macros) | P1, P2, T4 |
| plain channels at the top | at most 12 um | 11.98, 9.98 and 9.99 um (layout check); the dispatcher band (27 um) is the marked band for top logic | T4, F5 |
| top's layout | a GDS and a whole sign-off run in both modes | GDS written by the flow; whole sign-off run in both modes of the flow's final database ended (SIGNOFF FAIL): 24 checks pass, DRC (0 violations on the 193 windows drawn), LVS, mutants and IR among them; hold, slew and the routing rule item's time-out miss; all misses in `signoff/pending` | F5 |
| skew at port registers | within 5% of the period (62.5 ps) of the mean of all port registers (flat timing, func mode) | top 24.6 ps at SS and 16.6 ps at FF; lanes 18.5 to 27.0 ps, store 16.6 ps at SS | F5 |
| routing layers | partitions M1 to M6, top M1 to M7 | held by the flow and by `flow/checks/targets.tcl` | P1 |
| static IR drop | at most 3% per rail (1.5% per level) | lane 0.34%, store 0.33%; top 0.99% on VDD, 0.97% on VSS (run T4's 2.29% fixed) | F2, F5 |
| planned cells | lane 15,000, store 13,500, top 18,000 (corrected plan) | 14,877, 13,516, 18,108 at synthesis; 19,570, 19,816 and 29,626 placed, 127,722 in the cluster | F2, F5 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 96.7% and 90%, store 93.3% and 75%; top 96.7% and 90% | F2, F5 |
| coverage | 90% of lines and branches | lane 100% and 99.3%, store 100% and 95.3%, top 99.42% and 98.21%, no exclusions | F2, F5 |
| scan chains | every flop but the synchronizers, balanced within 10% | every level's final netlist shifts through every chain, the top's ten chains (2,257 to 2,258 flops) through all five partitions; no chain ends on a synchronizer stage | F2, F5 |
| control outputs after reset | none unknown, ctl_phase included | none unknown in any release order (four-state simulation) | V1 |

## RTL freeze

RTL freeze is declared at commit 736e93c, the last change to `rtl/`. The runs of this first layout pass called for no RTL change. From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

## Open items

- The top misses hold by 2.2 ps at FF in the func mode and 3.0 ps in the shift mode on one path, the input port `in_tid[5]` to `u_dispatcher.beat_flow[5]` (sign-off of run F5; flat timing -2.4 ps). The port's budget counts from a clock arrival of 394.6 ps at FF (flat timing), and that register is clocked at 448.6 ps. The flow's own session read +2.5 ps at FF on the same database; where the two part has not been traced (the flow loads SS and FF in one session, see the next item).
- The flow's sessions load SS and FF together, and there the generated ctl_clk takes the slow corner's source latency at FF too: 175 ps against 109 ps with FF alone, measured in a scratch session on the clock tree of run T1; loaded as one mode for each corner (define_scene -mode), the FF figure was right. Hold repair at the top therefore pads paths into ctl_clk registers that sign-off, one corner at a time, does not see, and may judge others differently from sign-off, as above; the top's hold buffers stay within 8% regardless (5.19%, run F5).
- The top has 86 transition misses at SS, 2 at TT and 1 at FF (sign-off of run F5; worst `wire21102/A` at 137 ps, one of the two at TT the divider gate's clock pin at 101.6 ps), what detailed routing left after the route stage's repair with a 20% margin on global routes.
- No repair round runs after detailed routing at the top (`level_repair_rounds 0` since commit 48b3a98). A round routes the whole die again, whatever it changed: in run F4 the first round moved 58 cells, and its detailed routing took 49 minutes for its first iteration (1,099 violations) and stood at 258 violations 42 minutes into its second. The B0 ECO meets the same cost; routing only the changed nets is not solved yet.
- The routing rule item of the top's sign-off run had not finished its first strip after 90 minutes (patience 3) on run F5's layout, as on run T4's; the router's own check leaves 0 violations and DRC passes (on the 193 of 962 windows that the check drew). It needs a run on its own with more patience.
- `make signoff` ran from a clean checkout across two sessions: run F4 (commit 65ec74a) built and signed off both partitions and routed the top, and run F5 resumed it on the same clone and build at commit 48b3a98, where the content signatures rebuilt only the top (from synthesis) and the sign-off runs. Run F5 alone took 15,453 s, with the partitions' layouts of run F4 (4,385 s from the clean checkout). In one session the whole target does not fit: the top's route stage alone takes 8,238 s on twelve threads and its sign-off run 95 minutes.
- The top's setup after routing rests on repairing it to 45 ps on the estimates (`level_setup_margin` of the top, commit 48b3a98): in run F4, with 20 ps, the dispatcher's `record_flow` to `predecessor_chunk` path (27 logic levels) lost 37.8 ps from global route to the extracted layout and failed by 17.7 ps. If later changes take that margin away, the path calls for an RTL change (a pipeline stage or a shallower compare), which the freeze admits with that report line.
- Flat timing judges the port registers' skew in the func mode only: in the shift mode the clock gates' test enable is held at 1 and OpenSTA passes no clock edge through them. With the partitions' clock pins delayed by the buffers of commit b066189 the top's port registers stand 24.6 ps from the mean at SS and 16.6 ps at FF (run F5; 69.0 ps at SS in run F4).
- The top's routes may use free tracks over the store's upper rows; sign-off extracts flat, but the store's own views do not see that coupling.
- The flow's reported worst slack is the first path group's worst path when no path violates (at the top, the reset bound's 1,020.8 ps). Sign-off's figures are the ones that count.
- The store's setup slack is +9.6 ps; B0 must not spend it. Both partitions' hold (+6.3 and +5.9 ps at sign-off) is below the B0 stepping's 10 ps.
- The B0 ECO stage and the hand-off views are not written yet.
- One flow sending back to back scans at 0.46 byte a cycle, below the 0.5 that one flow could reach, because a single flow that fills every chunk must change lanes.
- The power-up sequence needs both resets asserted together, since the divider's enable flop has no other reset.
- Two scheduler faults planted in a scratch copy are caught by the protocol models but by no bench run, because the design never produces the timing that exposes them (see run B1).
- Icarus 13 cannot read the RTL as written (variable indices on packed arrays), so the four-state simulation reads it as Yosys elaborates it.

Every item that the sign-off command finds and that is not met stands in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file |
| `tb/`, `model/` | the self-checking testbench and its transaction-level reference model |
| `model/murphi/` | two Murphi models of the context-ownership protocol (`make model`) |
| `flow/` | our Yosys and OpenROAD flow: `scripts/` one Tcl script per stage, `levels/` each level's floorplan, `sdc/` constraints by level and mode, `checks/` the floorplan and scan target check |
| `designs/`, `design.json` | design descriptions of the partitions and the top |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review and the protocol models |
| `runs/` | the table of runs, their records and pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). Sign-off is the installed command `signoff`; only its SIGNOFF PASS counts as signed off. `make model` needs `rumur`, from the Debian package of that name.

## Build and test

The test command, which CI runs through `.ci/run`:

```
make ci
```

A clean clone passes it in 14 to 27 minutes, the longer with a build of the top running beside it. It runs `signoff run --only lock,design,bench,mutants` on every level, takes the lane from RTL through global placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and their planted-fault test, holds the placed lane to the floorplan and scan targets and shows each planted fault caught, and runs `signoff run --early` on every level.

Other targets:

| command | result |
|---|---|
| `make rxe_lane-place` (or `-synth`, `-floorplan`, `-pdn`, `-abstract`, `-cts`, `-route`, `-repair`, `-finish`) | one level through one stage, in `build/LEVEL/`; `-finish` writes the GDS and, for a partition, its routed views |
| `make signoff` | every level to GDS, `signoff run` on the partitions and then the top, then the project's own checks (`RECORD=1` writes `runs/signoff.csv`); the top's synthesis runs beside the partitions' layouts and its layout beside their sign-off runs |
| `make signoff-LEVEL` | the whole `signoff run` of one level |
| `make own-checks` | scan shift, floorplan and scan targets, layout targets with their planted faults, flat timing with its planted faults, four-state reset simulation |
| `make layout-LEVEL` | hold-buffer share, SLVT share, cell counts, B0 pre-count and the top's channels on a finished level |
| `make flat-timing-rxe_cluster` | flat timing of the top on the partitions' netlists and parasitics, SS and FF in both modes, with skew at port registers in the func mode |
| `make targets-LEVEL` | the floorplan and scan target check of a placed level |
| `make pictures`, `make picture-final-LEVEL` | the placement and final-layout pictures in `runs/img/` |
| `make model` | the Murphi models, outside CI |
| `make reset-xsim` | the four-state reset simulation in Icarus |
| `make scan-shift-LEVEL` | the scan shift through every chain of a level's final netlist |

Each stage saves a database and is redone only when the content of its inputs changes. `THREADS` (default 4, the partitions) and `TOP_THREADS` (default 12, the top and its sign-off run) are part of a stage's inputs, so runs repeat exactly at a fixed thread count. `build/` may be a link to a folder on a scratch disk.
