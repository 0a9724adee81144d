Run 54: trials of release 2.2's tree, judged after the clock tree
===================================================================

Each trial ran the clock tree step (``flow/cts.tcl``, with trial hooks for
the measures that did not stay) on a placement of the gated netlist, and was
read by ``scripts/clock_tree.tcl`` on placement wires: the mean clock
arrival over the 4,722 registers at SS and FF (derated), the skew among
registers at SS, the hold buffers that the tree step's repair added, the
tree's buffers, the standard cells' leakage by the libraries' tables, and the
worst slew at a register by the tree builder. Trials t0 to t15 ran on 2.1's
placement, r1 to r5 on 2.2's (scan chains by gate). The same reading of 2.0's
tree gives 301.1 ps, 141.9 ps, 13.5 ps, 884 hold buffers, 323 tree buffers
and 74.9 uW.

.. list-table::
   :header-rows: 1
   :widths: 30 10 9 9 9 9 10 14

   * - Trial
     - SS mean
     - FF mean
     - Skew
     - Hold buffers
     - Tree buffers
     - Leakage (uW)
     - Slew (ps)
   * - t0: 2.1's settings
     - 414.3
     - 184.1
     - 29.5
     - 1,653
     - 618
     - 85.3
     - 37
   * - t1: gates as leaves, ``ICGx1``
     - 579.1
     - 250.9
     - 57.1
     - 3,907
     - 340
     - 83.7
     - 862
   * - t2: gates as leaves, ``ICGx2``
     - 410.9
     - 181.0
     - 63.9
     - 2,195
     - 288
     - 84.7
     - 498
   * - t3: trunk of 8 gates a buffer, RVT
     - 403.6
     - 180.4
     - 25.4
     - 1,680
     - 529
     - 84.6
     - 42
   * - t4: the same, LVT
     - 377.2
     - 183.7
     - 19.6
     - 1,597
     - 587
     - 110.5
     - 36
   * - t5: t2 with the tool's gate copies
     - 410.9
     - 181.0
     - 63.9
     - 2,195
     - 288
     - 84.7
     - 498
   * - t6: copies of 24, RVT
     - 363.4
     - 159.6
     - 38.4
     - 1,227
     - 291
     - 83.3
     - 202
   * - t7: copies of 16, RVT
     - 358.3
     - 159.4
     - 29.1
     - 1,134
     - 294
     - 83.8
     - 162
   * - t8: copies of 16, LVT tree
     - 332.8
     - 155.9
     - 26.4
     - 1,113
     - 316
     - 93.4
     - 162
   * - t9: t8 with LVT gates
     - 309.5
     - 144.9
     - 29.0
     - 961
     - 323
     - 100.4
     - 133
   * - t11: t8 with ``ICGx4`` RVT, LVT mux
     - 311.4
     - 148.8
     - 25.3
     - 1,049
     - 272
     - 92.4
     - 90
   * - t12: t11 with RVT leaf buffers
     - 328.5
     - 153.7
     - 47.3
     - 1,097
     - 272
     - 84.9
     - 90
   * - t14: t11 with copies of 12
     - 295.1
     - 142.9
     - 25.7
     - 894
     - 284
     - 91.8
     - 90
   * - r1: t14 on 2.2's placement, 40 um span
     - 301.9
     - 143.4
     - 29.1
     - 793
     - 250
     - 78.3
     - 51
   * - r1 with copies of 8
     - 318.3
     - 152.2
     - 23.7
     - 715
     - 286
     - 79.4
     - 49
   * - **r2: r1 with copies sized by load (kept)**
     - **294.9**
     - **141.3**
     - **24.1**
     - **887**
     - **253**
     - **78.5**
     - **54**
   * - r2 with copies of 10
     - 305.1
     - 146.8
     - 22.8
     - 814
     - 274
     - 79.6
     - 54
   * - r3: r2 built without timing
     - 298.4
     - 141.6
     - 37.5
     - 1,047
     - 261
     - 76.0
     - 54
   * - r4: r2 with leaves sized towards the mean
     - 296.3
     - 141.8
     - 27.2
     - 904
     - 253
     - 77.5
     - 54
   * - r5: r2 with leaf clusters of 16, 24
     - 297.0, 313.2
     - 142.2, 151.5
     - 31.4, 23.5
     - 973, 731
     - 253, 214
     - 76.9, 77.0
     - 54
   * - r7: r2 with a span of 60, 80 um
     - 313.8, 316.2
     - 152.6, 153.0
     - 21.5, 26.8
     - 780, 936
     - 267, 271
     - 79.3, 79.6
     - 63, 87

