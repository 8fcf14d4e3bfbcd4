Imaizumi-RXE cluster specification
==================================

The RXE cluster scans payload for bounded-repetition regular expressions at
25.6 Gb/s. It runs a compact DFA of 64 states over 16 byte classes, and each
transition record carries a counter guard, so a rule such as ``x{n,m}`` with
bounds up to 2,046 costs one 11-bit counter instead of thousands of states.
Four lanes scan one byte per cycle each at 800 MHz. Each lane interleaves two
flows, and the contexts of up to 2,048 flows are parked in a shared context
store between segments. The cluster is one of eight in the content-inspection
processor and is implemented in ASAP7.

The byte-class table and the count-and-compare unit follow the FPGA matcher of
"Research, design and implementation of a regular expression processing system
on FPGA for network security" (section "Methodology and approach", part 1 on
the modular detect engine: the centralized character-matching block and the
constrained-repetition block). We keep both
ideas and replace the NFA with a counter-guarded DFA.

Ports, registers and the rules at shared resources are given in
:doc:`interface`. The review findings and their tests are in
:doc:`design_review`.

Levels
------

We harden two partitions and the top. The module name is also the name of the
design file and of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - planned cells
     - first synthesis
     - SRAMs
     - contents
   * - rxe_lane
     - 4
     - 20,000
     - 14,877
     - 4
     - segment buffer, serializer, class table, transition memory, step unit,
       context port, match queue, table access
   * - rxe_context_store
     - 1
     - 19,000
     - 13,516
     - 8
     - request crossbar, eight context banks, SEC-DED encoder and decoder,
       initializer, debug port
   * - rxe_cluster
     - 1
     - 13,000
     - 18,129
     - 0
     - dispatcher and scheduler, match merge, register block, access bridge,
       clock divider, reset synchronizers

The first synthesis (run P1 to P4 in the run records) came out below the
plan for the partitions and above it for the top. The lane is already at the
deepest segment buffer (``SEGMENT_DEPTH`` 24), so no setting of the parameter
brings it to 20,000, and nothing is padded. The corrected plan is about
15,000 cells for the lane, 13,500 for the store and 18,000 for the top, about
91,500 placed cells in all. The top is larger than planned because of the
waiting list of 24 segments and the merge's four buffers of four match words.

Every SRAM is a ``fakeram_256x64`` (256 words of 64 bits, single port,
16.72 um by 42.0 um, pins on one long edge in M4) behind the wrapper
``rxe_sram_256x64``. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``rxe_clock_gate``, and synchronizer stages are behind ``rxe_sync_cell``.

Function
--------

Byte classes
~~~~~~~~~~~~

Every payload byte is mapped to a 4-bit class by a 256-entry table held in
flops. Software loads one table per lane. All four lanes normally hold the same
table.

Transition records
~~~~~~~~~~~~~~~~~~

The transition memory of a lane holds 64 states by 16 classes. The record for
state ``s`` and class ``c`` is in bank ``c[1:0]`` at row ``{s[5:0], c[3:2]}``.

.. list-table:: Transition record
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - pass
     - next state when the guard passes
   * - 11:6
     - fail
     - next state when the guard fails
   * - 13:12
     - select
     - counter compared by the guard
   * - 24:14
     - lower
     - lower bound n
   * - 35:25
     - upper
     - upper bound m; 2,047 means no upper bound
   * - 43:36
     - action
     - two bits for each counter, counter 0 in bits 37:36
   * - 59:44
     - tag
     - match tag, 0 for none
   * - 63:60
     - reserved
     - written as zero, ignored

One step consumes one byte of a flow. With ``v`` the selected counter's value
before the step, the guard passes when ``n <= v <= m``, or when ``n <= v`` and
``m`` is 2,047. The next state is ``pass`` or ``fail``. The actions then apply
to all four counters, whatever the guard gave:

.. list-table:: Counter actions
   :header-rows: 1

   * - code
     - action
   * - 0
     - hold
   * - 1
     - increment, saturating at 2,047
   * - 2
     - reset to 0
   * - 3
     - set to 1

A step whose guard passes and whose tag is not zero emits one match event. A
record that needs no guard uses ``n = 0`` and ``m = 2,047``, which always
passes.

