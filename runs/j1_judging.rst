J1: the flow's timing judged as sign-off judges it
==================================================

Run F5's sign-off run found the top's hold at FF 2.2 ps short on one input
port path (``in_tid[5]`` to ``u_dispatcher.beat_flow[5]``), where the flow's
own route stage had read +2.5 ps on the same database. This run finds why,
and shows the flow's new judging (``flow/scripts/judge.tcl``, commit
c07de36) on run F5's final database of the top.

Cause
-----

The flow's sessions after the tree load SS and FF together, read the SDC
first and the parasitics after it. The SDC's port budgets take their
reference register from sign-off's helper (``at_mean_arrival``), which picks
the register nearest the mean clock arrival when the SDC is read: in the
flow, before any parasitics and over both corners at once. Sign-off reads
one corner a session and its parasitics before the SDC. The two chose
different registers, as the reports show:

.. list-table::
   :header-rows: 1

   * - session
     - reference register for ``in_tid*`` (core_clk)
     - its clock arrival
   * - flow, SS and FF together, SDC before parasitics (run F5's database, FF)
     - ``u_reset_sync.u_core_sync.stage_first``
     - 421.0 ps at FF
   * - sign-off, SS alone, parasitics first
     - ``u_dispatcher.free_mask[14]``
     - 734.6 ps at SS
   * - flow, SS alone, SDC before parasitics
     - ``u_reset_sync.u_core_sync.stage_first``
     - 757.3 ps at SS

With the later reference, the flow gave the input paths 20 to 26 ps more
hold and less setup than sign-off: its first one-corner session, with the
SDC still read first, gave +8.0 ps of setup at SS (sign-off +30.7) and
+3.5 ps of hold at FF (sign-off -2.2). The flow's two-corner sessions also
give the generated ctl_clk the slow corner's latency up to the divider at FF
(175 against 109 ps, measured in an earlier scratch session; see the
README's open items at commit 1e1c24a). A scratch try of one SDC mode for
each corner in one session (``define_scene -mode``) left the slow scene with
no paths in this OpenROAD and was not taken further.

Fix
---

``judge.tcl`` loads one corner (cells, SRAM and the partitions' views of
that corner), reads the layout's SPEF, then the mode's SDC, and reports the
worst slack over every path group, the total negative slack, the failing
endpoints and every transition miss. The repair stage after routing judges
and repairs in such sessions (see :doc:`e1_post_route_repair`).

Result on run F5's final database
---------------------------------

Same database (``6_final.odb``) and the flow's own SPEF (``6_final.spef``,
the same extraction rules as sign-off's); sign-off figures from run F5's
sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, two corners in one session (route stage)
     - ``judge.tcl``
     - sign-off
   * - setup worst slack, SS, func
     - not comparable (first path group only, see below)
     - +30.7 ps
     - +30.68 ps
   * - hold worst slack, SS, func
     -
     - +10.3 ps
     - +10.34 ps
   * - setup worst slack, FF, func
     -
     - +299.2 ps
     - +299.15 ps
   * - hold worst slack, FF, func
     - +2.5 ps
     - -2.1 ps (1 endpoint)
     - -2.15 ps (1 of 8,902 endpoints)
   * - transition misses, SS / FF
     -
     - 86 / 1
     - 86 / 1
   * - setup worst slack, SS, shift
     -
     - +1,020.8 ps
     - +1,020.8 ps
   * - hold worst slack, SS, shift
     -
     - +9.5 ps
     - +11.35 ps
   * - setup worst slack, FF, shift
     -
     - +1,117.7 ps
     - +1,117.7 ps
   * - hold worst slack, FF, shift
     -
     - -0.9 ps
     - -3.01 ps

In the func mode both corners agree with sign-off within 0.1 ps. In the
shift mode setup agrees, but hold differs by 1.9 ps at SS and 2.1 ps at
FF (-0.9 ps where sign-off read -3.0 ps on the same path at FF): the two sessions chose different reference registers for the
port budgets (sign-off ``u_match_merge.buffer[330]``, clocked at 401.2 ps;
the flow's session one clocked at 403.3 ps). Parasitics are not the cause: the
same session with sign-off's own FF SPEF of run F5 read -0.9 ps again. The
mean differs: in the shift mode the clock gates' test enable is held at 1,
and OpenSTA passes no clock edge through a gate held so (``signoff help
closing``), so in the flow's session only 2,819 of the top's 3,770 register clock
pins have a scan_clk arrival, where sign-off times them all. The same holds
for flat timing's skew item (README, open items). The repair after routing
therefore repairs real hold misses to 3 ps rather than to 0
(``eco_hold_floor`` in ``flow/scripts/repair.tcl``), and judges and
repairs in the func mode, where the gates pass the clock.

Worst slack in the stage reports
--------------------------------

``corner_slack`` (``flow/scripts/corners.tcl``) gave the worst slack of the
first path group returned when no path violated: at the top the reset
inputs' bound (1,020.8 ps). It now takes the least over every group's worst
path. The first stage that reported it was run A1's global route on run F5's
clock-tree database: setup worst slack 44.3 ps at SS (see
:doc:`a1_abstract_cover`).

What was not run
----------------

- The flow's stages before routing (clock tree, route) still judge in
  sessions with both corners and read the SDC before any parasitics; their
  hold repair therefore still works against the two-corner reference. The
  repair stage after routing judges as sign-off does and repairs what they
  leave.
