Runs 43 to 48: trials of release 2.1's measures
================================================

Each trial changed the synthesis or layout settings of release 2.1 and was
judged by ``scripts/power_breakdown.tcl`` against release 2.0 at the same
stage, with the workload's peak and idle windows simulated on that stage's
netlist. Run 43 stops after the clock tree and estimates the wires from
placement. Runs 44 to 48 go to GDS, and their figures use the layout tool's
own extraction (``5_eco.spef``), which reads 2.0's standard cells at
8.42 mW where sign-off's extraction reads 8.16 mW.

Run 43: register gates at the tree
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - At the tree, placement wires
     - 2.0
     - 43a
     - 43b
     - 43c
     - 43c against 2.0
   * - Gates from synthesis, registers
     - none
     - 485, 2,532
     - 485, 2,532
     - 104, 2,394
     -
   * - Standard cells at peak (mW)
     - 8.033
     - 6.669
     - 6.937
     - 6.318
     - -1.715
   * - At idle (mW)
     - 0.379
     - 0.418
     - 0.437
     - 0.432
     - +0.053
   * - Leakage (mW)
     - 0.059
     - 0.082
     - 0.098
     - 0.092
     - +0.033
   * - Tree buffers, latency at SS (ps)
     - 323, 281 to 286
     - 269, 296 to 315
     - 769, 311 to 333
     - 615, 331 to 347
     -
   * - Hold buffers after the tree
     - 884
     - 1,109
     - 1,276
     - 1,241
     -

43a is synthesis's own choice, 3 to 6 registers behind each gate, with every
gate sized up to ``ICGx4`` LVT by the tree step as the RTL's four gates are:
the gates alone leaked 0.022 mW. 43b leaves the added gates ``ICGx1`` RVT,
and the tree builder put a ``BUFx12f`` LVT root buffer behind 494 of them
(0.038 mW of leakage, 0.79 mW at peak). 43c gates groups of 8 to 64 registers
and keeps them ``ICGx1``: the registers' clock pins fall from 3.33 to 1.85 mW,
the tree's wire and sink load from 1.31 to 1.03 mW, and the tree's own buffers
rise from 0.58 to 0.74 mW. Its leakage is LVT: the tree's buffers (0.023 mW)
and 2,370 logic cells and 424 registers that synthesis chose in LVT for the
gated netlist (0.034 mW). 43c was kept.

Runs 44 to 48: full trial layouts
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Final layout, flow extraction
     - 44
     - 45
     - 46
     - 47
     - 48
   * - Standard cells at peak (mW)
     - 6.436
     - 6.428
     - 6.427
     - 6.454
     - 6.391
   * - At idle (mW)
     - 0.502
     - 0.411
     - 0.405
     - 0.463
     - 0.399
   * - Leakage: all, SLVT (mW)
     - 0.094, 0.001
     - 0.082, 0.022
     - 0.079, 0.015
     - 0.065, 0.000
     - 0.066, 0.000
   * - SLVT, LVT cells
     - 9, 3,441
     - 263, 1,369
     - 215, 1,606
     - 4, 1,684
     - 6, 1,774
   * - Setup, hold after the ECO stage (ps)
     - +59.4, +8.7
     - +53.0, +9.0
     - +51.7, +9.1
     - +47.2, +9.0
     - +48.4, +9.2
   * - Hold buffers
     - 2,359
     - 2,708
     - 2,810
     - 2,729
     - 2,815

Run 44 is 43c with the repair on global routes kept to the paths under its
margin: it resized 6 cells, where 2.0's resized 1,380. Its idle power,
0.502 mW, missed the 0.466 mW target, with 0.052 mW of leakage in the LVT tree
buffers and 0.057 mW of LVT leakage in all.

Run 45 builds the tree of RVT buffers (latency 383 to 401 ps at the tree)
and gives the setup slack above 35 ps back before detailed routing. Idle fell
to 0.411 mW, but the recovery took 263 cells to SLVT (``RSZ-0051 Resized 1680
instances: 228 up, 0 up match, 158 down, 1294 VT``), so leakage stayed at
0.082 mW.

Run 46 bars SLVT while the recovery runs. Leakage only fell to 0.079 mW: with
the RVT tree, the repair after the tree began at +17.9 ps against its 10 ps
margin and sized all cells together (``Resized 6321 instances: 448 up, 0 up
match, 1246 down, 4627 VT``), 610 of them to SLVT, as the repair on global
routes did in 2.0.

Run 47 keeps the repair after the tree to the paths under its margin too.
SLVT fell to 4 cells and leakage to 0.065 mW, but idle rose to 0.463 mW: the
all-cell sizing of runs 45 and 46 had also made the 1,005 port buffers
``HB1xp67`` delay cells, and they were ``BUFx2`` again (0.169 mW at idle
against 0.110).

Run 48 makes the port buffers ``HB1xp67`` on purpose before the repair after
the tree. Idle is 0.399 mW, leakage 0.066 mW, and setup +48.4 ps by the flow.
Every trial routed with no violation, and none printed the router's
uncounted spacing findings that 2.0 has (the staging macro stands a pitch
further from its bank). Run 48's layout went to sign-off as run 49.
