X20: the B0 top's start on the B0 partitions' masters
=====================================================

Run G3's B0 top failed sign-off's ``macros`` item and its LVS (14 shorts, 2
opens on the store's port nets) because its database still held A0's
partition abstracts. ``read_db`` brings the masters stored in the A0 database
and drops the B0 views that the session read before it, so the ECO placed and
routed the top against A0's pins and obstructions.

Fix
---

At a level with partitions the B0 start now runs in five sessions (commit
826174e):

1. ``b0_start.tcl`` reads each partition's B0 view into a library of its own,
   swaps every instance to that master, removes A0's library, lists the nets
   on pins whose shapes changed and writes ``5_1_swapped.odb``.
2. ``b0_drc.tcl`` runs the detailed router's checker on A0's layout.
3. The same on the swapped layout.
4. ``b0_reroute.tcl`` routes again, among guided neighbours, the nets on
   changed pins and the nets of every marker that A0's layout did not have,
   and extracts.
5. ``b0_drc.tcl`` checks the result against A0's markers and fails on any new
   one.

The checker runs in sessions of its own because ``drt::check_drc`` keeps the
first database that it reads: a check after the swap in the session of a
check before it still saw the old masters.

Trials
------

Scratch trials on run G4's routed lane (``5_2_route.odb``, four threads),
with its SRAM master standing in for a partition: a copy of the SRAM's LEF
with ``rd_out[1]`` made deeper and obstructions added, in a copy of the flow
whose lane lists that master as a partition. None of it is committed.

.. list-table::
   :header-rows: 1

   * - B0 view of the stand-in
     - checker markers (A0, swapped)
     - nets routed again
     - router violations by iteration
     - final check
   * - one pin deeper, an M5 box 0.12 um by 1 um over one wire
     - 75, 76
     - 5 (4 on the changed pin)
     - 11, 3, 0
     - 75 markers, none new
   * - one pin deeper, an M5 strip across the macro
     - 75, 96
     - 25
     - 57, 27, 24, 4, then 4 in every later iteration
     - stopped
   * - check in the session of an earlier check (first version)
     - 75, 75
     - 4
     - 0
     - not valid: the check read the old masters
   * - the swapped database without rerouting
     - 75, 108
     - none
     - none
     - fails, 33 markers that A0 did not have

The checker finds 75 markers on the lane's routed layout that its router
reported clean (46 end-of-line keep-outs, 12 metal spacings, 11 corner
spacings, 6 end-of-line spacings). The B0 start compares against them and
does not read them as faults. Not yet run on the top: the first B0 top on
this start comes with the release run.
