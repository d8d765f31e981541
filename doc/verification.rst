============
Verification
============

The top-level testbench (``tb/row_update_engine_tb.sv``, with its tests in
``tb/row_update_engine_tests.svh``) is the sign-off bench of the engine and of
both partitions, which are tested through the top. Its test list and seeds are in
``design.json``. The lane and pivot partitions also have unit benches
(``tests/lane/run.sh`` and ``tests/pivot/run.sh``) that drive their ports
directly, including sequences that the top never produces.


Forwarding limit
----------------

The case monitor (``tb/case_monitor.sv``), which ``scripts/coverage`` binds into
the top, judges each pivot at its first broadcast entry against the rule of
*Row-update engine specification*, section "Forwarding". A pivot is bound by the
10-cycle limit when its row is a target of the pivot before it (continuations
counted with it), its descriptor's last word was taken before the row's first
compare, and the row has an updated result. Every other pivot whose row has
started is timed as a figure only. Over the first 12 runs of ``design.json``,
with the RTL and testbench before the hold (the case monitor as it is now, its
hold input tied to 0) and with both as they are now (the HOLD sent from its
register, design review C6):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Count
     - Before the hold
     - Now
   * - bound pivots (``limit_bound``)
     - 168
     - 169
   * - direct captures among them
     - 153
     - 166
   * - read from memory among them
     - 12
     - 0
   * - over the limit (``limit_violations``)
     - 15
     - 3
   * - late lookups (``limit_free_late_lookup``)
     - 23
     - 24
   * - lane hold events and cycles (``hold_events``, ``hold_cycles``)
     - 0
     - 565 and 1,169

The coverage step of ``make ci`` adds the directed tests ``bound_wait`` and
``axi_reset_header`` to these runs, since the sign-off bench takes 12 runs at
most. They bring 5 more bound pivots, all direct, so its 14 runs give 174 bound
pivots, 171 direct and 3 over the limit.
The three are targets of a descriptor ahead of a continuation of the same pivot
(forward seeds 3 and 8, and the F1 case of the protocol run). They are stored,
and broadcast once the last lane has moved on to the continuation, 244, 130 and
61 cycles after the compare, and stand as the listed miss of
``limit_violations`` in ``scripts/coverage/misses.txt``. The case monitor counts
the bound pivots of this kind apart (``limit_bound_behind_continuation``) and
gives the worst latency of all other bound pivots (``limit_bound_last_worst``,
9 cycles). The RTL cannot bring them under the limit (*Design review*, row H3).
The workload run (``+test=workload +seed=1``) holds one row for one cycle and
keeps its ``merge_rate`` of 0.9503. These runs used a Verilator build of the
bench with the case monitor bound, as ``scripts/coverage`` has it, without
coverage.

A bench outside the sign-off list can classify merge cycles by the lanes'
``hold_stall`` (cycles held for a pending pivot lookup), as the case monitor does
for ``hold_cycles``. ``limit_bound_held`` counts bound pivots whose row started
in the cycle after a held one (4), so it leaves out rows whose hold ended
while their lane merged another target.

The hold has tests of its own that fail on the RTL without it. The
protocol run's capture sweep requires every pivot named 14 or more cycles before
its row's first write to come from its lane (12 errors without the hold). The
lane unit bench's ``capture_hold`` run sends a HOLD late in the pass ahead of a
row, then a CAPTURE 6 cycles after that pass's token or no CAPTURE at all, and
in a quarter of its descriptors a HOLD under the row's own tag followed by a
CAPTURE or a RELEASE three timer lengths later. Without the hold the CAPTURE is
refused, and a row with no CAPTURE leaves 29 cycles before the timer would have
let it. Without the bound hold of a planned pass, a bound row leaves 88 cycles
before its CAPTURE.

``+test=bound_wait`` sends the case of a bound pivot whose descriptor waits at
intake: B's pivot is a target of the continuation before it, and B waits for
its descriptor slot while writes are held, for 20, 40 and 60 cycles after its
last word, then after a 400-cycle pause inside its packet, and once with its
lookup about 140 cycles after its HOLD. A round fails when the row is read from
memory as a pivot or, with the case monitor, reaches the lanes over the limit.
On the RTL before the bound holds (release 1.0.2) four rounds read the row
from memory, at 46 to 112 cycles (``+seed=3``, 8 errors with the case
monitor). ``+test=axi_reset_header`` drives ``axi_rst_n`` low while a packet
waits at the port, at 22 phases against the descriptors, and fails on a header
taken after the reset has cleared ``ENABLE`` and ``ROW_BASE`` and before the
host sets ``ENABLE`` again, or on a row read or written outside the named rows.
On release 1.0.2 a header is taken in the cycle after the clear and its rows
are read at ``ROW_BASE`` 0 (``+seed=4``, 8 errors).


