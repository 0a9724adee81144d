Runs 55 and 56: release 2.2's layouts and sign-off
===================================================

Run 55 is ``signoff run signoff/cmp_unit_compact_dropin.toml --record`` on
the first full layout (r2 of run 54: gate copies sized by load, LVT tree,
LVT mux, chains by gate; 2 min 4 s from the floorplan to GDS). It gave
SIGNOFF PASS with 28 passed and every goal met: a latency of 263.0 ps, a
skew of 24.4 ps, 27.97 mW at peak, +46.8 ps of setup at SS and +8.22 ps of
hold at FF. Its views held every port group within 10 ps of 2.0's but the
west inputs' setup at SS (285.2 ps against 256.6 ps), so the layout changed
and its record was not kept (run 54 gives the three attempts).

Run 56 is the release layout of ed2df4b's settings (``make dropin-gds``,
final DEF MD5 56f103dde3d1436f4f73c17990d05c99): r2's with ``rst_n`` and
``ld_valid`` on ``BUFx2`` port buffers and 11 cells of ``rst_n``'s worst
path in LVT. The ECO stage reported::

   eco: rst_n reaches 819.9 ps (target 819.4) after 11 cells to LVT: rebuffer374 rebuffer804 _23967_ _23999_ _24013_ _23959_ _23973_ _24011_ rebuffer799 _23969_ _23925_
   eco: ld_valid reaches 832.5 ps (target 819.4) after 0 cells to LVT:

It was signed off with ``--record`` in a run of its own (26 min on 8 cores,
beside the own checks):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 1571 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=19376 ... cell_area_um2=3591.5 wire_length_um=2.0751e+05 power_mw=28.025 period_ns=1.111 setup_slack_ns=0.047488 hold_slack_ns=0.008539 ...
   SIGNOFF PASS cmp_unit_compact_dropin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the specification's (die area, the two rates, power at most
28.4 mW) and the release's own: setup at SS at least +30 ps, hold at FF at
least +7.7 ps, clock latency 253 to 273 ps and skew at most 25 ps::

   clock_latency_ns/min pass 0.26355 (at least 0.253)
   clock_latency_ns/max pass 0.26355 (at most 0.273)
   clock_skew_ns pass 0.022777 (at most 0.025)

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Figure (sign-off, SS unless named)
     - 2.0 (run 38)
     - 2.1 (run 50)
     - 2.2 (run 56)
   * - Peak power, standard cells in it
     - 29.93 mW, 8.18 mW
     - 28.06 mW, 6.30 mW
     - 28.03 mW, 6.27 mW
   * - Internal, switching, leakage
     - 5.09, 3.31, 0.125 mW
     - 3.65, 2.95, 0.066 mW
     - 3.55, 3.01, 0.067 mW
   * - Sequential, clock, combinational
     - 4.16, 1.84, 2.18 mW
     - 2.61, 1.77, 1.92 mW
     - 2.61, 1.77, 1.89 mW
   * - Clock latency (the larger mode), skew
     - 263, 19.1 ps
     - 368, 31.8 ps
     - 263.5, 22.8 ps
   * - Functional mean at the port registers, SS and FF
     - 262.8, 146.2 ps
     - 367.9, 193.3 ps
     - 261.2, 148.5 ps
   * - Port register spread
     - 13.0 ps
     - 16.8 ps
     - 12.2 ps
   * - Setup at SS, shift setup at SS
     - +134.4 ps, +9,025 ps
     - +45.8 ps, +8,935 ps
     - +47.5 ps, +8,936 ps
   * - Hold at SS and FF
     - +27.4, +7.7 ps
     - +27.1, +8.75 ps
     - +25.7, +8.54 ps
   * - Static drop at peak, VDD and VSS
     - 1.08%, 1.02%
     - 0.84%, 1.01%
     - 0.83% (5.3 mV), 1.01% (6.4 mV)
   * - Synthesized cells, placed cells, cell area
     - 22,423, 27,112, 3,830.7 um2
     - 19,376, 25,398, 3,686.6 um2
     - 19,376, 23,980, 3,591.5 um2
   * - Wire length, vias
     - 220,641 um, 284,286
     - 206,631 um, 251,749
     - 207,506 um, 247,644
   * - Register gates, tree buffers
     - none, 323
     - 104, 615
     - 104 with 179 copies, 253
   * - Hold buffers: port inputs, scan hops, SRAM, other
     - 653, 319, 19, 569 (1,560)
     - 767, 1,538, 11, 499 (2,815)
     - 568, 232, 84, 655 (1,539)
   * - SLVT cells
     - 980
     - 0
     - 0

