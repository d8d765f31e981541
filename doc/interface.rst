===========================
Row-update engine interface
===========================

The engine meets four neighbours. The memory controller serves the row-read
request, row-read data and row-write streams, the sequencer sends descriptors, the
host programs the control registers over AXI4-Lite, and a trace sink takes the
event stream. Everything except the AXI port runs on ``clk``. The AXI port runs
on ``axi_clk``, which is ``clk`` divided by two with rising edges aligned. This
note gives what is seen at each port and register, and the outcome wherever two
requests can meet on one row, register or resource. The semantics of descriptors
and the arithmetic are in *Row-update engine specification*, sections "Operation"
and "Arithmetic".


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 9 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - reset of the ``clk`` domain, active low, asynchronous at the port
   * - ``axi_clk``
     - in
     - 1
     - south
     - AXI clock, 500 MHz, ``clk`` divided by two, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - south
     - reset of the ``axi_clk`` domain, active low, asynchronous at the port
   * - ``row_rreq_valid``
     - out
     - 1
     - south
     - read request valid
   * - ``row_rreq_ready``
     - in
     - 1
     - south
     - read request accepted by the memory controller
   * - ``row_rreq_addr``
     - out
     - 32
     - south
     - byte address of the first beat, 32-byte aligned
   * - ``row_rreq_beats``
     - out
     - 2
     - south
     - number of beats requested, 1 or 2
   * - ``row_rdata_valid``
     - in
     - 1
     - south
     - read data valid
   * - ``row_rdata_ready``
     - out
     - 1
     - south
     - read data accepted by the engine
   * - ``row_rdata_data``
     - in
     - 256
     - south
     - one beat
   * - ``row_rdata_last``
     - in
     - 1
     - south
     - last beat of a request
   * - ``row_wr_valid``
     - out
     - 1
     - south
     - write beat valid
   * - ``row_wr_ready``
     - in
     - 1
     - south
     - write beat accepted by the memory controller
   * - ``row_wr_addr``
     - out
     - 32
     - south
     - byte address of the beat, 32-byte aligned
   * - ``row_wr_data``
     - out
     - 256
     - south
     - one beat
   * - ``row_wr_mask``
     - out
     - 5
     - south
     - one bit per entry position, bit p for position p
   * - ``desc_valid``
     - in
     - 1
     - west
     - descriptor word valid
   * - ``desc_ready``
     - out
     - 1
     - west
     - descriptor word accepted by the engine
   * - ``desc_data``
     - in
     - 64
     - west
     - descriptor word
   * - ``desc_last``
     - in
     - 1
     - west
     - last word of a descriptor
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - west
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - west
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - west
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - west
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - west
     - byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - west
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - west
     - write response, OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - west
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - west
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - west
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - west
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - west
     - read response, OKAY (0) or SLVERR (2)
   * - ``trace_valid``
     - out
     - 1
     - east
     - trace event valid
   * - ``trace_ready``
     - in
     - 1
     - east
     - trace event accepted by the sink
   * - ``trace_data``
     - out
     - 32
     - east
     - trace event
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - west
     - test mode, 0 in ``func``, enables every clock gate
   * - ``scan_in``
     - in
     - 13
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 13
     - west
     - scan chain outputs, connected by scan insertion; bits 9 to 0 are 0
       while ``scan_en`` is low

The AXI port has no ``prot`` signals. The scan chains and their bit order are
given in *Row-update engine specification*, section "Modes and scan".

The peers use the following part of each cycle outside the block. The figures are
the input and output delays, counted from the mean clock arrival at the port
registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Input and output delay
   * - ``row_*``
     - ``clk``
     - 350 ps
   * - ``desc_*``
     - ``clk``
     - 450 ps
   * - ``trace_*``
     - ``clk``
     - 550 ps
   * - ``axi_*``
     - ``axi_clk``
     - 1.0 ns
   * - ``scan_*``, ``test_mode`` in ``func``
     - ``clk``
     - 500 ps
   * - every port in ``shift``
     - both, at 100 MHz
     - 2.0 ns

``rst_n`` and ``axi_rst_n`` are asynchronous at their ports.


Stream rules
------------

The row, descriptor and trace streams follow one set of rules:

- A transfer takes place at a rising edge of ``clk`` at which both valid and
  ready are 1.
- Valid never waits for ready. Once valid is 1 it stays 1, and the payload holds,
  until the transfer.
- Ready may wait for valid, and may rise and fall at any time.
- The engine keeps these rules on its outputs and relies on them at its inputs.

The AXI port follows AXI4-Lite on ``axi_clk``, with the same valid and ready
rules on each of its five channels.


Row and beat format
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Item
     - Bits
     - Contents
   * - entry
     - [47:32]
     - column index, unsigned
   * - entry
     - [31:0]
     - FP32 value
   * - beat, position p (0 to 4)
     - [48p+47 : 48p]
     - one entry
   * - beat
     - [255:240]
     - no entry, written as 0 and ignored on reads

