RXE cluster interface
=====================

The cluster has four interfaces: the ingress stream from the parser, the match
link to the policy engine, the AXI4-Lite configuration port, and clocks,
resets and test. The ingress, the match link and ``ctl_phase`` are timed to
``core_clk``. The AXI4-Lite port is timed to ``ctl_clk``, whose rising edges
fall on the core cycles that ``ctl_phase`` marks.

Ports
-----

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
``in_tuser[13]`` set.

Match link
~~~~~~~~~~

``match_valid`` and ``match_data`` are registered. A word is transferred in a
cycle with ``match_valid`` and ``match_ready`` high, and once offered it is
held until then. The four lanes are served round robin. With ``match_ready``
low the lane queues fill, and each lane stalls its scan once its queue is
full. No match is dropped.

AXI4-Lite
~~~~~~~~~

The port serves one transaction at a time. A write needs both its address
and data. ``cfg_awready`` and ``cfg_wready`` rise together for one ctl_clk
cycle when both are valid, and the response follows. When a write and a read
are both valid in the same cycle, the write is taken first, so the read
returns the value after the write. Unmapped addresses return SLVERR, and their
reads return zero. Byte strobes apply to every read-write register.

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
     - 0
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
     - 0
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
     - 0
     - bytes scanned by all lanes since the last core reset, wrapping

STATUS
~~~~~~

IDLE is set when the cluster is idle: no segment partly received, waiting,
staged, scanning or saving, no beat or stage command in flight to a lane, no
restore or save outstanding, and every lane's ``tbl_busy`` low. Queued match
words do not count. INIT_DONE is set once the store has initialized every
context after the last core reset. CORE_RESET is set while the core is in
reset or initializing. ACCESS_BUSY is set while an access is in progress.

SCAN_BYTES counts every byte that a lane's step unit consumes, and is read
without stopping the scan. Two reads a known number of core cycles apart give
the scan rate.

Interrupts
~~~~~~~~~~

IRQ_STATUS.DOUBLE is set when the double-error count changes, and
IRQ_STATUS.SINGLE when the corrected-error count changes. Writing 1 clears a
bit. ``cfg_irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE are both
set. The counts saturate at 65,535 and are cleared by a core reset.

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
     - byte, 7:0
     - class in 3:0
   * - 1
     - transition memory of lane LANE
     - bank in 9:8, row in 7:0
     - record, 63:0
   * - 2
     - context store
     - flow, 10:0
     - context, 56:0
   * - 3
     - none
     -
     -

Writing ACCESS_COMMAND starts an access: READ (bit 0) or WRITE (bit 1). A
context write encodes the data and XORs FLIP_HI and FLIP_LO into the code word,
so errors can be injected at any of the 64 positions. A read leaves the data in
ACCESS_DATA_HI and ACCESS_DATA_LO, and, for a context, the code status (0
clean, 1 corrected, 2 double error) in ACCESS_RESULT.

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

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes at one store bank in one cycle
     - the bank's round-robin arbiter takes one, the other waits a cycle;
       both complete and each port keeps its own order
   * - a save and a restore of one flow
     - the restore is issued only after the save is acknowledged, so it
       returns the saved context
   * - a table or context access while scanning
     - refused with SLVERR; nothing is written
   * - a debug context access against lane traffic
     - cannot happen, because a debug access needs the cluster idle; the
       arbiter would treat it as a fifth port
   * - an AXI4-Lite write and read of one register together
     - the write is done first and the read returns the new value
   * - a full match queue
     - the lane stops feeding bytes until the queue has room; nothing is
       dropped
   * - an ingress beat during core reset
     - not taken, since ``in_tready`` is low
   * - RUN cleared in mid-segment
     - the open segment is received to its end and scanned, then the ingress
       stops