Mutants
-------

We draw and run the mutants of each level with

.. code-block:: none

   signoff run signoff/LEVEL.toml --only mutants --out DIR -j 4

for ``lane``, ``pivot`` and ``row_update_engine``. Each draw takes 30 mutants over
all modules and 20 more in control logic and runs the top's bench against each. A
partition's mutants are placed in ``u_lane0`` or ``u_pivot`` and run with the tests
listed in ``designs/lane.json`` or ``designs/pivot.json``, the top's with those of
``design.json``. The draw follows the text of the RTL, so a change to the benches
draws the same mutants again. The unit benches do not count in the draw. For a
mutant that the top cannot reach, we apply it by hand to a copy of the RTL and run
the unit bench of its partition there.

With the ``corners`` test in all three lists, the draws catch:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - lane
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 3, 6
   * - pivot
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)
     - 15, 91, 101, 109
   * - top
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 26

The lane's list also has the ``hold_timer`` run (seed 15), in which a row of an
older descriptor must keep its timed hold until a CAPTURE that comes within
``HOLD_CYCLES``. It catches lane 21 and control 110, which change the slot
timer. Its ``planned_hold`` run (seed 16), in which a bound row is a planned
pass that has not started when its HOLD arrives and is captured more than
``HOLD_CYCLES`` later, catches lane 13 and 29, which change the bound flag of a
planned pass. The lane's list also has the ``protocol`` run (seed 11), since
only that run names pivots just before their row starts. Without it the lane draw keeps a
HOLD that never holds (lane 28) as a survivor. Every draw was last run on the
RTL with the bound holds: the lane's at ``1fa5b02``, the pivot partition's in
r25's sign-off run and the top's at ``ad02b9e``.

The lane draw also sets aside two mutants that invert one bank address bit at
every access, and proves two others equivalent. The top's control draw proves one
equivalent.

The ``corners`` test of the top's bench was written for the survivors that a legal
stimulus at the top's ports can show. It catches these:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Caught by
   * - lane 1
     - a NaN in the first operand of ``fp_multiply`` is not seen
     - special target leads: a NaN ``t0`` gives an infinite multiplier instead of
       NaN
   * - lane 16
     - bit 57 of the leading zero count reads as a one
     - a cancellation that leaves the leading one in bits 0 to 4 of the frame
       (results of -i * j * 2^-46)
   * - pivot 2
     - divisor bit 3 inverted in the digit 1 multiple of quotient digit 9
     - pivots whose reciprocal changes in its last bit, found by a bit-exact model
       of the digit recurrence
   * - pivot 16
     - divisor bit 12 cleared for quotient digit 12
     - as pivot 2, with a second list of leading values
   * - pivot 25
     - scoreboard entry 31 never matches a lookup
     - writes held while three descriptors of equal rows fill all 32 entries, then
       a pivot at index 31, which is read from memory before its write
   * - top 21
     - ``fill_started`` of buffer 1 cleared in every cycle in which the
       dispatch's buffer is 1, except in the cycle of a fill's claim
     - broadcast during the fill: a 128-entry pivot read into buffer 1 behind a
       short descriptor, whose target is then written 169 cycles after the last
       pivot beat instead of 40 to 42

Top 21 survived the top's draw until the broadcast rounds were added. With
them the draw catches 29 of 30 mutants and 20 of 20 in control logic, and
only top 26 survives (``signoff run signoff/row_update_engine.toml --only
mutants``). The rounds check that a
pivot's broadcast starts once the fill's first entry has reached the fill port
and then trails the fill (*Row-update engine specification*, section
"Operation", and *Row-update engine interface*, section "Pivot rules"). The
broadcast sends one entry per cycle, so one held until the end of a 128-entry
fill would still be sending for 128 cycles after the last pivot beat is taken.
Each round therefore requires the target's first write less than the pivot's
length after that beat. Three rounds put the pivot alone into buffer 0, and
three put it into buffer 1 behind a descriptor whose 40-entry pivot still holds
buffer 0, each at a read latency of 1, 20 and 60 cycles.

