=============
Design review
=============

Before any design work, the plan was reviewed by working concrete cases through it
step by step: area and pins against the floorplan, timing budgets across the
partition boundaries and corners, the clock and power plans, and the design's own
hazards. Each row is a fault shown by a failing case, and the plan was fixed
before the RTL was written. A second review, made once the protocol between the
top and the partitions had been fixed, added the cases S1 to S4. The Murphi
models of that protocol then found F1 to F5 (*Protocol model findings*), and the
rules were changed as those rows state. Later changes to the architecture are
reviewed in the same way and add rows here.

The changes made to reach the merge rate (reads queued a descriptor ahead, early
load credits, a broadcast that starts during its fill, a memory fill beside a
capture, the lane choice by work and the double-buffered write packers, all in
*Row-update engine specification*) and the later timing and size changes of the
top were reviewed the same way. We worked the cases listed under *Merge-rate and
timing changes* through the top's RTL and the specification, cycle by cycle where
the order mattered, and ran each one that the testbench can reach. That review
added M1. Every other case listed there works, and the list names what protects
it.

The runs named below are runs of the top-level testbench. The Murphi models are
those in ``model/protocol``, run by ``make model``. Their ``model-faults`` target
switches each repair off again and requires the model to fail. Where the models
check an earlier form of a repair than the rule adopted, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Test or run
   * - R1
     - With 64-bit entries, four to a beat, the four lanes need exactly one beat
       per cycle. A 25-entry result takes 7 beats (28 places), so writes run at
       25/28 = 0.89 of the rate at most. A row read at four entries per beat
       into a lane that stores two per cycle halves the read stream.
     - high
     - Entries packed at 48 bits, five to a beat (``row_wr_mask[4:0]``), for 25%
       headroom. Reads in chunks of at most two beats, rotated over the lanes,
       into a two-beat load buffer in each lane.
     - workload (``merge_rate`` at least 0.95 with rows of 16 to 128 entries),
       throttle (``row_wr_ready`` and ``row_rdata_valid`` throttled). Measured
       0.9503 at ``+test=workload +seed=1`` (0.9507 before T1 and T2). Over
       workload seeds 1 to 40 the mean is 0.945 (0.903 to 0.979), so the margin
       is thin and depends on the mix of row lengths.
   * - R2
     - Descriptor 2's pivot T1 is looked up after lane 0 has sent 5 of T1's 19
       entries. Staging receives entries 6 to 19 and the reciprocal of entry 6,
       so every result of descriptor 2 is wrong. A lookup after T1 has left the
       lane but before its write is accepted never completes, and the engine
       hangs.
     - high
     - Scoreboard states waiting, resident, emitting and writing. Only a row that
       has not started to emit is captured. Otherwise the pivot is read from
       memory after the write-back.
     - Murphi models (late lookup), forward (a lookup in each state)
   * - R3
     - The requirement counts from leaving the merge, so the multiply-subtract
       (at least four stages at SS) comes first. With two pipeline registers in
       the top the loop takes 10 to 11 cycles.
     - high
     - The loop is counted from the compare-and-advance register, with a budget
       of 9 registers (up to five multiply-subtract and fill stages). The RTL has
       four multiply-subtract stages with fill insertion beside them, then the
       lane output, pivot fill port, broadcast and lane pivot port registers, 8
       in all. The top added no register on the loop at first, and one since T1
       (9 in all). The reciprocal follows separately.
     - ``scripts/loop`` (8 registers counted on the synthesized netlists of the
       lane, the pivot partition and the top, fails above 9). The lane's
       assertion that ``out_`` follows the compare register by exactly 5 cycles
       and the top's ``forwarding_latency`` assertion (a direct fill entry on
       ``pivot_`` 2 cycles later), in every run, with captured rows in forward.
       The case monitor of ``scripts/coverage`` times, in every run, each pivot
       that the limit binds, from its row's first compare to the lanes' pivot
       port. Direct captures take 8 cycles. Late lookups are covered by H1.
   * - R4
     - Lanes 1 to 3 are still merging descriptor 0, with descriptor 1 in their
       fill pairs, when lane 0 sends descriptor 2's pivot. They have no place for
       it and take it about 700 cycles later, against 10 cycles for all four
       lanes.
     - high
     - The lane holding the captured row merges it ahead of its other targets,
       but a lane that is ahead waits until no lane is on an earlier descriptor
       (the rule as corrected for F1), so every fill pair is free when it
       arrives. A pivot buffer in each lane would also work, but it adds SRAMs
       beyond the 18 of the plan.
     - Murphi models (three descriptors), forward (uneven lanes, latency
       assertion)
   * - R5
     - Descriptors 1 and 2 both name pivot P. All lanes copy P from staging
       buffer 0 for descriptor 1, and the buffer is released. Descriptor 3 fills
       it with Q, and descriptor 2's rebroadcast sends Q as P without any error.
     - high
     - Each staging buffer counts the descriptors that still need its pivot and
       is free only at zero. The model grows to three descriptors.
     - Murphi models, forward (a continued pivot followed by a new one)
   * - R6
     - A 138-entry result either writes past beat 25 into the next row's region
       or never sends its last beat, so its scoreboard entry is never released.
       A one-entry target on a one-entry pivot gives an empty result and hangs
       the same way.
     - high
     - Every target ends with an end-of-row token carrying its length and error
       flags, and is released on that token once its beats are accepted. Writes
       stop at 128 entries (26 beats).
     - errors (overflow, empty results, a full scoreboard)
   * - R7
     - Row A is listed twice. Both copies go to lane 0, the second waits for the
       first, and the first is never merged because the lane waits for all three
       of its targets. A pivot listed as its own target is rewritten as
       P - m * P.
     - medium
     - Intake compares all row ids of a descriptor and rejects duplicates and a
       pivot named as a target, with an error count and a trace event.
     - errors (rejection cases)
   * - R8
     - ``rst_n`` falls while the memory controller holds 86 read beats and its
       stream logic is not reset. The first read after the reset takes the old
       row's tail as its own. A reset in the middle of a descriptor turns word 3
       into a header.
     - medium
     - The stream peers are reset with ``rst_n``, as an interface requirement,
       and descriptors are framed by ``desc_last``.
     - resets (mid-traffic, minimum length, an access in the first cycle after
       each reset, peers reset together)
   * - R9
     - Top registers at 250 ps and partition registers at 450 ps are 200 ps
       apart. Even with every sink at 450 ps, 50 + 50 ps of skew plus 5% OCV on
       about 380 ps of separate branches gives about 138 ps. An east-west trunk
       on M7 is impossible, because M7 runs north to south and carries the
       straps.
     - high
     - One insertion target of about 450 ps for every sink, 30 ps of skew per
       level and about 40 ps left for OCV. The trunk runs on reserved M6 tracks
       in the band.
     - own insertion and skew scripts, flat, at every corner and mode
   * - R10
     - A 15-entry target on a 15-entry pivot with the same columns needs 16
       cycles for 14 outputs (0.875), because reads alternate strictly between
       the queues and the leading entries come from the banks.
     - medium
     - Each bank serves whichever queue needs its next entry. A row's leading
       entry is kept in its context and the row is stored from its second entry.
     - workload (passes where every column matches, ``merge_rate``), 0.9507
       at ``+test=workload +seed=1``, mean 0.945 over seeds 1 to 40
   * - R11
     - In nearly symmetric circuit matrices most targets of descriptor 1 are also
       targets of descriptor 2. Each waits for its write-back and a new read,
       which gives about 30 / (38 + read latency) of the rate.
     - medium
     - No fix. The sustained rate is required for independent targets only. The
       limitation is stated in the specification and measured.
     - dependent (the rate of dependent descriptors as its own figure), 0.4586
       at ``+test=dependent +seed=2``, against about 0.47 from the formula at
       that run's mean read latency of 26 cycles
   * - R12
     - The limit files set each level's cell ceiling at twice its plan, and
       synthesis may reach 1.5 times the ceiling, so a lane passes at up to
       66,000 cells.
     - medium
     - No change. Synthesis settings alone move the count by half, which the
       ceiling allows for. The count at the first synthesis is reported against
       the planned size, and ``IN_FLIGHT`` is set from it. It stays at 8.
     - run record r01: first synthesis lane 29,520, pivot 10,791, top 44,537
       cells, latest lane 28,580, pivot 12,164, top 37,221. The top is 3.7
       times its plan and over its size bar (34,861 logic cells against
       30,000). The counts predate the changes for the merge rate.
   * - R13
     - In shift mode ``axi_clk`` fell under the catch-all entry and got 30 ps of
       setup uncertainty instead of 40 ps. No limit bounds insertion delay or
       skew.
     - medium
     - A shift entry for ``axi_clk`` with 40 ps was added. Insertion and skew stay
       out of the limits, because the sign-off command counts one level's
       registers, and our own scripts measure them flat.
     - own insertion and skew scripts in ``make signoff``
   * - S1
     - Descriptors 1 and 2 name pivot P, and Q is a target of descriptor 1 and
       the pivot of descriptor 3. When Q leaves its lane during descriptor 1, the
       fill pairs hold P for descriptor 2. A direct broadcast of Q overwrites
       that copy, and descriptor 2's targets are updated with Q.
     - high
     - A captured row is broadcast directly only if its descriptor is the next to
       broadcast, every lane shows the previous descriptor's tag and no
       broadcast is busy. Otherwise it is stored and broadcast later. The
       sequencer rule keeps the direct case common.
     - Murphi models, forward (a continuation followed by a forwarded pivot)
   * - S2
     - Descriptors 1 and 2 both target R, and R is descriptor 3's pivot. With an
       entry for R from each descriptor, descriptor 3's lookup can match
       descriptor 1's entry and capture R before descriptor 2 has updated it.
     - high
     - A descriptor whose target is in flight waits at intake until that entry
       is released, so each row has at most one entry and a lookup always finds
       the latest update.
     - Murphi models, dependent
   * - S3
     - Descriptor 2's pivot T is a target of descriptor 1 whose beats are still
       loading at the lookup (state waiting). With only resident rows captured,
       T goes through memory and misses the 10-cycle rule, although the
       sequencer placed it correctly.
     - medium
     - A hit in state waiting or resident is captured, and the lane marks the
       row wherever it is held. The latency rule applies to every pivot that was
       a target of the preceding descriptor.
     - Murphi models, forward (a lookup while the row loads)
   * - S4
     - Descriptor 2's pivot T is captured, but T ends with an error token and no
       entries (a lead error, or a pivot error of descriptor 1). The staging
       buffer waits for entries that never come and the engine hangs.
     - high
     - The capture is cancelled and the pivot is read from memory after T's
       release, with T unchanged in memory. A captured row that ends empty
       without an error is an empty pivot, which is a pivot error.
     - Murphi models, errors (a captured row with an error)
   * - F1
     - Descriptors (P; T), (P; U), (T; U, P) on two lanes, with T and U on lane 1.
       Lane 0 has no targets in either descriptor of P and moves on to the
       continuation. Lane 1 is still on the first descriptor when T is captured,
       and T waits for all lanes to be on one descriptor, which never happens.
       Lane 1 never swaps and the broadcast of T's descriptor never starts
       (deadlock).
     - high
     - Each lane's ``cmd_aligned`` is 1 when no lane is on an earlier descriptor,
       so a lane that is behind merges its captured row at once and no lane
       waits on a lane that is ahead. A row that starts while some lane's fill
       pair holds another descriptor is stored and broadcast later.
     - Murphi models, with the adopted rule. They fail with the earlier rule,
       and also when a row that starts on a lane that is behind goes direct.
       In the protocol run the captured row waits behind a long pass on
       lane 3 while a continuation that gives lanes 1 and 2 no target lets the
       other lanes move on, and the row starts with them a descriptor ahead. The
       run checks that the row came from its lane and that the continuation's
       target was written first. With the earlier rule (every lane on one
       descriptor) the protocol run hangs and the other runs pass. The
       case monitor counts the start (``f1_start_behind``, 2 in protocol).
   * - F2
     - Descriptors (P; T, U), (T; P), (U; P) with T and U on different lanes.
       Both are captured while unstarted, both lanes are aligned, and both rows
       leave their lanes with ``out_fwd`` in the same cycles. The fill port
       carries two rows and a pivot is corrupted.
     - high
     - One capture engine, which requests a capture only after the previous
       captured fill has ended, so the fill port carries one captured row at a
       time. A memory fill of the other staging buffer may go on meanwhile, and
       its entries wait while the captured lane sends.
     - Murphi models, with the adopted rule and a memory fill beside a capture.
       They fail when captures are not limited.
       In the protocol run two targets of one descriptor are the next two
       pivots, the second behind a long pass, so its capture waits for the first
       captured fill (``f2_two_pending``) and both pivots come from their lanes.
       When both rows start together, the second is refused and read from
       memory. A pivot read again after its write-back fills beside a captured
       row, and its entries wait while the captured lane sends
       (``f2_memory_wait``, 58 cycles). Results are checked throughout, and the
       case monitor asserts that no two lanes send captured rows in one cycle.
       These cases have not been run against a design without the repair.
   * - F3
     - (P; T) with T ending in a lead error, then (P; T). The second lookup of T
       hits, T's token releases the index before the answer is taken, and the
       dispatch then waits for a release that has already passed (deadlock). The
       same happens on the pivot path after a refused capture.
     - high
     - The top keeps its own table of indexes in use, set at RESERVE and cleared
       when it issues RELEASE. A descriptor waiting on a row waits on that table,
       not on a release event.
     - Murphi models, with the adopted rule. In the protocol run a target with a
       lead error is named again one cycle later in each round, as a target (10
       rounds) and as a pivot (13 rounds). Releases fall inside the lookup
       window of a target (``f3_target_release``, 6) and of a pivot (5), before
       CAPTURE goes out (5) and at a refused capture (``f3_refusal_release``,
       5). No round hangs and every result is checked. With a wait on a release
       event instead of the table, the protocol run hangs and the other eight
       runs pass.
   * - F4
     - A lane marks a captured row and starts it in the same cycle, so the
       capture answer and the row's first forwarded entry reach the top together.
       A top that needs the answer first finds a forwarded entry that belongs to
       no capture, and the pivot is staged without it.
     - high
     - The top keys the fill multiplexer on ``out_fwd`` of the captured lane, so
       the answer and the first forwarded entry may arrive in the same cycle.
     - Murphi pipeline model, with the adopted rule, in which the answer and the
       first forwarded output reach the top in the same cycle. It fails when the
       top takes the capture from the answer.
       The lane as built answers a CAPTURE at least 5 cycles before the row's
       first output, so the same cycle cannot be reached from the ports and is
       not tested. The protocol run names the next pivot one cycle later in each
       of 23 rounds across its row's start, and the shortest gap reached is 5
       cycles (``f4_answer_gap_min``). The top's branch for a row that ends
       before its answer is excluded from coverage for the same reason.

   * - F5
     - (A; B, C), (B; D), (C; A) with B long on lane 0 and C short on lane 1.
       The third descriptor's capture of C waits in the job slot behind the
       capture of B, which cannot start before lane 0 has loaded B. Meanwhile C
       is written and released, and A takes C's freed index. The CAPTURE of C is
       refused, and the capture engine waits for A's index, which is not
       released before the third descriptor's pivot is broadcast (deadlock). A
       wait job in the slot behind the memory engine fails the same way.
     - high
     - The dispatch reserves no index that a waiting pivot job names.
     - Murphi pipeline model, list 8, which deadlocks without the rule. The
       ``index_reuse`` run (6 rounds) and the ``index_reuse_memory`` run (15
       rounds). The case monitor of ``scripts/coverage`` counts the reach
       (``f5_job_index_window``, 17) and requires that no target takes the index
       (``f5_job_index_taken``, 0). Without the repair both runs hang and the
       other runs pass.

   * - M1
     - The top does not elaborate in Yosys ``read_slang`` without
       ``--compat=vcs``. ``dispatch`` reads ``picked_row`` (the row of the
       RESERVE request) and ``longest`` (the intake select in R_CHOOSE) above
       their declarations, which SystemVerilog does not allow. The four-state
       run stops with ``rtl/dispatch.sv:293:23: error: identifier 'picked_row'
       used before its declaration`` and fails. ``scripts/loop`` reads the top
       with the same options, so two own checks of ``make signoff`` fail at the
       top.
       The flow synthesizes the top only because its front end runs with
       ``--compat=vcs``, and Verilator accepts the order, so CI does not see it.
     - medium
     - ``picked_target``, ``picked_len``, ``picked_row``, ``longest`` and
       ``longest_len`` are now declared ahead of the scoreboard port
       arbitration. The top elaborates without errors, the four-state run
       passes (417 ``clk`` and 208 ``axi_clk`` samples, one descriptor done)
       and the loop count is 8 registers again.
     - ``scripts/fourstate``, now a CI step (about 10 s), and ``scripts/loop``
       in ``make signoff``.

   * - T1
     - Flat timing over all levels, functional setup at SS: -39.8 ps on 53
       endpoints (r14, ``scripts/flat``). The path runs from a lane's
       ``fill_insert`` output register (``out_valid``, ``out_entry``) through
       the top's fill multiplexer into ``u_pivot/u_forward``. Sign-off through
       the partitions' views reads it as met, because the views take every
       input at an ideal edge, while the wire from ``u_lane0`` or ``u_lane3``
       and its 150 ps edge are real.
     - high
     - The top registers each lane's fill outputs (``out_valid``,
       ``out_entry``, ``out_eor``, ``out_error``, ``out_fwd``, ``out_first``)
       and its capture answers in the band, and the multiplexer works from
       those registers. The forwarding loop counts 9 registers against the
       limit of 10. The capture answers take the same register, so an answer
       and the row's first output keep their order at the capture engine, and
       the capture ends on the registered token, so the select covers the
       row's last output.
     - ``scripts/loop`` on a fresh synthesis: 9 registers (8 before), and a
       copy with one more register reads 10 and fails. Top assertions
       ``forwarding_latency`` (a direct entry on ``pivot_`` 3 cycles after the
       lane) and ``fill_register`` (on ``fill_`` 1 cycle after it): with only
       these checks added, the previous RTL fails 9 of the 12 sign-off runs,
       and the new RTL passes all 12. The case monitor reads 9 cycles for
       direct captures (``limit_bound_worst``). Flat timing not run again.
   * - T2
     - Top setup at SS: -18.3 ps on 11 endpoints (r14), from
       ``u_lane3/out_tag`` through the broadcast request and the scoreboard
       port's grants to ``u_read_request.queue_count``,
       ``u_dispatch.reserve_room`` and ``u_completion.dirty``. The lane output
       crossed the band and then about 21 gates, and every ECO round's routes
       took back what its repair gained.
     - high
     - The broadcast start and the direct condition read the lanes' tags from a
       register in the band, a cycle late. A lane that shows tag k-1 keeps it
       until the pivot of k has been broadcast, so the late tag never allows a
       broadcast too early. HEADER and ``cmd_aligned`` still read ``out_tag``
       through one compare into a register (9 gates), because a late HEADER
       costs merge rate and the lane's planner counts the two cycles of the
       ``cmd_aligned`` return. ``load_credit`` stays unregistered (13 gates to
       ``row_rdata_ready``, +38 ps in r14), because a late credit stops the
       read stream more often.
     - Top assertion ``broadcast_tags`` (every lane on one tag two cycles
       before a BROADCAST): with only this check added, the previous RTL fails
       10 of the 12 sign-off runs, at the first broadcast after the last lane
       of back-to-back descriptors swaps, and the new RTL passes all 12. The
       gate counts come from ``scripts/loop/lane_outputs.py``. Workload seed 1
       gives ``merge_rate`` 0.9503 (0.9507 before). Top setup not run again.

   * - H1
     - The next pivot's descriptor is taken 1 to 13 cycles before its row's
       first compare. Its lookup reaches the lane about 14 cycles after the last
       word, so the CAPTURE finds the row started and is refused. The pivot is
       read from memory after the write-back and reaches the lanes 71 to 94
       cycles after the compare, against the limit of 10 (12 pivots in the
       protocol run). Holding every row's first compare while any lookup is
       pending was estimated in review to cost 0.17% of the merge rate at
       128-entry rows and about 1.8% at 40-entry rows, against a margin of
       0.07%, so the hold must be limited to the row that is named.
     - high
     - The top sends each header's pivot row to every lane as a HOLD, from a
       register loaded as the header is taken (C6). A lane holds that row
       only if it is unstarted, and merges its other targets meanwhile, until
       the CAPTURE arrives or a timer of 48 cycles ends. No row starts in the
       cycle in which a HOLD is compared. This changes the lane's RTL but none of
       its ports. Intake leaves the cycles after each header idle, so that the
       HOLD is in the lanes before the packet's last word (V1).
     - protocol: the capture sweep requires every pivot named 14 or more cycles
       before its row's first write to come from the lane (12 errors without
       the hold, none with it). Case monitor: 169 bound pivots over the 12 runs,
       166 direct, worst 8 cycles apart from the three of the listed miss in
       ``scripts/coverage``, which a continuation ahead of them forces into the
       staging buffer. Lane unit bench ``capture_hold``: a CAPTURE after the
       pass ahead has ended is refused without the hold, and a row held with no
       CAPTURE waits for the timer.
   * - H2
     - The next pivot's descriptor is taken after its row's first compare. No
       design can capture the row, since its first entries have already left.
     - medium
     - No fix. The pivot is read from memory after the write-back, as for any
       row that has started to emit. The specification states the case, and the
       testbench counts these pivots as late lookups and times them without the
       limit.
     - protocol: the last rounds of the capture sweep and a directed pivot named
       after its row's first write, which must be read from memory (23 late
       lookups over the 12 runs, required by ``scripts/coverage``).
   * - V1
     - A next pivot with a single target, whose descriptor's last word is
       taken exactly one cycle before its row's first compare, is read from
       memory: the HOLD reaches the lane a cycle too late to stop the compare
       (76 and 79 cycles at seeds 21 and 22 of the ``holds`` test). Found by
       the review of T1 and H1 with only the requirements, the specification
       and the change.
     - medium
     - Intake drops ``desc_ready`` for the cycle after each header, so a
       packet's last word comes at least two cycles after its header. Workload
       seed 1 keeps ``merge_rate`` 0.9503, and ``dependent_rate`` at seed 2
       moves from 0.4586 to 0.4597. Since C6 the HOLD leaves a cycle later and
       intake drops ``desc_ready`` for the two cycles after each header.
     - ``holds`` test, the single-target sweep: fails before the change,
       passes after it at seeds 21 and 22.
   * - V2
     - A HOLD whose CAPTURE never comes can stop a lane far longer than 48
       cycles. The lane has one hold timer, and every HOLD that finds a row
       restarts it, so repeated HOLDs for rejected descriptors (pivot named as
       its own target) extend an older hold: the row waits 287 and 302 cycles
       longer than with one HOLD (seeds 21 and 22). Found by the same review.
     - medium
     - Each slot of the lane's context and each plan record of its merge
       counts its own hold age from the HOLD that held it, and a HOLD that
       finds its row already held does not restart the count. The lane's one
       timer and its ``hold_end`` pulse are gone. With twelve rejected
       descriptors the row's first write now comes 10 cycles earlier (seed 21)
       and 21 cycles later (seed 22) than with one. The workload's
       ``merge_rate`` stays 0.9503 at seed 1.
     - ``holds`` test, the rejected-HOLD case: fails before the change (287
       and 302 cycles over one HOLD), passes after it at seeds 21 and 22; run
       by ``make signoff`` as the own check ``holds``.
   * - H3
     - A bound pivot whose row is a target of an earlier descriptor of a
       continued pivot misses the limit. Forward seed 3: D0 (pivot P, 12
       targets with row T on lane 2), D1 (P, 10 targets, at least one on every
       lane) and D2 (pivot T), D2 taken 193 cycles before T's first compare.
       Lane 2 is the last to move on to D0 and merges T first, as the captured
       row. D1's copy of P and its targets are already loading into every
       lane's fill pair, so T is stored and broadcast once lane 2 has moved on
       to D1, 244 cycles after the compare (130 at forward seed 8, 61 in the
       F1 case of the protocol run).
     - medium
     - No fix in the RTL. When T leaves the merge, lane 2 reads D0 with T from
       its read pair and holds D1 in its fill pair, and a pair that is read is
       never written, so lane 2 has no pivot slot until it has left D0. Holding
       T does not help, since lane 2 cannot leave D0 before T is merged. A fix
       in the engine would let a lane skip a continuation's copy of the pivot,
       load the continuation's targets into its read pair after the earlier
       descriptor and stall meanwhile, and change the direct condition, the
       swap rule and the read order of *Row-update engine specification*,
       section "Operation". The smallest change is to the protocol instead: the
       sequencer rule of *Row-update engine interface*, section "Requirements
       on the sequencer", becomes a requirement of the limit, which then binds
       a row of the last descriptor of the pivot only. That narrows the case
       of C1, so it is proposed and not made.
       An engine change of the first kind was then built and run at the
       bench, not in this design. The lane takes the bound row as a behind
       row, merges it last in its pair and writes the pivot into a finished
       slot of its read pair, and the top holds that lane's ``cmd_aligned``
       and its next reads until the other lanes have moved on. A review of
       it with only the requirements, the specification and the change found
       four faults with failing cases: the row taken while planned first
       (the next pivot then overwrites a slot still to be merged), a planned
       row starting without ``cmd_aligned``, a refused CAPTURE that leaves
       its row held until the timer, and one or two idle cycles on lanes
       whose next row is not the pivot. A directed test of the case gave 232
       misses in 2,882 bound pivots with the change and all 2,879 without
       it. The change stays out of the design until these are mended.
     - Case monitor of ``scripts/coverage``: ``limit_bound_behind_continuation``
       3 of the 169 bound pivots, the three of the listed miss; the other 166
       reach the lanes within 9 cycles (``limit_bound_last_worst``).
   * - H4
     - A pivot named 12 cycles before its row's first compare is read from
       memory and reaches the lanes 169 cycles after it (``+test=throttle
       +seed=4``, in the descriptor gaps round, outside the 12 runs of the
       case monitor). The descriptor's header is taken 579 cycles before its
       last word. Its HOLD goes out with the header, before the row is a
       target in its lane, so it holds nothing, and no HOLD follows the last
       word. The lookup's CAPTURE then finds the row started and is refused.
     - medium
     - Mended. The HOLD carries the tag of the descriptor before its own, and
       a lane keeps a row of that descriptor held until its CAPTURE, with no
       timer, in a slot or a planned pass. The lane keeps the newest HOLD, so
       a row whose TARGET command comes after it arrives held. A HOLD sent
       again with the last word would not be enough, because the TARGET
       command can also come after the last word, and the descriptor can wait
       at intake for longer than the timer (*Row-update engine
       specification*, section "Holds").
     - Case monitor on ``+test=throttle +seed=4``: ``limit_violations`` 0,
       ``limit_bound_direct`` 14 of 14.

