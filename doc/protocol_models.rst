Context ownership models
========================

We check the context-ownership protocol of the cluster with two explicit-state
models written in Murphi and run with rumur. The messages model follows the
protocol between the scheduler, the lane slots and the context store as
messages with arbitrary delays. The pipeline model runs the slots, the lane
ports and the banks cycle by cycle, with the port queues and the arbiter. Both
are in ``model/murphi``, and ``make model`` runs them through
``model/murphi/run``, which builds each verifier with ``cc -O2 -mcx16
-pthread``, gives each run 5 minutes and 4 threads, and fails on an error, a
time-out or a missing tool. Scratch output goes to ``build/murphi``.

Properties
----------

Both models check the same properties.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - invariant: a flow is held (scanning, staged with a restore asked for or
       present, or saving) by at most one slot in the cluster, and no restore
       of a flow is outstanding while a save of it is
   * - data
     - every copy of a context carries a currency bit. When a segment of a
       flow ends, or a new flow starts, every other copy of that flow becomes
       stale. A restore must read a current bank entry, and a segment without
       the new-flow bit must start from a current context. A new-flow segment
       must start from the initial context
   * - order
     - each segment counts the unfinished older segments of its flow at
       arrival. The count must be zero when the segment starts
   * - progress
     - liveness: from every reachable state, a state with no waiting, staged,
       scanning or saving segment and no request in flight can be reached.
       rumur's deadlock check also runs
   * - port queue
     - invariant: a lane never has more than four requests between its
       request register and its response register (pipeline model), or in
       its port queue and response queue (messages model)
   * - messages
     - a message that its receiver does not expect in its state is an
       error: a stage to a full staged place, a restore response or save
       acknowledgment without its request, and ``seg_promote``,
       ``seg_done``, ``seg_done_save`` or ``seg_saved`` that do not match the
       scheduler's record of the slot

The currency bit is the same check as a version number that is compared with
the latest one, without a wrap-around to alias an old context.

Messages model
--------------

The dispatcher takes a segment of any flow, with or without the new-flow bit,
into any lane with a free chunk, except that a lane whose slot scans or holds
staged the flow takes it when it has a free chunk. Any free lane stands in for
the most-free round robin, which only adds behaviour. The scheduler keeps the
waiting segments in arrival order and stages by the three rules of the
specification, from its own record of each slot. Stage commands, lane events
and the store's port and response queues are FIFOs, so every message can be
delayed for any number of steps and the scheduler's record lags the lanes.
The lane fetches the context by the four cases of the specification, holds a
restore back until the save of the same flow is acknowledged, and ends a
segment with a save only when the slot's previous save has been acknowledged.
The store has one bank for every flow, so every access of one port contends
with every other.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - slots
     - flows
     - chunks per lane
     - liveness
     - states
     - time
   * - messages_2slot_2flow
     - 2
     - 2
     - 2
     - 2
     - yes
     - 573,191
     - 46 s
   * - messages_1slot_3flow
     - 2
     - 1
     - 3
     - 2
     - yes
     - 1,181,910
     - 80 s

Both runs find no error. Two lanes with two slots and three flows did not
finish the liveness check in 5 minutes. Without it that size has 12,707,420
states (272 s), and 8,056,896 states (173 s) with an event queue of two, with
no error in either. We ran these once by hand, and ``run`` leaves them out.

Pipeline model
--------------

One rule firing is one core cycle. The rule has one choice per cycle, which
is either no arrival or one segment of a given flow, new-flow bit, lane and
length. Slot A steps in even cycles and slot B in odd ones. A step scans a
byte, or ends the segment, or starts the staged segment once its context is
present, and ending and starting may fall in the same step. Each lane has
these registers and queues:

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - lane out
     - one request a cycle, saves before restores, slot A before slot B
   * - store in
     - port queue of four, only its head is presented
   * - bank
     - round-robin arbiter between the two lane ports, one access a cycle;
       a write updates the bank, a read takes its data
   * - correct and return
     - response register of the port
   * - lane in
     - response register of the lane, used in the cycle it holds the
       response
   * - events
     - ``seg_promote``, ``seg_done``, ``seg_done_save`` (with the chunk
       release) and ``seg_saved`` per slot, registered once towards the
       scheduler
   * - stage
     - one stage command a lane and cycle, registered once towards the lane

A restore therefore returns in 5 cycles without contention. The scheduler
applies a slot's events of one cycle in the order ``seg_saved``,
``seg_done``, ``seg_promote``, and then stages at most one segment a lane,
slot A first. There are two lanes, two slots a lane, two flows in one bank and
two chunks a lane.

.. list-table::
   :header-rows: 1

   * - run
     - segment length (steps)
     - liveness
     - states
     - time
   * - pipeline_short
     - 1
     - yes
     - 474,532
     - 47 s
   * - pipeline_long
     - 1 or 2
     - no (deadlock check only)
     - 6,828,116
     - 124 s

Both runs find no error, and no port queue exceeds four entries. The long
run does not fit in 5 minutes with the liveness check.