Supported rules
~~~~~~~~~~~~~~~

A counter follows one occurrence at a time. A rule is supported only when the
class that it repeats cannot start a new occurrence while one is being
counted. ``a[^a]{100}z`` is supported, because every ``a`` restarts the count
and no byte inside the count is an ``a``. ``a.{100}z`` searched unanchored is
not, because each ``a`` inside the count starts another candidate that needs a
counter of its own. Bounds run from 0 to 2,046, and an upper bound of 2,047
gives ``x{n,}``. The reference model refuses a table in which one record both
counts a counter (increment) and leaves its state on a class that also starts
the rule (a start record of the same counter). That catches the common
overlapping forms, not every one.

Contexts
~~~~~~~~

A flow's context is 57 data bits, kept with 7 check bits as one 64-bit word.

.. list-table:: Context data
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - state
   * - 16:6
     - counter 0
   * - 27:17
     - counter 1
   * - 38:28
     - counter 2
   * - 49:39
     - counter 3
   * - 50
     - error flag
   * - 56:51
     - reserved, written as zero

The initial context is all zero: state 0, counters 0, error flag clear.

SEC-DED code
~~~~~~~~~~~~

The code is an extended Hamming (64,57) code. Stored bit ``i`` is code position
``i``. Positions 1, 2, 4, 8, 16 and 32 hold the Hamming check bits, and the
other positions from 1 to 63 hold data bits 0 to 56 in ascending order. The
check bit at position ``2^k`` makes the XOR of all positions ``p`` with bit
``k`` of ``p`` set equal to zero. Position 0 holds the overall parity, which
makes the XOR of all 64 bits zero. The all-zero word is the initial context.

On a read, the syndrome is the XOR of the indices of all set positions from 1
to 63, and the parity is the XOR of all 64 bits.

- Syndrome 0 and parity 0: clean.
- Parity 1: a single error at the position given by the syndrome (position 0
  when the syndrome is 0). It is corrected and counted.
- Syndrome not 0 and parity 0: a double error. The read returns the initial
  context with the error flag set, counts it, and raises the interrupt.

A flow whose context came back with the error flag keeps the flag, and every
later match of that flow carries it, until a segment with the new-flow bit
starts the flow again.

Data flow
---------

Segments
~~~~~~~~

A segment is one AXI4-Stream packet of 1 to 32 bytes of one flow, sent as 1 to
4 beats. Bytes are contiguous from byte 0 of each beat, and only the last beat
may be partial (``in_tkeep`` is then a run of ones from bit 0). Every beat
carries the flow index on ``in_tid``. On the first beat, ``in_tuser[13]`` is
set, ``in_tuser[12]`` marks the first segment of a flow (the new-flow bit), and
``in_tuser[11:0]`` is a segment label that comes back with every match. On the
other beats ``in_tuser[13]`` is clear and bits 12:0 are ignored.

The dispatcher takes the flow, label and new-flow bit from the first beat, and
the length from the beat count and the ``in_tkeep`` of the last beat. A last
beat with ``in_tkeep`` all zero adds no byte. A beat with ``in_tuser[13]``
set while a segment is open discards the open segment and starts a new one. A
fifth beat without ``in_tlast`` is dropped, and so is every later beat of
that packet. These are source errors, and the cluster only keeps itself
consistent.

Segment buffer
~~~~~~~~~~~~~~

Each lane has a segment buffer of ``SEGMENT_DEPTH`` entries of 64 bits, kept as
``SEGMENT_DEPTH / 4`` chunks of four entries. A chunk holds one whole segment,
so chunks are freed in any order. ``SEGMENT_DEPTH`` is 8, 12, 16, 20 or 24,
and the release value is 24 (see `Full rate`_).

Dispatch
~~~~~~~~

The dispatcher writes each incoming segment into a free chunk. It takes the
lane that already holds the segment's flow, when that lane has a free chunk.
A lane holds a flow when one of its slots scans it or has it staged, or when
the flow's youngest waiting segment is in that lane. Back-to-back segments of
one flow therefore gather in one lane and are kept in one slot, without a
save and restore between them. Otherwise it takes the lane with the most free chunks,
round robin among equal lanes. The ingress waits (``in_tready`` low) only when
no lane has a free chunk, or the cluster is stopped, in reset or
initializing. So a flow holds up the ingress only by filling every chunk.

