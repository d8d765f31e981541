===============================
Row-update engine specification
===============================

The row-update engine applies one pivot row of a sparse LU factorization to the
rows that share the pivot's leading column. It belongs to the solver accelerator of
a circuit simulator, which carries eight such engines, one on each of its 32-bit
LPDDR5X channels. The accelerator factors in FP32 and the host refines the solution
in FP64, so the engine's arithmetic is single precision throughout.

A descriptor from the sequencer names a pivot row and its target rows. For each
target, a lane merges the target with the pivot in column order, subtracts the
scaled pivot where the columns match, inserts fill-ins where only the pivot has a
column, and writes the row back to memory. The next pivot is usually one of the
rows that the current pivot has just updated, so we pass such a row from the lane
that produces it straight to the pivot staging without a trip through memory.

We build the engine in ASAP7 for a 1.0 GHz core clock at the SS corner (0.63 V,
100 C). That clock is the LPDDR5X-8000 command clock, so the row streams meet the
memory controller without a clock crossing. The ports, registers and the rules
seen at them are given in *Row-update engine interface*.


Partitions and units
--------------------

The engine has four lane partitions, one pivot partition and a top. The lane is
hardened once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 14 22

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - lane
     - ``lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - 4 x ``fakeram_256x64``
   * - pivot
     - ``pivot``
     - ``u_pivot``
     - 19,000
     - 2 x ``fakeregfile_128x64``
   * - top
     - ``row_update_engine``
     - one
     - 10,000 of its own
     - the five partitions

The planned total is 117,000 cells and 18 SRAMs. The counts of the first
synthesis are in section "Sizing".

Each lane contains these units:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``row_store``
     - Four ``fakeram_256x64`` banks, used as two bank pairs (banks 0 and 1,
       banks 2 and 3). A pair holds one pivot slot and three target slots of 128
       entries, even entries in the first bank and odd entries in the second. A
       row's leading entry is kept in its slot's context registers, and the banks
       hold the row from its second entry on.
   * - ``load``
     - Buffers two incoming beats and writes them, and the broadcast pivot
       entries, into the fill pair at two entries per cycle. A beat starts
       writing from the port register before it reaches the buffer, and its
       load credit goes back once at most one entry of each bank parity is left.
   * - ``merge``
     - Reads the read pair into a pivot queue and a target queue. Each bank serves
       whichever queue needs its next entry. Compare-and-advance takes one cycle.
   * - ``multiply_subtract``
     - Pipelined FP32 fused multiply-subtract. The multiplier of the next target
       is formed while the current target merges.
   * - ``fill_insert``
     - Keeps updated entries, target-only entries and fill-ins in column order,
       counts the result length and drives the lane's output port.

The pivot partition contains these units:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``staging``
     - Two ``fakeregfile_128x64`` two-port buffers. One holds the current pivot
       while the other fills with the next.
   * - ``reciprocal``
     - Pipelined FP32 reciprocal of the pivot's leading value.
   * - ``scoreboard``
     - ``4 * IN_FLIGHT`` entries of row id and state, searched for the pivot and
       every target of a new descriptor.
   * - ``forward``
     - Takes a lane's output as it is produced and writes it into a staging
       buffer, and can pass each entry to the broadcast register in the next
       cycle.
   * - ``broadcast``
     - Sends pivot entries, the reciprocal and the descriptor tag to the four
       lanes, one entry per cycle. It can start while its buffer still fills,
       and then waits at each entry that has not been written yet.

The top contains descriptor intake, lookup and dispatch, the read-request arbiter
and read-data router, the pivot control, one write packer per lane, the AXI4-Lite
control registers, the trace unit and the reset synchronizers. The pivot control
has two fill engines, one for captured rows and one for pivots read from memory.
Each write packer holds a result FIFO of ``OUT_CREDITS`` entries and two beat
registers, so that the next beat is assembled while a finished one waits for
``row_wr``. The top tracks at most four descriptors from dispatch until their
last target is released, in descriptor slots chosen by the tag modulo 4. A
descriptor whose slot is still busy waits at intake. The control registers run
on ``axi_clk`` and everything else on ``clk``.

Every partition input is registered at the partition boundary and every partition
output is driven by a register, so each path through the top's wiring runs from
register to register. The only logic in that wiring is the multiplexer that puts a
captured lane's output on the pivot partition's fill port, and it works from a
register of the lanes' outputs in the band (section "Lane outputs in the band"). The partition ports are
listed in *Row-update engine interface*, section "Integration notes: partition
ports".


Data formats
------------

A row is a list of 1 to 128 entries in strictly ascending column order. An entry
is a 16-bit column index and an FP32 value, packed into 48 bits. Columns compare as
unsigned numbers. Each row owns a 1 KiB region of memory at ``ROW_BASE + row_id *
1024``, where ``row_id`` is 20 bits and ``ROW_BASE`` is a control register.

The row streams carry 256-bit beats. We pack five entries into each beat (240
bits), so a full row takes 26 beats. Four lanes that each consume one entry per
cycle need 0.8 beats per cycle, which leaves the streams 25% of headroom. The
headroom absorbs the partly filled last beat of each row, so rows of 16 entries or
more do not hold the lanes back.

A descriptor is a packet of 64-bit words. Its header names the pivot row and its
length, and each of the following 1 to 12 words names one target row and its
length. A pivot with more than twelve targets is sent as several consecutive
descriptors that name the same pivot (continuations), and the engine then
normally reuses the staged pivot without reading it again.

The lengths in a descriptor are authoritative. The host's symbolic factorization
knows every row's structure in advance, because an exact cancellation keeps its
entry, so it can give each row's current length. The engine reads ``ceil(len / 5)``
beats and takes ``len`` entries. For a forwarded pivot it uses the length that the
lane produced instead.

The bit positions of entries, beats and descriptor words are given in
*Row-update engine interface*, sections "Row and beat format" and "Descriptors".


Operation
---------

Descriptors take effect in the order in which they are accepted, with sequential
semantics. The final contents of memory equal those of executing every accepted
descriptor that was not rejected, one after another, each reading its pivot and its
targets as the earlier descriptors left them. The engine overlaps descriptors
wherever that gives the same result.

In normal operation a descriptor passes through these steps:

1. Intake accepts the descriptor's words and checks them. A descriptor that names
   a row twice, names its pivot as a target, or has a length or target count out
   of range is rejected and changes nothing.
