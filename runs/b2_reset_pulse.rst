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
   * - one flow back to back, 32-byte segments (1,200-cycle window of the bench)
     - 0.459 byte a cycle
     - 0.475
   * - the same over 24,000 cycles
     - 0.464
     - 0.475
   * - one flow at 24, 16 and 8 bytes (24,000 cycles)
     - not measured here
     - 0.468, 0.453, 0.414
   * - nine heavy flows (bench)
     - 3.192
     - 3.232

The one-flow rate rose with the fix. Its only change in timing is that the
partitions leave reset one cycle earlier against the top, which shifts the
lanes' slot phase by one cycle against the top's logic. A move of one flow
between lanes now costs about 20 cycles instead of about 30 (the rates at
every segment length fit a fixed cost for each move after one lane's six
chunks). How the phase reaches the save and restore hand-offs was not
traced. The longer windows and the other
segment lengths come from a copy of the bench with a longer window and a
length argument, which was not committed.

Not covered by the new run: a register access cut by a one-edge reset,
SCAN_BYTES and interrupts across it, and how soon ``in_tready`` rises after
the initialization (a hang would show only through the drain or the
watchdog). The pulse lands at two offsets against the streaming matches, one
seed.
