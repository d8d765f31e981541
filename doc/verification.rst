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
started is timed as a figure only. Over the 12 runs of ``design.json``, with the
RTL and testbench before the hold (the case monitor as it is now, its hold input
tied to 0) and with both as they are now, which add one directed late lookup:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Count
     - Before the hold
     - With the hold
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
     - 23
   * - lane hold events and cycles (``hold_events``, ``hold_cycles``)
     - 0
     - 32 and 370

The three pivots that remain over the limit are targets of a descriptor ahead of
a continuation of the same pivot (forward seeds 3 and 8, and the F1 case of the
protocol run). They are stored and broadcast after the continuation, 129, 243
and 60 cycles after the compare, and stand as the listed miss of
``limit_violations`` in ``scripts/coverage/misses.txt``. The workload run
(``+test=workload +seed=1``) holds no row and keeps its ``merge_rate`` of 0.9507.

The workload at seeds 1 to 12 gives the same ``merge_rate`` to four places
with and without the hold (0.9027 to 0.9790, 0.9507 at seed 1), with at most 3
hold cycles in a run. These runs used a Verilator build of the bench with the
case monitor bound, as ``scripts/coverage`` has it, without coverage.

A bench outside the sign-off list can classify merge cycles by the lanes'
``hold_stall`` (cycles held for a pending pivot lookup), as the case monitor does
for ``hold_cycles``. ``limit_bound_held`` counts bound pivots whose row started
in the cycle after a held one (4), so it leaves out rows whose hold ended
while their lane merged another target.

The hold has two tests of its own that fail on the RTL without it. The
protocol run's capture sweep requires every pivot named 14 or more cycles before
its row's first write to come from its lane (12 errors without the hold). The
lane unit bench's ``capture_hold`` run sends a HOLD late in the pass ahead of a
row, then a CAPTURE 6 cycles after that pass's token or no CAPTURE at all.
Without the hold the CAPTURE is refused, and a row with no CAPTURE leaves 29
cycles before the timer would have let it.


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
     - 19 of 20 (95%)
     - 3, 6, 102
   * - pivot
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)
     - 15, 91, 101, 109
   * - top
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 26

The lane's list also has the ``protocol`` run (seed 11), since only that run
names pivots just before their row starts. Without it the lane draw keeps a HOLD
that never holds (lane 28) as a survivor. The lane and pivot draws were last run
with the hold in place, the pivot draw before it.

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
- **lane 102** (pair 0 takes its tag on every cycle but the header's). The tag then
  loads one cycle after the header with the same value, because dispatch sends the
  header's tag with every TARGET command and a capture keeps it. It is read only at
  the pair swap (``lane_context.sv:409``), which comes at least two cycles after the
  header because ``fill_ready`` is registered. The lane unit bench catches it in
  three capture runs.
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
