===================================================================
r12: partitions after the reset guard and tag removal, a stopped top
===================================================================

A fresh clone with an empty build folder (``/work/r12``) built the lane at
commit ``7dceaf4`` (8 threads) and the pivot partition at ``ba8c582`` (4
threads), side by side, with the make targets that ``make signoff`` calls. The
lane's inputs are the same at both commits. ``7dceaf4`` judges the RTL
assertions only after four edges of reset in a row, which cures r11's gatesim
failure, and ``ba8c582`` removes the pivot partition's unread ``fill_tag`` and
``sb_tag`` inputs with the tag path behind them. Both partitions took 45
minutes to their views.

.. image:: pictures/lane_r12_final.png
   :width: 45%

.. image:: pictures/pivot_r12_final.png
   :width: 28%

Partitions
----------

Each had a full ``signoff`` run with ``--record`` (lane 4 threads, pivot 3).

.. list-table::
   :header-rows: 1

   * - Figure (signoff, final)
     - lane r10
     - lane r12
     - pivot r10
     - pivot r12
   * - verdict
     - PASS, 27 checks
     - PASS, 27 checks
     - FAIL on structure
     - PASS, 27 checks
   * - cells at synthesis (logic)
     - 28,193 (25,681)
     - 28,230 (25,699)
     - 12,305 (11,664)
     - 12,265 (11,634)
   * - setup at SS, TT, FF
     - +5.3, +74.6, +108.5 ps
     - +12.6, +79.9, +112.9 ps
     - +67.6, +140.0, +172.5 ps
     - +78.5, +137.9, +171.6 ps
   * - hold at SS, TT, FF
     - +25.1, not recorded, +3.6 ps
     - +23.5, +15.1, +10.5 ps
     - +29.3, not recorded, +2.9 ps
     - +22.8, +14.0, +5.8 ps
   * - clock latency (mean), skew
     - 223.8, 29.5 ps
     - 222.4, 35.2 ps
     - 173.0, 27.1 ps
     - 174.4, 25.7 ps
   * - placed cells, cell area
     - 32,375, 4,450.8 um2
     - 32,526, 4,468.3 um2
     -
     - 13,661, 2,071.9 um2
   * - wirelength
     - 162,830 um
     - 159,892 um
     - 63,853 um
     - 64,141 um
   * - power, IR drop
     - 34.6 mW, 0.58%
     - 34.7 mW, 0.58%
     - 19.5 mW, 0.47%
     - 19.5 mW, 0.47%

The netlists differ from r10's by a few dozen cells, since the reset guard's
counter, which no logic reads, changes the netlist that ABC maps before it is
removed. The pivot partition's earlier run of r12, before its pending row for
the tag inputs was taken out, failed only on that row (``nothing fails under
the pending row``).

The mutant draws of both partitions pass their bars (lane 86.7% of all and 95%
of control mutants, pivot 86.7% and 85%), with survivors that the notes of the
runs list: 5 in the lane and 7 in the pivot partition.

The top, stopped
----------------

The top was built from ``00c55a9``, which gates the partitions' scan ports
with ``scan_en`` and adds the ECO round's slew upsizing, a second ECO round and
6 ps of hold margin at the partitions' clock pins. Two things went wrong:

- The flow leaves ``scan_en`` free, so it still timed the gated scan ports
  against the functional 500 ps budget. After the tree the worst path was
  ``scan_in[7]`` into ``u_lane3``, -161.9 ps at SS through the AND gate
  (160 ps into the band's long wire), where functional sign-off sees a
  constant.
- Global placement's HPWL was 418,900 um at an overflow of 0.134 and rose by
  14% in its last 20 iterations, to 476,800 um at 0.099 (r11 ended at
  417,300 um). After detailed placement it read 497,100 um, against r11's
  438,800 um.

The build was stopped in global routing. The flow's SDC now gives the gated
ports the shift period, as it does ``scan_en`` and ``test_mode`` (commit
``2a7fce9``), and the top was built again as r13. Its placement converged
without the rise, so stopping global placement early (tried beside it, with
``-overflow 0.13``, and dropped after its placement) was not needed.
