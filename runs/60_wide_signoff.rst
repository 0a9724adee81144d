Runs 60 to 64: release 3.0's layouts and sign-off
==================================================

Each layout ran from the floorplan to GDS in about a minute
(``make wide-gds``, 4 threads), so the layouts of runs 60 and 61 were read
whole before sign-off, by the clock report, the hold census and sign-off's
``clocks`` and ``slack`` checks.

Run 60: the first release layouts
---------------------------------

The first layout put each row macro's clock buffer at its pin, fed straight
from the tap (``FLOW_CTS_MACRO_BUFFER_AT_PIN=1``). Its first sign-off attempt
stopped at the ``sdc`` check, since ``constraints/derates.tcl`` named the
bank macro::

   fail read/func: constraints/derates.tcl:10: cell 'fakeram_256x64' not found
   fail derate/func: u_cache.g_way[0].u_row.u_macro, u_cache.g_way[1].u_row.u_macro: derated 5%, with a typical view only (at least 10% each way)

The derates now take the SRAMs by pattern, and every release's final DEF
still rebuilds at its recorded MD5 sum. On the rebuilt layout sign-off passed
27 checks and failed the skew goal (the record had no row yet)::

   FAIL  goals        6 of 7 items passed, 0 s
           fail clock_skew_ns: 0.031728 (at most 0.025)
   figures: ... power_mw=26.726 ... setup_slack_ns=0.056753 hold_slack_ns=0.008893 ...

The long wires on the tap's net slowed every flop below that tap: the clock
report read 35.6 ps of skew among flops at SS. The review (rows 72 to 75)
then found that synthesis had not gated ``arrive_line``, and ``refill_line``
took an enable of ``arrive_valid``.

Run 61: the release layout
--------------------------

Three measures were tried on the layout, each read by the clock report and
the hold census before sign-off:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Skew at SS (clock report; sign-off)
     - Hold buffers, on scan hops
     - SRAM inputs
   * - Feed buffer beside the tap, for every macro
     - 29.3 ps; 26.7 ps
     - 1,508, 328
     - 0
   * - Feed buffer for the row macros only
     - 27.1 ps
     - 1,515, 326
     - 0
   * - The same, the tree builder's skew bound at 15 ps
     - 27.1 ps
     - 1,515, 326
     - 0
   * - The same, the clock leaves trimmed at the tree step and the ECO stage
     - 19.3 ps; 23.8 ps
     - 1,515, 317
     - 0

The tighter bound changed nothing: the tree builder's own skew was 17.3 ps,
and the rest came from repair and routing. The earliest flops were spare and
walker flops on the compress branch, the latest the source unit's and the
free branch's. The trim (``flow/skew_trim.tcl``) takes the clock cell in
front of the earliest flops one step slower or the one in front of the
latest one step faster, a step being the next threshold flavour or size::

   trim: register clock skew 22.2 ps at SS and 15.4 ps at FF before the trim
   trim: register clock skew 16.2 ps at SS and 15.4 ps at FF after 17 clock cells were sized: ...
   trim: register clock skew 24.2 ps at SS and 17.6 ps at FF before the trim
   trim: register clock skew 19.3 ps at SS and 17.6 ps at FF after 7 clock cells were sized: ...