A row of ``len`` entries occupies ``ceil(len / 5)`` beats in the 1 KiB region
that starts at ``ROW_BASE + row_id * 1024`` (32-bit arithmetic, wrapping).
Entry i of a row is at position ``i % 5`` of beat ``i / 5``, whose byte address
is the region's start plus ``32 * (i / 5)``. A row holds 1 to 128 entries in
strictly ascending column order, so a full row takes 26 beats.


Descriptors
-----------

A descriptor is a packet of 64-bit words on ``desc_*``, and ``desc_last`` marks
its last word. The first word after a reset, and the first word after a word with
``desc_last``, is a header.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Word
     - Bits
     - Contents
   * - 0 (header)
     - [19:0]
     - pivot row id
   * - 0 (header)
     - [27:20]
     - pivot length
   * - 1 to n
     - [19:0]
     - target row id, one target per word
   * - 1 to n
     - [27:20]
     - target length
   * - all
     - [63:28]
     - ignored

Intake accepts a header only while ``CONTROL.ENABLE`` is 1. Once a header has been
accepted, the rest of its packet is accepted whatever ``ENABLE`` does. A change of
``ENABLE`` reaches ``desc_ready`` within 2 ``clk`` cycles of the ``axi_clk`` edge
at which the write takes effect. A header at the edge at which the write takes
effect, or at either of the next two ``clk`` edges, may see either value. Apart
from its rise after a reset (*Row-update engine specification*, section
"Resets"), the engine may hold ``desc_ready`` low at any other time as well.

A descriptor uses the value of ``ROW_BASE`` at the edge at which its header is
accepted. The scoreboard and forwarding know rows by their id alone, so the host
must change ``ROW_BASE`` only while ``ENABLE`` is 0 and ``STATUS.BUSY`` reads 0.

The engine rejects a descriptor in any of these cases:

- it has no target word (``n = 0``, ``desc_last`` on the header),
- it has more than 12 target words (the engine consumes words up to
  ``desc_last``),
- the pivot or any target has length 0 or a length above 128,
- a row id appears twice among its targets,
- its pivot row id appears among its targets.

A rejected packet is consumed in full. Nothing of it executes, no row is read or
written for it, ``ERR_DESC`` counts it and a descriptor-rejected event carries its
pivot row id. It is not counted in ``DESC_DONE``.

A descriptor is finished when every one of its targets is finished. A target is
finished when its last write beat has been accepted on ``row_wr``, or, for a
target that writes nothing (an empty result, a lead error or a pivot error), when
the lane's end-of-row token for it has reached the top.


Row reads and writes
--------------------

Reads touch only the rows that a descriptor names, never for a rejected one, and
only the first ``ceil(len / 5)`` beats of each. The engine requests them in
chunks of one or two beats (``row_rreq_beats`` is never 0 or 3) at ascending
addresses within each row. A chunk never runs past the row's last beat. Chunks of
different rows are requested in any order. Each use of a row, as a descriptor's
pivot or as a target, reads each of its beats at most once.

Each write transfer carries one beat with its own address. The beats of one row
go in ascending order from beat 0, and beats of different rows may interleave.
``row_wr_mask`` has every bit set except on a row's last beat, which has bits 0 to
``r - 1`` set for the ``r`` entries present there (``r`` from 1 to 5). Bits
[255:240] are always written, as 0. The data at positions whose mask bit is 0 is
not specified.

A target with a result of L entries writes exactly ``ceil(L / 5)`` beats. An empty
result writes nothing, and so does a target with a lead error or a pivot error. An
overflowed result writes its first 128 entries in 26 beats, the last with mask
``5'b00111``. Only targets of descriptors that were not rejected are written, each
once per descriptor, and rows that no descriptor names are never read or
written.

A descriptor whose lengths disagree with memory, or whose rows are not in
ascending column order, gives wrong values in the rows that it names. It never
hangs the engine and never touches another row.


Requirements on the memory controller
-------------------------------------

- Read responses return in request order. Each request gets exactly
  ``row_rreq_beats`` beats, with no beat of another request between them and
  ``row_rdata_last`` on the last. ``row_rdata_valid`` may drop between them.
- A read accepted after the last beat of a write to the same row has been accepted
  returns the written data.
- A write stores the entry positions whose mask bit is set and bits [255:240], and
  leaves the other positions unchanged.
- Writes keep being accepted while read data waits on ``row_rdata_ready``. The
  engine requests target reads up to one descriptor ahead of the lanes, and it
  holds a target's data back until the lane that takes it has finished its
  current targets, which needs their results to be written first.
- Every request and every write beat is served in finite time. No latency is
  fixed, and each ready and valid may be throttled.