2. A continuation reuses the staged pivot. A descriptor is a continuation when
   its pivot row id and its ``ROW_BASE`` equal those of the descriptor accepted
   just before it (rejected descriptors do not count) and the engine has not yet
   accounted that descriptor's finish. Every other descriptor stages its pivot again, and looks it up in
   the scoreboard first. A pivot that is a target of an earlier descriptor and
   has not started to leave its lane when the descriptor's lookup reaches the
   lane is captured from that lane's output (forwarding). Only the case of
   section "Forwarding" is bound to be captured. Any other pivot is read from
   memory, after its write-back if it is in flight. Either way it goes into a
   free staging buffer, its reciprocal is
   computed, and it is broadcast to all four lanes. The broadcast can start once
   the first entry of the fill has reached the fill port, and it then sends each
   entry as soon as it has been written.
3. Every target is looked up next. A target that is still in flight from an
   earlier descriptor holds the new descriptor at intake until that row's
   write-back has been accepted, so each row has at most one scoreboard entry.
4. Dispatch gives each target to a lane, at most three per lane per descriptor,
   longest target first. Each goes to the lane that has been given the fewest
   entries of this descriptor so far, then to the lane with the least
   outstanding work, then to the lowest lane. A row's work is estimated as the
   larger of its length and the pivot's, since its pass emits about that many
   entries at least, and a lane's outstanding work adds up its rows from RESERVE
   to release. Each target is read from memory into its lane's fill pair. Reads
   go out in chunks of at most two beats (64 bytes, one LPDDR5X burst), rotated
   over the lanes and the pivot, so that the read stream is not held to one
   lane's rate.
5. A lane works from its read pair while its fill pair loads the next descriptor's
   pivot copy and targets. It swaps pairs when every target of the read pair has
   been merged and the fill pair holds the next pivot, its reciprocal and all of
   that lane's targets for it.
6. The lane merges one target per pass at one output entry per cycle, with no
   bubble between passes. The top packs the results into beats and writes them on
   the row-write stream. Every target ends with an end-of-row token that carries
   its length and error flags, even when the result is empty.
7. A target's scoreboard entry is released when its token has passed and its last
   beat has been accepted by the memory controller, or at its token if it writes
   nothing. A descriptor is finished when all of its targets are released.

A scoreboard entry moves through four states: waiting (reserved, beats still
loading), resident (loaded), emitting (its first output has left the lane) and
writing (its token has left the lane).

Target reads run one descriptor ahead of the lanes. A target's read is queued
when its index is reserved, before its TARGET command, so that its beats are
already in the read stream when its lane swaps. The reads of a descriptor start
once all of its targets are reserved, so that the lanes' chunks interleave from
the first. The read router holds a lane's beats until the TARGET command of
their row has gone out, which happens only once the lane's fill pair is free.
Read responses return in request order, so held beats stop every read behind
them, and the data waits in the memory controller, which must keep accepting
writes meanwhile. To avoid a deadlock, nothing that a swap needs is requested
behind beats that wait for that swap:

- A target read of descriptor d waits until no other lane has a read of an
  earlier descriptor still to request.
- It also waits until the pivot of every earlier descriptor has been captured
  or requested from memory in full. A capture counts only once its row has
  ended, because until then it can still fall back to a read.
- Pivot chunks are paced, because a pivot beat that finds the router's two
  pivot beat buffers full stops the stream. A pivot chunk follows at least eight
  lane beats, or, when no lane has a read to make, goes out with at most two
  pivot beats not yet unpacked.
- The chunks of a pivot read wait while the capture for an earlier descriptor
  waits for its answer or is armed, because pivot entries read from memory wait
  in the router while a captured lane sends. The read of an earlier
  descriptor's pivot never waits for a capture.

The top keeps its own table of the scoreboard indexes in use. An index is set
there at RESERVE and cleared when the top issues RELEASE. A descriptor that waits
on a row in flight, as its pivot or as a target, waits until that row's index is
clear in this table. It does not wait for a release event, because the release
can come before the lookup answer that names the index. Only the top reserves
indexes, and dispatch reserves no index that a waiting pivot job names (in the
job slot, or in a fill engine that has not yet requested its read), so an index
cannot be reused while a descriptor waits on it.

Two properties of the lane keep the merge at full rate. Both compared columns come
from registered prefetch queues, so the compare-and-advance loop (a 16-bit
magnitude compare, a three-way select and the pointer and queue update) contains
no SRAM access. The leading entries come from the slots' context registers, so a
pass starts without waiting for the banks.

Errors are counted and traced, and they never stop the engine. A pivot whose
leading value is zero, infinite or NaN leaves every target of its descriptor
unchanged. A target whose leading column differs from the pivot's is left
unchanged. A result longer than 128 entries is cut to its first 128 entries. The
counters, trace events and writes for each case are listed in *Row-update engine
interface*, section "Errors".


Arithmetic
----------

The arithmetic is bit-exact. The Python reference model in the repository is the
authority, and where this text and the model differ the text is corrected.

Values are IEEE-754 binary32, rounded to nearest even, with these rules:

- An operand of ``recip``, ``mul`` or ``fms`` whose exponent field is 0 is taken
  as a zero of the same sign (flush on input).
- A result is first rounded to 24 significant bits as if the exponent range were
  unbounded. If the rounded magnitude is below 2^-126, the result is a zero with
  the result's sign (flush on output). A result that rounds up to 2^-126 is kept.
- A result that overflows after rounding is an infinity.
- Every NaN result is the canonical quiet NaN 0x7FC00000. Invalid operations (an
  infinity times zero, the difference of like infinities) give that NaN.
- The signs of exact zeros follow IEEE-754 for round to nearest (x - x = +0).

For a pivot with leading value ``p0`` and a target with leading value ``t0``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Definition
   * - reciprocal ``r``
     - ``recip(p0)``, the correctly rounded 1/p0
   * - multiplier ``m``
     - ``mul(t0, r)``, the correctly rounded product
   * - common column
     - ``fms(t, m, p) = round(t - m * p)`` with one rounding
   * - pivot-only column (fill-in)
     - ``fms(+0, m, p)``
   * - target-only column
     - ``t``, copied bit for bit without flush

The result of a target is taken over the union of the columns of ``target[1..]``
and ``pivot[1..]``, in ascending order, with each entry computed as in the table.
The eliminated leading entry is not written. An exact cancellation keeps its entry,
normally with the value +0.

A pivot whose ``p0`` is a zero after flush, an infinity or a NaN is a pivot error,
and every target of that descriptor is left unchanged. Only ``p0`` is checked.
Infinities and NaNs elsewhere in a row, and a multiplier that overflows, are
carried through the rules above.

A target whose leading column differs from the pivot's leading column is a lead
error and is left unchanged. A result of more than 128 entries is an overflow. Its
first 128 entries are written and the token reports a length of 128. A pivot error
takes precedence, so the targets of a descriptor with a pivot error report that
error and no other.


Forwarding
----------