Merge-rate and timing changes
-----------------------------

We worked these cases through the RTL of the top. Each line gives the case and
what protects it. The runs were the sign-off testbench runs, every test of the
testbench at seeds 1 to 25, the RTL before the timing changes in the sign-off
runs and the workload at seeds 1 to 12, and four added cases run at seeds 1 to 12 (chains of short descriptors with
pivots of one to ten entries, small descriptors under writes at 5% to 50%
ready, the next pivot named at every offset from 0 to 160 cycles, and twelve
targets a descriptor with writes held in bursts). The added cases are not part
of the testbench. Apart from the ``merge_rate`` of the workload, which falls
short of 0.95 at 15 of the 25 seeds as the specification states, every run
passed.

Reads queued ahead and their order:

- The beats of descriptor d for lane L wait at the head of the read stream for
  L's TARGET command, which needs L on d - 1 with the pivot and targets of d - 1,
  all requested before them (``read_request.sv``, ``earlier_pending`` and
  ``open_gap``; ``read_router.sv``, ``commanded`` in the ready decision).
- Dispatch in R_RESERVE waits for an index of a full lane while the reads of the
  same descriptor wait. The reads of d - 1 are not held, and every lane is then on
  d - 2, so the lane frees an index (``read_request.sv``, ``allowed``).