- The controller's streams are reset with ``rst_n``. After the reset it holds no
  request, response or write from before it.


Requirements on the sequencer
-----------------------------

- Packets are framed as in "Descriptors" above, and a packet is never cut short.
- Each length is the row's current length, as left by the earlier descriptors.
  Each row is in strictly ascending column order.
- Every target's leading column equals the pivot's leading column. A target that
  breaks this is a lead error and is left unchanged.
- For the sustained rate, the row that will be the next pivot is placed in the
  last descriptor of the current pivot, after any continuations. This is a
  performance rule. Results are the same without it.
- The sequencer is reset with ``rst_n`` and starts with a header afterwards.


Control registers
-----------------

The registers are 32 bits wide and word aligned, on ``axi_clk``. Address bits
[1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 15 12 13 14 37

   * - Offset
     - Name
     - Access
     - Reset value
     - Reset by
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x52554531
     - constant
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - ``axi_rst_n``
     - bit 0 ``ENABLE`` (headers accepted only while 1), bit 1
       ``TRACE_ENABLE``, bits 31:2 read 0
   * - 0x008
     - ``ROW_BASE``
     - RW
     - 0
     - ``axi_rst_n``
     - bits 31:10 base address of row 0, bits 9:0 read 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - ``rst_n``
     - bit 0 ``BUSY``, bits 31:1 read 0
   * - 0x010
     - ``DESC_DONE``
     - RO
     - 0
     - ``rst_n``
     - descriptors finished, rejected ones not counted, wraps
   * - 0x014
     - ``ROWS_DONE``
     - RO
     - 0
     - ``rst_n``
     - targets finished, written or left unchanged, wraps
   * - 0x018
     - ``ERR_DESC``
     - any write clears
     - 0
     - ``rst_n``
     - rejected descriptors, saturating
   * - 0x01C
     - ``ERR_PIVOT``
     - any write clears
     - 0
     - ``rst_n``
     - descriptors with a pivot error, saturating
   * - 0x020
     - ``ERR_LEAD``
     - any write clears
     - 0
     - ``rst_n``
     - targets with a lead error, saturating
   * - 0x024
     - ``ERR_OVERFLOW``
     - any write clears
     - 0
     - ``rst_n``
     - targets that overflowed, saturating
   * - 0x028
     - ``TRACE_DROPS``
     - any write clears
     - 0
     - ``rst_n``
     - trace events dropped, saturating

Counters are 32 bits. ``DESC_DONE``, ``ROWS_DONE``, ``ERR_LEAD`` and
``ERR_OVERFLOW`` count a target or descriptor when its finish is accounted
(below), ``ERR_DESC`` a rejected packet once it has been consumed (accounted 2
``clk`` cycles after its last word is accepted), ``ERR_PIVOT`` a descriptor at
some time between its acceptance and its finish, and ``TRACE_DROPS`` an event at
the edge at which it finds the trace buffer full. Wrapping counters go from
0xFFFFFFFF to 0, and saturating ones stop at 0xFFFFFFFF.

Access rules:

- Writes to ``CONTROL`` and ``ROW_BASE`` follow ``axi_wstrb``. A byte whose strobe
  is 0 keeps its value.
- Any accepted write to an ``ERR_`` counter or ``TRACE_DROPS`` clears the whole
  counter, whatever ``axi_wdata`` and ``axi_wstrb`` hold, and is answered OKAY.
- A write to ``ID``, ``STATUS``, ``DESC_DONE`` or ``ROWS_DONE`` is ignored and
  answered OKAY.
- Any offset from 0x02C up is unmapped. A read returns 0 with SLVERR, and a write
  is ignored with SLVERR.
- AW and W may arrive in either order or together. The engine may wait for both
  before it accepts either, so the host must not make one wait for the other's
  ready. The B response follows once both have been accepted.
- One write and one read can be outstanding. After a write's AW and W have been
  accepted, no further AW or W is accepted until its B handshake. After an AR has
  been accepted, no further AR is accepted until its R handshake. Reads and writes
  do not wait for each other.
- No response has a fixed latency.
- A write takes effect at the edge of its later AW or W handshake, and a read
  samples the register at the edge of its AR handshake. A read and a write at the
  same edge therefore return the value from before the write. A read at any later
  edge sees the write, counter clears included.

An event is counted and raised when the engine accounts it, at a ``clk`` edge.
Its count is added at the next edge, so a read sees it from the second edge on.
The engine accounts finished targets one at a time, and a descriptor with its
last target. A target is accounted at the second ``clk`` edge after its finish at
the earliest, and a target that writes nothing at the third edge after the top
takes in its token. The accounting comes later by at most 2 ``clk`` cycles for
each target accounted before it (3 if that target finishes its descriptor), one
cycle for each rejected packet, and every cycle in which the top issues a CLAIM,
LOOKUP, RESERVE or BROADCAST command to the pivot partition, because these take
the command port first.

Each lane holds at most two targets that wait to be accounted, and the lanes
take turns, so at most seven targets are accounted between the finish of a
target that writes and its own accounting. A target that writes nothing is
accounted only after the earlier targets of its lane, so it also waits for their
writes. The largest lag from a finish to its accounting in the testbench is 18
``clk`` cycles (``+test=workload +seed=1``).

``BUSY`` is 1 from the acceptance of a header until every accepted descriptor has
been accounted or rejected, and falls at the edge at which the last one is
accounted. When a read returns ``BUSY`` = 0, every descriptor whose header was
accepted before that read has finished or been rejected, with its writes
accepted. Every later read of a counter includes its counts, and no write that
takes effect after that read changes which of its events are raised.


Trace events
------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 30

   * - [31:28]
     - Event
     - [27:0]
     - Raised after
   * - 1
     - row done
     - [27:20] result length, [19:0] target row id
     - a target without error finishes
   * - 2
     - row error
     - [21:20] kind (0 lead, 1 pivot, 2 overflow), [19:0] target row id
     - a target with an error finishes
   * - 3
     - descriptor rejected
     - [19:0] pivot row id
     - a rejected packet has been consumed
   * - 4
     - descriptor done
     - [19:0] pivot row id
     - a descriptor finishes

Bits that the table does not name are 0. While ``TRACE_ENABLE`` is 1, every
target of a descriptor that is not rejected raises exactly one row event, either
row done or row error. The length of an empty result is 0.

Events are raised only while ``TRACE_ENABLE`` is 1. An event that the engine
accounts (section "Control registers") at or after the edge at which a change of
``TRACE_ENABLE`` takes effect follows the new value, and one accounted within the
3 ``clk`` cycles before that edge may follow either value. A raised event goes
into an 8-entry buffer, counting the one presented on ``trace_data``.
An event that finds the buffer full is dropped and counted in ``TRACE_DROPS``.
When several events arise in one cycle and fewer places are free, which of them
are kept is free. An event that arises in the cycle in which a full buffer sends
one may be kept or dropped. In every case, the events sent plus the events
dropped equal the events raised. The order of events is free, except that a
descriptor-done event follows the row events of its targets. Each raised event
is either sent once or counted once.

Trace events never stall the engine.


Errors
------

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - Case
     - Counters
     - Trace events
     - Memory
   * - rejected descriptor
     - ``ERR_DESC`` + 1
     - descriptor rejected
     - nothing read or written
   * - pivot error (``p0`` zero after flush, infinite or NaN, or an empty
       forwarded pivot)
     - ``ERR_PIVOT`` + 1 per descriptor, ``ROWS_DONE`` + 1 per target,
       ``DESC_DONE`` + 1
     - row error kind 1 per target, then descriptor done
     - no target written
   * - lead error (target's leading column differs from the pivot's)
     - ``ERR_LEAD`` + 1, ``ROWS_DONE`` + 1
     - row error kind 0
     - target not written
   * - overflow (result above 128 entries)
     - ``ERR_OVERFLOW`` + 1, ``ROWS_DONE`` + 1
     - row error kind 2
     - first 128 entries written
   * - empty result (not an error)
     - ``ROWS_DONE`` + 1
     - row done, length 0
     - nothing written

A pivot error takes precedence over a lead error in the same target. Continuations
of a pivot with an error each count once in ``ERR_PIVOT``. Error counters count
whatever ``TRACE_ENABLE`` is, and no error stops the engine.


Resets
------

The minimum lengths, the cycle timing of assertion and release, and what a reset
of one domain alone does are given in *Row-update engine specification*, section
"Resets", which also numbers the edges named below. At the ports this means:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During and after ``rst_n``
     - During and after ``axi_rst_n``
   * - ``desc_ready``, ``row_rdata_ready``, ``row_rreq_valid``,
       ``row_wr_valid``, ``trace_valid``
     - 0 from edge 3 of the reset up to and including edge 4 after its release.
       ``desc_ready`` then rises if ``ENABLE`` is 1.
     - unchanged, except that ``desc_ready`` is 0 for a header from edge 3 of
       the reset, when ``ENABLE`` and ``ROW_BASE`` return to 0, until the host
       sets ``ENABLE`` again. The rest of a packet whose header was taken
       before is still accepted.
   * - ``row_rreq_beats``, ``row_wr_mask``, ``scan_out``
     - known (0 or 1) from edge 3 of the reset on
     - unchanged
   * - ``row_rreq_addr``, ``row_wr_addr``, ``row_wr_data``, ``trace_data``
     - defined only while their valid is 1
     - unchanged
   * - AXI ready and valid outputs
     - unchanged, the port keeps working
     - 0 during the reset, and any transaction in progress is lost
   * - counters and ``STATUS``
     - read 0
     - keep their values and keep counting
   * - ``CONTROL`` and ``ROW_BASE``
     - keep their values
     - return to 0

Every AXI output is known (0 or 1) from edge 3 of ``axi_rst_n`` on, except
``axi_rdata``, which is defined only while ``axi_rvalid`` is 1. No port accepts a
transfer while the logic behind it is in reset.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - the same row is a target of two descriptors in flight (a scoreboard hit)
     - The later descriptor waits at intake until the earlier write-back of that
       row has been accepted. Descriptors behind it wait too, and ``desc_ready``
       may stay low meanwhile. The result is sequential.
   * - the pivot of descriptor k is a target of an earlier descriptor
     - The row is forwarded if it has not started to leave its lane when the
       descriptor's lookup reaches the lane, otherwise it is read from memory
       after its write-back has been accepted. Only the case of *Row-update
       engine specification*, section "Forwarding", is bound to be captured.
       The result is sequential either way. Only the rate differs.
   * - a target of descriptor k is the pivot of an earlier descriptor
     - No conflict, because a pivot is only read. The reads may be outstanding
       together, in any order, and the target is written only after the earlier
       pivot has been read in full.
   * - consecutive descriptors with the same pivot (a continuation)
     - The staged pivot is reused and not read again when the descriptor's pivot
       row id and ``ROW_BASE`` equal those of the descriptor accepted just before
       it (rejected descriptors do not count) and the engine has not yet
       accounted that descriptor's finish. Otherwise the pivot is staged again, read from memory or
       captured from a lane. Whether it is read again can thus depend on timing.
       The result does not.
   * - a row named twice in one descriptor, or the pivot named as a target
     - The descriptor is rejected.
   * - a read of a row that is being written
     - Never requested. The engine requests a read of a row only after the last
       beat of that row's earlier write has been accepted, and never writes a row
       while a read of it is outstanding.
   * - read requests and write beats in the same cycle
     - Independent. They may address different rows in any order.
   * - read data for a lane that is not ready for it, and writes
     - The engine holds ``row_rdata_ready`` low, which holds every later
       response too, until the lane's fill pair is free for the row's
       descriptor and the lane has a load credit. It goes on writing results
       meanwhile, and the memory controller must accept those writes, or the
       engine deadlocks.
   * - beats of different rows on ``row_wr``
     - May interleave. The order of rows is free, and each row's beats ascend.
   * - AXI read and write accepted at the same edge
     - The read returns the value from before the write.
   * - AXI AW and W
     - Either order, or together. B follows both.
   * - a counter event and a clear
     - The clear takes effect at an ``axi_clk`` edge. The counter then holds the
       events accounted from the next ``axi_clk`` edge on, and none accounted
       before it.
   * - trace events and a full buffer
     - Extra events are dropped and counted. Which events of one cycle are kept
       is free.
   * - a change of ``ENABLE`` or ``TRACE_ENABLE`` and a header or event close
       to it
     - Either value may apply, within the window stated in "Descriptors" and
       "Trace events".
   * - a change of ``ROW_BASE`` while descriptors are in flight
     - Not allowed. The host changes it only while ``ENABLE`` is 0 and ``BUSY``
       reads 0.
   * - a descriptor word during ``rst_n``
     - Not accepted. A packet cut by the reset is lost, and the sequencer,
       reset with it, starts again with a header.


Integration notes: partition ports
----------------------------------

These ports join the top to the partitions. They do not appear at the block's
boundary, but each hardened partition is built and signed off against them.
Every partition input is registered at the partition boundary and every output is
driven by a register inside it. The top's wiring between partitions has no logic
except the ``fill_`` multiplexer. The top registers each lane's ``out_valid``,
``out_entry``, ``out_eor``, ``out_error``, ``out_fwd``, ``out_first``,
``out_capture_valid`` and ``out_capture_ok`` once in the band. The multiplexer
puts the registered entries and token of the lane that the top sent a CAPTURE
to onto ``fill_`` one cycle after they left the lane, in every cycle in which
that lane's registered ``out_fwd`` is 1, and otherwise carries pivot entries
read from memory. It follows ``out_fwd`` and not the capture answer, so the
answer and the row's first forwarded output may reach the capture engine in the
same cycle. An entry read from memory waits while the captured lane sends.

Every partition has ``clk``, ``rst_n`` (synchronous, active low, already
synchronized and registered by the top), ``scan_en``, ``test_mode``,
``scan_in[1:0]`` and ``scan_out[1:0]`` (tied to 0 in the RTL). Widths come from
``engine_pkg``: ``ROW_W`` = 20, ``LEN_W`` = 8, ``TAG_W`` = 4, ``ENTRY_W`` = 48,
``SLOT_W`` = 2 and ``INDEX_W`` = 2 + ``clog2(IN_FLIGHT)``, which is 5 for an
``IN_FLIGHT`` of 8. A scoreboard index is the lane in its top two bits and the
local entry below them. A descriptor's tag is its number, modulo 16, among the
descriptors accepted since reset that were not rejected, counting from 0. Rejected
descriptors take no tag, so the lanes see no gap.

A lane clears its state one edge after the top, and the pivot partition one edge
after the lanes, because it registers ``rst_n`` again at its boundary. Once a
partition's reset has taken effect, each of its control outputs (valids, flags,
tags, levels, credits, ``sb_resp_hit``, ``sb_resp_state`` and ``scan_out``) is
known (0 or 1). Payload outputs (``out_entry``, ``out_len``, ``out_row``,
``out_index``, ``sb_resp_index``, ``pivot_entry`` and ``pivot_recip``) are
defined only while their valid is 1.

