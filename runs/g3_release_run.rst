G3: release run from a clean clone on a new machine
===================================================

Run G3 is ``make signoff RECORD=1`` in a fresh clone of commit 7ab9ee0 with
an empty build, an empty ``HOME`` and the lock beside it, in a bare
environment (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and
``LANG``), on the Makefile's thread counts (4 for a partition, 12 for the
top). It started at 21:09 UTC on 2026-12-23, on a new machine (15 cores,
48 GiB) on which run G2's clone and build no longer existed. Times count
from the start of ``make signoff``.

Partitions
----------

Both partitions were built from RTL beside the top's synthesis (21 s).
Stage times, from the stage logs (``== STAGE done in``)::

  stage            rxe_lane   rxe_context_store
  synthesis            21 s        21 s
  floorplan            13 s        16 s
  power grid           29 s        42 s
  placement           122 s       142 s
  clock tree          109 s       171 s
  route stage       1,403 s     2,752 s
  repair stage        221 s     3,581 s
  finishing, GDS      112 s       126 s
  views (3 corners)    94 s        99 s
  to views          2,124 s     6,800 s (at 23:02 UTC)

The repair stages printed run G2's figures line for line::

  rxe_lane
  round 1 FF  hold 6.3 ps at FF: no repair needed
  round 1 SS  setup 92.2 ps at SS, 0 transition misses: no repair needed

  rxe_context_store
  round 1 FF  hold 0.5 ps at FF: 79 added ... 20457 nets routed again (mode all) in 1615 s, 0 router violations
  round 1 SS  setup 36.6 ps at SS, 7 transition misses (port nets mended: 2 drivers resized ...):
              79 added, 12 resized ... 20536 nets routed again (mode all) in 1658 s, 0 router violations
  round 2 FF  hold 9.1 ps at FF: no repair needed
  round 2 SS  setup 22.1 ps at SS, 0 transition misses: no repair needed

Judged after repair, one corner a session, in the functional mode: lane
setup +92.2 ps at SS, hold +6.3 ps at FF; store setup +22.1 ps at SS, hold
+9.1 ps at FF; no transition miss in either.

Why the store's repair stage has work to do
-------------------------------------------

The store's route stage judges SS and FF in one session, and its own
report after detailed routing reads hold +6.5 ps at FF (+10.0 ps at global
route, where it repaired to its 10 ps margin). The repair stage, with FF
alone loaded, reads +0.5 ps on the same database, on input-port registers
(``request_data[174]$_DFF_P_/D`` first, 79 endpoints under the margin).
The port budgets take their clock reference from sign-off's
``at_mean_arrival``, which picks the register whose arrival lies nearest
the mean over every corner loaded; with both corners loaded it picks
another register than with FF alone, and the FF input budgets differ by
about 6 ps. So the route stage's hold repair works to a figure that
sign-off does not use, and the repair stage then buffers 79 port paths and
routes the whole store again (1,615 s), and routes it once more for the
seven transition misses at SS (1,658 s): 3,273 of the store's 6,800 s.
Not changed in this run.

Run X1: the store on eight threads
----------------------------------

Beside run G3, a second clean clone of the same commit built the store
alone with ``make rxe_context_store-finish THREADS=8`` (scratch build, not
part of the release run). Its placement, clock tree, routed database,
final database, all three timing views and the abstract are bit for bit
those of run G3 (same MD5 sums), and KLayout's ``strmcmp`` finds no
difference between the two GDS files (792 bytes of the files differ,
outside the layout that it compares). The stage times fell: route stage 1,936 s
(G3: 2,752 s), repair stage 2,155 s (3,581 s; steps of 877 s and 900 s),
to views 4,821 s against 6,800 s. Both ran on a shared machine (load 9 to
12 on 15 cores), so the figures are not idle-machine times.

Running the store's A0 stages on eight threads is held back until run G3
ends: in its clone it would change the store's stage signatures and start
the store again, for the same result, whenever run G3 takes a later commit.

Both partitions' whole sign-off runs (``make signoff``'s own step,
``--record``, four threads each), beside the top's layout::

  SIGNOFF PASS rxe_context_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with run G2's figures (store: setup +22.1 ps, hold +9.1 ps, 36.47 mW,
mutants in 1,623 s); ``runs/signoff.csv`` came out unchanged.

The top, first pass
-------------------

Stage times: floorplan 22 s, power grid 52 s, placement 312 s, clock tree
789 s, route stage 3,382 s on twelve threads (0 router violations), repair
stage 1,325 s, finishing 215 s, GDS 39 s; the top's GDS stood at 00:55 UTC,
3 h 46 min after the start. The route stage's report: setup -5.9 ps at SS
on 1 endpoint, hold +2.8 ps at FF, 4 transition misses at SS and 3 at FF,
hold buffers 3,141 (5.33% of cell area), B0 pre-count 184 nets at 75 to
100 ps and 4 above 100 ps at SS, 190 changes of the 970 allowed. The
repair stage::

  round 1 FF  hold 4.1 ps at FF: no repair needed
  round 1 SS  setup -5.9 ps at SS (1 endpoint), 4 transition misses (mended 4 nets: 4 drivers resized):
              0 added, 5 resized ... 13 nets routed again (mode touched) in 871 s, 0 router violations
  round 2 FF  hold 4.1 ps at FF: no repair needed
  round 2 SS  setup 6.4 ps at SS, 1 transition misses: the repair changed nothing

Judged after it, one corner a session: setup +6.4 ps at SS, hold +4.1 ps
at FF (func) and +5.9 ps (shift), and one transition miss in every view,
the output port ``scan_out[3]`` (149.3 ps at SS, 138.8 ps at FF). The mend's
own lines::

  mend: wire19261 BUFx16f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_R
  ...
  mend: left: scan_out[3] (driver wire19261 is BUFx12f_ASAP7_75t_R already), one load

The mend took BUFx12f for the strongest buffer and swapped the BUFx16f down
(145.1 ps before, 149.3 ps after), and the load split found one load. The
net runs 198 um from its driver in the band at (178.2, 133.4) um to the
port on the bottom edge at (113.5, 0) um, over the store on M5 to M7 (its
guides). This is the weakness listed after run B0c, met in the release run.