Scheduler
~~~~~~~~~

A segment is waiting from its last beat until it is staged. Each lane has two
slots, A and B, and each slot has three places for a flow: scanning, staged and
saving. A flow is active from the cycle in which it is staged to a slot until
the store acknowledges its last save from that slot.

A waiting segment of flow F in lane L may be staged to a slot S of lane L when
all of these hold:

- S has no staged segment.
- No older waiting segment of F exists, in any lane.
- F is not active in any slot other than S.

Among the segments that may be staged to S, the oldest is staged. The
scheduler keeps each slot's flows from the lane's events. When a slot reports
a save acknowledgment (``seg_saved``) and a new save (``seg_done`` with
``seg_done_save``) in the same cycle, the acknowledgment belongs to the older
save and is applied first, so the slot still holds the flow of the new save.
Applied the other way round, the flow would look inactive while its save is
still queued, and another lane could restore it early. The protocol models
found this case (see :doc:`protocol_models`). In the lane as built, a saving
segment's last byte waits until the cycle after the previous save's
acknowledgment, so the two events never fall in one cycle, and the scheduler
applies them in this order all the same. F may
therefore be staged to S while S still scans F or saves F. In the first case
the lane keeps the context (no save and no restore). In the second case the
lane issues the restore only after the save is acknowledged. So a restore of
a flow is always issued after its last save is acknowledged, and the segments
of a flow are scanned in arrival order.

Slots
~~~~~

When a segment is staged, the lane fetches its context:

1. With the new-flow bit set, the initial context is used. This wins over
   every other case.
2. When the slot scans the same flow, the context is kept. The scanning
   segment then ends without a save, and the staged one continues from its
   context.
3. When the slot saves the same flow, the restore is issued after the save
   is acknowledged.
4. Otherwise the restore is issued at once.

A slot has at most one restore and one save outstanding. When a segment ends,
the slot issues its save unless it keeps the context. If the previous save of
the slot is still outstanding, the slot waits for its acknowledgment before it
ends the segment. The staged segment starts as soon as the scanning one has
ended and its context is present.

Scanning
~~~~~~~~

The serializer feeds one byte a cycle, alternating slot A and slot B. Each byte
passes the class table in a stage of its own. The bank select ``class[1:0]``
is then known a cycle early, and only the chosen bank is enabled.

The step of one flow takes two cycles: the bank reads the record, and in the
next cycle the step unit selects one of four counters, compares it with ``n``
and ``m``, picks the target, updates the counters, and drives the next row
address to the four banks. The two slots alternate, so both halves are
single-cycle paths. The two slot contexts rotate through two registers, so
the step unit reads a fixed register and has no slot multiplexer on its
path.

Matches
~~~~~~~

A step whose guard passes with a non-zero tag emits a match event into the
lane's match queue. The match word is:

.. list-table:: Match word
   :header-rows: 1

   * - bits
     - field
   * - 47:32
     - tag
   * - 31:21
     - flow index
   * - 20:9
     - segment label
   * - 8:4
     - byte offset in the segment (0 to 31)
   * - 3:2
     - lane that scanned the segment
   * - 1
     - first segment of the flow (the new-flow bit)
   * - 0
     - context error flag

A full match queue stalls its lane, so no match is dropped. The top merges the
four lane queues round robin onto the match link. Matches of one segment leave
in byte order. The order between segments, even of one flow, is free, and
the label tells them apart.

Full rate
~~~~~~~~~

Each slot takes a byte every other cycle, so a lane scans one byte a cycle and
the cluster 4 bytes a cycle, 25.6 Gb/s at 800 MHz. That is the peak, so the
rated rate allows no idle slot cycle. One flow alone is scanned at 0.5 byte a
cycle at most, since its bytes are sequential. A single flow that fills every
chunk still moves to another lane whenever its lane is full, and each move
costs a save and a restore of about 30 cycles. It therefore scans at about
0.46 byte a cycle with 32-byte segments, and at less with shorter ones.