The updated row must reach all four lanes as pivot data within 10 cycles of
leaving a lane's merge in exactly one case: the next descriptor's pivot is a
target of the pivot now being merged, and that descriptor is accepted (its last
word taken) before the row's first compare. The continuations of one pivot count
as one descriptor, so the row may be a target of any of them, and the next
descriptor is the first one that names another pivot. We count from the
compare-and-advance register that decides an entry and give each register on
the loop its cycle:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Register
     - Level
   * - 0
     - compare-and-advance register that decides the entry
     - lane
   * - 1 to 4
     - multiply-subtract stages, with fill insertion beside them
     - lane
   * - 5
     - lane output register (``out_`` ports)
     - lane
   * - 6
     - fill register of the captured lane's outputs
     - top
   * - 7
     - fill-port register
     - pivot
   * - 8
     - broadcast register (``pivot_`` ports)
     - pivot
   * - 9
     - pivot-port register
     - each lane

The entry is thus in every lane's pivot-port register 9 cycles after the
decision. We budgeted 9 registers. Our own script (``scripts/loop``) counts the
registers on this loop in the synthesized netlists of the lane, the pivot
partition and the top, and fails above 9. The lane's own part is a constant 5
cycles with no stall after the compare, and an assertion in the lane checks it.

The top adds one register on the loop (cycle 6). Each lane's ``out_valid``,
``out_entry``, ``out_eor``, ``out_error``, ``out_fwd`` and ``out_first`` are
registered in the band as they leave the lane, and the fill multiplexer works
from those registers. Without it the path from a far lane's output register
through the multiplexer into the pivot partition's fill-port register missed
setup at SS by 39.8 ps on 53 endpoints in flat timing over all levels (r14),
once its wire and input slew were counted. Now the lane to the register and the
register through the multiplexer to ``u_pivot`` are each one short hop. The
forwarding loop counts 9 registers against the limit of 10, so one register is
left, and the lanes may no longer add a multiply-subtract stage on it.

An assertion in the top checks that a directly forwarded entry is on the fill
port one cycle after it left the lane and on the ``pivot_`` ports three cycles
after it. The longest hop from ``u_pivot`` back to ``u_lane0`` or ``u_lane3``,
about 200 um, takes well under half a cycle with repeaters in the band. The
reciprocal of the new pivot follows its entries and is needed only when a lane
forms its first multiplier.

Every signal that goes with a captured row takes the same register, so the
rules below hold as before, one cycle later than at the lane's ports:

- The capture answers (``out_capture_valid``, ``out_capture_ok``) are
  registered beside the fill outputs, so an answer still reaches the capture
  engine no later than the row's first output, and may reach it in the same
  cycle.
- The fill select (``capture_select``) stays set from the CAPTURE command until
  the row's token has passed the register, because the capture engine ends the
  capture on the registered token.
- ``fill_valid``, ``fill_last``, ``fill_empty``, ``fill_buffer`` and
  ``fill_direct`` are formed from the registered outputs in one cycle, as the
  entry is.
- The direct decision reads ``direct_ok`` when the row's first output reaches
  the multiplexer. ``direct_ok`` is formed from the lane tags registered in the
  band, so it still describes the lanes' tags of the cycle before that output
  left its lane, as before the register.
- A memory fill entry waits in the read router's fill register while the
  registered captured output takes the port, as before.

These rules keep the fast path correct:

- Only a row in state waiting or resident is captured. The lane that holds it
  marks it and answers whether it has started to emit. A row that has started to
  emit, or is being written, is never captured, because the staging buffer would
  miss its first entries. Its pivot is read from memory after the write-back.
- The top drives each lane's ``cmd_aligned`` to 1 when no lane is on an earlier
  descriptor than that lane. Lanes are at most one descriptor apart, so this
  means that every other lane shows this lane's tag or the next one. A captured
  row is merged as soon as its lane's ``cmd_aligned`` is 1 and the row is in the
  read pair, ahead of the lane's other remaining targets. A lane that is ahead
  therefore waits for the lanes behind it, so that every fill pair is free when
  the row arrives, but a lane that is behind never waits for a lane that is
  ahead. This removes a deadlock of the earlier rule, which waited until all
  four lanes were on the same descriptor. A continuation that gave some lane no
  targets let that lane move on while the captured row's lane was still behind,
  and the two could never line up again.
- The captured row goes straight to the lanes (a direct broadcast) only if, when
  its first output reaches the fill multiplexer, its descriptor is the next to
  broadcast, every lane shows the previous descriptor's tag and no broadcast is
  in progress. A row that starts
  while some lane's fill pair still holds another descriptor, as when its own
  lane is behind, is stored in the staging buffer and broadcast later. It then
  cannot overwrite a pivot copy that a continuation still needs.
- The fill port carries one captured row at a time. The top has one capture
  engine, which requests a new capture only after the previous captured fill has
  ended and the row's TARGET command has gone out.
- A pivot read from memory has an engine of its own, so its job can start while
  a capture is pending or armed. It waits for its row's release if need be and
  is queued for reading, but its chunks wait while the capture for an earlier
  descriptor waits for its answer or is armed (section "Operation"). The two
  fills go to different staging buffers and may interleave entry by entry on the
  fill port. The captured lane has priority, because its output cannot stall,
  and a memory entry waits in the read router's fill register meanwhile. The
  entry unpacked behind it waits in a spare register, and unpacking stops only
  while the spare register is full, so the captured lane's claim on the port
  never reaches the read stream's ready.
- The top selects the captured lane onto the fill port by that lane's
  registered ``out_fwd``, not by its capture answer, so the answer and the
  row's first forwarded entry may arrive in the same cycle.

A staging buffer counts the descriptors that still need its pivot and is free
only when the count is zero and no fill or broadcast is active. A captured row
that ends with an error token and no entries cancels the capture, and the pivot
is read from memory once that row's index is clear in the top's table (the row is
unchanged in memory). A captured row that ends empty without an error is an empty
pivot, which is a pivot error for descriptor k+1.

The sequencer keeps the fast path common by putting the next pivot's row in the
last descriptor of the current pivot, after any continuations. Without it the
pivot still comes from memory after its write-back, or is captured and stored,
at a lower rate but with the same result. A row that is a target of an earlier
descriptor of the pivot is merged while its own lane, and usually every lane,
holds the continuation in its fill pair. It is stored, and broadcast once the
last lane has moved on to the continuation. Such a pivot misses the 10-cycle
limit, and only the sequencer rule avoids it. The lane that merges the row has
no free pivot slot until it has left the earlier descriptor, because its read
pair holds that descriptor with the row itself, its fill pair holds the
continuation, and a pair that is read is never written.

Holds
~~~~~

The lookup of a pivot takes about 14 cycles from the descriptor's last word to
the CAPTURE at the lane: the intake checks, the claim of a staging buffer, the
scoreboard lookup through two partition boundaries and back, the capture engine
and the lane's command register. A row that would make its first compare in that
time is therefore held until its CAPTURE arrives.