- A lane's read queue holds at most two descriptors, because d + 2 is reserved
  only after every lane has shown tag d (``dispatch.sv``, ``issue_active`` in
  R_TARGET_WAIT; assertion ``queue_overflow``).
- The later reads of a target read its region from the index table in every
  cycle. An index is written again only after its release, and a row is
  released only once all its beats have loaded, lead and pivot errors included
  (``lane_context.sv``, ``row_loaded`` in ``fill_target_ready``).
- The first chunk of a target reads the table two cycles after its RESERVE, one
  cycle after the table write. The margin is zero. Forward, protocol, errors and
  throttle reach the two-cycle gap, the workload only 18 cycles. With the table
  written one cycle later, forward and protocol write rows with the wrong data
  and hang. No assertion holds the order, so we propose one in
  ``read_request`` that no lane takes a chunk while the table write of its index
  is pending.

Pivot fills, captures and broadcasts:

- Pivot beats of a later descriptor that arrive while a captured lane holds the
  fill port fill the router's beat buffers and stop the read stream. The lane
  never waits for that stream, so the stream resumes when the row ends
  (``pivot_control.sv``, ``pivot_hold``; 58 cycles in protocol).
- The spare register keeps the memory entries in order (fill register, then
  spare), and unpacking stops on ``spare_valid``, a register, so the captured
  lane's claim does not reach ``row_rdata_ready`` (``read_router.sv``).
