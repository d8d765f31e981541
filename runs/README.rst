====
Runs
====

One row per level of each run that decided something. Each run has its own
record in this folder, with the report lines, the diagnosis and what was left
unchecked. Timing is setup on ``clk`` in the functional mode, in picoseconds.
Until a clock tree is built, clocks are ideal and hold is the flow's own
metric. Overflow is the placer's final weighted routing congestion (GPL-1005,
1.0 is full) until a global route exists. Cells and area are standard cells,
macros left out. Utilization is that of ``scripts/check_floorplan.py``, over the
core for a partition and over the band's rows for the top.

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 10 10 8 10 7 8 7 8 6 8 8 8

   * - Run
     - Date
     - Commit
     - Level
     - Stage
     - WNS SS
     - TNS SS
     - WNS FF
     - TNS FF
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Util.
   * - r01
     - not kept
     - before ``d3c7af4``
     - lane
     - synthesis
     -
     -
     -
     -
     -
     -
     -
     - 29,520
     - 3,802
     -
   * - r01
     - not kept
     - before ``d3c7af4``
     - pivot
     - synthesis
     -
     -
     -
     -
     -
     -
     -
     - 10,791
     - 1,538
     -
   * - r01
     - not kept
     - before ``d3c7af4``
     - top
     - synthesis
     -
     -
     -
     -
     -
     -
     -
     - 44,537
     - 6,051
     -
   * - r02
     - 2026-12-25
     - ``d3c7af4`` (tree before it)
     - lane
     - global placement
     - -2.0
     - -3.2
     - 118.6
     - 0
     - -0.2
     - 1.01
     - not run
     - 29,254
     - 4,104
     - 52.6%
   * - r02
     - 2026-12-25
     - ``d3c7af4`` (tree before it)
     - pivot
     - global placement
     - 98.9
     - 0
     - 183.5
     - 0
     - -0.4
     - 0.95
     - not run
     - 13,473
     - 1,979
     - 52.6%
   * - r02
     - 2026-12-25
     - ``d3c7af4`` (tree before it)
     - top
     - global placement
     - -588.4
     - -188,330
     - -159.4
     - -3,650
     - 2.6
     - 1.71
     - not run
     - 41,640
     - 7,255
     - 52.9%
   * - r03
     - 2026-12-25
     - ``5691598`` (tree after it)
     - lane
     - global route (detailed route failed)
     - 9.1
     - 0
     - 112.1
     - 0
     - 7.0
     - 0
     - not run
     - 35,003
     - 4,640
     - 56.7%
   * - r04
     - 2026-12-25
     - ``c681b6a``
     - lane
     - global placement
     - -8.6
     - -25.8
     - 117.4
     - 0
     -
     - 0.96
     - not run
     - 28,377
     - 3,771
     - 52.3%
   * - r04
     - 2026-12-25
     - ``c681b6a``
     - pivot
     - global placement
     - 102.7
     - 0
     - 187.0
     - 0
     -
     - 0.95
     - not run
     - 12,481
     - 1,791
     - 53.2%
   * - r04
     - 2026-12-25
     - ``c681b6a``
     - top
     - global placement
     - -106.9
     - -2,868
     - 137.3
     - 0
     -
     - 1.74
     - not run
     - 37,965
     - 5,962
     - 51.6%
   * - r05
     - 2026-12-25
     - ``d3a9179``
     - lane
     - final (signoff)
     - 8.8
     - 0
     - 113.7
     - 0
     - 11.9 (FF)
     - 0
     - 0
     - 33,084
     - 4,516
     - 56.1%
   * - r05
     - 2026-12-25
     - ``d3a9179``
     - pivot
     - final (signoff)
     - 61.1
     - 0
     - 168.6
     - 0
     - 6.7 (FF)
     - 0
     - 0
     - 14,068
     - 2,118
     - 56.2%
   * - r06
     - 2026-12-25
     - ``a344a69``
     - top
     - placement, after repair
     - -303.5
     - -41,912
     - 91.0
     - 0
     -
     -
     - not run
     - 36,555 (synthesis)
     -
     - 52.0% of the band
   * - r06
     - 2026-12-25
     - ``a344a69``
     - top
     - clock tree (flow)
     - -162.5
     - -328.7
     - 127.2
     - 0
     - 1.9 (FF)
     -
     - not run
     -
     -
     -
   * - r06
     - 2026-12-25
     - ``a344a69``
     - top
     - global route
     -
     -
     -
     -
     -
     - 13,442
     - not run
     -
     -
     -
   * - r06
     - 2026-12-25
     - ``f85d261``
     - top
     - final (flow, 5 router iterations)
     - -504.0
     - -266,912
     -
     -
     - -51.3 (SS)
     -
     - 11,284 (router)
     -
     -
     -
   * - r07
     - 2026-12-25
     - ``9372c8b``
     - top
     - placement, after repair
     - -34.3
     - -62.1
     - 96.7
     - 0
     -
     -
     - not run
     - 36,555 (synthesis)
     -
     - 33.8% of the band
   * - r07
     - 2026-12-25
     - ``9372c8b``
     - top
     - clock tree (flow)
     - -12.2
     - -16.8
     - 133.3
     - 0
     - 0.3 (FF)
     -
     - not run
     -
     -
     -
   * - r07
     - 2026-12-25
     - ``9372c8b``
     - top
     - global route (flow)
     - -74.1
     - -7,513
     - 110.9
     - 0
     - -9.8 (FF)
     - 0
     - not run
     -
     -
     -
   * - r07
     - 2026-12-25
     - ``9372c8b``
     - top
     - final (signoff)
     - -121.6
     - -20,900
     - 63.7
     - 0
     - 1.8 (FF)
     - 0
     - 0
     - 48,661 placed
     - 7,879
     -
   * - r08
     - 2026-12-25
     - ``e62c96b``
     - top
     - global route (flow)
     - -27.5
     - -170.1
     - 97.1
     - 0
     - 3.3 (FF)
     - 0
     - not run
     -
     -
     -
   * - r08
     - 2026-12-25
     - ``e62c96b``
     - top
     - final (signoff)
     - -133.3
     - -2,360
     - 78.2
     - 0
     - 1.0 (FF)
     - 0
     - 0
     - 48,960 placed
     - 7,898
     -
   * - r09
     - 2026-12-25
     - ``ea6443a``
     - top
     - final (signoff)
     - -61.9
     - -1,311
     - 78.3
     - 0
     - 2.7 (FF)
     - 0
     - 0
     - 48,991 placed
     - 7,874
     -
   * - r10
     - 2026-12-25
     - ``eec96c4``
     - lane
     - final (signoff)
     - +5.3
     - 0
     - +108.5
     - 0
     - 3.6 (FF)
     - 0
     - 0
     - 32,375 placed
     - 4,451
     -
   * - r10
     - 2026-12-25
     - ``eec96c4``
     - pivot
     - final (signoff)
     - +67.6
     - 0
     - +172.5
     - 0
     - 2.9 (FF)
     - 0
     - 0
     - 13,736 placed
     - 2,085
     -
   * - r10
     - 2026-12-25
     - ``eec96c4``
     - top
     - clock tree (flow), diverged placement
     - -174.0
     - -940
     - -39.7
     - -40
     - 0.6 (FF)
     -
     - not run
     - 36,917 (synthesis)
     -
     -
   * - r10
     - 2026-12-25
     - ``b0644ea``
     - top
     - global route (flow), diverged placement
     - -116.3
     - -1,750
     - -35.6
     - -36
     - -20.8 (FF)
     - 0
     - not run
     -
     -
     -
   * - r10
     - 2026-12-25
     - ``8949d3f``
     - top
     - clock tree (flow), virtual timing-driven repair
     - -186.8
     - -65,438
     - -79.1
     - -185
     - -1.8 (FF)
     -
     - not run
     -
     -
     -
   * - r11
     - 2026-12-26
     - ``4c37ae6``
     - top
     - clock tree (flow)
     - -3.3
     - -5.8
     - +125.4
     - 0
     - 2.2 (FF)
     -
     - not run
     - 36,917 (synthesis)
     -
     -
   * - r11
     - 2026-12-26
     - ``4c37ae6``
     - top
     - global route (flow)
     - -2.2
     - -2.2
     - +103.5
     - 0
     - -7.3 (FF)
     - 0
     - not run
     -
     -
     -
   * - r11
     - 2026-12-26
     - ``4c37ae6``
     - top
     - final (flow)
     - -104.1
     - -1,357
     - +27.9
     - 0
     - -15.7 (FF)
     - 0
     - 0 (router)
     -
     -
     -
   * - r12
     - 2026-12-26
     - ``7dceaf4``
     - lane
     - final (signoff)
     - +12.6
     - 0
     - +112.9
     - 0
     - 10.5 (FF)
     - 0
     - 0
     - 32,526 placed
     - 4,468
     -
   * - r12
     - 2026-12-26
     - ``ba8c582``
     - pivot
     - final (signoff)
     - +78.5
     - 0
     - +171.6
     - 0
     - 5.8 (FF)
     - 0
     - 0
     - 13,661 placed
     - 2,072
     -
   * - r12
     - 2026-12-26
     - ``00c55a9``
     - top
     - clock tree (flow), stopped
     - -161.9
     - -559.2
     - -10.0
     - -10
     - -0.1 (FF)
     -
     - not run
     - 36,802 (synthesis)
     -
     -
   * - r13
     - 2026-12-26
     - ``2a7fce9``
     - top
     - clock tree (flow)
     - +49.8
     - 0
     - +202.5
     - 0
     - 2.3 (FF)
     -
     - not run
     - 36,802 (synthesis)
     -
     -
   * - r13
     - 2026-12-26
     - ``2a7fce9``
     - top
     - global route (flow)
     - +49.6
     - 0
     - +202.0
     - 0
     - 3.6 (FF)
     - 0
     - not run
     -
     -
     -
   * - r13
     - 2026-12-26
     - ``2a7fce9``
     - top
     - final (flow)
     - -15.9
     - -81.7
     - +226.1
     - 0
     - -6.5 (FF)
     - 0
     - 0 (router)
     -
     -
     -
   * - r13
     - 2026-12-26
     - ``2a7fce9``
     - top
     - final (signoff)
     - -15.9
     - -81.7
     - +231.6
     - 0
     - -0.8 (FF)
     - 0
     - 0
     - 49,364 placed
     - 7,896
     -
   * - r14
     - 2026-12-26
     - ``05c5ba3``
     - top
     - final (flow), release build
     - -15.9
     - -81.7
     - +226.1
     - 0
     - -6.5 (FF)
     - 0
     - 0 (router)
     -
     -
     -
   * - r14
     - 2026-12-26
     - ``ac28f58``
     - top
     - final (flow)
     - -18.3
     - -86.1
     - +225.8
     - 0
     - -2.8 (FF)
     - 0
     - 0 (router)
     -
     -
     -
   * - r14
     - 2026-12-26
     - ``ac28f58``
     - top
     - final (signoff)
     - -18.3
     - -86.1
     - +233.0
     - 0
     - +3.1
     - 0
     - 25,934 (patches dropped)
     -
     - 8,154
     -
   * - r16
     - 2026-12-26
     - before ``a9bba12``
     - top (ceded)
     - global placement
     - +29.3
     - 0
     - +204.4
     - 0
     -
     - 1.6050
     - not run
     - 38,038 placed
     -
     - 33.9%
   * - r16
     - 2026-12-26
     - before ``a9bba12``
     - top (ceded)
     - clock tree (flow)
     - +49.7
     - 0
     - +195.5
     - 0
     - -1.0 (FF)
     -
     - not run
     -
     -
     -
   * - r16
     - 2026-12-26
     - before ``a9bba12``
     - top (ceded)
     - global route (flow)
     - +49.2
     - 0
     - +203.9
     - 0
     - 1.9 (FF)
     - 0
     - not run
     -
     -
     -
   * - r18
     - 2026-12-26
     - ``3f6220e``
     - lane
     - final (signoff)
     - +8.8
     - 0
     - +109.0
     - 0
     - 5.5 (FF)
     - 0
     - 0
     -
     - 4,427
     - 52.2%
   * - r18
     - 2026-12-26
     - ``2fe819a``
     - pivot
     - final (signoff)
     - +75.5
     - 0
     - +168.5
     - 0
     - 7.7 (FF)
     - 0
     - 0
     -
     - 2,071
     - 52.4%
   * - r18
     - 2026-12-27
     - ``3dcda0b``
     - top
     - final (signoff)
     - +33.4
     - 0
     - +222.8
     - 0
     - 8.2 (FF)
     - 0
     - 0
     - 37,338
     - 8,464
     - 35.7%
   * - r20
     - 2026-12-27
     - ``3dcda0b`` and the strip edit
     - top (ceded)
     - final (signoff)
     - +33.4
     - 0
     - +222.8
     - 0
     - 8.2 (FF)
     - 0
     - 0
     - 37,338
     - 8,464
     -
   * - r21
     - 2026-12-27
     - ``5f6d6ff``
     - lane
     - final (signoff)
     - -2.5
     - -2.5
     - +108.6
     - 0
     - 7.3 (FF)
     - 0
     - 0
     - 28,405
     - 4,478
     - 52.5%
   * - r21
     - 2026-12-27
     - ``c1e319e``
     - pivot
     - final (signoff)
     - +71.4
     - 0
     - +166.8
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 12,265
     - 2,070
     - 52.3%
   * - r22
     - 2026-12-27
     - ``5dba3ce``
     - lane
     - final (signoff)
     - +10.5
     - 0
     - +107.4
     - 0
     - 8.6 (FF)
     - 0
     - 0
     - 28,404
     - 4,489
     - 52.5%
   * - r22
     - 2026-12-27
     - ``5dba3ce``
     - pivot
     - final (signoff)
     - +71.4
     - 0
     - +166.8
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 12,265
     - 2,070
     - 52.3%
   * - r22
     - 2026-12-27
     - ``af2cd49``
     - top
     - final (signoff)
     - +15.7
     - 0
     - +197.0
     - 0
     - 4.8 (FF)
     - 0
     - 0
     - 37,338
     - 8,536
     - 35.6%
   * - r22
     - 2026-12-27
     - ``c642970``
     - top (ceded)
     - final (signoff)
     - +17.5
     - 0
     - +196.2
     - 0
     - 4.7 (FF)
     - 0
     - 0
     - 37,338
     - 8,536
     -
   * - r23
     - 2026-12-27
     - ``c71f211``
     - lane
     - final (signoff)
     - +10.5
     - 0
     - +107.4
     - 0
     - 8.6 (FF)
     - 0
     - 0
     - 28,404
     - 4,489
     - 52.5%
   * - r23
     - 2026-12-27
     - ``c71f211``
     - pivot
     - final (signoff)
     - +71.4
     - 0
     - +166.8
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 12,265
     - 2,070
     - 52.3%
   * - r23
     - 2026-12-27
     - ``c71f211``
     - top
     - final (signoff)
     - +15.7
     - 0
     - +197.0
     - 0
     - 4.8 (FF)
     - 0
     - 0
     - 37,338
     - 8,536
     - 35.6%
   * - r23
     - 2026-12-27
     - ``6841eea``
     - top (ceded)
     - final (signoff)
     - +16.9
     - 0
     - +196.1
     - 0
     - 8.5 (FF)
     - 0
     - 0
     - 37,338
     - 8,554
     - 
   * - r24
     - 2026-12-27
     - ``fb493ab``
     - lane
     - final (signoff)
     - +10.5
     - 0
     - +107.4
     - 0
     - 8.6 (FF)
     - 0
     - 0
     - 28,404
     - 4,489
     - 52.5%
   * - r24
     - 2026-12-27
     - ``fb493ab``
     - pivot
     - final (signoff)
     - +71.4
     - 0
     - +166.8
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 12,265
     - 2,070
     - 52.3%
   * - r24
     - 2026-12-27
     - ``fb493ab``
     - top
     - final (signoff)
     - +15.7
     - 0
     - +197.0
     - 0
     - 4.8 (FF)
     - 0
     - 0
     - 37,338
     - 8,536
     - 35.6%
   * - r24
     - 2026-12-27
     - ``9987513``
     - top (ceded)
     - final (signoff)
     - +16.9
     - 0
     - +196.1
     - 0
     - 8.5 (FF)
     - 0
     - 0
     - 37,338
     - 8,554
     - 
   * - r25
     - 2026-12-28
     - ``ad02b9e``
     - lane
     - final (signoff)
     - +8.5
     - 0
     - +97.4
     - 0
     - 6.8 (FF)
     - 0
     - 0
     - 29,362
     - 4,553
     - 53.2%
   * - r25
     - 2026-12-28
     - ``ad02b9e``
     - pivot
     - final (signoff)
     - +71.4
     - 0
     - +167.6
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 12,265
     - 2,070
     - 52.3%
   * - r25
     - 2026-12-28
     - ``ad02b9e``
     - top
     - route, ECO round 1 (stopped)
     - -338.4
     -
     -
     -
     - -23.0
     -
     -
     -
     -
     - 
   * - r26
     - 2026-12-29
     - ``91463fd``
     - lane
     - final (signoff)
     - +16.6
     - 0
     - +107.4
     - 0
     - 11.0 (FF)
     - 0
     - 0
     - 29,362
     - 4,553
     - 53.2%
   * - r26
     - 2026-12-29
     - ``91463fd``
     - pivot
     - final (signoff)
     - +71.4
     - 0
     - +167.6
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 12,265
     - 2,070
     - 52.3%
   * - r26
     - 2026-12-29
     - ``91463fd``
     - top
     - route, after 2 ECO rounds
     - -74.4
     -
     -
     -
     - 2.3
     -
     -
     -
     -
     -
   * - r27
     - 2026-12-29
     - ``7228129``
     - lane
     - final (signoff)
     - +16.6
     - 0
     - +107.4
     - 0
     - 11.0 (FF)
     - 0
     - 0
     - 29,362
     - 4,553
     - 53.2%
   * - r27
     - 2026-12-29
     - ``7228129``
     - pivot
     - final (signoff)
     - +71.4
     - 0
     - +167.6
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 12,265
     - 2,070
     - 52.3%
   * - r27
     - 2026-12-29
     - ``7228129``
     - top
     - global route
     - +41.7
     - 0
     - +206.1
     - 0
     - 3.1 (FF)
     - 0
     -
     - 37,001
     -
     -
   * - r27
     - 2026-12-29
     - ``7228129``
     - top
     - route, after 2 ECO rounds
     - -19.5
     - -21.9
     - +199.8
     - 0
     - 0.8 (FF)
     -
     -
     -
     -
     -
   * - r27
     - 2026-12-29
     - ``a3569dc``
     - top
     - route ECO stage, 2 rounds
     - -24.2
     -
     -
     -
     - 10.0
     -
     -
     -
     -
     -
   * - r27
     - 2026-12-29
     - ``b53b918``
     - top
     - route fix, 3 repeaters
     - -10.3
     -
     -
     -
     - 10.0
     -
     -
     -
     -
     -
   * - r28
     - 2026-12-30
     - ``56a81ef``
     - top
     - route fix, 3 repeaters and 6 capture clock pads
     - +22.1
     -
     -
     -
     - 10.0
     -
     -
     -
     -
     -
   * - r28
     - 2026-12-30
     - ``56a81ef``
     - top
     - final (signoff; clock slew fails)
     - +20.5
     -
     -
     -
     - 4.6 (FF)
     -
     -
     -
     -
     -
   * - r28
     - 2026-12-30
     - trial patch
     - top
     - final, clock sink pads (signoff fails)
     - +14.5
     -
     -
     -
     - -21.1 (FF)
     -
     -
     -
     -
     -
   * - r29
     - 2026-12-31
     - ``da13ae1``
     - lane
     - final (signoff)
     - +16.6
     - 0
     - +107.4
     - 0
     - 11.0 (FF)
     - 0
     - 0
     - 29,362
     - 4,553
     - 53.2%
   * - r29
     - 2026-12-31
     - ``da13ae1``
     - pivot
     - final (signoff)
     - +71.4
     - 0
     - +167.6
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 12,265
     - 2,070
     - 52.3%
   * - r29
     - 2026-12-31
     - ``dd56987``
     - top
     - tree, 49 leaves split
     - +8.3
     - 0
     - +183.9
     - 0
     - -0.4 (FF)
     -
     -
     -
     -
     -
   * - r29
     - 2026-12-31
     - ``dd56987``
     - top
     - global route
     - +44.4
     - 0
     - +195.6
     - 0
     - 1.6 (FF)
     - 0
     -
     - 37,001
     -
     -
   * - r29
     - 2026-12-31
     - ``dd56987``
     - top
     - route, after 2 ECO rounds
     - -22.0
     -
     -
     -
     - 7.6
     -
     - 0
     -
     -
     -
   * - r29
     - 2026-12-31
     - ``dd56987``
     - top
     - route ECO stage, stopped (DRT-1231)
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -

The r02 netlists are the latest synthesis of r01 (lane 28,580 cells, pivot
partition 12,164, top 37,221), to which the floorplan adds scan flops, taps and
ties and placement adds buffers.

Records:

- ``r01_first_synthesis.rst``: cell counts against the planned sizes (design
  review R12). The top is 3.7 times its plan and over its size bar.
- ``r02_first_placement.rst``: outlines re-derived from the first synthesis,
  placed timing by level, the top's failing paths by unit and its congestion.
- ``r03_lane_backend.rst``: the lane's clock tree, timing after it and at global
  route, and the detailed route that stopped at the east banks' pins.
- ``r04_placement_after_fixes.rst``: all levels placed again after the
  throughput and timing changes; the top from -588 ps to -107 ps.
- ``r05_partitions_to_gds.rst``: the lane and the pivot partition routed to
  GDS, the cause of DRT-0255, and their first full sign-off runs (SIGNOFF
  OPEN).
- ``r06_top_backend.rst``: the top through its clock tree and global route,
  the flat clock and timing figures, and the overflow on M6 over the band.
- ``r07_top_band.rst``: the top on a 42 um band with a symmetric clock spine,
  routed without violation, and its first full sign-off run.
- ``r08_top_signoff.rst``: the top rebuilt with repair at global route and an
  ECO round, its full sign-off run, and the clocks over all levels.