- As a header is taken, the top registers its pivot row from the descriptor port
  with the tag of the descriptor accepted before it, and at the next edge loads
  them into the command register of every lane as a HOLD (``cmd_op`` 3,
  ``cmd_count`` 0). Any other command to the same lane in that cycle goes
  first, so that the port does not reach the issue logic, and the HOLD follows,
  ahead of HEADER and TARGET commands. No header is taken while a HOLD is
  registered or waits for a lane's port.
- A lane that has the row unstarted, not captured and not known to have a lead
  or pivot error, in a slot of either pair or in a planned pass, marks it held.
  The lane keeps the newest HOLD, and a TARGET command of the tagged descriptor
  that names its row arrives held. The planner takes another target of the pair
  first, and a held pass that is already planned does not make its first step.
  Lanes without the row and rows that are not next are not delayed.
- A held row of the tagged descriptor is the case that section "Forwarding"
  binds. It stays held until its CAPTURE arrives, however long the descriptor
  waits at intake (for its descriptor slot, a staging buffer or an earlier
  target) and however long its packet pauses after the header. The CAPTURE
  always comes, because the lookup finds a held row waiting or resident, and
  every wait ahead of the lookup is for older descriptors, which the hold does
  not stop.
- A held row of an older descriptor counts its own ``HOLD_CYCLES`` (48) cycles
  from the HOLD that held it and is released when they run out. A HOLD that
  finds its row already held does not restart the count. Its CAPTURE may never
  come (a pivot that its lookup sends to memory, or a capture engine busy for
  longer), so it delays its row by at most 48 cycles, and costs the lane cycles
  only when no other target is left to merge. Once released, the row can be
  held again by a later HOLD.
- When intake rejects a packet, the top sends a RELEASE (``cmd_op`` 3,
  ``cmd_count`` 1) with the packet's pivot row instead, which ends every hold of
  that row.
- In the cycle in which a HOLD is in the lane's command register, no pass makes
  its first step, because the row compare is known only at the end of that cycle.
  A lane loses that cycle only when a pass would have started in it.

The HOLD reaches the lanes' command registers at the second edge after its
header is taken, or one edge later when another command to the lane goes first,
and a lane stops a first compare from the edge after that on. Intake takes no
word at the two edges after a header, so a packet's last word comes at the
third edge after its header at the earliest, and every descriptor whose last
word is taken before its row's first compare finds the row held. A HEADER or
TARGET command followed by a CAPTURE to the same lane would delay the HOLD by
two edges and could let such a row start. No testbench run has shown that order
(the HOLD gave way for one cycle only, always to HEADER or TARGET), and no test
forces it. The register
ahead of the HOLD keeps the descriptor port's paths within the west end of the
band. The second idle cycle of intake changes the merge rates below by less
than 0.002.

Hold cycles are visible as ``hold_stall`` in each lane's merge unit, which is 1
in every cycle in which a hold keeps the merge from its next step. The workload
run (``+test=workload +seed=1``) has one hold cycle. Most are in the protocol run
(``+test=protocol +seed=11``, 190 lane cycles in 23 holds) and in the
``index_reuse`` run (``+seed=12``, 195 lane cycles in 6 holds), where the CAPTURE
of a held row waits behind an earlier capture.

A descriptor accepted after its pivot's row has made its first compare cannot be
forwarded by any design, because the staging buffer would miss the entries
already sent. Its pivot is read from memory once the row's write-back has been
accepted, as for any row that has started to emit, and the result is the same.
The engine does not report such pivots apart from other pivot reads. The
testbench counts them as late lookups and times them from the row's first
compare, without the limit.


Lane outputs in the band
------------------------

A lane output crosses the band before it reaches the top's logic, up to about
400 um from ``u_lane3`` to the west end. No lane output may then pass deep logic
in the same cycle. The table lists every lane output, where it goes in the top
and the most gates that it passes before a register, counted in the generic
netlist of ``scripts/loop`` by ``scripts/loop/lane_outputs.py``. The slack is
that of the worst path through the port in the routed top of r14, timed at SS
through the partitions' views with the flow's parasitics and without OCV.

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 12 20

   * - Port
     - Goes to
     - Gates (r14 RTL)
     - Gates now
     - Slack in r14
   * - ``out_tag``
     - broadcast start and direct condition (registered now), HEADER,
       ``cmd_aligned``
     - 21
     - 9
     - -9.2 ps
   * - ``out_valid``, ``out_eor``, ``out_first``, ``out_fwd``
     - fill multiplexer and capture engine (registered now), write packer,
       completion
     - 13
     - 10
     - -1.7 ps
   * - ``out_entry``, ``out_error``
     - fill multiplexer (registered now), write packer's FIFO
     - 12
     - 0
     - +99.7 ps
   * - ``out_capture_valid``, ``out_capture_ok``
     - capture engine (registered now)
     - 11
     - 0
     - +43.4 ps
   * - ``out_index``
     - completion, write packer's FIFO
     - 7
     - 7
     - +278.8 ps
   * - ``load_credit``
     - the read router's credit count and ``row_rdata_ready``
     - 12
     - 13
     - +38.4 ps
   * - ``out_len``, ``out_row``
     - nothing
     - 0
     - 0
     - unconstrained

The top registers the lanes' fill outputs and capture answers (section
"Forwarding") and keeps a copy of each lane's ``out_tag`` one cycle late
(``lane_tag``). The broadcast start and the direct condition read that copy.
Before, ``out_tag`` reached ``u_read_request.queue_count``,
``u_dispatch.reserve_room`` and ``u_completion.dirty`` through the broadcast
request and the scoreboard port's grants, and missed setup at SS by 18.3 ps on
11 endpoints (r14). Each ECO round's repair met its margin there, and its routes
took the margin back.

The added cycle is allowed by the broadcast rule. A pivot of descriptor k is
broadcast only after all four lanes show the tag of k-1, and a lane that shows
k-1 cannot leave it before it holds the whole pivot of k, since a swap needs the
pivot and its reciprocal in the fill pair. So a tag that is one cycle old never
shows k-1 for a lane that has moved on, and the broadcast, stored or direct,
starts at most one cycle later than before and never earlier. No credit and no
order between requests depends on it. The direct condition is formed one cycle
later from the same late tags, and it is read one cycle later, when the captured
row's first output has passed the fill register. It therefore still describes
the lanes in the cycle in which that output left its lane.

Three lane outputs still reach logic of the top before a register:

- HEADER and ``cmd_aligned`` read ``out_tag`` through one compare of 4 bits
  into the command registers and the ``cmd_aligned`` register. The lane's
  planner waits exactly the two cycles in which ``cmd_aligned`` still
  describes the descriptor before a swap, so a third cycle would let a lane
  plan its captured row before the lanes are aligned. A HEADER one cycle later
  lowered ``merge_rate`` to 0.9489.
