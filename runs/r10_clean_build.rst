=================================================================
r10: a clean build after the RTL changes, and the top's placement
=================================================================

``make signoff`` was started on a fresh clone of commit ``eec96c4`` with an
empty build folder. That commit shortens the top's paths from the lanes'
``out_tag`` (dispatch and read request, with every bench log unchanged), judges
the RTL assertions only once reset has acted, drops the unread ``pivot_tag``
port, loads the partitions' outputs with 20 fF, gives the partitions SLVT clock
buffers, and set a 20% slew margin for the top's repair before routing.

The partitions were built from scratch (lane 8 threads, pivot 4, side by side,
41 minutes), and each had a full ``signoff`` run (``--record``, 3 threads each,
on commit ``b0644ea``, whose changes after ``eec96c4`` touch only the top). The
top was built three times and stopped each time before detailed routing ended,
so this run has no routed top and ``make signoff`` did not finish.

.. image:: pictures/lane_r10_final.png
   :width: 45%

.. image:: pictures/pivot_r10_final.png
   :width: 28%


Partitions
----------

.. list-table::
   :header-rows: 1

   * - Figure (signoff, final)
     - lane r05
     - lane r10
     - pivot r05
     - pivot r10
   * - verdict
     - OPEN (gatesim, unread input)
     - PASS, 27 checks
     - OPEN (gatesim)
     - FAIL on structure, 26 checks passed
   * - cells at synthesis (logic)
     - 28,377 (25,842)
     - 28,193 (25,681)
     - 12,481 (11,838)
     - 12,305 (11,664)
   * - setup at SS, TT, FF
     - +8.8, +78.9, +113.7 ps
     - +5.3, +74.6, +108.5 ps
     - +61.1, +132.8, +168.6 ps
     - +67.6, +140.0, +172.5 ps
   * - hold at SS, FF
     - +24.6, +11.9 ps
     - +25.1, +3.6 ps
     - +21.8, +6.7 ps
     - +29.3, +2.9 ps
   * - clock latency (mean), skew
     - 257.1, 35.1 ps
     - 223.8, 29.5 ps
     - 195.1, 22.4 ps
     - 173.0, 27.1 ps
   * - placed cells, cell area
     - 33,084, 4,515.8 um2
     - 32,375, 4,450.8 um2
     - 14,068, 2,117.7 um2
     - 13,736, 2,084.7 um2
   * - power, static IR drop
     - 33.8 mW, 0.50%
     - 34.6 mW, 0.58%
     - 19.1 mW, 0.47%
     - 19.5 mW, 0.47%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean

Both gatesim runs pass (16 of 16) now that the assertions wait for reset. The
SLVT clock buffers took the lane's mean clock latency from 257 to 224 ps and
the pivot partition's from 195 to 173 ps. The pivot partition's structure check
fails on eight inputs that it no longer reads, ``fill_tag[3:0]`` and
``sb_tag[3:0]``: they carried the broadcast's tag, which left its outputs with
``pivot_tag``. They are listed in ``signoff/pending`` until the next change of
the pivot partition and the top removes them.


The top, three attempts
-----------------------

Each attempt read the partitions above.

1. Commit ``eec96c4`` (20% slew margin before routing). Global placement
   diverged in its last iterations: its HPWL rose from 427,000 um at overflow
   0.19 to 888,000 um at the end (r09: 425,000 um), right after the
   timing-driven repair that the placer keeps at overflow 0.19 (3,774 cells
   added, 3,838 removed). Repair after placement then found 1,018 slew
   violations and inserted 1,918 buffers, chains of buffers zigzagged along the
   band (the last buffer before ``trace_data[29]`` stood 320 um west of its
   port), and setup after the tree was -174.0 ps at SS (scan inputs into
   ``u_lane3``, trace outputs, ``u_lane3``'s scan outputs). Stopped at global
   route.
2. Commit ``b0644ea`` (slew margin only at global route) on the same placement,
   since that commit changes only the back end: 477 slew violations and 952
   buffers after placement, setup -176.9 ps after the tree, -116.3 ps after
   repair at global route, whose wirelength was 1,265,958 um against r09's
   642,388 um; detailed routing began with 86,656 violations (r09: 23,443).
   Both runs share the diverged placement, which explains their results; the
   20% margin was not tried on a converged placement. Stopped in detailed
   routing.
3. Commit ``8949d3f``, with the timing-driven repair in placement made virtual
   (``GPL_KEEP_OVERFLOW = 0``): placement converged (HPWL 407,500 um), but the
   repair after placement, now facing every net unbuffered, strung the loads of
   the core reset's synchronizer through a chain of about 40 buffers (about
   900 ps). Setup after the tree was -186.8 ps at SS with 1,081 failing
   endpoints and -65.4 ns of TNS, and after repair at global route -187.7 ps
   with 1,320 endpoints under the repair's 50 ps margin. Stopped at global
   route. A trial on the same placement with gain buffering ahead of that repair
   (``repair_design -buffer_gain 4``, which this OpenROAD calls deprecated) read
   -188.9 ps and 885 failing endpoints after the tree, with the read request's
   queue, the completion unit and the outstanding counts at -120 to -146 ps.
   The likely cause is that the placement, no longer driven by timing with
   real buffers in it, left those paths long; this was not separated further.

In every attempt the top's worst ports were the scan inputs of ``u_lane3``'s
chains, which cross the band from the west edge (about 410 ps of wire after
the input buffer) into the lane's scan input, where the lane's own hold
buffers add more, and ``u_lane3``'s scan outputs back to the west edge. The
internal paths that r09 missed by up to 61.9 ps (``out_tag`` into the
dispatch's outstanding counts and the read request's queue) no longer appear
among the worst paths after the tree in attempts 1 and 2.

Left unchecked in this run: the top's detailed routing, GDS and sign-off, the
flat timing and the clocks over all levels (they need a routed top), and the
scan-chain shift on the final netlists.

The own floorplan and target check (``scripts/check_floorplan.py``) on the r10
partitions: lane utilization 52.1% at the start of placement, SLVT share 25.4%
of the final cells; pivot partition 52.6% and 2.6%. On the pivot partition's
placed database it fails one item, two cells inside a macro keep-out
(``keep_outs/macros``, e.g. ``_1361_``) before legalization; its final database
passes.


Checks on r09's layouts, run again
----------------------------------

- The top's ``ir`` check with signoff 1.6d (``--only ir``) on r09's layout gave
  the same result as before, VDD 34.5% and VSS 6.1%, with each partition's
  power on one node at its centre; the ``tool:`` row stays.
- Flat timing across the levels (``scripts/flat``, 2 jobs) on r09's top and
  r05's partitions, with the parasitics of their sign-off runs: setup at SS in
  func -114.5 ps on 135 endpoints, hold at FF -4.2 ps on 3 endpoints (func and
  shift), shift setup +418.2 ps. The worst setup path runs from ``scan_in[7]``
  at the west edge into ``u_lane3``'s first scan flop (about 370 ps of top wire
  and 120 ps of the lane's own hold buffers); the worst hold path runs from
  ``u_dispatch.cmd_aligned[2]`` into ``u_lane2``'s merge (the lane's clock 93
  ps after the dispatch's at FF). The check fails on both. The hold misses lie
  within the few picoseconds by which hold inside a partition reads worse in
  flat timing than alone, a margin that the partitions' hold repair does not
  leave yet.