The project's own checks on run 56's layout (``make dropin-own-checks``,
``dropin-hold-census``, ``dropin-gate-check``, the spare reports and ``make
dropin-equiv``) all pass:

.. code-block:: text

   idle_power_mw 0.366
   idle_ratio_pct 5.70
   leakage_power_mw 0.0665
   slvt_share_pct 0.00
   utilization_start_pct 63.20
   hold: PASS total 1539 within the limit 1560
   hold: PASS scan hops 232 within the limit 319
   check: pass  scan_enable: 5009 test enables on its own tree (4722 flops, 287 clock gates), 0 other loads
   spares: spare_reach_max_um 25.79, spare_reach_channel_max_um 13.09, spare_share_synth_cells_pct 2.93

and each fails on its bad input (``make dropin-own-checks-fails``,
``dropin-hold-census-fails`` on 2.1's layout, ``dropin-views-timing-fails``
on 2.1's views, ``dropin-gate-check-fails``, ``dropin-flow-check-fails`` and
``dropin-spare-report-fails``). The scan hops' hold buffers by kind:

.. code-block:: text

   hold: kind same register gate                            0 buffers in    0 hops
   hold: kind same unit gate                               22 buffers in   22 hops
   hold: kind register gate -> own unit branch              7 buffers in    7 hops
   hold: kind unit branch -> register gate                  1 buffers in    1 hops
   hold: kind two different register gates                 43 buffers in   40 hops
   hold: kind different unit branches                     115 buffers in   89 hops
   hold: kind unit branch -> other unit's register gate    17 buffers in   16 hops
   hold: kind register gate -> other unit branch           27 buffers in   20 hops

The census names each copy of a gate as a gate of its own, so hops between
two copies of one gate count among those between two register gates.

The views check (``make dropin-views-check`` against run 56's timing) passes
20 of 20, with the abstract byte-identical to 2.0's and the port timing
against 2.0's views:

.. code-block:: text

   views: pass  timing_same_FF: 0 of 6 figures outside 10 ps of the reference: west inputs setup 107.8 against 114.1 (-6.3), west inputs hold 106.2 against 107.3 (-1.2), west outputs clk-out 194.9 against 193.5 (+1.4), L2 inputs setup -28.8 against -29.9 (+1.0), L2 inputs hold 104.4 against 105.3 (-0.9), L2 outputs clk-out 208.9 against 195.1 (+13.7)
   views: pass  timing_same_SS: 0 of 6 figures outside 10 ps of the reference: west inputs setup 255.8 against 256.6 (-0.8), west inputs hold 163.1 against 184.3 (-21.2), west outputs clk-out 523.6 against 539.0 (-15.3), L2 inputs setup 0.4 against -9.1 (+9.5), L2 inputs hold 155.6 against 167.9 (-12.3), L2 outputs clk-out 547.3 against 554.1 (-6.8)

The clock trace of run 53, run on this layout, puts the ungated port register
``u_cache.arrive_line[18]`` at 283.0 ps at SS with the derates (2.0: 292.6,
2.1: 408.6) and the mean over all registers at 271.7 ps without them (2.0:
272.9, 2.1: 382.1).

Not met or not run
------------------

* The hold buffers are 1,539 against the limit of 1,560. 84 of them sit on
  SRAM inputs (2.0: 19), since the macro taps of banks 2 and 3 clock after
  their driving registers (review row 71).
* The skew is the tree builder's: 22.8 ps against 25 ps here, 24.4 ps in
  run 55 on the same tree (review row 64).
* The L2 inputs' setup at SS is 9.5 ps above 2.0's, against a bound of
  10 ps.
* Only the groups' port timing is held to 2.0's; single pins move by more
  (review row 62).