- The head and second chunk registers take a push into the first, second or
  third place, with and without a chunk ending in the same cycle, and a full
  queue takes no push (``read_router.sv``, ``head_next``, ``second_next``,
  ``chunk_space``).
- A broadcast starts only after its fill has written an entry. A stored capture
  that ends empty with an error writes none and falls back to a read, and an
  overflowed captured row sends no entry after its 128th (``pivot_control.sv``,
  ``fill_started``; ``merge.sv``, ``drain``).
- The index flags of the fill engines are a cycle late only after a change,
  because each engine loads its new index's flags at its start. A CAPTURE sent
  for a row released in that cycle is refused, because the lane matches only an
  unplanned slot, and the pivot is then read after the release
  (``lane_context.sv``, ``pair_hit``). In protocol the same four pivots as
  before miss the capture (descriptors taken 10 to 13 cycles before the
  compare), and two of their reads from memory take one cycle longer (71 to 72
  cycles).
- F5: a pivot job names its index from the cycle after its push, and the same
  descriptor's first RESERVE comes after its target lookups, R_TARGET_WAIT and
  R_CHOOSE, so the name taken a cycle late is in time. The name stays set from the slot into either
  engine. Names drop once an engine sees the release, and a job in the slot
  waits only for engines whose jobs do not depend on the dispatch, so the rule
  adds no deadlock (``dispatch.sv``, ``named``; ``pivot_control.sv``,
  ``index_named``).