Fix (commit 6570112): ``flow/scripts/mend_long.tcl``, sourced by the top's
repair rules and by new B0 rules of the top's own
(``eco/b0/rxe_cluster_rules.tcl``). A buffer or inverter at least as strong
as the mend's own keeps its size and its net goes to the load split; a net
with one load gets a BUFx12f where the longer of its two Manhattan
distances to driver and load is least, on a 2 um grid clear of the
partitions. On run G3's routed top (a scratch session, not routed) it kept
the BUFx16f and placed ``mend_repeat_scan_out_3_27196`` at (111.5, 100.0) um,
in the channel between lane 2 and the store, at most 102 um from either end.
Only the top's repair signature changes; the partitions' stages and their
B0 stages keep theirs.

The B0 partitions
-----------------

Beside the top's layout. The lane's B0 repair repeated runs B0a and G2
line for line (6 hold buffers, then 24 and 5 mended nets, 4 clock pins left
at SS, which keep 100 ps; 0 router violations) and reached its views. The
store's failed::

  round 1 FF  hold 4.1 ps at FF: no repair needed
  round 1 SS  setup 22.1 ps at SS, 514 transition misses (mended 149 nets: 106 drivers resized, 43 buffers
              inserted, 0 left): 43 added, 106 resized ... 20579 nets routed again (30 violations after
              attempt 1: 19 neighbour nets taken up; 30 violations after attempt 2: 0 neighbour nets taken up;
              30 violations after attempt 3: every net routed again; mode all) in 6226 s, 30 router violations
  Error: repair.tcl, 138 repair: round 1 SS left 30 router violations

The router held 30 violations (16 end-of-line keep-outs, 5 end-of-line
spacings, 5 metal spacings, 4 shorts, on M2 to M4) through every iteration
of all three attempts. 25 of them lie in one spot of the crossbar's port 3
queue, (79.8 to 85.1, 96.5 to 102.1) um, where 721 cells stand in a window
of 14 by 12 um; the nets named are those of A0's placement buffers there
(``net8288`` in 10, driven by ``place8288``, BUFx2, 7 loads), not mended
nets. The ECO changed two cells within 5 um of it: ``place7179`` (BUFx2 to
BUFx12f, at (82.7, 93.7) um) and ``mend__08565_13201`` (a BUFx12f added at
(77.9, 98.8) um). The same stage on run F4's store (run B0b) routed clean
in every step; run G3's store is the one that the repair of commit a1a8c4f
routed again from its guides, and its B0 mend found 514 misses where run
B0b's found 499. Why the router cannot settle that spot was not traced;
the B0 store, its views, the B0 top and every B0 sign-off run stay open.

Where the run stands
--------------------

At 01:19 UTC, with the B0 store failed and the top's sign-off not yet
started (it waits for the partitions' B0 sign-off runs), the run was
stopped, commit 6570112 was taken into the clone (``git pull``; the
content signatures kept every stage but the top's repair, as its first
output shows: ``stamp.sh: inputs of repair changed``), and the top's
layout was resumed alone with ``make rxe_cluster-finish`` in the same
bare environment.

The top, second repair (commit 6570112)
---------------------------------------

The top's repair ran again from its routed database (the rest kept by the
signatures), then finishing and GDS, with ``make rxe_cluster-finish``::

  round 1 FF  hold 4.1 ps at FF: no repair needed
  round 1 SS  setup -5.9 ps at SS (1 endpoint), 4 transition misses (mended 4 nets: 3 drivers resized,
              1 buffers inserted, 0 left): 1 added, 4 resized ... 13 nets routed again (mode touched) in 833 s,
              0 router violations
  round 2 FF  hold 4.1 ps at FF: no repair needed
  round 2 SS  setup 6.4 ps at SS, 3 transition misses (mended 1 nets: 1 buffers inserted, 2 left):
              1 added ... 2 nets routed again (mode touched) in 736 s, 0 router violations

with the mend's lines::

  mend: mend_repeat_scan_out_3_27196 on scan_out[3] at 111.5 100.0 (199 um from driver to load, at most 102 um a segment)
  mend: mend_repeat_scan_out_3_27197 on scan_out[3] at 110.1 50.0 (101 um from driver to load, at most 53 um a segment)
  mend: left: net26888 (driver wire26898 is BUFx12f_ASAP7_75t_L already), one load, no free place that shortens its wire
  mend: left: net26907 (driver wire26917 is BUFx12f_ASAP7_75t_L already), one load, no free place that shortens its wire

Judged after it, one corner a session, in both modes: setup +6.4 ps at SS,
hold +4.1 ps at FF (func) and +5.9 ps (shift); ``scan_out[3]`` no longer
misses, but two pins do, ``wire26897/A`` (153.3 ps at SS, 148.6 ps at FF)
and ``wire26916/A`` (151.6 and 146.9 ps). Their nets (``net26888``,
``net26907``) each join two repeaters 130 um apart, from (112.1, 2.2) um
west of the store to (242.2, 1.6) um east of it, and their guides run on M2
in the strip between the store (from y = 1.08 um) and the die's bottom
edge. In the first pass the same resizing to BUFx12f had left them within
100 ps; in this pass their routes differ, since the touched nets differ.
The mend finds no free place along that strip, all of it within 2 um of the
store. Not fixed: a routing blockage over the strip on the lower layers, or
a minimum layer for nets that cross it, is the next step.

The top's finishing and GDS followed (02:15 UTC). The run stops here for
this session, between stages.

Not checked
-----------

