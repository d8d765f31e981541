r04: placement after the throughput and timing fixes
====================================================

We placed all three levels again from commit ``c681b6a`` in a clean clone,
after the merge-rate work and the top's timing changes. The top's worst setup
slack at SS went from -588 ps (r02) to -107 ps. The lane and the pivot
partition stayed where they were.

Cause and fix
-------------

In r02 the top's worst paths started at input ports that drove logic
directly (``trace_ready`` into the event counters, ``row_rdata_valid`` into the
read router's ready register, ``row_wr_ready`` into the write packer) and in
the dispatch's per-index ``ROW_BASE + row * 1024`` adders. We registered every
stream-ready decision behind a skid register or precomputed it for each input
case, ended the address add in a register, replaced the serial lane choice by
pairwise compares and the rotating read search by an order-matrix round robin.
The merge rate stayed at 0.9507 with the same cycle count.

The remaining misses are internal register-to-register paths in the band:

.. code-block:: text

   unit              worst_ps  under_50  worst_from        worst_endpoint
   u_read_router       -106.9        12  u_pivot_control   u_read_router.row_rdata_ready/D
   u_dispatch           -77.4        77  u_completion      u_dispatch.removal_work[1]/D
   u_completion         -65.5        20  u_completion      u_completion.dirty[4]/D
   u_write_packer       -49.7       432  u_completion      u_write_packer...row_region[21]/D
   u_read_request       -42.9        61  u_pivot_control   u_read_request.pivot_outstanding[3]/D

(from ``build/row_update_engine/timing_place.txt``). They cross the band
between units placed far apart, so the next fixes are a pipeline register on
the completion-to-dispatch and pivot-control-to-router paths, and the top's
placement congestion, which is still high (GPL-1005 1.74).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - TNS SS (ps)
     - Setup FF (ps)
     - Cells (logic)
     - Cell area (um2)
     - Utilization
     - Congestion
   * - lane
     - -8.6
     - -25.8
     - +117.4
     - 28,377 (25,842)
     - 3,771
     - 52.3% of the core
     - 0.96
   * - pivot
     - +102.7
     - 0
     - +187.0
     - 12,481 (11,838)
     - 1,791
     - 53.2% of the core
     - 0.95
   * - top, ``clk``
     - -106.9 (r02: -588.4)
     - -2,868 (r02: -188,330)
     - +137.3
     - 37,965 (35,424)
     - 5,962
     - 51.6% of the band's rows
     - 1.74
   * - top, ``axi_clk``
     - +222.3
     - 0
     - +570.7
     -
     -
     -
     -

Shift mode has over 7 ns of slack on every level (the top's ``clk`` figure of
+424 ps in shift is the reset max-delay group). SLVT is 31.9% of the lane's
cells, 0% of the pivot's and 10.7% of the top's.

What is open
------------

- The top misses the -50 ps goal by 57 ps, and the lane is 9 ps negative,
  from the unregistered partition ``rst_n`` input into the merge state.
- The top's own logic is 35,424 cells against the size bar of 30,000 (1.5 times
  the locked 20,000) and 3.5 times the plan.
- Clocks are ideal and hold is not judged. Figures are the flow's estimate after
  global placement, not extracted timing.
