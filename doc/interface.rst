RXE cluster interface
=====================

The cluster has four interfaces: the ingress stream from the parser, the match
link to the policy engine, the AXI4-Lite configuration port, and clocks,
resets and test. The ingress, the match link and ``ctl_phase`` are timed to
``core_clk``. The AXI4-Lite port is timed to ``ctl_clk``, whose rising edges
fall on the core cycles that ``ctl_phase`` marks.

Ports
-----

The ports of ``rxe_cluster`` are listed below. Those of ``rxe_lane`` and
``rxe_context_store`` are given in :doc:`spec`, Partition interfaces.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 800 MHz; scan clock in shift mode
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - ctl_rst_n
     - in
     - 1
     - async
     - control reset, active low
   * - in_tvalid
     - in
     - 1
     - core
     - AXI4-Stream valid
   * - in_tready
     - out
     - 1
     - core
     - AXI4-Stream ready
   * - in_tdata
     - in
     - 64
     - core
     - payload, byte 0 in bits 7:0
   * - in_tkeep
     - in
     - 8
     - core
     - valid bytes, a run of ones from bit 0
   * - in_tlast
     - in
     - 1
     - core
     - last beat of a segment
   * - in_tid
     - in
     - 11
     - core
     - flow index
   * - in_tuser
     - in
     - 14
     - core
     - 13: segment start; 12: new flow; 11:0: segment label
   * - match_valid
     - out
     - 1
     - core
     - a match word is offered
   * - match_ready
     - in
     - 1
     - core
     - the policy engine takes it
   * - match_data
     - out
     - 48
     - core
     - match word (see the specification, Matches)
   * - ctl_phase
     - out
     - 1
     - core
     - high in the core cycle that ends with a ctl_clk edge
   * - cfg_awvalid, cfg_awready
     - in, out
     - 1
     - ctl
     - write address handshake
   * - cfg_awaddr
     - in
     - 12
     - ctl
     - byte address; bits 1:0 are ignored
   * - cfg_wvalid, cfg_wready
     - in, out
     - 1
     - ctl
     - write data handshake
   * - cfg_wdata
     - in
     - 32
     - ctl
     - write data
   * - cfg_wstrb
     - in
     - 4
     - ctl
     - byte strobes
   * - cfg_bvalid, cfg_bready
     - out, in
     - 1
     - ctl
     - write response handshake
   * - cfg_bresp
     - out
     - 2
     - ctl
     - 0 OKAY, 2 SLVERR
   * - cfg_arvalid, cfg_arready
     - in, out
     - 1
     - ctl
     - read address handshake
   * - cfg_araddr
     - in
     - 12
     - ctl
     - byte address; bits 1:0 are ignored
   * - cfg_rvalid, cfg_rready
     - out, in
     - 1
     - ctl
     - read data handshake
   * - cfg_rdata
     - out
     - 32
     - ctl
     - read data
   * - cfg_rresp
     - out
     - 2
     - ctl
     - 0 OKAY, 2 SLVERR
   * - cfg_irq
     - out
     - 1
     - ctl
     - interrupt, active high
   * - test_mode
     - in
     - 1
     -
     - 1 in shift mode
   * - scan_en
     - in
     - 1
     -
     - 1 while shifting
   * - scan_in
     - in
     - 10
     - scan
     - chain inputs
   * - scan_out
     - out
     - 10
     - scan
     - chain outputs

Ingress
~~~~~~~

The ingress follows AXI4-Stream. A beat is taken in a cycle with
``in_tvalid`` and ``in_tready`` both high. ``in_tready`` is registered and
does not depend on ``in_tvalid``. It is low while the core is in reset or the
store initializes, and after that while RUN is low and no segment is open, or
while a new segment would need a chunk and no lane has one free. Once the
first beat of a segment is taken, ``in_tready`` stays high until its last
beat, unless a core reset comes.