A slot switches segments without a bubble when the next segment is staged and
its context present before the current one ends. After a segment of ``b``
bytes starts, the slot has ``2b`` cycles. In that time the next segment must
be staged and restored. When it already waits in the lane, that takes the
scheduler (3 cycles from the lane's promote event to the stage command at the
lane), and the restore (5 cycles without contention, 8 at most), so 11 cycles
at most. With segments of at least 8 bytes (16 cycles) that is met.

A waiting segment exists in the lane only if the lane has more chunks than
its two scanning and two staged segments, so full rate needs at least five
chunks (``SEGMENT_DEPTH`` 20). With four chunks, each refill also waits for
the ingress: up to 4 beat cycles of the new segment, the dispatcher's 2
cycles, and another segment of up to 4 beats ahead of it on the shared
ingress, which together with the 11 cycles above exceeds 16. So the full-rate
part of the range is 20 and 24, and the shortest full-rate segment is 8
bytes.

Full rate also needs the source to interleave flows. A segment can be staged
only when its flow is not active in another slot, and a flow stays active
until its save is acknowledged, which comes after its chunk is already free.
A source that sends at least 47 other segments between two segments of one
flow meets this, for segments of 8 to 32 bytes, to within one idle slot cycle
in 10,000. The count is this high
because a flow of long segments among short ones carries more than its share
of the bytes, and one flow is scanned at 0.5 byte a cycle at most. The
sustained workload spreads its segments over 64 flows and runs at full rate.
Full rate also needs no more than one match for every ten bytes of each
segment, since the link carries one word a cycle. Matches bunched in a few
segments hold the link back even at a lower average.

Context store
-------------

Flow ``f`` lives in bank ``f[2:0]``, row ``f[10:3]``. Each bank serves one
access a cycle. Each of the four lane ports and the debug port presents its
requests in order from a queue of four, and each bank has a round-robin
arbiter over the five ports. A port's head request waits while another port
wins its bank, so the requests of one port are served and answered in order.
Without contention a restore returns in 5 cycles (lane out, store in, bank,
correct and return, lane in).

After every core reset, the initializer writes the initial context to all
2,048 entries, eight banks at a time, in 256 cycles. The ingress is not ready
until it finishes.

The debug port serves the register block. It reads one context by flow index
and returns the corrected data and the code status, or writes one context,
XORing a 64-bit mask into the code word to inject errors. Accesses are
accepted only while the cluster is idle (see :doc:`interface`).

Partition interfaces
--------------------

Every partition port is registered on both sides, so every path between
partitions at the top is flop to flop. The handshakes therefore use credits
and events, and no ready signal crosses the top. Every partition has
``core_clk``, a synchronous active-high ``core_reset`` from the top's reset
synchronizer, and the test ports ``test_mode``, ``scan_en``,
``scan_in[1:0]`` and ``scan_out[1:0]``.

Dispatcher to lane (seg\_)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - seg_write_valid
     - in
     - 1
     - write one beat into the buffer
   * - seg_write_chunk
     - in
     - 3
     - chunk
   * - seg_write_beat
     - in
     - 2
     - entry in the chunk
   * - seg_write_data
     - in
     - 64
     - beat data, byte 0 in bits 7:0
   * - seg_stage_valid
     - in
     - 1
     - stage a waiting segment to a slot
   * - seg_stage_slot
     - in
     - 1
     - 0 for slot A, 1 for slot B
   * - seg_stage_chunk
     - in
     - 3
     - chunk that holds the segment
   * - seg_stage_flow
     - in
     - 11
     - flow index
   * - seg_stage_label
     - in
     - 12
     - segment label
   * - seg_stage_length
     - in
     - 6
     - bytes, 1 to 32
   * - seg_stage_new
     - in
     - 1
     - new-flow bit
   * - seg_release_valid
     - out
     - 1
     - the chunk has been read and is free
   * - seg_release_chunk
     - out
     - 3
     - the freed chunk
   * - seg_promote
     - out
     - 2
     - per slot: the staged segment started scanning
   * - seg_done
     - out
     - 2
     - per slot: the scanning segment ended
   * - seg_done_save
     - out
     - 2
     - per slot, with seg_done: a save was issued
   * - seg_saved
     - out
     - 2
     - per slot: the save was acknowledged

