# Imaizumi-RXE cluster

The RXE cluster scans network payload for bounded-repetition regular expressions at 25.6 Gb/s. It runs a 64-state DFA over 16 byte classes whose transition records carry counter guards, so a rule such as `x{n,m}` costs one 11-bit counter instead of thousands of states. Four lanes scan one byte a cycle each at 800 MHz, each lane interleaving two flows, and a shared context store parks the state of 2,048 flows between segments. It is built in ASAP7 as three hardened levels: `rxe_lane` (placed four times), `rxe_context_store` and the top `rxe_cluster`, with 24 SRAM macros in all.

The design is **not signed off** as a whole. The lane passes a whole sign-off run (SIGNOFF PASS, run S1). The context store is routed to GDS with seven transition misses, and the top is placed only (see Open items).

![Placed top level, run P4](runs/img/rxe_cluster_place.png)

## Targets and results

Every timing and power figure rests on the typical-only SRAM model, so it is an estimate. Runs are described in [runs/index.rst](runs/index.rst). Placement figures come from commit c8b669c (runs P1 to P4, setup at SS with ideal clocks), the bench and mutant figures from commits 7efac9a and b341272 (run B1), the own checks from commit a9b891a (run V1), and the routed partitions and the lane's sign-off from commit 9bcb363 (runs R1, R2 and S1).

| target | specification | measured | run |
|---|---|---|---|
| scan rate, sustained workload | at least 25.6 Gb/s | 25.600 Gb/s (4.000 bytes a cycle over 4,006 cycles) | B1 |
| core clock, placed | 800 MHz, within 5% (WNS no worse than -62 ps) | lane +186 ps, store +62 ps, top +42 ps worst slack, TNS 0 | P1, P2, P4 |
| core clock, routed, every mode and corner | no negative slack | lane setup +74.4 ps, hold +0.57 ps (sign-off); store setup +23.5 ps, hold +6.5 ps (flow) | S1, R2 |
| control and scan clocks | 400 MHz divided, 100 MHz shift | constrained in `flow/sdc`; shift mode not yet timed on a layout | |
| uncertainty | 40 ps setup, 5 ps hold (10 ps for B0) | in every SDC | |
| port budgets | ingress 440/500 ps, match 625/500 ps, AXI4-Lite 1,125 ps | in `flow/sdc/rxe_cluster.sdc`, passed by `signoff --early` | |
| max transition | 100 ps (75 ps on data nets for B0) | lane 0 misses (sign-off); store 7 pins up to 106.3 ps | S1, R2 |
| hold buffers | at most 8% of cell area (10% for B0) | lane 5.87%, store 7.13% | R1, R2 |
| B0 pre-count | 3% of instances | lane 31 of 585, store 220 of 590 changes | R1, R2 |
| SLVT cells | at most 25% | lane 2.9%, store 4.5%, top 4.0% of placed cells | P1, P2, P4 |
| starting utilization | lane 52%, store 50% | lane 53.1%, store 51.8% | P1, P2 |
| plain channels at the top | at most 12 um | not measured yet | |
| routing layers | partitions M1 to M6, top M1 to M7 | held by the flow and by `flow/checks/targets.tcl` | P1 |
| static IR drop | at most 3% per rail (1.5% per level) | lane 0.34%; store and top not run yet | S1 |
| planned cells | lane 20,000, store 19,000, top 13,000 | 14,877, 13,516, 18,129 at first synthesis | P1, P2, P4 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 29 of 30 and 18 of 20, store 28 of 30 and 15 of 20, top 29 of 30 and 18 of 20 | B1 |
| coverage | 90% of lines and branches | lane 100% and 99.3%; top passes | S1, B1 |
| scan chains | every flop but the synchronizers, balanced within 10% | every chain shifts at every level; partitions balanced within 0.1%; the top's chains 8 and 9 are 37% longer | V1 |
| control outputs after reset | none unknown, ctl_phase included | none unknown in any release order (four-state simulation) | V1 |

## Open items

- A whole `signoff run` of the store and the top. The store has seven transition misses at SS (up to 106.3 ps on `ctx_rsp_data` outputs) that need a repair round after routing.
- The top's clock tree: its repair started at -1,256 ps, because ctl_clk's latency is traced through the divider's enable register; the SDC needs a combinational generated clock on the gate's output as master. Its global-route estimate overflows by 21k, in the dispatcher band and at the partitions' pin edges.
- The lane's hold slack is +0.57 ps, so the B0 stepping's 10 ps hold uncertainty must be met by the ECO (31 changes counted, within 3%). The flow's 10 ps hold margin is lost somewhere after its repair.
- The B0 ECO stage, the hand-off views, `make signoff` over every level, and RTL freeze.
- One flow sending back to back scans at 0.46 byte a cycle, below the 0.5 that one flow could reach, because a single flow that fills every chunk must change lanes.
- The power-up sequence needs both resets asserted together, since the divider's enable flop has no other reset.
- Flat timing across the hierarchy, and the scripts for the channel widths at the top and the skew at port registers, are not written yet. The hold-buffer share and the B0 pre-count are reported by the flow, not by a script of their own.
- The top's own flops all go on chains 8 and 9, which makes them 37% longer than the lane chains; they should be spread over all ten chains.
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

It runs `signoff run --only lock,design,bench` on every level, takes the lane from RTL through global placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and their planted-fault test, holds the placed lane to the floorplan and scan targets and shows each planted fault caught, and runs `signoff run --early` on every level.

Other targets:

| command | result |
|---|---|
| `make rxe_lane-place` (or `-synth`, `-floorplan`, `-pdn`, `-abstract`) | one level through one stage, in `build/LEVEL/` |
| `make all` | the top through placement, with both partitions and their views |
| `make targets-LEVEL` | the floorplan and scan target check of a placed level |
| `make pictures` | the placement pictures in `runs/img/` |
| `make model` | the Murphi models, outside CI |
| `make reset-xsim` | the four-state reset simulation in Icarus |
| `make scan-shift-LEVEL` | the scan shift through every chain of a placed level |

Each stage saves a database and is redone only when the content of its inputs changes. `THREADS` (default 4) is part of a stage's inputs, so runs repeat exactly at a fixed thread count. `build/` may be a link to a folder on a scratch disk.