After a core reset, beats are taken and dropped until one with
``in_tuser[13]`` set. A segment of one beat with ``in_tkeep`` all zero carries
no byte and is dropped, and its chunk is freed at once.

Match link
~~~~~~~~~~

``match_valid`` and ``match_data`` are registered. A word is transferred in a
cycle with ``match_valid`` and ``match_ready`` high, and once offered it is
held until then. The four lanes are served round robin. With ``match_ready``
low the lane queues fill, and each lane stalls its scan once its queue is
full. No match is dropped.

AXI4-Lite
~~~~~~~~~

The port serves one transaction at a time and looks at the channels only
while it is free. A write needs both its address and data. When both are
valid, ``cfg_awready`` and ``cfg_wready`` rise together in the next ctl_clk
cycle, for one cycle, and the response follows. Otherwise, with a valid read
address, ``cfg_arready`` rises in the next cycle for one cycle. The port is free
again once the response has been taken.

Addresses from 0x038 up are unmapped. Their writes and reads return SLVERR,
and their reads return zero. A write to a read-only register returns OKAY and
changes nothing, and a read of ACCESS_COMMAND returns zero. Byte strobes
apply to every read-write register. IRQ_STATUS and ACCESS_COMMAND take their
bits from byte 0 alone. A write to IRQ_STATUS without ``cfg_wstrb[0]``
clears nothing, and a write to ACCESS_COMMAND without it is refused with
SLVERR.

While the control reset is asserted, ``cfg_awready``, ``cfg_wready``,
``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid`` and ``cfg_irq`` are low. The
first ctl_clk cycle after the reset ends can take a transfer.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x52584531
     - identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - 0: RUN
   * - 0x008
     - STATUS
     - RO
     - see STATUS
     - 0: IDLE; 1: INIT_DONE; 2: CORE_RESET; 3: ACCESS_BUSY
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - 0: DOUBLE; 1: SINGLE
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - 0: DOUBLE; 1: SINGLE
   * - 0x014
     - ERROR_COUNT
     - RO
     - 0 at core reset only
     - 15:0 corrected errors; 31:16 double errors
   * - 0x018
     - ACCESS_ADDR
     - RW
     - 0
     - 10:0 INDEX; 13:12 LANE; 17:16 TARGET
   * - 0x01C
     - ACCESS_DATA_LO
     - RW
     - 0
     - data bits 31:0
   * - 0x020
     - ACCESS_DATA_HI
     - RW
     - 0
     - data bits 63:32
   * - 0x024
     - FLIP_LO
     - RW
     - 0
     - code word mask bits 31:0
   * - 0x028
     - FLIP_HI
     - RW
     - 0
     - code word mask bits 63:32
   * - 0x02C
     - ACCESS_COMMAND
     - WO
     - 0
     - 0: READ; 1: WRITE
   * - 0x030
     - ACCESS_RESULT
     - RO
     - 0
     - 1:0 code status of the last context read
   * - 0x034
     - SCAN_BYTES
     - RO
     - 0 at core reset only
     - bytes scanned by all lanes since the last core reset, wrapping

Bits outside the listed fields read as zero, and writes to them are ignored.

STATUS
~~~~~~

IDLE is set when the cluster is idle: no segment partly received, waiting,
staged, scanning or saving, no beat or stage command in flight to a lane, no
restore or save outstanding, and every lane's ``tbl_busy`` low. Queued match
words do not count. IDLE is clear while the core is in reset, and set during
the initialization. INIT_DONE is set once the store has initialized every
context after the last core reset. CORE_RESET is set while the core is in
reset or initializing, so after a control reset STATUS reads the core's
state rather than zero. ACCESS_BUSY is set while an access is in progress.
Because the port takes no other transfer until the write to ACCESS_COMMAND
is answered, a read of STATUS never returns ACCESS_BUSY set.