Write packers, completion and counters:

- A row's token leaves the result FIFO only once its last beat is in the
  output register, and its release waits for that beat's acceptance, so a
  later read of the row follows the write (``packer_lane.sv``,
  ``release_wait``; assertion ``lone_token``).
- The pop of a release now comes a cycle after the release, and the accounting
  cycle holds the next release until the queue head has moved
  (``completion.sv``, ``release_blocked``, checked against its conditions by
  ``blocked_register``). A token that meets two queued releases waits one cycle
  more.
- The release region is read from the index table while the release is sent.
  The earliest RESERVE of that index comes a cycle later and writes the table a
  cycle after that (``dispatch.sv``, ``reserve_room`` and ``table_write``).
  The released work is read a cycle later through ``sb_index``, which holds the
  released index then.
- Four descriptor slots: descriptor d + 4 waits at intake for d, which depends
  only on earlier work, and a continuation's ``desc_slot_busy`` of the slot
  before can only belong to the descriptor before. The workload gives the same
  ``merge_rate`` as with eight slots at seeds 1 to 12 (0.9507 at seed 1).
- A trace drop reaches ``TRACE_DROPS`` two cycles after the event that finds
  the buffer full, as *Row-update engine interface*, section "Control
  registers", states. Two AXI reads are at least four
  ``clk`` cycles apart, so a read after ``BUSY`` reads 0 sees the count.