The draw places the change in buffer 1's copy of the loop only. A broadcast of
buffer 1 then waits for the end of its fill while buffer 1 is the last buffer
claimed, which is the case for the newest descriptor's pivot. The data stay
the same and only the timing changes. We applied the change by hand to a copy
of the RTL and built the bench with Verilator on the copy and on the RTL:

- ``+test=corners`` at seeds 14, 3 and 7 fails on the copy in each of the
  three buffer 1 rounds (169 cycles) and passes on the RTL, where all six
  rounds give 40 to 42 cycles.
- The other eleven runs of ``design.json`` pass on the copy, as in the draw.
  On the RTL all twelve pass, and every run but ``corners`` gives the same
  cycle count and figures as before the rounds. ``corners`` grows from 45,330
  to 49,338 cycles.
- ``signoff run signoff/row_update_engine.toml --only bench`` passes its bench
  check with the rounds in (16 of 16 items).

The change can also leave the flag of buffer 1 set from an earlier fill
through a claim that is granted in the first cycle after the dispatch turns to
buffer 1, so that the broadcast starts before the fill's first entry. A copy
that also prints each broadcast found no such start in the twelve runs. The
same change in buffer 0's copy makes one in the first slot reuse round of
``corners``, and that run then fails on a hang and 48 memory beats that differ
from the reference.

The mutants that survive have these reasons:

- **lane 6** (``out_row`` bit 13 cleared in stage 2 of ``fill_insert``). The top
  does not read the lanes' ``out_row`` (``lane_out_row`` at
  ``row_update_engine.sv:139`` is connected and never used). The lane unit bench
  checks ``out_row`` and catches it in most of its runs.
- **lane 3** (a pivot error read as no error where the lane decides whether a
  HOLD holds a row in a slot). Such a row is held until its CAPTURE or the
  timer, and ends with an error token and no entries either way, so only its
  timing changes, and the top's bench has no check on the timing of error rows.
  The lane unit bench's ``capture_hold`` run holds rows with a lead or a pivot
  error and requires them to leave at once, and catches it, as it catches the
  same change to the lead error bit.