- ``load_credit`` sets the read router's credit count, which decides
  ``row_rdata_ready``. A credit one cycle later stops the read stream more
  often and lowered ``merge_rate`` to 0.9462. It had 38 ps of slack in r14.
- ``out_valid``, ``out_eor``, ``out_first`` and ``out_index`` feed the write
  packers' FIFOs and the completion unit's state updates through at most 10
  gates. Their worst path in r14 is the fill path, which is registered now.


Performance and the known limitation
------------------------------------

The sustained rate is one merged entry per lane per cycle whenever a pivot has at
least eight independent targets resident in the row stores, two per lane. We make
the condition precise as follows:

- A target is resident in a lane from the cycle in which its row has been written
  into the lane's row store until the cycle in which its pass decides its
  end-of-row token.
- A target is independent when no earlier descriptor still has its row in flight.
- The condition holds in a cycle when one descriptor has at least two resident
  independent targets in each of the four lanes.

The workload run uses rows of 16 to 128 entries, descriptors of eight or more
independent targets (every target is a fresh row), the sequencer rule above, a
read latency of 20 to 60 cycles, and a memory controller that never throttles
the streams. Its window is the steady part between the points at which 10% and
90% of the run's result entries have been written. We measure two figures over
that window:

- ``merge_rate`` is the number of entries written on ``row_wr`` (set mask bits)
  in the window, divided by four times its length in ``clk`` cycles. It counts
  every cycle of the window, including those in which the condition does not
  hold, and over seeds 1 to 20 it reads 0.006 to 0.034 below the rate in the
  condition. It is the figure of the sign-off testbench, which sees only the
  ports, and it must be at least 0.95.
- The rate in the condition is the share of lane cycles with a merged entry
  (a decision of the compare step) among the lane cycles of the window in which
  the condition holds. It is the specified rate. It needs the lanes' row-store
  contexts, so the merge monitor of the testbench measures it
  (``scripts/merge_rate``), outside sign-off.

The condition fails mainly at the end of a descriptor whose merges are shorter
than the reads of the next one. The next targets are read only after the lanes
have swapped pairs, and the row-read stream then runs at one beat per cycle.

A row that two descriptors in flight both target goes through memory between
them, because the later descriptor waits at intake until the earlier write-back
has been accepted. Consecutive descriptors that share most of their targets, as in
nearly symmetric circuit matrices, therefore run at about 30 / (38 + read latency)
of the sustained rate. We accept this limitation for now. The testbench reports
the rate of such descriptors as a figure of its own.

Measured with Verilator on the RTL with the top's fill and lane tag registers
in the band (section "Lane outputs in the band"). The first and last rows are
runs of the sign-off testbench (``signoff run --only bench``). The others come
from ``scripts/merge_rate`` over workload seeds 1 to 20. The figures are those of
``IN_FLIGHT`` 8.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 32

   * - Figure
     - Run
     - Result
     - Against
   * - ``merge_rate``
     - ``+test=workload +seed=1``
     - 0.9503
     - at least 0.95
   * - ``merge_rate``
     - ``+test=workload``, seeds 1 to 20
     - mean 0.9434, worst 0.9040 (seed 4)
     - 13 of the 20 seeds under 0.95
   * - rate in the condition
     - ``+test=workload +merge_monitor``, seeds 1 to 20
     - mean 0.9637, worst 0.9344 (seed 4)
     - seed 4 (0.9344) and seed 17 (0.9498) under 0.95; seed 1 0.9700
   * - ``dependent_rate``
     - ``+test=dependent +seed=2``
     - 0.4591
     - 30 / (38 + 26) = 0.47 at that run's mean read latency of 26 cycles

The condition holds in 83% to 95% of the window's lane cycles. Outside it, the
lanes wait mostly for the next descriptor's target rows on the saturated read
stream. Inside it, the two seeds under 0.95 lose 5.6% (seed 4) and 4.1% (seed
17) of their lane cycles in the same way: a lane has two targets of the next
descriptor resident but swaps pairs only once its third has been loaded as well.
The classes of every lost cycle are listed in *Verification*, section "Merge
rate".


Sizing
------

``IN_FLIGHT`` is the number of target rows that one lane and its share of the
scoreboard track, from dispatch until the write-back is accepted. It is planned at
8 and may be set from 4 to 12 in ``engine_pkg``. The scoreboard holds ``4 *
IN_FLIGHT`` entries, ``IN_FLIGHT`` for each lane. At most six of a lane's rows are
resident in its row store at once (three target slots in each pair).

``IN_FLIGHT`` moves the cell count more than any other parameter. We set it from
the cell counts of the first synthesis (run record *r01: first synthesis against
the plan*), which are Yosys cells
before scan, taps and placement buffers, with the macros left out. The size bar
of sign-off is 1.5 times each level's locked cell limit, counted in logic cells
(cells less buffers and ties).

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 30 22

   * - Level
     - Planned
     - First synthesis
     - Latest synthesis in r01
     - Size bar
   * - lane
     - 22,000
     - 29,520
     - 28,580
     - 66,000
   * - pivot
     - 19,000
     - 10,791
     - 12,164
     - 57,000
   * - top
     - 10,000
     - 44,537 (hierarchical)
     - 37,221 (flat), 34,861 logic cells
     - 30,000

The lane is 30% over its plan and the pivot partition at 64% of it, both well
within their bars. The top is over its size bar, so the size check of sign-off
fails at the top. We keep ``IN_FLIGHT`` at 8, because it sizes the scoreboard and
the index table but not the result FIFOs.

The top's own logic of the RTL as it stands is 34,164 logic cells in the flat
synthesis of the flow (36,555 cells with buffers and ties), against 35,424 in
run record *r04: placement after the throughput and timing fixes*. A
hierarchical synthesis of the same RTL, with the partitions as black boxes,
gives these counts (Yosys cells mapped to RVT, flip-flops before scan, 180 clock
gates not shown):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Unit
     - Cells
     - Flip-flops
     - Main contents
   * - ``packer_lane`` (4)
     - 10,448
     - 5,068
     - result FIFO of 12 entries, beat assembly and beat register, per lane
   * - ``dispatch``
     - 7,626
     - 2,041
     - index table of 32 regions, works and slots, target lists, lane commands
   * - ``read_request``
     - 3,450
     - 650
     - five requesters, two descriptors of reads per lane
   * - ``read_router``
     - 2,929
     - 1,319
     - 32 chunk entries, two pivot beat buffers, lane load register
   * - ``write_packer``
     - 2,007
     - 555
     - lane select, skid and output registers of ``row_wr``
   * - ``completion``
     - 1,674
     - 394
     - state updates per index, four descriptor slots, events
   * - ``intake``
     - 1,537
     - 451
     - descriptor buffer of 12 targets and the duplicate checks
   * - ``event_counters``
     - 1,171
     - 224
     - seven 32-bit counters
   * - ``pivot_control``
     - 1,151
     - 205
     - both fill engines and the broadcast queue
   * - ``control_regs``
     - 758
     - 108
     - AXI4-Lite port and registers
   * - ``trace``
     - 691
     - 267
     - eight-entry event buffer
   * - ``fill_mux``
     - 235
     - 9
     -
   * - total
     - 33,689
     - 11,296
     -