Lane inputs, from the top:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Port
     - Width
     - Meaning
   * - ``cmd_valid``
     - 1
     - one command in this cycle
   * - ``cmd_op``
     - 2
     - 0 HEADER, 1 TARGET, 2 CAPTURE, 3 HOLD
   * - ``cmd_tag``
     - ``TAG_W``
     - HEADER, TARGET: descriptor tag. HOLD: tag of the descriptor before the
       HOLD's own
   * - ``cmd_count``
     - 2
     - HEADER: number of this lane's targets in the descriptor, 0 to 3. HOLD:
       bit 0 is 0 for a HOLD and 1 for a RELEASE
   * - ``cmd_slot``
     - 2
     - TARGET: slot 0 to 2 in the fill pair
   * - ``cmd_row``
     - ``ROW_W``
     - TARGET, CAPTURE and HOLD: row id
   * - ``cmd_len``
     - ``LEN_W``
     - TARGET: length, 1 to 128
   * - ``cmd_index``
     - ``INDEX_W``
     - TARGET: scoreboard index, returned on ``out_index``
   * - ``cmd_aligned``
     - 1
     - level: no lane is on an earlier descriptor than this lane
   * - ``cmd_credit``
     - 1
     - pulse: one ``out_`` place freed in the top
   * - ``load_valid``
     - 1
     - a beat for this lane (one valid per lane)
   * - ``load_data``
     - 256
     - beat, common to the four lanes
   * - ``load_slot``
     - 2
     - fill-pair slot of the beat
   * - ``load_last``
     - 1
     - last beat of the row
   * - ``pivot_valid``
     - 1
     - one broadcast pivot entry
   * - ``pivot_entry``
     - 48
     - pivot entry
   * - ``pivot_last``
     - 1
     - last entry of the pivot row
   * - ``pivot_recip_valid``
     - 1
     - pulse: reciprocal of the broadcast pivot
   * - ``pivot_recip``
     - 32
     - reciprocal
   * - ``pivot_error``
     - 1
     - with ``pivot_recip_valid``: the pivot has an error

