Run 22: the grade signed off but for its record
===============================================

Run 22 is ``make signoff-1.2`` on commit 358a3ce, with the scan enable port
buffered and the pins copied from 1.0's floorplan (26 min 36 s, beside the
record run). The layout stages took 1 min 18 s on 4 threads. After the tree
the repair resized 11,167 cells (8,869 by Vt) and inserted 989 hold buffers,
routing inserted 523 more, and the ECO stage's recovery resized 2,064 cells
(808 by Vt, 1,121 down) and left +26.3 ps and +9.5 ps of hold in the flow's
extraction.

Sign-off passed 28 checks and failed only ``record``, which had no row for
the grade yet (run 23 wrote it):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL cmp_unit_1ghz (not signed off): 28 passed; failed: record;
         not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed: 8 chains shift, no control output unknown after
reset, utilization 54.41% at the start of placement, SLVT 0.92%, idle power
4.38% of full load (0.401 of 9.160 mW). The equivalence passed in both steps
(patched RTL against the grade's synthesis, then register by register against
the layout netlist). The views check first failed ``abstract_same`` on four
lines: the grade's abstract obstructs the SLVT implant layers, which 1.1's
has no cell on. Every other line is equal, pins included. The comparison now
sets implant obstructions aside and names them (commit 936c0be), and then
passed 18 of 18. On the bad abstract of ``make grade-views-check-fails`` it
still fails.

Worst paths by group with sign-off's extraction (``make grade-paths``):

.. code-block:: text

   paths: cycle_A            setup   117.6  hold   63.4
   paths: cycle_R            setup   158.5  hold  202.9
   paths: cycle_M            setup    44.9  hold   17.1
   paths: unpacker_to_source setup    81.4  hold   24.5
   paths: west_in            setup   112.0  hold   16.3
   paths: west_out           setup   293.7  hold   51.4
   paths: l2_in              setup    89.4  hold   23.6
   paths: l2_out             setup   123.9  hold   53.2
   paths: all                setup    32.4  hold    8.9  start u_command.result_symbols[1]  end u_command.stream_bits[22]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (1.1, 1.111 ns)
     - Run 18 (1.1 at 1.0 ns)
     - Run 22 (grade, 1.0 ns)
     - Plan's estimate
   * - Setup at SS, func (ps)
     - +83.5
     - -27.5
     - +32.7
     - 0 to +20
   * - Hold at FF (ps)
     - +9.3
     - +9.3
     - +8.9
     - +5 to +10
   * - Setup at SS, shift (ps)
     - +8,972.5
     -
     - +9,032.7
     - near +9,000
   * - Register skew, latency at SS (ps)
     - 16.4, 268
     -
     - 15.6, 294
     -
   * - Port register spread (ps)
     - 8.2
     -
     - 8.4
     - under 20 (limit 50)
   * - SLVT share
     - 0%
     - 0%
     - 0.92%
     - 1.3 to 6.5%
   * - Idle ratio
     - 5.07%
     -
     - 4.38%
     - 5.2 to 6.0%
   * - Peak power (mW)
     - 29.77
     -
     - 33.10
     - 33.0 to 33.4
   * - IR at peak, VDD / VSS
     - 1.02 / 1.18%
     -
     - 1.13 / 1.31%
     - 1.13 / 1.31%
   * - Synthesized cells
     - 22,472
     -
     - 22,348
     - 22,300 to 23,300
   * - Utilization at the start of placement
     - 54.33%
     -
     - 54.41%
     - 54 to 55%
   * - Cell area (um2)
     - 3,756.1
     -
     - 3,727.6
     -
   * - Hold buffers
     - 1,310
     -
     - 1,524
     -

Hold buffers by place (``make grade-hold-census``): 577 on port inputs, 232
on scan hops, 67 on SRAM inputs and 648 elsewhere. The idle ratio came out
below the plan's estimate: the recovery turned 1,121 cells to smaller sizes
and many LVT cells back to RVT, so leakage at SS (0.083 mW in sign-off) rose
less than the SLVT estimate allowed, while full load rose with the clock.
The tighter hold at FF (+8.9 ps) is on a scan hop into ``u_command``, as in
1.1.