Storage sets the count. The flip-flops are a third of the cells, and most of
the rest select and load them. The result FIFOs must hold ``OUT_CREDITS``
entries each, because a lane may send that many outputs while ``row_wr`` is
stalled, and each write packer needs its beat register beside the assembly
register, since the lanes send without a gap and a packer that stopped for
each grant would run out of credits. The chunk queue covers a read latency of
60 cycles at one beat per cycle, and the index table holds the region of every
row in flight. Without the write packer's skid register the top is about 500
cells smaller with the same cycle counts, but ``row_wr_ready`` then reaches the
result FIFOs and misses setup by 90 ps at placement, so the skid register stays.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 22 14 14

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Insertion target
     - Insertion limit
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 30 / 8 ps
     - about 450 ps
     - 600 ps
   * - ``axi_clk``
     - ``axi_clk``
     - 2.0 ns, divided from ``clk`` outside the block, rising edges aligned
     - 40 / 8 ps
     - about 450 ps
     - 700 ps
   * - shift
     - ``clk`` and ``axi_clk``
     - 10.0 ns
     - 30 / 8 ps, 40 / 8 ps on ``axi_clk``
     -
     -

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The SDC
declares ``axi_clk`` as generated from ``clk`` by two, so paths between the clocks
are timed as synchronous and need no synchronizer. The insertion limits match the
memory controller's own tree. Skew across all registers of both clocks, partitions
included, is at most 100 ps.

Both clock ports are on the south edge at its west end. Every clock sink, in the
top and in the partitions, aims at one insertion delay of about 450 ps, which
leaves 150 ps of margin to the ``clk`` limit and 250 ps to the ``axi_clk`` limit.
The delay is split between the levels as follows (estimates):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Insertion delay
     - Skew
   * - top tree, clock port to each partition clock pin
     - about 250 ps
     - 30 ps
   * - partition tree, clock pin to registers and macros
     - about 200 ps
     - 30 ps
   * - top tree, clock port to the top's own registers
     - about 450 ps
     - within the same 30 ps

The two levels add up to 60 ps of skew. The paths to any two sinks have about
70 ps in common, down to the first trunk buffers, and about 380 ps apart. With 5%
OCV early on one branch and late on the other, that costs 2 x 0.05 x 380 = 38 ps,
and the total stays within the 100 ps limit.

The trunk runs east along the band on M6 tracks reserved for it. M7 runs north to
south and carries the top's straps, so it cannot carry an east-west trunk. A
partition's clock pin is at the middle of its south edge, and the top balances
``axi_clk`` to the same target at the AXI registers. Because the sign-off command
measures insertion and skew one level at a time, our own scripts measure both
flat, at every corner and mode, in ``make signoff``.


Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Each is asserted asynchronously at its port, passes a two-stage ``sync_2ff`` in
the top, and is then used as a synchronous reset of control state. The top
registers ``rst_n`` once more on its way into each partition, and the pivot
partition registers it again at its boundary. Both clocks must run while either
reset is low. The peers on each domain's interfaces are reset with it: the
memory controller's streams and the sequencer with ``rst_n``, the AXI master with
``axi_rst_n``.

We count a reset's length in the rising edges of its clock at which the port is
sampled low. The minimum lengths follow from the depth of each reset's path:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step on the reset's path
     - ``rst_n`` (``clk`` edges)
     - ``axi_rst_n`` (``axi_clk`` edges)
   * - first synchronizer stage samples the port
     - 1
     - 1
   * - a metastable first stage resolves late
     - 1
     - 1
   * - second synchronizer stage, then the top's registers clear
     - 2
     - 2
   * - partition reset register in the top, then the lanes clear
     - 1
     -
   * - reset register at the pivot partition's boundary, then the pivot
       partition clears
     - 1
     -
   * - path to the last register
     - 6
     - 4
   * - minimum length
     - 8
     - 4

A reset must stay low at its port until it has reached the last register of its
domain, so its minimum length is at least its path. ``axi_rst_n`` needs 4
``axi_clk`` cycles (8 ns). We round ``rst_n`` up from 6 to 8 ``clk`` cycles so
that both resets have the same 8 ns minimum and one pulse of that length serves
both. Every ``clk`` register then sees at least four reset edges together,
which covers a hand-off between the clocks (two ``clk`` edges per ``axi_clk``
cycle) that is in progress when the reset falls.

Let edge 1 be the first rising edge at which the port is sampled low. The top's
registers clear at edge 3, so every output of the domain that can start or accept
a transfer is low from edge 3 on, within 3 cycles of the fall. The lanes clear at
edge 4 and the pivot partition at edge 5. A port edge inside the first stage's
setup window may be seen one edge late, at either end of the reset.

Once the reset has taken effect at a level, every control output of that level
is known (0 or 1) and stays known. This holds for the top's ports from edge 3,
for the lanes from edge 4 and for the pivot partition from edge 5. Control
outputs are the valids, readies, flags, responses, tags, levels and credits, and
also ``row_rreq_beats``, ``row_wr_mask`` and ``scan_out``. Payload outputs
(addresses, data, entries, row ids, indexes, lengths and the reciprocal) are
defined only while their valid is 1.

On release, with edge 1 now the first rising edge at which the port is sampled
high:

- ``rst_n``: the top runs from edge 3, the lanes from edge 4 and the pivot
  partition from edge 5. ``desc_ready`` rises 4 ``clk`` cycles after ``rst_n``
  rises, right after edge 4 if ``ENABLE`` is set, so the first descriptor word
  can be accepted at edge 5. That descriptor's first command reaches the pivot
  partition some cycles later, when the partition is already running.
  ``row_rdata_ready`` and the domain's valid outputs are low at every edge up to
  and including edge 4.
- ``axi_rst_n``: the control registers run from edge 3, and no AXI handshake
  takes place before edge 4.

A reset of the ``clk`` domain alone does this:

- It clears all ``clk``-domain state. Descriptors in flight are lost, and the
  memory controller and the sequencer, reset with it, drop what they hold.
- The counters (``DESC_DONE``, ``ROWS_DONE``, every ``ERR_`` counter and
  ``TRACE_DROPS``) and ``STATUS`` read 0. The trace buffer is emptied.
