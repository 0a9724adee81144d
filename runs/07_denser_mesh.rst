Denser power mesh
=================

The first whole sign-off failed static IR drop on both rails, with the worst
points at the way 1 bank columns in the east third of the die (see the first
whole sign-off). Two causes were separated on the routed block with the
power of each instance from that run, the bump pads as sources and the kit's
resistances, in a grid-only analysis that takes seconds for each variant:

* The M8 and M9 mesh ran one 2 um strap of each rail every 12.5 um. The east
  third has no bump, since a bump column at x = 175 um would put its pad off
  the die, so its current crosses 40 to 90 um of mesh sideways.
* Sign-off adds the specification's figure for each macro to the power in the
  kit's SRAM views. Those views carry placeholder power, 35.7 mW over the 12
  macros, against the 21.4 mW that the specification gives for them.

============================================ ============ ============ ============
Grid                                         Block (mW)   VDD drop     VSS drop
============================================ ============ ============ ============
as built                                     64.8         5.47 %       7.32 %
M8 and M9 rails every 6.25 um                64.8         3.07 %       4.09 %
and M7 pairs every 5.4 um                    64.8         2.55 %       3.28 %
and M6 straps 0.544 um wide                  64.8         2.10 %       2.76 %
as built                                     29.1         2.41 %       3.08 %
M8 and M9 rails every 6.25 um                29.1         1.33 %       1.73 %
and M7 pairs every 5.4 um                    29.1         1.11 %       1.39 %
============================================ ============ ============ ============

The rows at 29.1 mW take each macro at the specification's figure alone.
This analysis reads 5 to 15% higher than sign-off's, whose sources are points
on the straps under each pad.

The M8 and M9 rails now alternate every 3.125 um at the 2 um maximum width,
which puts two or three straps of each rail under every pad and uses no signal
track. The M7 pairs moved from 10.8 to 5.4 um, which takes a third of the
M7 tracks, where signals used 17 mm of wire. M6 stayed as it was, because it
carries 45 mm of signal wire. Sign-off now reads run-time copies of the SRAM
views without their power groups, so each macro draws the specification's
figure alone. The bump feed points were regenerated from the new grid (96 on
VDD, 80 on VSS).

Result
------

The layout was rebuilt from the floorplan on the current netlist and signed
off whole:

============================ ==================== ====================
Figure                       before               after
============================ ==================== ====================
IR drop VDD                  5.21 %               1.03 %
IR drop VSS                  6.26 %               1.19 %
Power (mW)                   65.5                 29.9
Setup WNS func SS (ps)       +48.9                +100.4
Hold WNS func FF (ps)        +5.3                 +10.3
Router violations            0                    0
Verdict                      FAIL                 PASS
============================ ==================== ====================

The netlist had changed between the two runs (reset of ``l2_req_tag`` and
``st_strb``, the always-enabled clock gate kept in synthesis, and the masked
partial byte of a BAD_CONFIG record), and the run above is on commit
0ad28f4 with the grid and sign-off configuration changes that were then
committed as 180c114 and 08b2572, so commit 08b2572 rebuilds it. A run on the netlist before the last RTL
change also passed, with +74.4 ps of setup and 133.1 ps of clock skew. Here
the skew is 103.2 ps, and the port registers lie within 42.7 ps of the mean
arrival at SS, against a limit of 55.5 ps. Global routing ends with one edge
over the adjusted capacity and none over the real one, and detailed routing
converged to no violation. The worst drop of each rail lies at the way 1
bank columns, 6.5 mV on VDD and 7.5 mV on VSS.
With the placeholder power kept, the grid alone would leave VSS at about
3 %, so the SRAM view copies decide this check.

The sign-off report's summary lines of this run:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  bench        14 of 14 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 221 s
   PASS  macros       15 of 15 items passed, 227 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  corners      11 of 11 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  crossings    2 of 2 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  routing      5 of 5 items passed, 584 s
   PASS  rtl          6 of 6 items passed, 603 s
   PASS  power        4 of 4 items passed, 852 s
   PASS  gatesim      20 of 20 items passed, 860 s
   PASS  drc          3 of 3 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 985 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  exceptions   3 of 3 items passed, 1150 s
   PASS  clocks       10 of 10 items passed, 1150 s
   PASS  constrained  19 of 19 items passed, 1150 s
   PASS  sdc          21 of 21 items passed, 1152 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cmp_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