Lane outputs, to the top:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Port
     - Width
     - Meaning
   * - ``out_valid``
     - 1
     - a result entry
   * - ``out_entry``
     - 48
     - result entry
   * - ``out_eor``
     - 1
     - end-of-row token, alone or with the row's last entry
   * - ``out_len``
     - ``LEN_W``
     - with ``out_eor``: result length
   * - ``out_error``
     - 2
     - with ``out_eor``: 0 none, 1 lead error, 2 pivot error, 3 overflow
   * - ``out_row``
     - ``ROW_W``
     - row id of the entry or token
   * - ``out_index``
     - ``INDEX_W``
     - scoreboard index of the row
   * - ``out_fwd``
     - 1
     - the entry or token belongs to a captured row
   * - ``out_first``
     - 1
     - first output cycle of a row, entry or token
   * - ``out_tag``
     - ``TAG_W``
     - level: tag of the descriptor in the read pair, all ones after reset
   * - ``out_capture_valid``
     - 1
     - pulse: answer to a CAPTURE
   * - ``out_capture_ok``
     - 1
     - with it: the row is held and has not started to emit
   * - ``load_credit``
     - 1
     - pulse: one load beat buffer will be free within two cycles

Lane rules:

- The fill pair is free for descriptor k once ``out_tag`` shows the tag of k-1.
  Lanes are never more than one descriptor apart, and after reset ``out_tag`` shows
  15, the tag of descriptor -1.
