# Imaizumi-RXE cluster

The RXE cluster scans network payload for bounded-repetition regular expressions at 25.6 Gb/s. It runs a 64-state DFA over 16 byte classes whose transition records carry counter guards, so a rule such as `x{n,m}` costs one 11-bit counter instead of thousands of states. Four lanes scan one byte a cycle each at 800 MHz, each lane interleaving two flows, and a shared context store parks the state of 2,048 flows between segments. It is built in ASAP7 as three hardened levels: `rxe_lane` (placed four times), `rxe_context_store` and the top `rxe_cluster`, with 24 SRAM macros in all.

The design is **not signed off** as a whole. Both partitions pass a whole sign-off run in both modes (SIGNOFF PASS), rebuilt from a clean checkout of commit 3ff0c0f (run F2). The top is in its first layout pass: every partition pin is reached by the router since the lanes' pins moved to M5 alone and each partition stands on the top's tracks (run T2), and the top was routed with two detailed-routing iterations, which leave it far from clean (16,188 router violations after two iterations, run T3). See Open items. RTL freeze is declared at commit 736e93c (see below).

![Final layout of the context store, run R3](runs/img/rxe_context_store_final.png)

## Targets and results

Every timing and power figure rests on the typical-only SRAM model, so it is an estimate. Runs are described in [runs/index.rst](runs/index.rst). Partition figures come from the clean checkout of commit 3ff0c0f (run F2: two whole `signoff run`s and the layout check on the same databases), the bench and mutant figures from those sign-off runs, and the top's from the runs named in each row.

| target | specification | measured | run |
|---|---|---|---|
| scan rate, sustained workload | at least 25.6 Gb/s | 25.600 Gb/s (4.000 bytes a cycle over 4,006 cycles) | B1, S2, S3 |
| core clock, every mode and corner | 800 MHz, no negative slack | lane setup +92.2 ps, hold +6.3 ps; store setup +9.6 ps, hold +5.9 ps (sign-off); top setup -1.8 ps (SS) and hold -0.6 ps (FF) in sign-off, -1.8 and -16.0 ps in flat timing (miss) | F2, T3 |
| control and scan clocks | 400 MHz divided, 100 MHz shift | shift mode timed by sign-off at both partitions; the top's ctl_clk is built behind the divider's gate; at the top, sign-off finds hold -0.6 ps on two endpoints at FF in both modes | F2, C1, T3 |
| uncertainty | 40 ps setup, 5 ps hold (10 ps for B0) | in every SDC | |
| port budgets | ingress 440/500 ps, match 625/500 ps, AXI4-Lite 1,125 ps | in `flow/sdc/rxe_cluster.sdc`, passed by `signoff --early` | CI |
| max transition | 100 ps (75 ps on data nets for B0) | lane and store 0 misses (sign-off); top 163 misses at SS after routing without repair rounds (flow report) | F2, T3 |
| hold buffers | at most 8% of cell area (10% for B0) | lane 5.90%, store 7.40%; top 6.76% | F2, T3 |
| B0 pre-count | 3% of instances | lane 24 of 587, store 146 of 594 changes; top 1,101 of 859 (miss) | F2, T3 |
| SLVT cells | at most 25% | lane 3.77%, store 5.06%, top 4.78% of cells | F2, T3 |
| starting utilization | lane 52%, store 50% | lane 53.1%, store 51.8%; top 78.6% over its L | P1, P2, P5 |
| plain channels at the top | at most 12 um | 12.0, 10.0 and 10.0 um; the dispatcher band is the marked band for top logic | P5 |
| top's layout | a GDS and a whole sign-off run in both modes | GDS written; sign-off (not ended at landing) fails LVS (599 shorts), routing, slew, port buffers, setup -1.8 ps and hold -0.6 ps, all in `signoff/pending` | T3 |
| routing layers | partitions M1 to M6, top M1 to M7 | held by the flow and by `flow/checks/targets.tcl` | P1 |
| static IR drop | at most 3% per rail (1.5% per level) | lane 0.34%, store 0.33% | F2 |
| planned cells | lane 15,000, store 13,500, top 18,000 (corrected plan) | 14,877, 13,516, 18,129 at synthesis; 19,570 and 19,816 placed in the partitions | F2 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 96.7% and 90%, store 93.3% and 75% | F2 |
| coverage | 90% of lines and branches | lane 100% and 99.3%, store 100% and 95.3%, top 99.4% and 98.2%, no exclusions | F2, B1 |
| scan chains | every flop but the synchronizers, balanced within 10% | every level's final netlist shifts through every chain, the top's ten chains through all five partitions; the top's ten chains are 2,257 to 2,258 long | F2, T3, P5 |
| control outputs after reset | none unknown, ctl_phase included | none unknown in any release order (four-state simulation) | V1 |