The first two lines are the tree step's, on placement wires, the last two the
ECO stage's, on extracted wires. The final DEF's MD5 sum is
053a16c5729f8970d1306923ba830008. It was signed off with ``--record`` in a
run of its own (18 min on 8 cores, beside the own checks and the views)::

   PASS  clocks       10 of 10 items passed, 531 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=19673 die_area_um2=19935 core_area_um2=18708 cell_area_um2=3630.3 wire_length_um=2.0293e+05 power_mw=26.501 period_ns=1.111 setup_slack_ns=0.066563 hold_slack_ns=0.009239 ...
   SIGNOFF PASS cmp_unit_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off, SS unless named)
     - 2.2 (run 56)
     - 3.0 (run 61)
   * - Die, start utilization (own check)
     - 17,322 um2, 63.20%
     - 19,935 um2, 54.61%
   * - Synthesized cells, cell area, wire
     - 19,376, 3,591.5 um2, 207,506 um
     - 19,673, 3,630.3 um2, 202,932 um
   * - Setup at SS, hold at FF
     - +47.5 ps, +8.54 ps
     - +66.6 ps, +9.24 ps
   * - Clock latency, skew, port register spread
     - 263.5, 22.8, 12.2 ps
     - 274.3, 23.8, 15.7 ps
   * - Peak power, macros in it
     - 28.03 mW, 21.76 mW
     - 26.50 mW, 21.73 mW
   * - Idle standard cells, leakage, idle ratio (own check)
     - 0.366 mW, 0.0665 mW, 5.70%
     - 0.230 mW, 0.0679 mW, 4.68%
   * - IR at peak, VDD and VSS
     - 0.83%, 1.01%
     - 1.12%, 1.19% (at way 1's row macro)
   * - Hold buffers: all, scan hops, SRAM inputs
     - 1,539, 232, 84
     - 1,515, 317, 0
   * - Spares, share of synthesized cells, worst reach
     - 568, 2.93%
     - 589, 2.99%, 25.7 um
   * - SLVT cells
     - 0
     - 0

The project's own checks passed on the layout: 8 chains shift, no unknown
control output after reset on the final netlist, 54.61% at the start of
placement (54% to 55%), no SLVT cell, idle 0.230 mW and leakage 0.0679 mW
(at most 0.440 and 0.073 mW), and each failed its bad input (``make
wide-own-checks-fails``). The spare report passed on the placed and the final
layout and failed on a netlist 600 cells short (3.09%). The views check
passed 17 of 17, the floorplan check on the final layout passed and failed
with a gate copy's test enable on a tie cell, the three-step equivalence
proved each step, and ``scan_en`` keeps +9,055.8 ps of setup and +82.0 ps of
hold at SS, +35.4 ps of hold at FF. The hold census passed (1,515, 317 and 0
against 1,560, 319 and 84) and failed on 2.1's layout and on the tree step
with 2.2's macro taps (106 buffers on SRAM inputs).

The scan hops' 317 hold buffers leave 2 under the limit, the thinnest margin
of the release.

Run 62: the release bars
------------------------

``signoff run signoff/cmp_unit_wide.toml --release`` on run 61's layout, its
record committed (972788e), passed with nothing open, the record's 21 items
within their bounds (18 min on 8 cores)::

   PASS  mutants      2 of 2 items passed, 1070 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmp_unit_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run 61's.

Run 63: the release bars with the outline goal
----------------------------------------------

The configuration then took a goal that holds the die to its frozen outline
(``die_area_um2`` at most 19,935 um2; 19,934.6 um2 in run 61), as 2.0 to 2.2
hold theirs. ``--release`` ran again on the same layout and record (3e7adfa,
17 min on 8 cores)::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmp_unit_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 64: every release from a clean checkout
-------------------------------------------

``make signoff`` from a clean clone of 3e7adfa, alone on the machine, rebuilt
and signed off all nine releases in 1 h 57 min 31 s: 1,128 s for the inputs,
then five lanes. The lanes of two releases took 63 to 79 minutes; 3.0's lane,
on one core, took 99 minutes. Every sign-off run gave SIGNOFF PASS. The own
checks, spare reports, mask list, views checks, hold censuses, floorplan
checks on the final layouts and equivalence proofs passed too::

   SIGNOFF PASS cmp_unit_compact_dropin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmp_unit_wide: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEFs match their recorded sums::

   296d997f73387e94365481be73ba3a22  build/flow/final.def            (1.0)
   4fa678c5da554fc5dc5cc0b2ceca6054  build/eco1/flow/final.def       (1.1)
   3dd637c3b9f0d4b1d57b2f5c9b2c20dd  build/1ghz/flow/final.def       (1.2)
   477f8ce0c4727faed2c3121e91672e64  build/spare/flow/final.def      (1.3)
   01ea5e58e43469669152421b77309211  build/eco2/flow/final.def       (1.4)
   229ca4bfad2021a57279379537b0299b  build/compact/flow/final.def    (2.0)
   e5a6a1968bba783c86a6aeab8b76bd0e  build/compact_lp/flow/final.def (2.1)
   56f103dde3d1436f4f73c17990d05c99  build/compact_dropin/flow/final.def (2.2)
   053a16c5729f8970d1306923ba830008  build/wide/flow/final.def      (3.0, run 61's)

2.2's views check now says what it bounds::

   views: pass  timing_same_FF: 0 of 6 figures past their one-sided bounds (input setup and hold no more than 10 ps later than the reference's, clock to output no more than 10 ps earlier): ...

The load, read every 30 s, exceeded the 15 cores three times. It peaked at
18.1 for about 90 s when the five lanes started together (18:19 to 18:20).
It was 15.0 to 15.5 for under two minutes at 18:49 and 18:58. The rest of
the time it stayed at or under 14.5. Four lanes alone reached 14.1 in run
58. Staggering the lanes' starts was not tried.
