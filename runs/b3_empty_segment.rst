B3: IDLE around an empty segment
================================

The term of each lane's ``tbl_busy`` in the access bridge's IDLE can be
removed from the RTL (``assign lane_busy`` in ``rxe_lane.sv`` deleted, so
``tbl_busy`` stays low) and every bench run on commit d286d86 still passes.
We looked for the input that shows it, added it to the ``short`` run and
changed no RTL.

Cause
-----

IDLE is the AND of the dispatcher's and the scheduler's idle flags and of the
lanes' ``tbl_busy``, which reaches the bridge two registers later. A probe in
a scratch copy of the access bridge counted the cycles in which the dispatcher
and the scheduler were idle while a lane's ``tbl_busy`` was high. Over all
twelve bench runs it counted none, so the lanes' term never decided IDLE. A
non-empty segment keeps a waiting entry in the dispatcher, or a staged,
scanning or saving slot in the scheduler, for as long as its lane counts it.
The scheduler clears a slot's save on the same edge at which the lane's
``tbl_busy`` reaches IDLE. This was seen in the twelve runs and read in the
RTL, not proved.

The one input that writes a beat to a lane with nothing behind it is a
segment of one beat with ``in_tkeep`` all zero. The dispatcher writes the beat
to the allocated chunk and frees the chunk, and no slot is ever staged. The
bench had never sent one. With the lanes' term, IDLE then reads clear after
the first and second edges after the beat is taken (the dispatcher), set after
the third and fourth, and clear after the fifth (the lane's ``tbl_busy``).
Without it the last clear cycle is gone.

Test
----

The ``short`` run now ends with empty segments. A STATUS read is held at one
time and a lone empty segment is sent one core cycle later on each of 24
passes, so the reads together see IDLE at every cycle around it. The run
requires the pattern that the interface now states, and the line is printed:

::

  [cycle 71851] IDLE beside an empty segment, by send cycle: 111111111101100111111111

The run then sends 8 segments of 16 bytes after the 24 empty ones, as many as
the four lanes have chunks, so the 8 are taken only if each empty segment
freed its chunk. Then come 64 empty segments with the new-flow flag set, and
a 24-byte segment of each of the 8 flows, whose matches are checked against
the model that keeps their contexts.

Each part was seen to fail on a scratch copy of the RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``short`` run
   * - commit d286d86
     - BENCH PASS
   * - ``assign lane_busy`` removed (``rxe_lane.sv``)
     - BENCH FAIL: ``IDLE beside an empty segment, by send cycle: 111111111111100111111111, expected ones around 01100``
   * - the dispatcher's free of an empty segment's chunk removed
     - BENCH FAIL: ``8 segments after 24 empty ones not taken in 400 cycles (7 segments left)``

A clean clone of commit 0f9e4e6 passed the test command with an empty
``HOME`` in 512 s, on an idle machine. Its mutant checks caught 29 of 30
and 18 of 20 on the top and on the lane, and 28 of 30 and 15 of 20 on the
store, the same counts as run G5.

Weakness
--------

For the two cycles in which IDLE reads set between its clear cycles, the
empty beat is still in the lane's input register, although the interface
otherwise counts a beat in flight against IDLE. An access accepted then
touches no segment buffer and no slot. The frozen RTL is kept and the
interface states the timing.

Not checked
-----------

- The gate-level simulation of the netlists has not run the new part of the
  ``short`` run; runs G5 and G6 ran the bench before it.
- That the new-flow flag of an empty segment leaves its flow's context
  untouched is checked only through the matches of the flows' next segments,
  which depend on the context only where the rule set's state does.