- For descriptor k, once the fill pair is free, the top sends one HEADER (tag,
  count), then ``count`` TARGET commands for slots 0 to ``count - 1`` in order.
  The targets' beats arrive in slot order. A row's beats come only after that
  row's own TARGET command, and may come before the TARGET commands of later
  slots. Beats of other lanes interleave on the common bus.
- The lane starts with 2 load credits after reset and pulses ``load_credit``
  once for each beat. The pulse may come up to two cycles before the beat's
  last entries are written, once at most one entry of each bank parity is left.
  The top registers ``load_valid``, so a beat that a credit allows reaches the
  lane's port at least two cycles after the pulse, when the buffer is free.
- The pivot partition broadcasts descriptor k's pivot only after all four lanes
  show the tag of k-1, so every lane writes it into its fill pair. Broadcast
  writes take priority over load writes on the banks, and ``pivot_`` has no
  backpressure. The reciprocal follows the entries, at any time after the first.
- A lane swaps pairs (the fill pair becomes the read pair and ``out_tag``
  changes) when the merge has read every target of the read pair and the fill pair
  holds the HEADER, all ``count`` targets complete, the whole pivot and its
  reciprocal. A lane with a count of 0 swaps as soon as the pivot and reciprocal
  are in.
- The lane starts with 12 output credits (``OUT_CREDITS``), spends one per output
  cycle (an entry, a token, or both together) and regains one per ``cmd_credit``
  pulse. It stalls only at the compare-and-advance step, so nothing after the
  merge stalls. An entry decided at cycle t appears on ``out_`` at t + D, with D
  at most 5, which is all that the forwarding loop leaves to the lane.