IDLE is a ``core_clk`` register. It follows the dispatcher and the scheduler
one cycle late, and each lane's ``tbl_busy`` two cycles late. A lane raises
``tbl_busy`` one cycle after a beat or a stage command reaches its input
register, so a beat reaches IDLE through the lane three cycles after it
reaches it through the dispatcher. A lone segment of one empty beat, taken at
a ``core_clk`` edge while the cluster is idle, therefore clears IDLE after the
first and second edges that follow, leaves it set after the third and fourth
while its lane still writes the beat, and clears it again after the fifth.
Any other segment keeps a slot staged, scanning or saving across that gap.

SCAN_BYTES counts every byte that a lane's step unit consumes, and is read
without stopping the scan. Two reads a known number of core cycles apart give
the scan rate.

A read of STATUS, ERROR_COUNT or SCAN_BYTES shows the core's state of up to
8 core cycles before its handshake.

Interrupts
~~~~~~~~~~

IRQ_STATUS.DOUBLE is set when the double-error count changes to a value other
than zero, and IRQ_STATUS.SINGLE likewise for the corrected-error count.
Writing 1 clears a bit. ``cfg_irq`` is high while any bit of IRQ_STATUS and
IRQ_ENABLE are both set. The counts saturate at 65,535 and are cleared by a
core reset, which sets no bit. A saturated count no longer changes and raises
no further interrupt. The counts include the errors found on context reads
through the access registers as well as those found on restores.

Table and context access
~~~~~~~~~~~~~~~~~~~~~~~~

ACCESS_ADDR selects the resource:

.. list-table::
   :header-rows: 1

   * - TARGET
     - resource
     - INDEX
     - data
   * - 0
     - class table of lane LANE
     - byte, 7:0 (10:8 ignored)
     - class in 3:0 (63:4 ignored on a write, zero on a read)
   * - 1
     - transition memory of lane LANE
     - bank in 9:8, row in 7:0 (10 ignored)
     - record, 63:0
   * - 2
     - context store (LANE ignored)
     - flow, 10:0
     - context, 56:0 (63:57 ignored on a write, zero on a read)
   * - 3
     - none
     -
     -

Writing ACCESS_COMMAND starts an access: READ (bit 0) or WRITE (bit 1). Bits
7:2 are ignored. A context write encodes the data and XORs FLIP_HI and
FLIP_LO into the code word, so errors can be injected at any of the 64
positions. A read leaves the data in ACCESS_DATA_HI and ACCESS_DATA_LO, and,
for a context, the code status (0 clean, 1 corrected, 2 double error) in
ACCESS_RESULT. A class read fills ACCESS_DATA with the class zero-extended.
ACCESS_RESULT changes only on a context read.

The write response to ACCESS_COMMAND comes when the access is done, and is
OKAY. It is SLVERR, and nothing is read or written, when any of these holds:

- RUN is set, or the cluster is not idle;
- the core is in reset or initializing;
- TARGET is 3, or both or neither of READ and WRITE are set.

An access that is in progress when a core reset comes also ends with SLVERR,
and a late response to it is ignored. ACCESS_DATA and ACCESS_RESULT then keep
their old values.

Requests that meet
------------------

The tables below list the places where two requests can reach one address
or resource, with the outcome of each. Where the order is free, no rule holds
between the two, and software or the source must not rely on one.