- ``CONTROL`` and ``ROW_BASE`` keep their values, and the AXI port keeps working.
  A write to a counter during the reset is answered OKAY and has no effect.

A reset of the ``axi_clk`` domain alone does this:

- ``CONTROL`` and ``ROW_BASE`` return to 0 at edge 3. ``ENABLE`` drops, so no new
  descriptor is accepted, and ``TRACE_ENABLE`` drops, so no new trace event is
  raised. Intake takes ``ENABLE`` as 0 as soon as the synchronized reset falls,
  so ``desc_ready`` is 0 for a header from one ``clk`` cycle before edge 3, and
  no descriptor runs with the ``ROW_BASE`` that the reset set. A packet that
  waits at the port is taken once the host has set ``ROW_BASE`` and ``ENABLE``
  again.
- The AXI channels drop their valid and ready outputs and lose any transaction in
  progress. The AXI master is reset with them.
- The engine finishes every descriptor it has accepted, including a packet whose
  header was accepted before the reset. Counters keep counting, and events already
  in the trace buffer are still sent.

No port accepts a transfer while the logic behind it is in reset. What each port
shows during each reset is listed in *Row-update engine interface*, section
"Resets".

The assertions in the RTL are disabled while the reset of their module is
asserted. The RTL testbench does not start from a random state. Power-up from a
random state is exercised by the gate-level simulations of sign-off, which run
every testbench run from three random start states and from all ones.


Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1 and both clocks run at 100 MHz. Every flip-flop is a scan flip-flop. ASAP7's
scan cells have no asynchronous reset, which is why every reset inside the block
is synchronous. Clock gates (``ICGx1`` through the ``clock_gate`` wrapper) sit on
wide registers that load rarely, such as the beat buffers, prefetch queues and
pipeline stages, and their ``SE`` pin is tied to ``test_mode``.

Each chain holds flip-flops of one clock. Every partition has two chains on
``clk``, and the top adds two on ``clk`` and one on ``axi_clk``, for 13 in all:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - ``scan_in`` / ``scan_out`` bits
     - Chain
     - Clock
   * - 0, 1
     - ``u_lane0``
     - ``clk``
   * - 2, 3
     - ``u_lane1``
     - ``clk``
   * - 4, 5
     - ``u_lane2``
     - ``clk``
   * - 6, 7
     - ``u_lane3``
     - ``clk``
   * - 8, 9
     - ``u_pivot``
     - ``clk``
   * - 10, 11
     - top
     - ``clk``
   * - 12
     - top
     - ``axi_clk``

Of each partition's two bits, the lower one connects to the partition's
``scan_in[0]`` and ``scan_out[0]`` and the upper one to ``scan_in[1]`` and
``scan_out[1]``. In the RTL every ``scan_out`` is tied to 0, and the flow
stitches the chains.

The top passes ``scan_in[9:0]`` to the partitions and their chains to
``scan_out[9:0]`` through AND gates with ``scan_en``, so those outputs are 0
whenever ``scan_en`` is low. Without the gates, the chains of the far lanes
were functional paths of about 400 um to the west edge, and missed the
functional port budget by up to 89 ps at SS (r11). A tester reads the chains
only in shift, where ``scan_en`` is high.


Floorplan
---------

We size the floorplan from the first synthesis (section "Sizing"), with the
macros counted in utilization. The first plan sized it at 0.14 um2 per cell, for
a die of 460 x 162 um with lanes of 86 um and a pivot partition of 48 um. Those
figures are superseded. All dimensions are in micrometres, and the scripts snap
each outline to the placement grid (0.054 by 0.270 um), so the figures are
nominal to within one site or row.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 16 38

   * - Region
     - x
     - y
     - Size
     - Contents
   * - die
     - 0 to 530
     - 0 to 176
     - 530 x 176
     - about 3.0 to 1
   * - top band
     - 0 to 530
     - 0 to 42
     - 530 x 42
     - row-stream pins on the south edge, top logic, the clock trunk and all
       wiring between partitions
   * - ``u_lane0``
     - 8 to 113
     - 42 to 172
     - 105 x 130
     - 53% utilization
   * - ``u_lane1``
     - 121 to 226
     - 42 to 172
     - 105 x 130
     -
   * - ``u_pivot``
     - 234 to 274
     - 42 to 172
     - 40 x 130
     - 52% utilization, central so that the forwarding loop is short both ways
   * - ``u_lane2``
     - 282 to 387
     - 42 to 172
     - 105 x 130
     - mirrored (MY)
   * - ``u_lane3``
     - 395 to 500
     - 42 to 172
     - 105 x 130
     - mirrored (MY)
   * - ceded strip
     - 508.8 to 530
     - 0 to 176
     - 21.2 x 176
     - 4% of the width, free of partitions, top cells and wires only in the
       base revision