A tighter skew limit for the tree builder (10 and 15 ps) left r1's tree as it was, and the tree
builder's repair of a standing tree left its skew at 29.4 ps. The leakage
column counts every standard cell of the tree-stage netlist by the
libraries' mean leakage at SS, so it reads higher than sign-off (76.4 uW
against 66 uW for 2.1's final layout) and serves to compare trials.

What the trials show
--------------------

* Gates taken as leaves must be copied. Left whole, an ``ICGx1`` or
  ``ICGx2`` drives up to 64 registers with slews of 500 to 860 ps, and the
  tool's own gate copying (t5) made none without its sign-off aim.
* A trunk of buffers ahead of the gates (t3, t4) gained 11 ps: the tree
  builder built levels of its own on the trunk's nets as well.
* With copies of at most 12 registers as leaves, the ungated registers sit
  behind 5 buffers (2.0: 4, 2.1: 7) and the gated ones behind 4 and a gate.
  The tree then reads 2.0's latency at the tree stage, and its hold repair
  adds about 2.0's count of buffers (894 against 884 on 2.1's placement, 793
  to 887 on 2.2's).
* LVT gates (t9 against t8) and LVT leaf buffers (t11 against t12) each
  take about 20 ps. LVT gates cost 7 uW in the gates alone, which the
  leakage limit cannot take. The LVT tree costs less: it has 253 buffers
  against 2.1's 615, and with fewer hold buffers the whole tree-stage netlist
  of r2 leaks 78.5 uW against t0's 85.3 uW.
* The skew is the tree builder's, and no setting brought it under 21 ps
  without moving the latency by 10 to 20 ps. Sizing copies by load (r2)
  took 5 ps off r1's skew. The latest registers sit behind 10-register
  copies in the cache and the earliest behind 2-register copies of groups
  that the 40 um span cut.

Port timing against 2.0's views
-------------------------------

r2 went to GDS and sign-off (run 55). Its views held every group within
10 ps of 2.0's but one: the west inputs' setup at SS read 285.2 ps against
2.0's 256.6 ps. The worst west input paths, from ``rst_n`` and ``ld_valid``
into ``u_source.in_data`` and ``u_command.cmd_word``, pass an ``HB1xp67``
port buffer (49 ps at SS, where 2.0 had a ``BUFx6f``), a buffer tree on the
registers' load enable, and two hold buffers that the register's other,
port-driven input needs. Three attempts, each traced with
``report_checks -from [get_ports rst_n]`` on the routed layout:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Attempt
     - West inputs' setup at SS
     - Cost
   * - r2, delay-cell port buffers
     - 285.2 ps (+28.6)
     - 
   * - r3, ``rst_n`` and ``ld_valid`` keep ``BUFx2`` port buffers
     - 275.9 ps (+19.3)
     - none
   * - r4, layout constraints with 384 ps more outside budget on both ports
     - not built to views
     - placement resized 9,190 cells, 1,241 SLVT, leakage about doubled
   * - r5, the same only once the tree is built
     - not built to views
     - 426 SLVT cells, leakage +31 uW (about 0.093 mW at sign-off)
   * - **r6: r3, and the ECO stage takes the worst path's slowest RVT cells
       to LVT until it reaches 2.0's figure (kept)**
     - **255.8 ps (-0.8)**
     - 11 cells to LVT on ``rst_n``'s path, none on ``ld_valid``'s

r6 passes every group at both corners (``timing_same_SS`` and
``timing_same_FF``). Its layout is r2's up to the tree, so its clock figures
are r2's: sign-off read a latency of 263.0 ps and a skew of 24.4 ps on r2.