Decisions
---------

The specification leaves these open, and the models take the choice below.

- A new-flow segment staged behind a segment of the same flow in the same
  slot does not keep the context, because the initial context wins. The
  scanning segment ends with a save, and the new one starts from the initial
  context. Both saves go out in order from one slot, so the later one is
  stored.
- A slot that keeps the context does not wait for its previous save before it
  ends the segment, since it issues no save.
- The lane issues at most one request a cycle on its port. A save, a restore
  at staging and a restore after an acknowledgment can fall in one cycle, so
  the lane holds each as pending, and sends saves first.
- A slot may end a segment with a save in the cycle in which the
  acknowledgment of its previous save is in the lane's input register. The
  lane then sends ``seg_saved`` and ``seg_done`` with ``seg_done_save`` for
  that slot in the same cycle.
- ``seg_release`` comes with ``seg_done`` in both models, since the chunk has
  been read by the time the segment ends.
- In the messages model, a lane holds a step back when its event queue to the
  scheduler is full (four events). The scheduler reads its events every
  cycle, so this limits only how far its record lags.

Counterexamples
---------------

The protocol as specified gave no counterexample. One run of the messages
model with an unbounded event queue overflowed it, which is an artifact of a
scheduler that never has to read its events and led to the bounded queue
above.

The pipeline model shows one ordering rule that the specification does not
state. When ``seg_saved`` and ``seg_done_save`` of one slot arrive in the
same cycle, the scheduler must clear the old saving flow before it records
the new one. Applied the other way round (fault 2 below), it forgets the flow
that was just saved, and another lane stages that flow and restores it while
the save is still in the first lane's port queue. The trace we examined is
15 cycles.
Lane 0 slot A ends a segment of flow 0 with a save. A new-flow segment of
flow 0 is staged behind it, starts at once from the initial context, and ends
with its own save in the cycle in which the first save is acknowledged. The
scheduler, which has seen both events together, drops flow 0, stages a
waiting segment of flow 0 in lane 1, and lane 1 restores flow 0 while lane
0's second save is still queued. The same timing arises without the new-flow
bit when another flow whose context is already present ends in the
acknowledgment cycle. We propose the following for the testbench.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - saved and done together
     - a segment of flow F into lane 0 slot A, then a one-byte new-flow
       segment of F behind it, timed to end in the cycle in which the first
       save of F is acknowledged, and a third segment of F that finds lane 0
       without a free chunk and goes to lane 1
     - the lane 1 segment of F is staged only after the second
       ``seg_saved`` of lane 0, and its matches follow from the context that
       lane 0 left

The testbench's ``rules`` run carries this case as 600 mostly one-byte
segments of four flows of one bank, with longer segments of six other flows
of that bank, and checks every match against the model. The exact
coincidence cannot be produced at the ports of the built design: the lane
holds a saving segment's last byte until the cycle after the previous save's
acknowledgment, so ``seg_done_save`` comes at least a cycle after
``seg_saved``. A probe outside the bench counted 582 saving ends in that case,
none in the acknowledgment's cycle, while a segment of the flow waited in
another lane 1,753 times. The bench therefore does not catch the scheduler
fault on its own, and the model does.

Seeded faults
-------------

``run`` builds each model once more with a constant ``FAULT`` set, and
expects the named property to fail. Each fault is caught within a second,
with a trace of 9 to 16 steps.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - caught by
   * - messages
     - 1: restore issued while the same slot still saves the flow
     - no restore while a save is outstanding
   * - messages
     - 2: the scheduler ends a flow's activity at ``seg_done``, not at
       ``seg_saved``
     - one slot holds a flow
   * - messages
     - 3: no keep, the staged segment restores while its flow still scans
     - no restore while a save is outstanding
   * - messages
     - 4: the new-flow bit does not win over a slot that saves the flow
     - new flow starts from the initial context
   * - pipeline
     - 1: restore issued while the same slot still saves the flow
     - no restore while a save is outstanding
   * - pipeline
     - 2: ``seg_done`` applied before ``seg_saved`` of the same cycle
     - one slot holds a flow
   * - pipeline
     - 3: a slot ends with a save while its previous save is outstanding
     - ``seg_done_save`` while the scheduler still records a save

Not covered
-----------

- Four lanes, eight banks and the debug port. The debug port needs an idle
  cluster, so it never meets lane traffic.
- Byte scanning, matches and the match queue stall. A segment is a length in
  slot steps, and a full match queue would only stretch it.
- The segment buffer's beats, the ingress handshake, source errors and
  resets. A segment appears in a lane as one arrival.
- Context data and the SEC-DED code. A context is one currency bit, and a
  double error returns a context like any other read.
- The restore bound of 8 cycles under contention and the full-rate
  arithmetic. The models check order and ownership, not latency.
- Fairness. The liveness check shows that every state can drain, not that
  every schedule does.
- Two lanes with two slots and three flows in the liveness check, and
  segments longer than two steps in the pipeline model.