- Every target ends with exactly one token. The token comes with the last entry,
  or alone for an empty result, a lead error or a pivot error (then with no
  entries at all). An overflowed row gets its token after 128 entries, with
  error 3 and length 128.
- CAPTURE: if the row is in one of the lane's slots, in either pair, and has not
  started to emit, the lane answers ``out_capture_ok`` = 1 and marks the row.
  Otherwise it answers 0. A marked row is merged next as soon as ``cmd_aligned``
  is 1 and the row is in the read pair, ahead of the lane's other remaining
  targets. Until then other targets may be merged. Every output cycle of a marked
  row carries ``out_fwd`` = 1. The answer must leave the lane no later than the
  row's first output, and may leave in the same cycle.
- HOLD: if the row is in one of the lane's slots, in either pair, has not
  started to emit, is not marked by a CAPTURE and is not known to have a lead or
  pivot error (its lead and the pair's reciprocal are in), the lane holds it. A
  held row is not merged until a CAPTURE marks it or a RELEASE names it. A row of
  the descriptor that ``cmd_tag`` names stays held until then. Any other held row
  is also released once ``HOLD_CYCLES`` (48) cycles have passed since the HOLD
  that held it. The lane keeps the row and tag of the last HOLD until a RELEASE,
  and a TARGET command with that row and tag is held as it arrives. Other targets
  may be merged meanwhile. No row makes its first compare at the edge after the
  lane's port register takes a HOLD. The lane sends no answer to a HOLD or a
  RELEASE.
- The ``pivot_`` inputs are registered once, in the lane's pivot-port register,
  and written to the fill pair's pivot slot.

Pivot inputs, from the top:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Port
     - Width
     - Meaning
   * - ``fill_valid``
     - 1
     - one pivot entry
   * - ``fill_entry``
     - 48
     - pivot entry
   * - ``fill_last``
     - 1
     - last entry of the row
   * - ``fill_empty``
     - 1
     - the row ended with no entries, discard the fill
   * - ``fill_buffer``
     - 1
     - staging buffer 0 or 1, which may change from entry to entry
   * - ``fill_direct``
     - 1
     - also pass each entry to the broadcast register in the next cycle
   * - ``sb_valid``
     - 1
     - one scoreboard or staging command
   * - ``sb_op``
     - 3
     - 0 LOOKUP, 1 RESERVE, 2 STATE, 3 RELEASE, 4 CLAIM, 5 BROADCAST
   * - ``sb_row``
     - ``ROW_W``
     - LOOKUP and RESERVE: row id
   * - ``sb_index``
     - ``INDEX_W``
     - RESERVE, STATE and RELEASE: entry
   * - ``sb_state``
     - 2
     - STATE: 0 waiting, 1 resident, 2 emitting, 3 writing
   * - ``sb_buffer``
     - 1
     - CLAIM and BROADCAST: staging buffer

Pivot outputs, to the top and the lanes:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Port
     - Width
     - Meaning
   * - ``sb_resp_valid``
     - 1
     - LOOKUP answer, in order, at a fixed latency
   * - ``sb_resp_hit``
     - 1
     - the row has an entry
   * - ``sb_resp_index``
     - ``INDEX_W``
     - its entry
   * - ``sb_resp_state``
     - 2
     - its state
   * - ``sb_buffer_free``
     - 2
     - level per buffer: claim count 0, not filling, not broadcasting
   * - ``sb_bcast_busy``
     - 1
     - level: a broadcast, stored or direct, is in progress
   * - ``pivot_valid`` to ``pivot_error``
     - as above
     - to all four lanes, as in the lane inputs
   * - ``pivot_error_event``
     - 1
     - pulse: a broadcast pivot had a pivot error, once per broadcast

Pivot rules:

- The scoreboard has ``4 * IN_FLIGHT`` entries of valid, row and state. RESERVE
  writes an entry in state waiting, STATE changes it and RELEASE clears it. LOOKUP
  searches the valid entries for the row, of which at most one can match, and
  answers after every earlier command has taken effect.
- CLAIM adds one to a staging buffer's claim count. A fill, from memory or from a
  capture, writes entries 0 onwards and computes the reciprocal of entry 0. A
  fill of each buffer can be in progress at once, and their entries may
  interleave on ``fill_``. Each buffer keeps its own fill pointer.
  BROADCAST sends the stored row and its reciprocal to the lanes and subtracts one
  from the count. A direct fill counts as that buffer's BROADCAST, and its count
  drops by one at the fill's end without a BROADCAST command.
- ``fill_empty`` is a one-cycle marker that stands for a whole fill with no
  entries, and it never follows entries of the same fill. It carries no entry and
  takes precedence over ``fill_valid`` in the same cycle.
- The top may start a BROADCAST while the buffer still fills, but only after
  the fill's first entry has been on ``fill_``, and never while ``sb_bcast_busy``
  is 1. The broadcast then waits at each entry that has not been written yet,
  so it never overtakes the fill, and ``pivot_last`` goes with the fill's last
  entry.
- A direct entry goes from the fill-port register to the broadcast register in
  the next cycle, and the reciprocal follows when it is ready.
- A pivot error sets ``pivot_error`` with ``pivot_recip_valid`` and pulses
  ``pivot_error_event``.

The top drives these ports as follows:

- The top keeps a table of the scoreboard indexes in use. An index is set at
  RESERVE and cleared when the top issues RELEASE. Every wait on a hit entry
  below lasts until its index is clear in this table, so a release issued before
  the LOOKUP answer arrives is not missed. The top reserves no index that a
  pivot job names from the job's push until the pivot is requested from memory
  or its captured fill has ended, so a target cannot take that index while the
  job still waits on it.
- In the cycle after it takes a descriptor's header, the top sends a HOLD with
  the pivot row and the tag of the descriptor before to every lane. In the cycle
  after intake rejects a packet, it sends a RELEASE with the packet's pivot row.
  A CAPTURE, HEADER or TARGET command to the same lane in that cycle goes first,
  and the HOLD or RELEASE follows ahead of HEADER and TARGET commands. No header
  is taken while one is pending or waits.
- A continuation (as defined in "Where requests meet") claims the buffer of the
  previous descriptor and reads nothing. Any other descriptor waits for a free
  buffer, claims it and looks up its pivot. A hit in state waiting or resident
  sends CAPTURE to that lane once the row's TARGET command has gone out and the
  previous captured fill has ended. A miss, a hit in another state, a refused
  capture, or a captured row that ends empty with an error, leads to a read of
  the pivot from memory, after the hit entry's index is clear if there was one.
  Captures and memory reads have an engine each, so a memory fill of one buffer
  can run beside a captured fill of the other. The captured lane's entries go
  first, and a memory entry waits in the top meanwhile.
- A captured fill is direct if, when the row's first output reaches the fill
  multiplexer one cycle after leaving its lane, the descriptor is the next to
  broadcast, all lanes show the previous tag and no broadcast is busy.
  Otherwise it is stored and broadcast later. A row that starts while some lane's
  fill pair still holds another descriptor is therefore always stored.
- Each target is then looked up, and the descriptor waits while any of them hits
  until that entry's index is clear. The top then chooses lanes, longest target
  first, and reserves an index per target (waiting for a free one in that lane).
  It queues each target's read at its RESERVE. It sends HEADER to every lane,
  even with a count of 0, and the TARGET commands, once the lane's fill pair is
  free. The read router holds a row's beats until its TARGET command has gone
  out. The lane choice and the order of the reads are given in *Row-update
  engine specification*, section "Operation".
- The top drives each lane's ``cmd_aligned`` to 1 when every other lane's
  ``out_tag`` equals this lane's ``out_tag`` or the next tag (modulo 16).
- A target's state becomes resident when its last beat has been loaded, emitting
  at its first output and writing at its token. It is released when its last beat
  has been accepted on ``row_wr``, or at its token if it writes nothing.
- A buffer is broadcast for descriptor k once all lanes show the tag of k-1, its
  fill has sent its first entry and no broadcast is busy. The top reads the
  lanes' tags for this, and for the direct condition above, from a register in
  the band, one cycle after ``out_tag``. HEADER and ``cmd_aligned`` read
  ``out_tag`` itself. A continuation
  rebroadcasts the fill of the descriptor before it.