The top's A0 sign-off run, the store's B0 ECO (failed), the top's B0 ECO,
every B0 sign-off run (the lane's was stopped with the run), the own checks
and the hand-off are not reached. Run G3's build stays on this machine; a
later session can resume it by the content signatures, and will say so.


Resumption on a later session (commits defa5f0 to 0c0d15f)
----------------------------------------------------------

The next session found run G3's clone and build as they were left, and
resumed the run in them by the content signatures, again with
``make rxe_cluster-finish`` and ``make b0-finish-rxe_context_store`` in the
same bare environment, after taking the commits below into the clone with
``git pull``. Each restart printed which stage's inputs had changed; no
partition's A0 stage ran again.

The reset ports (commit defa5f0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two pins that the second repair left belong to the reset inputs. Their
repeater chains, traced on the final database::

  core_rst_n -> input61 (112.4, 1.9) -> place18672 -> wire21131 -> wire21130 -> wire26899 -> wire26898 (111.8, 2.2)
    -> [net26888, 130 um on M2 under the store] -> wire26897 (242.2, 1.6) -> wire21129 -> place18671
    -> u_reset_sync.u_core_sync.stage_first/D (243.6, 24.8)
  ctl_rst_n  -> input62 (112.3, 9.7) -> ... -> wire26917 (111.8, 1.6)
    -> [net26907, 130 um on M2] -> wire26916 (242.2, 1.4) -> ... -> u_reset_sync.u_ctl_sync.stage_first/D (243.3, 16.5)

The floorplan put both reset pins at the foot of the west channel, with the
test and scan pins of lanes 0 to 2, while the placer puts the reset
synchronizers at the foot of the east channel, beside ``core_clk`` and the
control registers that they serve. Each reset input therefore crossed the
die under the store. The fix is at that cause: the reset pins now stand at
the east channel's foot with the clock (``level_pins`` in
``flow/levels/rxe_cluster.tcl``; x 244.8 and 244.9 um on M3 in this pass,
``doc/integration.rst`` updated). That change starts the top again from
synthesis. On the new route stage's database the reset paths are two cells
long (``core_rst_n`` to its synchronizer's D pin: 37.5 ps of arrival, one
BUFx2).

The top's third pass, from synthesis to GDS on twelve threads: synthesis
26 s, floorplan 25 s, grid 79 s, placement 264 s, clock tree 523 s, route
stage 2,758 s (global route without overflow, 0 router violations), repair
2,376 s, finishing 219 s, GDS 47 s; 6,317 s in all. The route stage read
setup -33.8 ps at SS on one input-port path (``in_tid[0]`` to
``u_dispatcher.record_match``, SS and FF in one session). The repair,
one corner a session::

  round 1 FF  hold 3.3 ps at FF: no repair needed
  round 1 SS  setup -23.3 ps at SS (1 endpoint), 6 transition misses (mended 6 nets: 3 drivers resized,
              3 buffers inserted, 0 left): 3 added, 6 resized, 0 moved by legalization ...
              18 nets routed again (mode touched) in 953 s, 0 router violations
  round 2 FF  hold 3.3 ps at FF: no repair needed
  round 2 SS  setup 7.2 ps at SS, 1 transition miss (mended 1 net: 1 buffer inserted, 0 left):
              2 nets routed again (mode touched) in 955 s, 0 router violations

Judged after it, one corner a session, in both modes: setup +7.2 ps at SS,
hold +3.3 ps at FF (func and shift), 0 transition misses at SS and FF in
either mode; hold buffers 5.04% of the top's cell area. The mend's lines
include repeaters on ``scan_out[2]`` (two, in the west channel) and
``cfg_bresp[1]`` (one), and no reset net.

The store's B0 router failure, traced (runs Y1, Y2, Z; commits 5b63a21 and 0c0d15f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The failed step's database (``5_3_step_2.odb``, the ECO placed and routed
with the 30 violations) against its input (A0's final database):

- In the window of the spot, (74 to 90, 92 to 105) um, 877 cells stood
  before and 878 after; only two differ (``place7179`` resized and moved one
  row, ``mend__08565_13201`` added), neither under a marker.
- The global route guides of the 519 nets that cross the window differ
  from A0's on seven nets only (``net7566``, ``net7023``, ``net7179``,
  ``_08565_``, ``_08870_``, ``_09586_``, ``net13199``, all touched by the
  ECO and routed by its incremental global route); every net that the
  markers name keeps A0's guides.
- A0's own repair of this store had routed every net from its guides twice
  and ended clean in five iterations (6,379, 1,096, 1,023, 43, 0
  violations); the B0 ECO's full attempt stuck at 30 from its sixth
  iteration (6,522, 1,173, 950, 106, 34, 32, 30, ...).

Scratch runs on that same failed placement, every signal wire and guide
dropped and every net routed globally again in a new session, then the whole
detailed routing (64 iterations at most, three threads each, beside the
top's runs):

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - router violations by iteration
     - time
   * - Y1
     - the A0 route stage's final layer adjustments (M2 0.34, M3 0.40, M4 0.12, M5 0.12, M6 0.17) and its SRAM pin-channel adjustments; 0 overflow
     - 6,092, 1,251, 1,055, 46, **0**
     - 34 min 49 s
   * - Y2
     - no adjustments; 0 overflow
     - 6,314, 1,198, 1,029, 67, 8, 6, 6, **0**
     - 36 min 37 s

So the placement routes; what failed was routing it from the kept guides
together with the incremental route's new ones. Why those guides leave the
spot unroutable for the detailed router was not found (the guides of the
marked nets are A0's own); the fix routes around the question, by routing
every net globally again as the scratch runs did.

Run Z (scratch, no detailed routing) found how that can be done inside a
repair step's session: the global router passes over every net that still
has a wire (with the guides dropped but the wires kept, a full global route
left 20,577 of 20,579 nets without guides), and once the wires are dropped
it routes them all (20,579 nets, 20 s), also after an incremental route has
been opened and closed in the same session.

The store now has B0 rules of its own (``eco/b0/rxe_context_store_rules.tcl``,
wired in the Makefile for the store only, so the lane's and the top's B0
signatures stay as they were): the shared B0 mend, every net routed again
(mode all, as in the store's A0 rules), and, after the step's repair is
placed, every signal wire and guide dropped and a new global route of every
net before the ECO's routing. The first try (commit 5b63a21) dropped them
when the rules were read, before the step judged timing: the SPEF's
parasitics went with the wires (EST-0027, wire load models), and the FF
step judged 79 hold misses that the extracted layout does not have; it was
stopped before its routing ended, and commit 0c0d15f moved the new global
route after the repair (it wraps ``eco_place``).

The B0 store again, on commit 0c0d15f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b0-finish-rxe_context_store`` in the same clone (only the B0
store's repair stage started again), four threads::

  round 1 FF  hold 4.1 ps at FF: no repair needed
  round 1 SS  setup 22.1 ps, 514 transition misses (mended 149 nets: 106 drivers resized, 43 buffers inserted,
              0 left): 43 added, 106 resized ... 20579 nets routed again (mode all) in 1708 s, 0 router violations
  round 2 FF  hold 1.1 ps at FF: 6 added ... 20585 nets routed again (mode all) in 1719 s, 0 router violations
  round 2 SS  setup 12.1 ps, 326 transition misses (mended 88 nets: 59 resized, 29 inserted, 0 left):
              ... 20614 nets routed again (mode all) in 2016 s, 0 router violations
  round 3 FF  hold -3.0 ps at FF (1 endpoint): 7 added ... 20621 nets routed again (mode all) in 1788 s, 0 router violations
  round 3 SS  setup 16.0 ps, 351 transition misses (mended 78 nets: 54 resized, 24 inserted, 4 left):
              ... 20645 nets routed again (mode all) in 1799 s, 0 router violations
  round 4 FF  hold 3.5 ps at FF: no repair needed

The router failure is gone: the first transition step, which had stopped
run G3 at 30 violations after 6,226 s, ended clean in 1,708 s, and so did
every step after it. But the ECO does not converge: each step routes every
net again from a new global route, so every net's wire changes, and the
75 ps aim of B0 finds new misses on nets that the step did not touch (514,
then 326, then 351 pins over 75 ps at SS; run B0b, which routed only the
touched nets, went 499, 71, 38, 17). A hold step routes everything again
too (round 3 FF: 7 buffers, 1,788 s). The run was stopped in round 4 after
2 h 45 min, since two more rounds could not bring 351 misses to none; its
steps had made 328 changes (cells added or resized, each step counted
apart), about 1.6% of the store's instances.

So routing every net again from new global routes mends the router's
failure at the cost of the ECO's reach. The next step, not yet written:
route only the touched nets as the shared B0 rules do, and take the new
global route of every net only for a step whose touched routing leaves
violations, which needs ``eco.tcl`` to offer it as its fallback in place of
routing every net from its kept guides (a change to every level's repair
signature, which the A0 results must then be shown not to follow).

Sign-off runs on the resumed build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-rxe_cluster RECORD=1`` on the third pass's top (twelve
threads), first on commit 0c0d15f::

  FAIL  electrical   13 of 14 items passed, 204 s
          fail pending/slew/*: nothing fails under the pending row rxe_cluster:electrical:slew/*: remove the row
  PASS  slack        30 of 30 items passed, 206 s
  PASS  lvs          7 of 7 items passed, 2075 s
  PASS  routing      6 of 6 items passed, 2648 s
  PASS  drc          3 of 3 items passed, 4806 s
  SIGNOFF FAIL rxe_cluster (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every pin met 100 ps (worst ``cfg_rdata[4]`` 98.57 ps at SS,
``u_context_store/ctx_req_data[166]`` 93.6 ps at TT and 94.0 ps at FF), so
the transition row of ``signoff/pending`` was stale; it was removed (commit
7c3c151), taken into the clone, and the whole run made again::

  SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``): setup +7.234 ps (func, SS), hold
+3.305 ps (FF, both modes), port-register skew 40.4 ps at SS against 62.5
ps, IR drop 0.99%, DRC 0 on the 193 windows drawn (81,464 markers in the 19
rules that stock blocks break too, not judged), routing rule item 2,128 s,
power 123.45 mW of which 117.12 mW in the SRAM macros (estimate, typical-only
SRAM model).

``make signoff-rxe_lane_b0 RECORD=1`` (four threads) on the lane's B0 of this
build::

  SIGNOFF PASS rxe_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +89.4 ps, hold +3.3 ps (B0's 10 ps hold uncertainty), 0.18% of
instances changed and 0.07% moved (estimates).

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Each A0 own check of ``make own-checks`` was run on its own in the clone
(the B0 checks of the store and the top, and ``b0-faults``, need B0 builds
that this run does not have, and were not run)::

  PASS scan-shift-rxe_lane 61 s          PASS layout-rxe_context_store 62 s
  PASS scan-shift-rxe_context_store 53 s PASS layout-rxe_cluster 99 s
  PASS scan-shift-rxe_cluster 221 s      PASS layout-faults 346 s
  PASS targets-rxe_lane 2 s              FAIL flat-timing-rxe_cluster 940 s
  PASS targets-rxe_context_store 1 s     PASS flat-timing-faults 993 s
  PASS targets-rxe_cluster 8 s           PASS reset-xsim 31 s
  PASS layout-rxe_lane 57 s              PASS b0-check-rxe_lane 227 s

Flat timing fails hold in every one of its four sessions::

  PASS setup SS: worst slack 6.2 ps, TNS 0.0 ps
  FAIL hold FF: worst slack -6.5 ps, TNS -42.4 ps

The five worst hold paths run from lane 3's ``u_match_queue.hit_data[*]``
registers to the top's ``u_match_merge.input_data[*]``. On the worst,
``hit_data[44]`` to ``input_data[188]``, flat timing launches at 368.4 ps
(lane 3's clock tree inside) and arrives at 421.0 ps, against 427.5 ps
required; the top's sign-off, timing lane 3 through its FF view, has the
lane's clock pin at 258.7 ps and 179.5 ps from there to ``hit_data[44]``
(arrival 439.4 ps), where the flat netlist has 162.3 ps. Why the FF view's
clock-to-output arc is 17 ps slower than the lane's own netlist was not
traced (the views are written one corner a session); the top's hold repair
works on the views and does not see the miss. Open.

Resumption on a third session: the fast views and the top's fourth pass (commits d51f123 to 3a8c2d7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Cause of the flat-timing miss.** In the lane's own FF session (its final
database, SPEF and the views' SDC), ``hit_data[44]`` has one path from the
clock port, whose earliest arrival is 189.0 ps and latest 196.4 ps without
derating (179.5 and 206.3 ps with the SDC's 0.95 and 1.05). The FF view held
the latest: OpenSTA's ``write_timing_model`` sets derating aside and keeps
the maximum of a clocked output's arrivals, at every corner. The top's hold
check then read lane 3's outputs 7.4 ps late. Judged again with the lane
views rewritten (below), run G3's third-pass top read hold -3.4 ps at FF on
``hit_data[35]`` and ``hit_data[44]`` (6 endpoints, TNS -12.5 ps), where it
had read +3.3 ps.

**Fix.** ``flow/scripts/hold_view.tcl`` (commit d51f123) moves each clocked
output arc of a fast view to its earliest arrival, rise and fall apart
(lane: 386 arcs, by up to 7.7 ps; store: 670 arcs, up to 10.9 ps). Only the
FF views changed; the SS and TT views and the abstracts came out byte for
byte as before.

**What stays between the views and flat timing.** On that same top, after
the fix, the repair's judging read -3.4 ps where flat timing read -6.5 ps.
In the views a partition's clock pin is one lumped capacitance: the buffer
that drives lane 3's clock pin took 24.0 ps at FF there and 18.7 ps in flat
timing, whose partition nets keep their resistance. The top's clock tree
itself read 1 to 3% slower per stage in the flow's session than in flat
timing (``u_match_merge.input_data[188]`` clocked at 442.1 ps against 433.9
ps), which was not traced. The top's hold floor after routing is therefore
7 ps (commit 5138009, ``flow/levels/rxe_cluster_repair.tcl``).

**The top, fourth pass** (floorplan to GDS on the new views, twelve threads,
the partitions' views redone first)::

  5_1_cts done in 618 s       5_2_route done in 2463 s (0 violations, 5 iterations)
  5_3_repair done in 3309 s   6_finish done in 263 s     6_gds done in 37 s
  round 1 FF  hold 5.4 ps at FF: 5 added ... 10 nets routed again (mode touched) in 983 s, 0 router violations
  round 1 SS  setup 10.4 ps, 3 transition misses (mended 3 nets): 6 nets in 1001 s, 0 router violations
  round 2 FF  hold 7.1 ps at FF: no repair needed
  round 2 SS  1 transition miss (mended 1 net): 2 nets in 821 s, 0 router violations

Floorplan to GDS took 7,161 s. ``make signoff-rxe_cluster RECORD=1``
(commit 3a8c2d7, twelve threads, 3,748 s for its longest item, DRC)::

  SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (sign-off)
     - fourth pass (sign-off)
   * - setup, SS func
     - +7.2 ps
     - +10.4 ps
   * - hold, FF (both modes)
     - +3.3 ps
     - +7.1 ps
   * - flat timing, hold at FF (func)
     - -6.5 ps, TNS -42.4 ps
     - +4.4 ps
   * - flat timing, setup at SS (func)
     - +6.2 ps
     - +11.1 ps
   * - port skew, IR drop
     - 40.4 ps, 0.99%
     - 41.2 ps, 0.99%
   * - DRC, LVS, routing rules, transition
     - pass
     - pass (DRC 0 on the windows drawn)
   * - power (estimate)
     - 123.45 mW
     - 123.45 mW

Flat timing (``make flat-timing-rxe_cluster``) now passes in all four
sessions; its skew item reads lanes 10.6 to 36.8 ps, the store 9.1 ps and
the top 20.9 ps at FF against 62.5 ps.

**Partitions again.** Commit 3a8c2d7 changes ``eco.tcl`` and so every
level's repair signature. In a second clone (run H1, the store's build
copied from run G3) the store's A0 repair ran again on that commit: the same
summary lines, and the same repair and final databases, netlist, DEF and
views byte for byte (the SPEF differs in its date line only). A check run
in run G3's clone then started the lane's and the store's repair again: the
lane's ran to the end with the same views (its repair needs no change), and
the store's was stopped before it wrote anything, because the top's sign-off
run was reading the partitions' layouts. The store's outputs were then
touched in stage order, which their content allows by run H1, so that make
takes them as current; nothing else was rebuilt.

**The store's B0 ECO again** (run H1, commit 3a8c2d7): the touched nets
first, and where that leaves violations, every net routed again from a new
global route made in the same session::

  round 1 FF  hold 4.1 ps at FF: no repair needed
  eco: attempt 1: detailed routing, mode touched, 294 nets given
  eco: attempt 1 ended with 30 violations; every net is routed again from a new global route
  eco: attempt 2: detailed routing, mode all (6,526, 1,149, 1,146, 93, 33, 32, 32, 30, ... violations)
  Error: repair.tcl, 138 repair: round 1 SS left 30 router violations

The new global route made after a detailed routing in the same session
holds the same 30 violations that every attempt of the first try held. Only
a detailed routing that was the first of its session, from a new global
route of every net, has routed this placement clean (commit 0c0d15f's
steps, runs Y1 and Y2). Next: a step whose touched routing leaves
violations runs again from its input in a new session with the new global
route (``repair.sh``, as for DRT-1231). Open.

The project's own checks of the top on the fourth pass, each run alone in
the clone (the partitions' own checks of the earlier session stand, since
their databases did not change)::

  PASS flat-timing-rxe_cluster 940 s   PASS targets-rxe_cluster 6 s
  PASS scan-shift-rxe_cluster 254 s    PASS layout-rxe_cluster 138 s

The layout check reads hold buffers at 5.29% of the top's cell area, SLVT at
7.37% of 32,400 cells and a B0 pre-count of 171 changes of 972. The planted
faults of the layout and flat-timing checks (``layout-faults``,
``flat-timing-faults``) were still running at landing and are not counted
here.

Resumption on a fourth session: the B0 ECOs again (commits db2e853 to 60b69e5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run G3's clone was brought to each commit below and resumed by ``make``
(``env -i``, four threads for the partitions as before).

**The own checks that the third session left running** finished on the
fourth-pass top, each alone in the clone::

  PASS layout-faults 426 s        PASS flat-timing-faults 1045 s

With the four checks of the third session, every own A0 check of the
fourth-pass top passes, its planted faults caught.

**The lane's B0 again.** Commit 3a8c2d7 changed ``eco.tcl`` and d51f123
the views, so ``make b0-finish-rxe_lane`` ran the lane's B0 ECO again::

  round 1 FF  hold 1.3 ps at FF: 6 added ... 12 nets routed again (mode touched) in 641 s, 0 router violations
  round 1 SS  77 transition misses (mended 24 nets): 8 added, 16 resized ... 48 nets in 680 s, 0 router violations
  round 2 SS  22 transition misses (mended 5 nets): 5 added ... 10 nets, 0 router violations
  round 3 SS  4 transition misses: the repair changed nothing

The lane's B0 LEF and its SS and TT views came out byte for byte as
before (the views are replaced only when their content changes); the FF
view moved 386 clocked-output arcs to their earliest arrival (by up to
8.4 ps). ``make signoff-rxe_lane_b0 RECORD=1``: **SIGNOFF PASS rxe_lane_b0,
29 passed** (setup +89.4 ps, hold +3.3 ps with the B0 uncertainty, 0.066%
of cells moved, power 20.16 mW, an estimate); ``make b0-check-rxe_lane``:
PASS (no data pin over 75 ps at SS, TT or FF in either mode).

**The store's B0, a new session for the new global route** (commit
db2e853). A step whose touched routing leaves violations stops
(``ECO-BLOCKED``) and ``repair.sh`` runs it again from its input; in that
session every signal wire and guide is dropped and every net routed
globally again before any detailed routing::

  round 1 FF  hold 4.1 ps at FF: no repair needed
  round 1 SS  attempt 1 (touched, 294 nets): 1,932 ... 30 violations -> ECO-BLOCKED
              new session, new global route: 6,094, 1,137, 978, 67, 5, 5, 0 violations
              514 transition misses (149 nets mended: 106 resized, 43 buffers): 20,579 nets routed again in 2,029 s, 0 router violations
  round 2 FF  hold 1.1 ps at FF: 6 added, 12 nets (touched) in 710 s, 0 router violations
  round 2 SS  115 nets mended, attempt 1 (touched, 229 nets): 2,425 ... 18 violations when stopped

Round 1's step routed clean, first of its session, as runs Y1 and Y2 did.
But round 2's input had 491 data pins over 75 ps at SS against round 1's
514, so the run was stopped. The data pins' slews at SS in round 1's input
and round 2's (the same repair constraints, limit set to 60 ps to list
them; ``openroad`` on the two step databases):

.. list-table::
   :header-rows: 1

   * - round 2's pins over 75 ps, by their slew in round 1's input
     - pins
   * - over 75 ps already (mended, still over)
     - 17
   * - 72 to 75 ps
     - 115
   * - 70 to 72 ps
     - 71
   * - 65 to 70 ps
     - 99
   * - 60 to 65 ps
     - 72
   * - under 60 ps, or a new pin
     - 117

Over the 5,300 pins under 75 ps in both, the slew changed by +0.6 ps in the
median, +8.9 ps at the 95th percentile and +22.3 ps at the 99th (largest
+63.1 ps; some pins went from 60 to 115 ps). Routing every net again from
a new global route moves too many slews for the 75 ps aim to converge; the
route stage's own global route had layer and SRAM pin-channel adjustments
that this new global route does not set (as run Y2), which may add to it
(not measured).

**The store's B0, the nets around the violations first** (commit
60b69e5): a step whose touched routing leaves violations runs again in a
new session with the nets within 3 um of the router's markers routed from
the start (``ECO_EXTRA_NETS``, as for DRT-1231), and only if that leaves
violations too, with every net from a new global route::

  round 1 SS  attempt 1 (touched, 294 nets): ... 30 violations -> 30 markers, 834 cells within 3 um, 1,097 nets
              new session, 1,376 nets: 3,336, 176, 84, 11, 11, 3 ... 46, 40, 29, 35 violations -> ECO-BLOCKED
              new session, new global route of every net: 6,094, 1,137, 978 ... 0 violations, 20,579 nets in 1,839 s
  round 2 FF  hold 1.1 ps at FF: 6 added, 12 nets (touched) in 814 s, 0 router violations
  round 2 SS  transition step: running at landing

In the window's session the router went down to 3 violations in its sixth
iteration and back up to 35 at its end, so the window does not route this
spot clean either; the step's third session, from a new global route of
every net, did, as in the second try. (The step's summary line counts the window's 1,097 nets under
"for DRT-1231", the name of the list that carries them.) Round 2 starts
from a database whose every net was routed again, as the second try's did,
so it is expected to meet the same slews (above); the run was still in
round 2 at landing, and a stage that does not end is not kept.

Of the 30 markers of the first try's touched attempt, 28 lie in one spot
of the crossbar's port 3 queue (x 79 to 85 um, y 96 to 102 um, above the
SRAM columns and outside their pin channels). The ECO changes almost no
cell there: between the B0 start's database and the first try's failed
step database, the only cell that differs in x 78 to 87 um, y 94 to 104 um
is one new BUFx12f at its western edge (``mend__08565_13201``). The
markers name touched nets and untouched neighbours, two of them a gated
clock leaf net (``clknet_3_0__leaf_..._u_queue.g_entry[2].entry_clock``);
which touched nets the incremental global route sends through the spot
was not traced.

**Run X7** (scratch, four threads): round 1's transition step from the
same input, with the route stage's final layer adjustments (M2 0.34, M3
0.40, M4 0.12, M5 0.12, M6 0.17) and the SRAM pin channels' region
adjustments set before the incremental global route, which the repair
sessions do not set::

  attempt 1 (touched, 294 nets): 1,993, 86, 54, 10, 10, 6, 6, 6, 6, 6, 6, 6, 16 ... 120, 105 ... 34, 34, 34, 30 violations

From its fourth iteration on, the counts are those of the step without the
adjustments, and it ends on the same 30.

**Run X8** (scratch, four threads): the same step with the spot (x 78 to
86 um, y 95 to 103 um) given 80% less global-route capacity on M2 to M5
before the incremental global route. Its first 21 iterations had exactly
the counts of the step without it (1,932, 90, 61, 10, 10, 6 ... 14, 68,
68), and it was stopped: the region adjustment set in the step's session
does not change the incremental global route of the touched nets, or does
not move them out of the spot (not told apart).

The store's B0 ECO stays open. What runs G3, H1, X7 and X8 show: touched
routing leaves violations in one spot in the first transition step, with or
without the route stage's adjustments; a window of nets around them does
not clear it; and a new global route of every net clears it but moves too
many slews for the 75 ps aim. Not tried yet: which of the 294 touched nets
cross the spot, and routing those with guides made by hand around it or
with a non-default rule; a tighter aim (such as 65 ps) in the round after a
new global route of every net, so that the routing's spread of slews
(+8.9 ps at the 95th percentile) stays under 75 ps; or a B0 start that
first routes every net of the A0 store again in the B0 session, so that
the later rounds route only their touched nets on that routing.

Resumption on a fifth session: the touched nets among guided neighbours (commits e20e92a to ab30ce6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scratch runs below (X9 to X18) took the store's B0 steps apart. Each
ran ``repair.tcl`` as ``repair.sh`` runs it (``env -i``, four threads for
the store, six for the top), on copies of run G3's databases; the store's
round 1 transition step is the one of the fourth session (514 data pins
over 75 ps at SS, 149 nets mended, 294 nets touched).

**A new global route made as the route stage makes it** (commit e20e92a,
run X9). The fourth session's new global route set none of the route
stage's adjustments; the nets on round 2's worst pins had 1.4 to 8 times
the guides that A0 had given them (``net7010``: 137 against 37, its four
loads 69 ps before and 130 ps after). Run X9 ran round 1's transition step
straight from a new global route with the route stage's layer adjustments
(from A0's placement estimate, given back on overflow: the same three
attempts as the route stage's own, ending at M2 0.34, M3 0.40, M4 0.12, M5
0.12, M6 0.17) and its SRAM pin channels::

  new global route, 3 attempts; detailed routing 6,124, 1,047, 902, 39, 0 violations; 20,579 nets in 2,714 s

Round 2's input (X9's output) had 486 data pins over 75 ps at SS, worst
148.9 ps, against 514 before:

.. list-table::
   :header-rows: 1

   * - round 2's pins over 75 ps, by their slew in round 1's input
     - run X9 (adjusted)
     - fourth session (not adjusted)
   * - over 75 ps already
     - 3
     - 17
   * - 72 to 75 ps
     - 129
     - 115
   * - 70 to 72 ps
     - 55
     - 71
   * - 65 to 70 ps
     - 120
     - 99
   * - 60 to 65 ps
     - 64
     - 72
   * - under 60 ps, or a new pin
     - 115
     - 117

Over the pins under 75 ps in both inputs the spread narrowed (median +0.3
ps, +5.8 ps at the 95th percentile, +9.7 ps at the 99th, against +0.6,
+8.9 and +22.3 ps), but the detours moved to other nets of the crossbar:
``crossbar_data[161]`` went from 14 guides to 107 (its load
``place6526/A`` from 69.9 to 148.5 ps), ``net7401`` from 31 to 124
(``_16458_/A2`` from 68.0 to 129.1 ps), while ``net7010`` now had 41. A
new global route of every net sends some of the crowded crossbar's nets on
detours, whichever its adjustments, so it cannot be the way the 75 ps aim
converges.

**Touched routing on that routing** (run X11): round 2's hold step on
X9's database (5 hold buffers, 10 touched nets, the untouched nets'
guides taken away as ``eco.tcl`` does)::

  9, 2, 7, 2, 2, 2, 2, 2, 2, 2, 5, 5, 5, 5, 5, 4, 4, 31, 31, 30, 30, 30 violations (stopped)

So the touched routing fails away from the spot too, on ten nets.

**The untouched nets' guides** (run X14): the same step, with the one
change that every untouched net keeps its guides while the detailed router
runs (``eco.tcl`` takes them away for it and puts them back after)::

  12, 2, 7, 0 violations; step passed in 15 minutes (beside three other runs)

Between its input and output databases 8 nets' wires differ (the 5 nets
that the buffers split and 3 neighbours), 5 nets are new, and the other
20,571 signal nets' wires are the same, every clock net's among them (a
checksum over each wire's data, ``openroad`` on both databases). The
router moves neighbours where it needs to; with their guides it can route
them back.

**Where the touched nets cross the spot** (run X12, round 1's transition
step up to its incremental global route): 6 of the 294 touched nets have
guides in the spot (x 78 to 86 um, y 95 to 103 um): ``_08974_`` on M3
through it, ``net7191`` on M3 along its western edge, ``_08565_`` and
``net13199`` at the new BUFx12f, ``net7179`` and ``net13126`` on M5 and M6.
None of them is named by the 30 markers, which name untouched neighbours
(run X7's report).

**The incremental global route and nets without guides** (runs X15, X16).
With the wires and guides of the 1,099 nets around the 30 markers dropped,
the incremental global route gave 1,082 of them no guides when they were
dropped after its start (run X15, in the step; stopped) and all 1,099 none
when they were dropped before it (run X16). A global route that is not
incremental routed all 1,099 in 12 s (14,183 guides against 12,616 before),
and left every other net its wires and its 202,206 guides: it passes over a
net that has a wire, and takes the wires as obstructions (M2's resource
128,504 against 209,446 with every net routed). So the window of a re-run
step (``new_route.tcl``) routes its nets with that global route; the
window of the fourth session kept the old guides of its nets, which the
incremental route keeps where they still cover the pins, and the region
adjustment of run X8 changed nothing for the same reason.

**Round 1's transition step among guided neighbours** (run X17, commit
ab30ce6's rules)::

  attempt 1 (touched, 294 nets): 1,333, 69, 47, 0 violations; step passed in 1,458 s

The spot that stopped every touched attempt since the first try routes
clean once its untouched nets keep their guides. Run X13 (the B0 start's
routing given to the detailed router with no net to route, to read what it
finds in A0's own wires) stopped at once on DRT-0626 (no guides to load)
and was not run again.

**The window of a re-run step, exercised** (run X19, three threads, commit
ab30ce6's rules): round 1's transition step given the window's marker and
the 1,099 nets around run X7's 30 markers, as a re-run session would be::

  b0 rules: 1376 nets without wires routed globally anew
  attempt 1 (touched, 1,376 nets): 3,158, 143, 46, 1, 1, 0 violations; step passed in 1,438 s

The step's summary counts the window's 1,082 nets that the step did not
touch under "for DRT-1231", the name of the list that carries them
(``repair.tcl``, left as it is so that A0's signatures stay). The window
was not needed in a run: the touched routing alone routed this step clean
(run X17). The last way, a new global route of every net, ran as run X9.

**Run G3's clone at commit ab30ce6** (``make b0-finish-rxe_context_store``,
``env -i``, four threads, started 22:08 UTC)::

  round 1 FF  hold 4.1 ps at FF: no repair needed
  round 1 SS  514 transition misses (mended 149 nets: 106 resized, 43 buffers): 294 nets routed again (mode touched) in 1,458 s, 0 router violations
  round 2 FF  hold 4.2 ps at FF: no repair needed
  round 2 SS  24 transition misses (mended 8 nets: 5 resized, 3 buffers): 16 nets routed again in 953 s, 0 router violations
  round 3 FF  hold 4.2 ps at FF: no repair needed
  round 3 SS  10 transition misses (mended 3 nets: 1 resized, 2 buffers): 6 nets routed again in 743 s, 0 router violations
  round 4 FF  hold 4.2 ps at FF: no repair needed
  round 4 SS  0 transition misses: no repair needed
  judged      SS func: setup +22.7 ps, hold +15.4 ps; FF func: hold +4.2 ps; FF shift: hold +5.4 ps; 0 transition misses at SS and FF
  5_3_repair 3,791 s, 6_finish 211 s, 6_gds 18 s, views 72 + 38 + 45 s

The store's B0 ECO converged for the first time on run G3's store: 514,
24, 10 and then 0 data pins over 75 ps at SS, every step routing only its
touched nets, 0 router violations, in four rounds. In all, 48 cells were
added and 112 resized (160 changes; the B0 pre-count had 146), none moved
by legalization, no clock-tree cell resized or moved.

``make signoff-rxe_context_store_b0 RECORD=1`` (four threads, 23:13 to
23:43 UTC): **SIGNOFF PASS rxe_context_store_b0, 29 passed** (not
applicable: antenna, rebuilt, levels, faults, record). Its figures: setup
+22.7 ps, hold +4.2 ps with the B0 uncertainty of 10 ps, 0.80% of
instances changed and 0.32% moved (sign-off's ``cells_moved``; the
project's check counts 0 cells moved by legalization, as the repair
summary does, and the two measures were not compared), power 36.48 mW (an
estimate: the typical-only SRAM model), DRC on 36 of 169 windows, LVS, IR,
the routing rules, ``equiv`` (with ``scan_en`` at 0) and ``frozen`` all
pass; ``runs/signoff.csv`` carries its rows. ``make
b0-check-rxe_context_store``: PASS (160 added plus resized, 0.81% of
19,847 A0 cells; 0 moved; hold buffers 7.41% of the standard-cell area;
SLVT 5.05%; 0 data pins over 75 ps at SS, TT and FF in both modes). The
``signoff/pending`` row ``rxe_context_store_b0:*`` is removed.

**The top's B0 on them** (``make b0-finish-rxe_cluster``, twelve
threads, 23:13 UTC, on the lane's and the store's B0 views). Its hold step
found 174 endpoints under the 7 ps floor (run X5, on the store's A0 views,
had found 6) and inserted 177 hold buffers. The store's round 1 mended
every output port over 75 ps (``ctx_rsp_data[215]`` at 99.98 ps among
them), which would make the store's outputs arrive earlier at FF; which
paths the 174 endpoints lie on was not traced::

  round 1 FF  hold 2.1 ps at FF: 177 added; 352 nets routed again (mode touched) in 1,155 s, 0 router violations
  round 1 SS  setup 10.4 ps, 285 transition misses (mended 169 nets: 145 resized, 24 buffers): 336 nets in 1,279 s, 0 router violations
  round 2 FF  hold 5.9 ps at FF: 9 added; 18 nets in 967 s, 0 router violations
  round 2 SS  setup 6.4 ps, 29 transition misses (mended 15 nets: 8 resized, 7 buffers), 0 router violations
  round 3 FF  hold 7.0 ps at FF: no repair needed
  round 3 SS  setup 6.7 ps, 3 transition misses (mended 3 nets: 3 resized), 0 router violations
  round 4 FF  hold 7.0 ps at FF: no repair needed
  round 4 SS  setup 7.0 ps, 0 transition misses: no repair needed
  judged      SS func: setup +7.0 ps; FF func: hold +7.0 ps; FF shift: hold +7.1 ps; 0 transition misses at SS and FF
  5_3_repair 6,333 s, 6_finish 288 s, 6_gds 35 s (GDS at 01:05 UTC)

The top's B0 ECO converged in four rounds too, every step routing only
its touched nets with 0 router violations: 217 cells added (186 of them
hold buffers) and 156 resized, none moved by legalization, no clock-tree
cell resized or moved. Setup at SS came down from +10.4 to +7.0 ps in the
flow's judging. Its sign-off run (``make signoff-rxe_cluster_b0
RECORD=1``), ``make b0-check-rxe_cluster`` and ``make flat-timing-b0``
started at 01:05 UTC, side by side:

- ``make flat-timing-b0`` (new, commit b8c574d; the B0 top on the B0
  partitions' netlists and parasitics, B0 constraints): PASS in all four
  sessions (func and shift at SS and FF), setup +8.0 ps at SS, hold +1.3 ps
  at FF with the 10 ps of hold uncertainty, port-register skew at most
  54.5 ps (lane 0, at SS) against the 62.5 ps limit. The flow read hold
  +7.0 ps through the views.
- ``make b0-check-rxe_cluster``: FAIL on one pin. Counts pass (373 added
  plus resized, 1.15% of 32,400 A0 cells; 0 moved; hold buffers 5.55% of
  the standard-cell area; SLVT 7.32%), but ``u_context_store/ctx_req_data[55]``
  is at 75.3 ps at SS, 75.5 ps at TT and 75.8 ps at FF, in both modes. The
  net runs unbuffered from lane 0's output to the store's input (136
  guides, the same wire as A0's); the repair's last judging at SS read no
  miss on its step database, and the check reads the finished database
  with its own extraction at every corner (the 0.3 ps between the two at SS,
  and why FF reads more than SS through the views, were not traced).
- The sign-off run: ``macros`` FAIL, 9 of 11 items: the B0 partition LEFs
  differ from the LEFs that the layout was made with (lane: 25
  differences, store: 41: obstructions on the threshold-voltage layers and
  more). Cause, checked on both top databases (a hash over every
  obstruction and pin shape of the masters ``rxe_lane`` and
  ``rxe_context_store``): the B0 top's database carries the partition
  masters of A0's views, unchanged, since ``b0_start.tcl`` starts from
  A0's top database and the masters come with it; the top's B0 routing was
  made against A0's abstracts. Every item judged by 01:24 UTC passed but
  that one (lock, size, design, structure, equiv, grid, parasitics,
  electrical, slack, bench, placement, corners, crossings, frozen,
  coverage, clocks, exceptions, constrained, sdc, gatesim); the rest (drc,
  lvs, ir, routing, mutants, power) were running at landing.