Context store
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more ports (lanes or the debug port) with their head requests
       at one bank in one cycle
     - the bank's round-robin arbiter grants one, starting from the port
       after the last one it granted (after a core reset lane 0 comes first
       and the debug port last). The others wait at the head of their
       queues, all complete, and each port is served and answered in its own
       order
   * - ports with requests at different banks in one cycle
     - all are served in that cycle. The order of responses between ports is
       free, since each port sees only its own
   * - a save and a restore of one flow
     - the restore is sent only after the save is acknowledged, in the same
       lane or another, so it returns the saved context
   * - two lanes with requests for one context (one flow) at once
     - cannot happen, because a flow is active in one slot at most. The
       store itself orders requests of different ports only by the bank's
       arbiter
   * - a save and a restore sent by one lane in the same cycle
     - the save is sent first, and the restore in the next cycle without a
       save. Slot A's pending restore goes before slot B's
   * - lane or debug requests before the initializer has finished
     - no bank is granted until all 2,048 entries are written, and the
       requests wait in their queues. None come in practice, since the
       ingress and the access registers both wait for INIT_DONE
   * - errors found on several ports in one cycle
     - every one is counted in that cycle, saturating at 65,535
   * - a debug context access against lane traffic
     - cannot happen, because a debug access needs the cluster idle. The
       arbiter would treat it as a fifth port

Lanes
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a stage of flow F to a slot in the cycle in which that slot feeds the
       last byte of a segment of F that ends with a save
     - the staged segment does not keep the context. It waits for that
       save's acknowledgment and then restores
   * - a save acknowledgment and a new save of one slot in one cycle
     - the scheduler applies the acknowledgment first. The lane as built never
       produces the two together
   * - a table or context access while scanning
     - refused with SLVERR, and nothing is written. A table request that
       reaches a busy lane all the same stops its byte feed, waits until no
       byte is left before the class table and the banks, is done, and the
       scan resumes
   * - a full match queue
     - the lane stops feeding bytes until the queue has room, and nothing is
       dropped

Ingress, scheduling and match link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a new segment whose flow is held by more than one lane
     - it goes to the lowest-numbered of those lanes that has a free chunk,
       and to the lane with the most free chunks when none has
   * - a new segment with several lanes at the most free chunks
     - the first of them counting from the round-robin pointer, which then
       moves to the lane after the one chosen. The pointer moves only on a
       choice by free chunks (not on one by the flow's lane), and a core
       reset sets it to lane 0
   * - several waiting segments that may be staged to one slot
     - the oldest is staged. A lane takes one stage command a cycle. A
       segment that may go to either slot goes to A, unless A scans and B
       does not
   * - a segment that arrives while the previous segment of its flow is
       being staged
     - it waits behind that segment and follows it in order
   * - match words of several lanes at the merge
     - one word a cycle, round robin from the lane after the last one served
       (after a core reset lane 0 comes first). Each lane's words keep their
       order, and the order between lanes, even for one flow, is free
   * - an ingress beat during core reset
     - not taken, since ``in_tready`` is low
   * - a word offered on the match link in the cycle in which the core
       enters reset
     - it can still be taken. ``match_valid`` is low from the next cycle
   * - RUN cleared in mid-segment
     - the open segment is received to its end and scanned, then the ingress
       stops

Registers and access
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an AXI4-Lite write (address and data) and a read valid in the same
       cycle, on one register or two
     - the write is done first, and the read is taken after its response, so
       it returns the new value
   * - a read valid while only one of the write address and write data is
       valid
     - the read is taken first
   * - a write of 1 to an IRQ_STATUS bit in the cycle in which its count
       changes
     - the bit stays set
   * - a core reset that clears the error counts
     - no IRQ_STATUS bit is set by it
   * - a register write or read against a running access
     - cannot happen. The port answers the write to ACCESS_COMMAND only when
       the access is done and takes no other transfer until then, so no
       write meets the update of ACCESS_DATA or ACCESS_RESULT
   * - a control reset during an access
     - every register returns to its reset value at once. The core side runs
       the access to its end and drops the response, and the next access
       waits for it
   * - a core reset during an access
     - the access ends with SLVERR and a late response is ignored.
       ACCESS_DATA and ACCESS_RESULT keep their old values
   * - a read of ERROR_COUNT while the counts change
     - both halves come from the same core cycle
   * - a read of SCAN_BYTES while the lanes scan
     - the scan does not stop, and the count lags the core as given under
       STATUS