The dispatcher writes every beat of a segment before it stages the segment,
and stages to a slot only when that slot's staged place is empty by its own
record (a stage command empties it at ``seg_promote``). A segment's
``seg_done`` comes in the same cycle as the ``seg_promote`` of a staged
segment that starts right behind it, or earlier. The scheduler keeps the
slot's flows from these events.

Lane to store (ctx\_)
~~~~~~~~~~~~~~~~~~~~~

The store has four copies of these ports as packed vectors, lane ``k`` in the
``k``-th slice.

.. list-table::
   :header-rows: 1

   * - port (lane side)
     - dir
     - width
     - meaning
   * - ctx_req_valid
     - out
     - 1
     - one request
   * - ctx_req_write
     - out
     - 1
     - 1 for a save, 0 for a restore
   * - ctx_req_slot
     - out
     - 1
     - requesting slot, returned with the response
   * - ctx_req_flow
     - out
     - 11
     - flow index
   * - ctx_req_data
     - out
     - 57
     - context, for a save
   * - ctx_rsp_valid
     - in
     - 1
     - one response, in request order
   * - ctx_rsp_write
     - in
     - 1
     - 1 for a save acknowledgment
   * - ctx_rsp_slot
     - in
     - 1
     - slot of the request
   * - ctx_rsp_data
     - in
     - 57
     - restored context (initial with error flag on a double error)

A lane has at most four requests outstanding (one restore and one save for
each slot), and the store's queue for each port holds four, so the lane needs
no ready signal.

Lane to merge (hit\_)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port (lane side)
     - dir
     - width
     - meaning
   * - hit_valid
     - out
     - 1
     - one match event
   * - hit_data
     - out
     - 48
     - match word; bits 3:2 are zero here and filled in by the merge
   * - hit_credit
     - in
     - 1
     - the merge freed one entry of its buffer for this lane

The merge holds four entries for each lane, and a lane starts with four
credits after reset.

Table access (tbl\_)
~~~~~~~~~~~~~~~~~~~~

The access bridge at the top drives these ports in ``core_clk``. It issues one
request at a time and waits for the response.

.. list-table:: Lane
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - tbl_req_valid
     - in
     - 1
     - one request
   * - tbl_req_write
     - in
     - 1
     - 1 to write, 0 to read
   * - tbl_req_target
     - in
     - 1
     - 0 for the class table, 1 for the transition memory
   * - tbl_req_addr
     - in
     - 10
     - class table: byte in 7:0; transition memory: bank in 9:8, row in 7:0
   * - tbl_req_wdata
     - in
     - 64
     - class in 3:0, or the record
   * - tbl_rsp_valid
     - out
     - 1
     - the request is done
   * - tbl_rsp_rdata
     - out
     - 64
     - read data, class zero-extended; zero after a write
   * - tbl_busy
     - out
     - 1
     - a beat or stage command is in the input register, a slot scans,
       holds a staged segment, saves or restores, or a byte is in the
       pipeline (registered)
   * - tbl_scanned
     - out
     - 1
     - the step unit consumed one byte in this cycle (registered)

.. list-table:: Context store
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - tbl_ctx_req_valid
     - in
     - 1
     - one debug request
   * - tbl_ctx_req_write
     - in
     - 1
     - 1 to write, 0 to read
   * - tbl_ctx_req_flow
     - in
     - 11
     - flow index
   * - tbl_ctx_req_wdata
     - in
     - 57
     - context to write
   * - tbl_ctx_req_flip
     - in
     - 64
     - mask XORed into the code word of a write
   * - tbl_ctx_rsp_valid
     - out
     - 1
     - the request is done
   * - tbl_ctx_rsp_rdata
     - out
     - 57
     - corrected context of a read (initial with error flag on a double error)
   * - tbl_ctx_rsp_status
     - out
     - 2
     - 0 clean, 1 corrected, 2 double error
   * - tbl_init_done
     - out
     - 1
     - the initializer has finished since the last core reset
   * - tbl_single_errors
     - out
     - 16
     - corrected errors since core reset, saturating
   * - tbl_double_errors
     - out
     - 16
     - double errors since core reset, saturating

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - core_clk
     - port ``core_clk``
     - 1.25 ns
     - lanes, store, dispatcher, merge, access bridge
   * - ctl_clk
     - ``rxe_clock_divider``: an ICG on core_clk enabled every other cycle
     - 2.5 ns, high for 625 ps
     - register block and AXI4-Lite
   * - scan_clk
     - port ``core_clk`` in shift mode
     - 10 ns
     - every flop