- ``r09_top_eco_dont_use.rst``: the ECO round run again with the dont-use list
  set, and the top's sign-off run in SIGNOFF OPEN.
- ``r10_clean_build.rst``: both partitions built from a clean checkout after the
  RTL changes (lane SIGNOFF PASS), and three top builds stopped on their
  placement.
- ``r11_top_step_bound.rst``: the top with global placement's step bound at
  1.03, which converges on the new netlist, and its sign-off run.
- ``r12_reset_guard_scan_gates.rst``: both partitions built from a clean clone
  after the reset guard and the tag removal (SIGNOFF PASS), and a top build
  stopped on its gated scan ports and placement.
- ``r13_top_signoff.rst``: the top with the gated scan ports, slew upsizing
  and two ECO rounds, its sign-off run and ``make signoff``.
- ``r14_top_eco_rounds.rst``: a release build on a new machine that repeated
  r12 and r13, the top with ECO rounds timed to the end (hold and IR pass, its
  routes lost the router's patches), and the causes of the clock skew and of
  the flat timing miss.
- ``r14_ir_over_levels.rst``: the own IR check over the levels on r14, each
  partition's power on its own pins, which fails on the top's grid (the pivot
  partition's ``VDD`` pins reach no fed strap), and the sign-off IR check run
  again.
- ``r15_top_grid.rst``: the top's M7 straps at 4.32 um, chosen among pitch,
  offset and band M6 variants built with ``pdngen`` on a copy of r14's
  database. The worst node drops from 102% to 4.94%, which still misses the
  top's 2%.
- ``r16_ceded_strip_eco.rst``: the ceded-strip revision as an ECO on copies of
  r14's databases, through global routing on 4 threads, the scan order and
  frozen table, and its own checks on placed stand-ins and bad inputs.
- ``r17_ceded_handoff_ir.rst``: hand-off rules and the IR check over the levels
  for the ceded revision, tried on stand-ins; the final stage of either top
  stopped at its Liberty views since the views are merged at two input edges
  (fixed in ``2fe819a``).
- ``r18_closure_rebuild.rst``: every level rebuilt on the RTL revision (fill
  and tag registers, lane holds) and the closure flow changes; both partitions
  pass sign-off, and the top's rebuild is recorded to the stage it reached.
- ``r19_grid_study.rst``: the partitions' M6 supply straps and M6 bridges
  across the channels, tried with ``pdngen`` on copies of r14's top and r18's
  partitions. The chosen pair reads 1.52% and 1.40% at the top's grid in the
  model of ``scripts/ir``, against 2%; not built through the flow.
- ``r20_ceded_strip_edit.rst``: the ceded revision as an edit of r18's final
  top (new outline, rows cut at the new edge, grid built again, trace pins
  moved, one detailed route), its sign-off run and own checks.
- ``r21_partitions_hold_age_grid.rst``: both partitions rebuilt with the lanes'
  hold ages and the wider M6 supply straps, and their sign-off runs.
- ``r22_release_build.rst``: the release build from an empty folder, with the
  lane's pivot beat gate removed and the top's grid bridges; the spine's
  wide rule that stalled detailed routing; every level SIGNOFF PASS.
- ``r23_release_build.rst``: one uninterrupted ``make signoff`` from an empty
  folder, equal to r22 bit for bit, and the ceded revision's repair rounds,
  SIGNOFF PASS.
- ``r24_release_build.rst``: ``make signoff`` of both outlines, whose first
  pass from an empty folder ran out of memory in the ceded build; the timing
  items ordered, and the second pass with every item passing.
- ``r25_release_build.rst``: ``make signoff`` from an empty folder of the RTL
  with bound holds, the intake's reset guard and the qualified fill done terms;
  the partitions so far, with the lane's new mutant survivors and lower
  margins.
- ``r26_release_build.rst``: ``make signoff`` from an empty folder with the
  top's stray buffer chains set back, the slew repair's name guard and the
  lane's larger ECO margins; the partitions pass with the lane above release
  1.0.2's margins, and the top misses setup after its route stage.
- ``r27_release_build.rst``: ``make signoff`` from an empty folder with the
  HOLD sent from a register; the partitions pass as in r26, the top meets
  setup at global route and misses it on two endpoints after its route ECO
  and route fix stages (-10.3 ps).
- ``r28_route_fix_signoff.rst``: the route fix stage's capture clock pads meet
  setup at the top (+20.5 ps in sign-off), which then fails its clock slew
  check on 88 pins; a trial of clock sink pads after routing fails hold.
- ``r29_tree_split.rst``: the tree step splits the leaves of spread gated
  registers, leaving no register clock pin over 44.6 ps at SS on the
  estimate; ``make signoff`` from an empty folder signs off the partitions
  again and takes the top through its route stage (-22.0 ps, no register
  clock pin over 60 ps at SS), where the route ECO stage stops on two pins
  without an access point.

The pictures in ``pictures/`` are written by ``scripts/layout_picture.py``.
