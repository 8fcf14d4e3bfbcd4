B2: a core reset pin low for one edge
=====================================

A low level on ``core_rst_n`` that exactly one ``core_clk`` edge samples is a
legal reset, since the pin is asynchronous and the specification sets no
minimum width. The bench's own pulses held the pin low for 8 cycles or more,
so it never saw one. The bench run ``reset_pulse`` was added for it: a
one-edge pulse while the four lanes stream their matches, once with the
source idle and once with it offering segments, ``in_tready`` and
``match_valid`` watched through the store's initialization, then more than
four matches queued in every lane and every match checked once and in byte
order.

Cause
-----

On the frozen RTL (commit 8d7acb3) the run failed in three ways:

::

  BENCH FAIL [cycle 49617] unexpected match 6207a6e00e2e (flow 1335 label 007 offset 2)
  BENCH FAIL [cycle 49871] in_tready high in 2 cycles between cycles 4 and 7 after a one-cycle core reset pulse
  BENCH FAIL [cycle 49871] match_valid high in 1 cycles between cycles 7 and 7 after a one-cycle core reset pulse
  BENCH FAIL [cycle 50185] match 62031f20164e of flow 249 label 00b, expected 62001f201602 next

The reset synchronizer registered the core reset once for the top and once
more for each partition, and the lanes and the store registered their
``core_reset`` port again. The partitions therefore entered and left reset one
cycle after the dispatcher, merge and access bridge, and a one-cycle reset at
the top did not overlap the partitions' one. The merge left reset while a lane
still showed a match word from before its own reset, took it, and returned a
credit that the lane's reset had already restored, so the lane held five
credits against four merge entries and later overwrote an unread entry. The
access bridge cleared its copy of the store's done flag and then loaded the
store's flag before the store was reset, which opened the ingress for a cycle.
A second opening came from the dispatcher's ready, which is decided a cycle
ahead: after a one-cycle reset it was computed from the done flag of the
cycle before the reset.

Fix
---

The partitions now take the synchronizer's output and register it once at
their port, as the top registers its own ``core_reset``, so every level enters
and leaves reset at the same edge, 3 cycles after the pin changes (commit
given in the README's RTL freeze section). The dispatcher's ready also stays
low in the reset cycle itself. The control reset needed no change: its release
count holds ``ctl_reset_core`` for 5 core cycles and the register block's
reset for 4 (two ctl_clk edges) after a one-edge ``ctl_rst_n`` low, seen in a
short simulation of ``rxe_reset_sync`` alone.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 8d7acb3
     - with the fix
   * - ``reset_pulse``
     - BENCH FAIL, 20 errors
     - BENCH PASS, 1,391 matches checked
   * - other eleven runs
     - BENCH PASS
     - BENCH PASS
   * - first cycle with ``in_tready`` high after the pin rises
     - 264
     - 263
   * - one flow back to back, 32-byte segments (the bench's 1,200-cycle window)
     - 0.459 byte a cycle
     - 0.475
   * - nine heavy flows (the bench's 2,000-cycle window)
     - 3.192
     - 3.232

The bench's rate figures moved, but the throughput did not. Where the rate is
below full, it depends on whether traffic starts in an odd or an even core
cycle after the RUN write, and the fix moves the partitions' release by one
cycle, so the two readings swap between the old and the new RTL. A probe copy
of the bench (not committed) measured both start cycles on both RTLs over
40,000 cycles after a 5,000-cycle warm-up, with the source never idle and one
match a segment:

.. list-table::
   :header-rows: 1

   * - case
     - old, start +0
     - old, start +1
     - new, start +0
     - new, start +1
   * - one flow, 32 bytes
     - 0.4637
     - 0.4637
     - 0.4637
     - 0.4637
   * - one flow, 8 bytes
     - 0.3807
     - 0.4140
     - 0.4140
     - 0.3807
   * - 29 flows, flow 0 at 32 bytes, the rest 8
     - 3.2623
     - 4.0000
     - 4.0000
     - 3.2623
   * - 48 and 64 flows, every length mix
     - 4.0000
     - 4.0000
     - 4.0000
     - 4.0000
   * - 64 flows, 0.498 match a byte
     - 2.0095
     - 2.0090
     - 2.0090
     - 2.0095

Sustained over 200,000 cycles one flow at 32 bytes scans 0.4637 byte a
cycle on both RTLs. The same probe found the specification's full-rate
conditions loose in two places, now stated there: with at least 47 other
segments a few slot cycles still go idle (3 to 33 in 400,000 cycles with one
segment in five of 32 bytes), and matches bunched in a few segments hold the
link back at a lower average density (10% of segments made only of matches,
0.099 match a byte overall: 3.9651 bytes a cycle).

Not covered by the new run: a register access cut by a one-edge reset,
SCAN_BYTES and interrupts across it, and how soon ``in_tready`` rises after
the initialization (a hang would show only through the drain or the
watchdog). The pulse lands at two offsets against the streaming matches, one
seed.