## RTL freeze

RTL freeze is declared at commit 736e93c, the last change to `rtl/`. The runs of this first layout pass called for no RTL change. From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

## Open items

- The top's detailed routing does not converge in the time of a pass: its first iteration took 50 minutes on four threads and left 29,419 violations, mostly on M2 (run T2). For this first pass the top routes with two iterations and no repair rounds after them, so it is not clean: 16,188 router violations, setup -1.8 ps at SS and hold -16.0 ps at FF in flat timing, 163 transition misses at SS, and a B0 pre-count of 1,101 changes against 859 (run T3). The top's whole sign-off run had not ended when this pass landed (its DRC had not reported); the failures it had reported stand in `signoff/pending`. Where the violations lie, and whether the partitions' abstracts (which keep every shape of their own wiring) or the band's 78.6% utilization cause them, was not found yet.
- `make signoff` has not run end to end from a clean checkout. Run F2 (commit 3ff0c0f) rebuilt and signed off both partitions in 3,237 s and was stopped by hand in the top's detailed routing at 7,195 s.
- The top's run T3 was built in a clone whose partitions and pre-routing stages were stamped again, not rebuilt, after the commit that changed only the top's routing options and added the repair-round option (3e1a5dc). The partitions' sign-off in that clone and in the clean run F2 gave the same verdicts and figures.
- The flow's sessions load SS and FF together, and there the generated ctl_clk takes the slow corner's source latency at FF too: 175 ps against 109 ps with FF alone, measured in a scratch session on the clock tree of run T1; loaded as one mode for each corner (define_scene -mode), the FF figure was right. Hold repair at the top therefore pads paths into ctl_clk registers that sign-off, one corner at a time, does not see; the top's hold buffers stay within 8% regardless (6.76%).
- Own-check weaknesses on the real top: the flat-timing skew item stops with an error in the shift mode (a register behind a dispatcher clock gate has no clock arrival there), and its planted latency and load faults are not shown by themselves, since the unbroken top already fails that item at lane 0 (run T3).
- The top's routes may use free tracks over the store's upper rows; sign-off extracts flat, but the store's own views do not see that coupling.
- The flow's reported worst slack is the first path group's worst path when no path violates (at the top, the reset bound's 1,230 ps). Sign-off's figures are the ones that count.
- The store's setup slack is +9.6 ps; B0 must not spend it. Both partitions' hold (+6.3 and +5.9 ps at sign-off) is below the B0 stepping's 10 ps.
- The B0 ECO stage and the hand-off views are not written yet.
- One flow sending back to back scans at 0.46 byte a cycle, below the 0.5 that one flow could reach, because a single flow that fills every chunk must change lanes.
- The power-up sequence needs both resets asserted together, since the divider's enable flop has no other reset.
- Two scheduler faults tried by hand in a scratch copy are caught by the protocol models but by no bench run, because the design never produces the timing that exposes them (see run B1).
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

A clean clone passes it in 12 to 17 minutes. It runs `signoff run --only lock,design,bench,mutants` on every level, takes the lane from RTL through global placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and their planted-fault test, holds the placed lane to the floorplan and scan targets and shows each planted fault caught, and runs `signoff run --early` on every level.

Other targets:

| command | result |
|---|---|
| `make rxe_lane-place` (or `-synth`, `-floorplan`, `-pdn`, `-abstract`, `-cts`, `-route`, `-repair`, `-finish`) | one level through one stage, in `build/LEVEL/`; `-finish` writes the GDS and, for a partition, its routed views |
| `make signoff` | every level to GDS, `signoff run` on the partitions and then the top, then the project's own checks (`RECORD=1` writes `runs/signoff.csv`) |
| `make signoff-LEVEL` | the whole `signoff run` of one level |
| `make own-checks` | scan shift, floorplan and scan targets, layout targets with their planted faults, flat timing with its planted faults, four-state reset simulation |
| `make layout-LEVEL` | hold-buffer share, SLVT share, cell counts, B0 pre-count and the top's channels on a finished level |
| `make flat-timing-rxe_cluster` | flat timing of the top on the partitions' netlists and parasitics, SS and FF in both modes, with skew at port registers |
| `make targets-LEVEL` | the floorplan and scan target check of a placed level |
| `make pictures`, `make picture-final-LEVEL` | the placement and final-layout pictures in `runs/img/` |
| `make model` | the Murphi models, outside CI |
| `make reset-xsim` | the four-state reset simulation in Icarus |
| `make scan-shift-LEVEL` | the scan shift through every chain of a level's final netlist |

Each stage saves a database and is redone only when the content of its inputs changes. `THREADS` (default 4) is part of a stage's inputs, so runs repeat exactly at a fixed thread count. `build/` may be a link to a folder on a scratch disk.