The partition sizes follow from their synthesized areas. The lane is sized from
its first synthesis. The pivot partition is sized from the latest synthesis of
r01, because its RTL had grown since the first (10,791 cells, 1,538 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Pivot
   * - cells after synthesis
     - 29,520
     - 12,164
   * - cell area after synthesis
     - 3,802 um2
     - 1,766 um2
   * - with scan flops, taps and ties
     - 4,153 um2
     - 1,976 um2
   * - macros
     - 4 x 702.2 = 2,809 um2
     - 2 x 280.9 = 562 um2
   * - total
     - 6,962 um2
     - 2,538 um2
   * - core at 53% or 52%
     - 13,136 um2
     - 4,880 um2
   * - core width over rows of 127.7 um
     - 102.9
     - 38.2
   * - outline, with 1.08 um from each edge to the core
     - 105 x 130
     - 40 x 130
   * - utilization of the core
     - 6,962 / 13,134 = 53.0%
     - 2,538 / 4,833 = 52.5%
   * - at the start of placement (run record r02)
     - 53.2%
     - 52.6%

The macro areas are those of the abstracts (16.72 x 42.0 um and 8.36 x 33.6 um).
The pivot partition's outline is rounded down to 40 um, so its core is 37.84 um
wide and its utilization 52.5%, within the check's 2 points of 52%. We kept the
plan's partition height of 130 um, so the larger areas widened the row of
partitions instead. An outline of exactly 3 to 1 would need partitions about
137 um tall and lanes about 100 um wide, for a die of about 506 x 169 um.

Across the die the widths add up to 530 um: a west margin of 8, four lanes of
105, the pivot's 40, four channels of 8 and an east margin of 30. The east margin
is the 21.2 um strip that will be ceded plus 8.8 um, so every partition stays
8.8 um west of the future edge. The west margin carries the wires from the
west-edge pins down to the band. The channels are 8 um against a limit of 12 um.
The height is 176 um: the band's 42, the partitions' 130 and a north margin of 4.

The band is sized by its wires, not its cells. Over a partition the top can use
only M7, which runs north to south, so every east-west connection runs in the
band on M2, M4 and M6. With intake, dispatch and the control registers at the
west end near their pins, and the read router and write packers beside the
row-stream pins, the busiest cut beside ``u_pivot`` carries about 800 signals
(estimate):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Signals crossing the cut
     - Count
   * - ``load_`` beats and valids to ``u_lane0`` and ``u_lane1``
     - 261
   * - ``out_`` and ``load_credit`` from ``u_lane0`` and ``u_lane1``
     - 188
   * - ``pivot_`` broadcast to ``u_lane0`` and ``u_lane1``
     - 88
   * - ``cmd_`` to ``u_lane2`` and ``u_lane3``, and credits to the west lanes
     - 94
   * - tags, capture answers and states from ``u_lane2`` and ``u_lane3``
     - 30
   * - ``sb_`` commands and answers
     - 49
   * - read requests, counter events and trace events
     - 90
   * - total
     - 800

The first sizing gave the long wires all of M4 and M6 at 80% use, 36.5 tracks
per um of height, and a band of 28 um. Global routing on it (run record r06)
left 13,442 overflows, nearly all on M6 over the band, because the top's own
cells (about 36,000 with scan, at 52% of the band's rows) take M2 and much of
M4 for their local wiring. We therefore size the band on M6 and half of M4:

- M6 has 1/0.064 = 15.6 tracks per um. With the band's M6 straps at a 10.8 um
  pitch in place of 5.4 um, they take about 7% of them, which leaves 14.5.
- Half of M4 gives 1/0.048 / 2 = 10.4 tracks per um.
- At 80% use, 800 signals need 800 / (0.8 x 24.9) = 40.2 um, so the band is
  42 um high.

The top's cells then fill 34% of the band's rows after global placement, against
the limit of 70% in our floorplan check. On this floorplan the top's placed
setup slack at SS was -34.3 ps with ideal clocks, against -303.5 ps on the
28 um band (run record r07).

Inside each lane, pair 0 is a column of two banks on the west side and pair 1 a
column on the east side, both against the north edge. The west column is mirrored
so that every bank's pins face the lane's logic, which lies south of and between
the columns. In the pivot partition the two staging buffers stand side by side
near the north edge. All partition signal pins are on the partitions' south edges
on M5, facing the band.

Partitions route on M1 to M6 and the top on M1 to M7. The row streams are on the
south edge, facing the memory controller. Descriptors, AXI and the test ports are
on the west edge, the trace port on the east edge, and the clocks and ``rst_n`` at
the west end of the south edge.


Power
-----

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. In the band the top has the same rails, M5 straps at a 5.4 um pitch and M6
straps at a 10.8 um pitch, which leaves M6 to the band's east-west wiring. The top
adds M7 straps over the whole die and has its supply pins on M7.

Static IR drop is limited to 3% per rail in all. Because the drops of the levels
add, we split the limit as 1.0% inside a partition (6.3 mV at 0.63 V) and 2.0% in
the top (12.6 mV). For the analysis each ``fakeram_256x64`` is counted at 3.0 mW
and each ``fakeregfile_128x64`` at 2.0 mW, 52 mW for the 18 macros. The activity
of the logic comes from the testbench's workload run. Figures that rest on the
abstract SRAM models are estimates.


Change after closure
--------------------

After the base revision closes, the device-model evaluator to the east takes a
strip of 4% of the block's width along the east edge, 21.2 um at 530 um. The
chip floorplan is fixed, so the outline shrinks to 508.8 x 176 um (about 3.1 to
1).

- The RTL and both partitions' layouts stay frozen, and the partitions' GDS is
  identical between the revisions.
- Only the top changes, and only at its new east edge. Its band becomes
  508.8 x 42 um. The base keeps no cell in the strip, so the revision keeps the
  base's cells, clock tree and routes. The rows, end caps and grid end at the
  new edge, and the nets of the trace pins and the few others routed near the
  edge are routed again.
- The south and west pins keep their coordinates and layers. The trace pins move
  onto the new east edge at x = 508.8.
- ``u_lane3`` ends at x = 500, 8.8 um west of the new edge, so no partition moves.
  The trace unit is the only logic tied to the east edge.

The second revision is signed off against the same limits as the first. A pin
comparison shows the south and west pins unchanged and the ceded strip empty.


Protocol models
---------------

The scoreboard, forwarding and staging-buffer rules are model-checked in Murphi
before their RTL is written. The models sit in ``model/protocol`` and check
ownership, data, order and deadlock at three descriptors, two lanes and three
rows (four in one list of the cycle model). That is the smallest size at which
a continuation descriptor and a late lookup of a forwarded row are both
reached. ``make model`` runs them outside CI.
Their results and what they leave out are in *Protocol model findings*.

The models found three faults in the first form of the rules and a missing
rule (F4). The rules in this specification and in *Row-update engine interface*
are the corrected ones:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Finding
     - Fault
     - Rule now
   * - F1
     - A captured row waited until all four lanes were on one descriptor. After a
       continuation that gave a lane no targets, that lane moved on and the
       engine deadlocked.
     - ``cmd_aligned`` of a lane is 1 when no lane is on an earlier descriptor,
       so a lane that is behind merges its captured row at once (section
       "Forwarding").
   * - F2
     - Two captured rows could leave their lanes together and meet on the fill
       port.
     - One capture engine, so a capture is requested only after the previous
       captured fill has ended. A memory fill of the other buffer may go on
       meanwhile (section "Forwarding").
   * - F3
     - A wait for a release event missed a release that came before the lookup
       answer, and the engine deadlocked.
     - Waits read the top's own table of indexes in use (section "Operation").
   * - F4
     - A capture answer that arrived with the row's first forwarded entry left
       the entry without a capture.
     - The fill multiplexer follows ``out_fwd`` of the captured lane, so both may
       arrive in the same cycle.

The models check these rules as written here, with the capture engine, the
memory engine and their job slot, and they fail when a rule is switched back
to its first form. Run with these rules, the models found a fifth fault
(F5), which the RTL now repairs as the models do. A pivot job waits in the job slot or
in an engine for the release of the index that its lookup named, while the
dispatch goes on and reserves the same descriptor's targets. When the pivot's
row is released meanwhile, a target can take that index, and the job then waits
for a row that cannot be merged before the job's own pivot is broadcast
(deadlock). The dispatch therefore reserves no index that a waiting pivot job
names. The case and its trace are in *Protocol model findings*.

The models do not have two of the changes made to reach the merge rate: target
reads queued before their TARGET commands and the order they keep, and a
broadcast that starts during its fill. Nor do they overlap one descriptor's
lookups with the previous descriptor's commands, as the dispatch does.