The divider's enable flop toggles every core cycle, and ctl_clk is generated
with ``-edges {1 2 5}`` on the ICG output, so it stays a branch of the core
tree and is balanced with it. Paths between core_clk and ctl_clk are
synchronous single-cycle paths. Because one ctl_clk cycle spans two core
cycles, every signal between the domains is a level that holds for at least
two core cycles, or a toggle. ``ctl_phase`` is the enable flop's value: it is
high in the core cycle that ends with a ctl_clk rising edge.

Resets
~~~~~~

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low. Both are
synchronized to core_clk, assertion and release alike, by two
``rxe_sync_cell`` stages, and then distributed as registered synchronous
resets. A low level on either pin that the first stage samples, however
short, gives a whole reset.

The core reset is registered once after the synchronizer: in the top for the
dispatcher, scheduler, merge and access bridge, and at each partition's
``core_reset`` port for the lanes and the store. Every level therefore enters
reset at the same edge, 3 core cycles after ``core_rst_n`` falls, and leaves
it at the same edge, 3 cycles after the pin rises. A pin that one edge
samples low gives one cycle of reset at every level. ``in_tready`` is low
from the cycle in which the core enters reset, so no beat is taken while the
logic behind the port is in reset. Beats accepted before that are discarded
by the reset. The store's initialization then keeps ``in_tready`` low, and
the first cycle in which it can be high is 263 core cycles after the pin
rises.

The divider's enable flop is held at 0 while both synchronized resets are
asserted, and toggles freely otherwise. It has no other reset, so power-up
must begin with both resets asserted together. So ctl_clk and ctl_phase keep their
phase through either reset alone, and ctl_clk stops only in a joint reset.
The control domain takes its reset from a core_clk register, which is
released 4 core cycles after the divider starts, so the register block sees
at least two ctl_clk edges in reset even when a joint reset ends with the
control reset. The same count holds that register for at least 5 core cycles
after a ``ctl_rst_n`` low that one edge samples. A control reset alone therefore ends, as seen at the
AXI4-Lite port, 9 to 10 core cycles after ``ctl_rst_n`` rises, and a
transfer held valid through it is taken at most 14 core cycles after the rise. While the control reset is asserted, the AXI4-Lite ready and
valid outputs are forced low from the core side, so they are known even
before ctl_clk has run. The core register that forces them changes only at a
core edge that is also a ctl_clk edge, or while the divider is held, so its
paths to these pins are timed over a whole ctl_clk cycle.

- A core reset alone returns the dispatcher, lanes, merge and store to idle,
  and discards segments and matches in flight. Class tables and transition
  memories keep their contents, and so do the configuration registers. The
  ingress stays not ready until the store has initialized every context. The
  dispatcher then drops beats until one with the segment-start bit, because
  the source may be in mid-segment. Accesses to core resources while the core
  is in reset or initializing get SLVERR, and so does an access that was in
  progress when the core reset came. A late response to it is ignored.
- A control reset alone returns every register to its reset value.
  ERROR_COUNT and SCAN_BYTES are core counts and keep their values. RUN falls,
  so the dispatcher accepts no new segment. A segment already started is
  received to its end, and segments already accepted finish and deliver
  their matches. The AXI4-Lite port accepts nothing while the reset is
  asserted.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - func
     - core_clk, ctl_clk
     - test_mode 0, scan_en 0
   * - shift
     - scan_clk on core_clk
     - test_mode 1, scan_en 1

In test mode the divider's ICG and every clock gate are held open by their test
enable, so every flop shifts on scan_clk.

DFT
---

