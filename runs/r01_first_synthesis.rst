=======================================
r01: first synthesis against the plan
=======================================

We synthesized the three levels at full size with the flow's Yosys (slang front
end, ASAP7 LVT, RVT and SLVT cells) and set the cell counts against the planned
sizes of the specification. This is the count that the design review's R12 asks
for, and ``IN_FLIGHT`` is to be set from it.

The first synthesis ran before the flow was committed, and later runs have
overwritten its reports. Its lane and pivot figures survive in the comments of
``flow/lane/config.mk`` and ``flow/pivot/config.mk``. The top's figures were
noted when it ran and cannot be checked again. The latest figures come from the
synthesis of 2026-12-25 (02:09 to 02:10), read from ``build/LEVEL/cells.txt``,
which ``flow/synth/cell_count.py`` writes from
``build/LEVEL/reports/asap7/LEVEL/base/synth_stat.txt``. Its netlists are the ones
placed in r02. The inputs were the working tree just before commit ``d3c7af4``
(the commit that ``git log -1 -- rtl flow constraints`` names), and the RTL in
the tree has moved on since then.

Counts are Yosys cells before the scan swap, taps, ties and placement buffers.
The macros are not counted.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 34 18

   * - Level
     - Planned
     - First synthesis (cells, flops, area)
     - Latest synthesis (cells, flops, area, SLVT)
     - Latest against plan
   * - lane
     - 22,000
     - 29,520, 4,221, 3,802 um2
     - 28,580, 4,395, 3,803 um2, 31.4%
     - 1.30
   * - pivot
     - 19,000
     - 10,791, 1,703, 1,538 um2
     - 12,164, 2,348, 1,766 um2, 0.0%
     - 0.64
   * - top
     - 10,000
     - 44,537 (hierarchical), 10,286, 6,051 um2
     - 37,221 (flat), 11,995, 5,986 um2, 10.6%
     - 3.72

From ``build/row_update_engine/cells.txt``::

   cells            37221
   logic_cells      34861
   flops            11995
   clock_gates      201
   buffers          2358
   SLVT             3956 (10.6%)


Top
---

The top is 3.7 times its plan and over the locked size bar. Its limit file sets
``cells = 20000`` (twice the plan), and synthesis may reach 1.5 times that, 30,000
logic cells. The latest netlist has 34,861, so the size check will fail at the
top until the top shrinks. Its flops alone (11,995) exceed the planned 10,000 cells.

Two structures account for most of the excess. Each lane's write packer holds a
result FIFO of 16 entries (``OUT_CREDITS``), 3,520 flops for the four lanes, with
960 more in the beat buffers. The dispatch keeps an address table per scoreboard
index, 704 flops of ``entry_region`` for the 32 indexes, and the arithmetic that
forms each index's addresses. The flop names in the placed netlist give these
counts (``u_write_packer.g_lane[*].u_packer_lane.fifo``,
``u_dispatch.g_index[*].entry_region``).

The first and latest top figures are not a like-for-like pair. The first run
kept the hierarchy and the latest flattens the top, because its units meet in
combinational paths that ABC maps as one only in a flat netlist, so the drop
mixes RTL changes with the flattening.


Pivot partition
---------------

The pivot partition is at 64% of its plan (57% at the first synthesis). The plan
gave 19,000 cells with no breakdown, so there is nothing to hold the count
against unit by unit. The reciprocal is most of it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Module (latest)
     - Cells
     - Area (um2)
   * - ``u_reciprocal``
     - 8,854
     - 1,179
   * - ``u_scoreboard``
     - 2,157
     - 428
   * - partition logic and ports
     - 1,151
     - 158
   * - staging wrappers (with the two macros)
     - 4
     - 550

The partition is sized from its latest count (r02), so the smaller size costs
nothing beyond the estimate. Synthesis maps no SLVT cell here, because the
partition meets timing with room.


Lane
----

The lane is 30% over its plan and within its ceiling (44,000). By module, with
each module's own cells and its submodules added: merge 7,709,
multiply-subtract 8,681, context (with the multiplier for the next target)
7,158, load 3,725, lane ports and glue 1,307. SLVT is at 31.4%, under the 35%
limit with little room.


Decision
--------

``IN_FLIGHT`` stays at 8 for now. It sizes the scoreboard and the dispatch's
address table, while the larger part of the top's excess is the result FIFOs,
which it does not size. We have not synthesized the top at a lower
``IN_FLIGHT`` to measure what it would save.


Not checked
-----------

- The first synthesis's inputs and settings were not recorded, so its figures
  cannot be repeated.
- The latest synthesis ran on a working tree that differs from any commit. No
  figure here covers RTL changes made after 02:10 on 2026-12-25.
- Sign-off's size check (``logic_cells``) was not run on these netlists. The
  comparison above uses ``cells.txt``, whose ``logic_cells`` is cells less
  buffers and ties.
