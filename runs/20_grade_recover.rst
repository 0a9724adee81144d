Run 20: SLVT only where the paths need it
=========================================

Run 20 is run 19 with the two grade settings (commit 3704548, ``make
grade-final``, 1 min 46 s). The tree stage now took no scan flop into SLVT,
and routing ended at +55.5 ps. The ECO stage's recovery resized 1,869 cells
(1,079 by Vt, 166 up and 624 down) and left +25.4 ps and +10.5 ps of hold in
the flow's extraction.

.. code-block:: text

   paths: cycle_A            setup   115.2  hold   99.4
   paths: cycle_R            setup   116.7  hold  209.2
   paths: cycle_M            setup    63.4  hold   13.4
   paths: unpacker_to_source setup    94.1  hold   25.2
   paths: west_in            setup   134.4  hold   15.9
   paths: west_out           setup   302.4  hold   45.8
   paths: l2_in              setup    89.4  hold   20.4
   paths: l2_out             setup   135.3  hold   51.4
   paths: all                setup    32.9  hold    9.7  end u_command.stream_bits[22]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (1.1 at 1.111 ns)
     - Run 18 (1.1 at 1.0 ns)
     - Run 19
     - Run 20
   * - Setup, sign-off extraction (ps)
     - +83.5
     - -27.5
     - +98.9
     - +32.9
   * - Hold at FF (ps)
     - +9.3
     - +9.3
     - +9.3
     - +9.7
   * - SLVT cells (share)
     - 0
     - 0
     - 1,280 (4.85%)
     - 375 (1.42%)
   * - SLVT scan flops
     - 0
     - 0
     - 26
     - 0
   * - Hold buffers
     - 1,310
     - 1,310
     -
     - 1,501

The worst path moved from the tree step to the command unit's stream bit
count. Cycle M now keeps +63.4 ps and the unpacker path +94.1 ps. The hold
census gives 428 buffers on port inputs, 301 on scan hops, 125 on SRAM
inputs and 647 on other paths (1.1: 318, 305, 128 and 559). With the
defaults of the new settings, 1.0 and 1.1 rebuilt to byte-identical final
DEFs. Run 21 is the first whole sign-off of this layout.