Every flop is on a scan chain except the two stages of each ``rxe_sync_cell``.
The registered reset flops after them, the top's and each partition's own at
its ``core_reset`` port, are on the chains. Scan flops are
``SDFHx*`` cells swapped in by our own odb script after the floorplan, and the
chains are stitched by placement after global placement. Each partition has two
chains, balanced within 10%. The top's ``scan_in[9:0]`` and ``scan_out[9:0]``
carry the lanes' eight chains (lane ``k`` on chains ``2k`` and ``2k+1``) and
the store's two chains. The top's own flops are shared out over all ten
chains, each chain taking the flops nearest its end, so that the ten chains
end within 10% of one another. In the
RTL the scan outputs of the partitions are tied low.

Floorplan
---------

The top's outline is an L of about 365 um by 260 um. A notch of 40% of the
width (146 um) and 35% of the height (91 um) in the northeast corner belongs to
the packet buffer, and holds no cell, wire or grid of ours. The ingress enters
on the west edge within the band's span, the match link leaves on the north
edge above the merge channel, and AXI4-Lite, ``ctl_phase``, the resets, scan
and the clock are on the south edge, at the feet of the two channels between
the bottom row's partitions.

::

          x=0          103  115         218                      365
  y=259   +-------------+----+-----------+
          |   lane 0    | mrg|  lane 1   |          notch
          |             |    |           |     (packet buffer)
  y=169   |             |    |           +------------------------+
  y=155   +-------------+----+-----------+------------------------+
          |  dispatcher band: all of the top's own logic           |
  y=128   +-------------+---+---------------------+---+-----------+
          |   lane 2    |   |    context store    |   |  lane 3   |
  y=25    +-------------+   |                     |   +-----------+
          |  (blocked)  |   |                     |   | (blocked) |
  y=0     +-------------+---+---------------------+---+-----------+
                          ^ clock, resets,          ^ AXI4-Lite,
                            test, scan 0-5            scan 6-9

- All four lane slots are the same size, since one hardened lane is placed
  four times. Lanes 2 and 3 are mirrored, so that every lane's pins face the
  dispatcher band.
- The store sits in the middle of the bottom row, below the band, so each
  lane port is one cycle of wire from it. The dispatcher sits at the west end
  of the band, next to the ingress pins, and the merge under the north edge
  between lanes 0 and 1.
- Plain channels between partitions are at most 12 um. Top logic goes in the
  bands only.

Inside the lane, the four banks stand two on each side of a central column,
with their pins facing inward, and the step unit and class table sit between
them. This keeps the row-address fanout of the counter loop short, because the
loop ends at those pins and the B0 transition limit falls on them. The channels
in front of the SRAM pins are kept at low placement density, with room for
about five hold buffers for each SRAM input pin. The store's eight banks stand
as four columns of two around two pin channels.

The starting utilization is 52% for the lane and 50% for the store, counted
as cells, taps and macros over the core area at global placement. Our own
script measures it, over the real L shape at the top.

.. list-table:: First sizes
   :header-rows: 1

   * - level
     - macros
     - cells (plan)
     - utilization
     - core
   * - rxe_lane
     - 4 x 702 um2 = 2,809 um2
     - 20,000, about 2,600 um2
     - 52%
     - about 10,400 um2, 104 um by 100 um
   * - rxe_context_store
     - 8 x 702 um2 = 5,618 um2
     - 19,000, about 2,470 um2
     - 50%
     - about 16,200 um2, 130 um by 125 um
   * - rxe_cluster
     - 4 lanes and the store
     - 13,000, about 1,700 um2
     -
     - 370 um by 260 um less the notch, 82,700 um2

The top row holds two lanes and the merge in 104 + 12 + 104 = 220 um, west of
the notch at 222 um. The bottom row holds 104 + 12 + 130 + 12 + 104 = 362 um.
The sizes are redone from each level's synthesis, and the flow derives the
lane and store slots from the placed abstracts. The first synthesis gave
these outlines (runs P1 to P4):

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - utilization at global placement
   * - rxe_lane
     - 102.82 x 103.14
     - 10,604
     - 53.1%
   * - rxe_context_store
     - 127.17 x 127.17
     - 16,172
     - 51.8%
   * - rxe_cluster
     - 364.93 x 259.47, notch 145.96 x 90.72
     - 94,690 (L: 81,448)
     - 77.2% over the L