- **pivot 15** (the reciprocal's NaN flag stuck at 0). A NaN ``p0`` then gives a
  zero reciprocal instead of the canonical NaN, but every NaN is a pivot error, the
  lanes leave the targets unchanged, and *Row-update engine interface* does not
  define ``pivot_recip`` for an error. No bench can tell the two apart.
- **pivot 91** (the direct path not qualified by the entry valid). ``fill_mux``
  raises ``fill_direct`` only with ``fill_valid`` and never with ``fill_empty``
  (``fill_mux.sv:132`` to ``137``). The pivot unit bench drives ``fill_direct`` at
  random between fills and catches it at once.
- **pivot 101** (scoreboard entry 8 keeps the state WAITING). A pivot looked up
  while its row at index 8 is emitting or writing then becomes a capture job
  instead of a wait job (``dispatch.sv:506``). The lane refuses the capture of a
  started row, and the capture engine then waits for the release and reads the row
  from memory, as the memory engine would have done. The data are the same and
  only the engine that carries the job changes. A case where that engine being
  busy delays a later capture would show it through the read counts, but we have
  not built one. The pivot unit bench checks the state of every lookup and
  catches it.
- **pivot 109** (``valid_stage[7]`` of the reciprocal holds through a reset). The
  held valid leaves the unit about six cycles after the partition's reset ends,
  and the staging unit drops a result that no request waits for
  (``staging.sv:137``). At the top, no pivot entry can reach the staging unit that
  soon after a reset. The ``corners`` test resets the engine at each cycle of a
  reciprocal and shows no difference. The pivot unit bench now fills a buffer in
  the first cycles after such a reset and catches it in its ``reset`` test.
- **top 26** (``empty_port`` ignored in the fill qualifier). ``fill_mux`` never
  raises ``fill_valid`` together with ``fill_empty``. The pivot unit bench drives
  both in its ``fill_empty`` test and catches it.


Merge rate
----------

The workload run measures ``merge_rate`` at the ports. To see where the lanes
lose cycles, and to measure the rate in the condition of *Row-update engine
specification*, section "Performance and the known limitation", we bind a merge
monitor (``tb/merge_monitor.sv``) into the top. Like the case monitor, it reaches
inside the design, so it is compiled only by its own script and never into the
sign-off bench:

.. code-block:: none

   scripts/merge_rate/run.sh [--out DIR] [--seeds N] [--first SEED]

The script builds the bench with the monitor, runs ``+test=workload +seed=S
+merge_monitor`` for seeds 1 to 20 by default, four at a time, and prints each
seed's ``merge_rate`` and rate in the condition, then the mean and worst seed of
every class. The monitor is silent without ``+merge_monitor``.

In every cycle after reset the monitor gives each lane exactly one class, the
first in this order that applies. The window is that of ``merge_rate``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Class
     - The lane's compare step in that cycle
   * - merged entry
     - decides an entry
   * - overflow drain, write back-pressure, end-of-row token
     - has a pass that drains an overflow, has no output credit, or decides a
       token alone
   * - pass start, bank read gap
     - waits for a prefetch queue head, before or after the pass's first step
   * - pass setup, captured row waits for ``cmd_aligned`` (or for it to settle)
     - has no pass, and the planner takes one in this cycle or holds a captured
       row
   * - next descriptor (four in flight, no staging buffer, none at intake,
       lookups and reservations, TARGET command not sent)
     - has planned every pass of its read pair, and its fill pair lacks the next
       header or a TARGET command
   * - pivot (write-back, capture, read, slower lane, registered lane tag,
       previous broadcast, starting, in progress, waits for its fill, last
       entry on its way)
     - as above, and the fill pair lacks its pivot, by the state of the pivot's
       fill and broadcast
   * - load (not yet requested, read latency, stream held for a TARGET command,
       a load credit or a pivot beat buffer, stream busy with other lanes' rows,
       own beats arriving)
     - as above, and a target row of the fill pair is not loaded, by the state of
       the read stream
   * - reciprocal, multiplier, row swap
     - as above, and the fill pair lacks its reciprocal or a multiplier, or is
       complete and the swap is under way
   * - unclassified
     - none of the above

The broadcast start reads the lane tags from the top's register in the band
(``lane_tag``), one cycle after the lanes' own ``out_tag``. A queued pivot
whose fill has started, or needs none, and that finds no broadcast busy
therefore waits one more cycle after the last lane's ``out_tag`` has reached
the previous tag. That cycle is "pivot broadcast waits for a registered lane
tag". It is tested after "slower lane", which reads ``out_tag``, and only while
the broadcast queue holds the pivot. A cycle in which the queue is empty, or in
which every registered tag already shows the previous tag, still fits no class.

An unclassified cycle fails the run through the bench's error count, and the
script fails when a run has one, when a run's classes do not add up to four
times its window, or when a run crashes, times out or fails for any reason but
its rate. A new class, such as a hold of a lane's first compare while a pivot
is looked up, takes one code, one name and one test in ``classify``, placed
before the classes that it must take precedence over. That hold keeps a planned
pass from its first step, so its test goes among those of a pass at the compare
step, ahead of "pass start".

The monitor counts a target as resident from its ``row_loaded`` flag until its
pass's token, and takes every workload target as independent, because each is a
fresh row. We saw the checks fail on bad input. With "row swap" returned as
unclassified, seeds 1 and 2 reported 82 and 56 unclassified lane cycles, both
runs ended with ``BENCH FAIL`` and the script with ``MERGE TABLE FAIL``. A log
cut short by five lines, and one ending with ``exit 124``, each failed the table.
The monitor without the registered lane tag class, on the RTL with the fill and
tag registers, also failed the table: 2, 6 and 3 unclassified lane cycles at
seeds 2, 3 and 20, the first at cycle 4404 of seed 2. In each of them one
lane's registered tag still showed the descriptor before the previous one.

Seeds 1 to 20 (``scripts/merge_rate/run.sh`` on the RTL with the top's fill and
lane tag registers and the lanes' own hold ages, design review rows T1, T2 and
V2), shares of the lane cycles of
the window, and of those in which the condition held:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Class
     - Window, mean
     - Largest (seed)
     - Condition, mean
     - Seed 4
   * - merged entry
     - 0.9435
     - 0.9799 (9)
     - 0.9637
     - 0.9031
   * - load: stream busy with other lanes' rows
     - 0.0314
     - 0.0593 (4)
     - 0.0206
     - 0.0593
   * - load: own beats arriving
     - 0.0101
     - 0.0191 (4)
     - 0.0067
     - 0.0191
   * - pivot broadcast in progress
     - 0.0064
     - 0.0196 (3)
     - 0.0010
     - 0.0056
   * - pass start, first entries from the banks
     - 0.0027
     - 0.0040 (4)
     - 0.0030
     - 0.0040
   * - load: held for a TARGET command, a load credit, not yet requested
     - 0.0016
     - 0.0029 (4)
     - 0.0016
     - 0.0029
   * - row swap
     - 0.0015
     - 0.0023 (4)
     - 0.0017
     - 0.0023
   * - pivot: fill wait, slower lane, capture, last entry, starting
     - 0.0014
     - 0.0053 (3)
     - 0.0001
     - 0.0012
   * - pass setup after planning
     - 0.0008
     - 0.0013 (4)
     - 0.0009
     - 0.0013
   * - write back-pressure, multiplier, cmd_aligned, reciprocal, pivot beat
       buffer
     - 0.0006
     - 0.0014 (16)
     - 0.0007
     - 0.0011
   * - pivot broadcast waits for a registered lane tag
     - 0.0000
     - 0.0001 (3)
     - 0
     - 0
   * - row held for a named pivot's capture
     - 0.0000
     - 0.0001 (15)
     - 0
     - 0
   * - unclassified
     - 0
     - 0
     - 0
     - 0

No window had an end-of-row token alone, an overflow drain, a bank read gap, a
descriptor that waited at intake or in dispatch, a missing TARGET command, a
load that waited on read latency alone, or a pivot that waited for a
write-back, a memory read or the previous broadcast. The passes follow one
another without a bubble, and the token leaves with the last entry.

The registered lane tags cost little. Their class took 8 lane cycles in the
windows of all 20 seeds (6 at seed 3 and 2 at seed 2), none of them in the
condition, and 3 more outside the window of seed 20.

Over the 20 seeds ``merge_rate`` has a mean of 0.9434 and is 0.9040 at seed 4,
with 13 seeds under 0.95. The rate in the condition has a mean of 0.9637 and is
0.9344 at seed 4 and 0.9498 at seed 17, the only seeds under 0.95. Seed 1, the
sign-off run, gives 0.9503 and 0.9700. These are the figures with the HOLD
sent from a register a cycle after its header and intake idle for two cycles
after each header. With the HOLD sent in the header's cycle and one idle cycle
the same runs gave 0.9027 and 0.9332 at seed 4 and the same to four places
elsewhere, and ``+test=dependent +seed=2`` gave 0.4597 where it now gives
0.4591. Before the lanes' own hold ages the same
runs gave 0.9433, 0.9031, 0.9639 and 0.9331 (0.9497 at seed 17), and 0.9503 at
seed 1. The monitor changes no cycle of the design.

The loads account for about three quarters of the lost cycles. In nearly all of them the
read stream delivers a beat in every cycle, to this lane or another, so the
stream is saturated. A lane reads the next descriptor's targets only after it
has swapped pairs, and the stream carries every target and each pivot read from
memory at one beat per cycle. When a descriptor with short merges is followed by
one with long target rows, or by a pass where every column matches (no fill-in,
so the reads are as long as the results), the reads take longer than the merges.
Most of these cycles fall outside the condition. Inside it, a lane already holds
two targets of the next descriptor but does not swap until its third is loaded.

We changed no RTL. The causes that the top could remove are small: the stream
held at its head for another lane's TARGET command or load credit, and reads
not yet requested, together 0.0016 of the window. Both larger causes lie in the
lanes or in the read stream's width:

- A lane that swaps pairs once two targets of the next descriptor are loaded,
  and merges the third when it arrives, would recover most of the load cycles
  inside the condition: up to 0.029 of the condition's lane cycles on average
  and 0.056 at seed 4 (estimate from these classes). It changes the lane's
  context and merge, and a pair that is read while it is still written needs
  the banks to take reads and writes in one cycle, which the single-port banks
  do not.
- The cycles at the start of a pass and at a swap (pass start, row swap and
  pass setup, 0.0050 of the window together, 0.0076 at seed 4) come from the
  lane's planner and context, and a change there is also lane RTL.

Not run: the monitor on the gate-level netlists, and the monitor in CI. The
classification of a cycle follows our reading of the lane's context and merge
registers, and a change to them needs the monitor's tests changed with it.