- Beat positions without a mask bit now carry stale data, which the interface
  leaves unspecified. Bits 255:240 are still written as 0.

We did not review the lane's load unit beyond the top's credit counter
(``credit_overrun``), the broadcast unit inside the pivot partition beyond its
start condition, or any netlist. ``scripts/loop`` was not run again for
these changes. It counts 9 registers since T1.


Closure and ceded-outline plan
------------------------------

The plan for closing every level and for the ceded-strip revision was worked
through the same way before its changes were made. It found C1 to C5. C6 came
from the top's layout of release 1.1 and was worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Test or run
   * - C1
     - A latency check that binds every pivot that was ever a target cannot
       pass. With D0 (pivot 0, targets 1 and 2), D1 (pivot 1, target 3) and D2
       (pivot 2, target 3), row 1 takes the free staging buffer and the other
       holds pivot 0, so row 2 is read from memory for D2, 71 to 94 cycles
       after its merge. Most pivots of a sparse factorization are of that
       kind.
     - high
     - The limit binds exactly the requirement's case: the pivot of the next
       descriptor that is a target of the pivot being merged, continuations
       of one pivot counted as one, from the row's exit from the merge, and
       including a descriptor taken 1 to 13 cycles before the row's first
       compare (H1). Other pivots are timed without the limit. A descriptor
       taken after the row has left the merge is specified and generated
       (H2).
     - Case monitor of ``scripts/coverage``: 3 bound pivots over the limit,
       each stored behind a continuation, listed as a miss. Rows H1 and H2.
   * - C2
     - The ceded revision read "bumps inside the new outline" as a new set of
       feed points. A point that lands on no strap stops the check, and one
       point a bump reads about 2.7% against 1.3% for points along the straps,
       so the two outlines would be fed and judged differently.
     - medium
     - The base's feed points already leave out the bumps over the strip. The
       revision's sign-off configuration uses them unchanged, both generated
       by ``scripts/power/sources.py``.
     - The revision's sign-off configuration includes the base's ``[power]``
       sources; ``scripts/ir`` reads the same sources for both.
   * - C3
     - The clock fix first aimed at the layer choice of the spine. M4's
       resistance per micrometre is about 16% over M5's and M6's is lower, so
       no layer choice adds 64 ps on a path of about 390 ps, and the east-west
       trunk cannot use M7.
     - high
     - The departure was measured stage by stage on r14's extracted spine: at
       minimum width in the band each 100 um run had 1.2 to 1.5 times the
       estimate's capacitance and twice its wire delay. The spine now has a
       double-width, double-spacing rule, and the first ECO round pads each
       early sink group on the extracted routes. The lane's own tree is built
       with larger leaf clusters, and both partitions are frozen before the
       revision's first run.
     - ``scripts/clocks`` at SS, TT and FF on the extracted layout, and the
       partitions' own sign-off runs.
   * - C4
     - Holding every row's first compare while any pivot lookup is pending
       stalls lanes whose next row is not the pivot: about 0.17% of the merge
       rate at 128-entry rows and 1.8% at 40-entry rows, against a margin of
       0.07%.
     - high
     - The lane compares the header's pivot row with its own unstarted rows
       and holds only a match (H1). Hold cycles are a class of their own in the
       merge-rate classification.
     - Workload seeds 1 to 12 give the same ``merge_rate`` with the hold (at
       most 3 hold cycles a run). ``scripts/merge_rate`` classifies every idle
       lane cycle.
   * - C5
     - A partition identity check that reads ``build/lane/final.gds`` for
       both revisions compares a file with itself, so a ceded top merged with
       a rebuilt pivot partition would still pass.
     - medium
     - The check takes the partition and SRAM cells from each revision's own
       final GDS and compares them shape by shape (an XOR per cell), and
       compares the five partition instances' origins and orientations in both
       databases.
     - The ceded revision's own check of the partitions, seen to fail on a
       GDS with one shape moved.
   * - C6
     - The HOLD was loaded into every lane's command register in the cycle in
       which intake took the header, so the path ran from ``desc_valid`` at the
       west edge through intake and the HOLD select to lane 3's command
       register, about 450 um, within the 550 ps that the descriptor budget
       leaves. The top missed setup by 70.5 ps at global route on 110 such
       endpoints in r26.
     - high
     - The header's row, tag and kind are registered in dispatch, and the HOLD
       or RELEASE leaves from these registers a cycle later. Intake drops
       ``desc_ready`` for the two cycles after each header, so the HOLD is
       still in the lanes before the packet's last word. Worked through the
       RTL edge by edge with only the requirements, the specification and the
       change: no HOLD is lost, a rejection cannot meet a header, and the tag
       is the one sampled before. A HEADER or TARGET followed by a CAPTURE to
       the same lane would delay the HOLD by two edges. No run showed that
       order and no test forces it (listed in the specification's
       "Holds").
     - ``holds`` test, the single-target sweep: with one idle cycle after the
       header it fails at seeds 21 and 22 (pivot named 14 cycles before its
       row's first write read from memory), with two it passes. Workload seeds
       1 to 20 and ``dependent`` seed 2 in *Row-update engine specification*,
       section "Performance and the known limitation".