The partitions' outlines follow from their starting utilization (52% and 50%,
counted as cells, taps and macros over the core at global placement, with
the row snapping that the core takes). The top's outline follows from the
partitions and its channels:

.. list-table:: The top's bands and channels
   :header-rows: 1

   * - space
     - between
     - width
   * - merge channel
     - lanes 0 and 1
     - 12.00 um
   * - west channel
     - lane 2 and the store
     - 10.00 um
   * - east channel
     - the store and lane 3
     - 10.00 um
   * - dispatcher band (marked band for top logic)
     - the two rows
     - 27.0 um

The dispatcher band needed 715 routing tracks in the first top placement, so
it was made 22 um high rather than 12 (80% of its tracks). At 22 um the
detailed router left most of its violations in the band, and the band is now
sized for 65% of its tracks, 27 um, which routed clean (run T4). The top's
outline above follows; its RTL did not change. The top's first clock trees showed that
registers in a band along the south edge arrive 100 ps after the rest, so the
top has no such band and its south ports stand at the channels' feet. These
outlines are the goal on ``die_area_um2`` for each level.

Power
-----

The partitions route on M1 to M6 and bring VDD and VSS out as M6 pins. The top
routes on M1 to M7 and joins the partitions from M7. Cell rails are on M1,
with straps on M5 and M6 (and M7 at the top). Each SRAM is fed by M5 straps
across its M4 supply pins.

Static IR drop is at most 3% of the supply on each rail, judged at SS
(0.63 V, so 18.9 mV), with 2.0 mW counted for every SRAM. The drops of the
levels add, so the budget is shared as 1.5% (9.45 mV) within a partition and
1.5% at the top.

Timing budgets
--------------

At SS the period is 1,250 ps. Setup uncertainty is 40 ps and hold
uncertainty 5 ps. On-chip variation is 5% early and late on cells and nets,
and 10% on the SRAMs, whose view is typical only.

The counter loop runs from the record register through the 4:1 counter
select, two 11-bit compares, the target multiplexer and the first-byte and
table-access selects, to the address pins of four banks, which need about
55 ps of setup. We estimate 550 ps, so the loop has room. The closure target is
to keep at least 150 ps of slack on it in the A0 layout, because the B0
transition fix upsizes this fanout.

Other known risks are the 256-way class-table read (a stage of its own), the
store's request crossbar and its SEC-DED return path (registered on both
sides), the scheduler's compare of 24 waiting segments against 24 active
places (a registered eligibility stage ahead of the pick), and hold into the
SRAMs' pins, which need about 50 ps at every corner.

Every partition port is registered on both sides, so a path between
partitions at the top is one flop, a wire across a channel, and one flop.
The partition port budgets split the period between the two sides of that
path. Each partition keeps 450 ps (36%) inside for its port flop, its wire to
the pin and its buffering, and leaves 800 ps (64%) outside. A path from one
partition to another then uses 450 + 40 + 450 ps, and the top has 310 ps for
the wire between them. A top flop driving a partition input has 760 ps. The
first placed lane used about 250 ps of its 450 on inputs and 176 ps on
outputs. In shift mode the same split applies to the 10 ns scan period.

Cell flavors and buffers have limits of their own. At most 25% of the cells
of each level are SLVT, and hold buffers take at most 8% of its cell area
(10% after B0). The plan of about 112,000 placed cells in all was corrected
to the figure above after the first synthesis. The project's layout check
(``flow/checks/layout.tcl``) measures these shares on each finished level.

ECO readiness
-------------

The B0 stepping raises hold uncertainty to 10 ps and limits data-net
transition to 75 ps, on the routed A0 database. Placement, SRAMs, pins and
clock tree stay frozen. At most 3% of the instances may be added or resized
per level, and at most 2% of cells may move in legalization.

At SS an INVx1 reaches 75 ps at about 2.4 fF, so ordinary nets of fanout four
pass 100 ps and fail 75 ps, far more of them than 3% of the instances could
fix. The A0 flow therefore repairs slew and hold with margins of our own, a
slew target under 100 ps on data nets and a hold margin, while A0 is signed
off at the base figures and within the 8% hold-buffer cap. The first routed
run counts the nets between 75 and 100 ps and the hold endpoints within 5 ps,
so the B0 budget is known early.
