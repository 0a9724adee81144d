Integration notes
=================

``cmp_unit`` is a hard block of 174.96 x 116.64 um that sits in each core
beside the core's load and store paths, with its core channels on the west
edge and its L2 port on the north edge. It runs on the core clock and is fed
only by the VDD and VSS bumps over it. These notes give what you need to
place it in the core, connect it and drive it. The interface chapter
specifies the ports, formats and rules in full, and the plan gives the
floorplan and budgets. Figures name the run in runs/ that gave them. Release
1.0 is the block of runs 11 to 13, release 1.1 is release 1.0 with ECO 1
(run 14), release 1.2 is the 1.0 GHz grade of 1.1 (run 22), release 1.3 is
1.1 laid out anew with spare cells (run 27), and release 1.4 is 1.3 with ECO
2, made in the metal and via layers alone (run 31).

Release 1.1
-----------

Release 1.1 differs from 1.0 in one field. Bits 10:0 of the completion
record, always 0 in 1.0, carry ``lines``, the number of L2 line requests that
the operation sent, saturating at 2,047 (see the interface chapter). Software
can read it to judge when to set ``keep`` and how to place a dictionary. No
port, port budget, status code or other field changes.

The change was made on the 1.0 layout, and no 1.0 cell moved. For you this
means:

* The abstract is the 1.0 abstract, byte for byte, so pins, pin order,
  outline, supply pins and obstructions are unchanged. Sign-off's frozen
  check holds ports, pins, pin order, outline and placement to 1.0 (run 14).
* The port timing of the Liberty views moves by at most 2.2 ps against 1.0
  (`Port timing of the Liberty views`_ gives both). The handed-over
  constraints of 1.1 count the budgets from ``u_walker.bits_out[9]``, the
  register that now lies nearest the mean arrival.
* The block has 4,639 flops, 11 more. Chains 0 to 6 hold 580 flops and chain
  7 holds 579, so a bit comes out true on chains 0 to 6 and inverted on
  chain 7 (see `Scan`_). Test patterns for 1.0 do not fit 1.1.
* The hold buffers are those of 1.0 (1,310). Peak power is 29.77 mW against
  29.74 mW, and the static drop is 1.02% on VDD and 1.18% on VSS, as in 1.0
  (run 14).

``make handoff`` builds the 1.1 views into ``build/handoff-1.1/`` beside the
1.0 views in ``build/handoff/``.

Release 1.2: the 1.0 GHz grade
------------------------------

Release 1.2 is release 1.1's function closed at a 1.0 ns core clock, for a
faster bin of the processor. Its ports, formats, status codes and record
fields are those of 1.1, and so are its outline, pins, supply pins and power
grid, so the core's floorplan takes either grade unchanged. What differs for
you:

* The clock is 1.0 ns, with the same 35 ps setup and 8 ps hold uncertainty.
  The port budgets keep their absolute values (west 400 ps in and out, L2
  600 ps in and 550 ps out), so the part of the cycle inside the block is
  111 ps shorter. The port registers are clocked within 8.4 ps of the mean
  arrival at SS, against a limit of 5% of the period, 50 ps (run 22).
* The abstract equals 1.1's line for line, pins and obstructions on the
  routing layers included, but for four lines that obstruct the SLVT implant
  layers, which the grade's SLVT cells use. ``make grade-views-check``
  compares the two with implant obstructions set aside (run 22).
* The handed-over constraints of 1.2 (``cmp_unit_func.sdc``) carry the 1.0 ns
  clock and count the budgets from ``u_source.beats_left[11]``, whose clock
  arrives at 311.6 and 263.3 ps at SS, 223.0 and 190.0 ps at TT, and 173.4 and
  148.4 ps at FF (late and early). The shift constraints are those of 1.1.
* 244 of the 26,478 standard cells (0.92%) are SLVT, on the paths that needed
  them. Leakage at SS is 0.083 mW in sign-off, against 0.065 mW in 1.1.
* Peak power is 33.10 mW, of which the macros take 24.19 mW at the
  specification's figures scaled by 1000/900 (2.222, 1.333 and 1.667 mW). The
  static drop at peak is 1.13% (7.1 mV) on VDD and 1.31% (8.3 mV) on VSS, so
  about 1.4% and 1.6% at 1.25 times peak (run 22). Idle standard-cell power
  is 4.38% of full load (0.401 of 9.160 mW at SS).
* The block has 4,639 flops, as in 1.1, but stitched anew: chain 0 holds 579
  flops and chains 1 to 7 hold 580, so a bit comes out inverted on chain 0
  and true on chains 1 to 7 (see `Scan`_). Test patterns for 1.1 do not fit
  1.2. The shift clock stays at 100 MHz.
* Hold at FF keeps +8.9 ps, on a scan hop, with 1,524 hold buffers (577 on
  port inputs, 232 on scan hops, 67 on SRAM inputs, 648 elsewhere).

``make handoff`` builds the 1.2 views into ``build/handoff-1.2/``, beside
those of 1.0 and 1.1, and ``make grade-views-check`` reads them as the rest
of these notes describe. The grade's views, checked against run 22's
sign-off, give the following port timing. The views agree with the block's
sign-off within 1.0 ps at SS, 0.5 ps at FF and 0.6 ps at TT.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 9 9 11 20 20

   * - Corner
     - Group
     - Ports
     - Setup (ps)
     - Hold (ps)
     - Clock to output (ps)
     - Setup slack, view / sign-off (ps)
     - Hold slack, view / sign-off (ps)
   * - SS
     - West inputs
     - 337
     - 143.0
     - 204.5
     -
     - +112.0 / +111.4
     - +44.5 / +43.8
   * - SS
     - West outputs
     - 364
     -
     -
     - 566.1
     - +300.8 / +301.8
     - +127.8 / +128.5
   * - SS
     - L2 inputs
     - 261
     - -30.9
     - 172.5
     -
     - +89.4 / +88.7
     - +74.7 / +74.0
   * - SS
     - L2 outputs
     - 44
     -
     -
     - 564.8
     - +152.1 / +153.0
     - +142.3 / +143.0
   * - FF
     - West inputs
     - 337
     - 58.3
     - 119.8
     -
     - +334.4 / +334.7
     - +16.2 / +16.5
   * - FF
     - West outputs
     - 364
     -
     -
     - 211.2
     - +444.5 / +445.0
     - +58.6 / +58.3
   * - FF
     - L2 inputs
     - 261
     - -44.7
     - 112.6
     -
     - +239.3 / +238.8
     - +23.5 / +23.8
   * - FF
     - L2 outputs
     - 44
     -
     -
     - 221.2
     - +286.2 / +286.7
     - +68.6 / +68.4

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.1's function at 900 MHz, laid out anew with 651
spare cells, so that a later fix can be made in the metal and via layers
alone. Nothing changes at the ports: the ports, formats, status codes and
record fields are those of 1.1, and so are the outline, pins, supply pins and
power grid. What differs for you:

* The abstract is byte-identical to 1.1's, so the core's floorplan takes 1.1
  or 1.3 unchanged (``make spare-views-check``, run 27).
* The handed-over constraints count the budgets from
  ``u_source.beats_left[2]``, whose clock arrives at 310.1 and 261.9 ps at SS,
  222.9 and 189.3 ps at TT, and 173.8 and 148.4 ps at FF (late and early).
  The port registers are clocked within 13.4 ps of the mean arrival at SS,
  against 55.5 ps allowed (run 27).
* The spares stand in 31 clusters of 21 cells over the standard-cell area,
  none in the two bank channels. Each holds three scan flops, one on each
  gated branch of the tree, and 16 gates and two tie cells, all RVT. They add
  86.3 um2 of cells, 1.2 uW of leakage at SS and 93 clock sinks. Peak power
  is 30.09 mW, against 29.77 mW in 1.1, and leakage at SS 0.077 mW against
  0.065 mW. The static drop at peak is 1.02% (6.4 mV) on VDD and 1.17%
  (7.4 mV) on VSS, as in 1.1. Idle standard-cell power is 5.41% of full load
  (0.466 of 8.614 mW at SS).
* The spare flops are on the scan chains: the block has 4,732 flops (4,639
  and 93 spares), stitched into chains 0, 2, 4 and 6 of 591 flops and chains
  1, 3, 5 and 7 of 592 (see `Scan`_). A spare flop's data input is tied low,
  so it captures 0. Test patterns for 1.1 do not fit 1.3.
* Hold at FF keeps +9.0 ps, with 1,435 hold buffers (420 on port inputs, 361
  on scan hops, 6 on SRAM inputs, 648 elsewhere). Clock skew is 25.4 ps and
  latency 286 ps at SS, against 16.4 and 268 ps in 1.1.

A metal-only fix on 1.3 changes only M2 to M7 and the vias down to the cell
pins. Every cell, its place and the fill stay, so the masks of the base layers
are reused. It connects spares in place of their tie cells and cuts wires,
and it is signed off again as a whole. It delivers a new GDS, netlist,
parasitics and timing views, with the same abstract, ports and pins. The
chains keep their order and length, because a spare flop that a fix takes
stays on its chain. The netlist's instance names stay, and the spare cells
that the fix used keep their ``spare_`` names, so a fix is seen in the netlist
by the spares that have left their tie nets.

``make handoff`` builds the 1.3 views into ``build/handoff-1.3/``. Checked
against run 27's sign-off, they give the following port timing, and agree
with the block's sign-off within 4.1 ps at FF and 1.2 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 9 9 11 20 20

   * - Corner
     - Group
     - Ports
     - Setup (ps)
     - Hold (ps)
     - Clock to output (ps)
     - Setup slack, view / sign-off (ps)
     - Hold slack, view / sign-off (ps)
   * - SS
     - West inputs
     - 337
     - 208.7
     - 203.0
     -
     - +159.7 / +159.4
     - +44.0 / +43.6
   * - SS
     - West outputs
     - 364
     -
     -
     - 559.8
     - +416.0 / +417.2
     - +124.8 / +125.1
   * - SS
     - L2 inputs
     - 261
     - -43.3
     - 191.4
     -
     - +212.5 / +211.8
     - +54.5 / +54.1
   * - SS
     - L2 outputs
     - 44
     -
     -
     - 569.8
     - +256.0 / +257.0
     - +117.1 / +117.4
   * - FF
     - West inputs
     - 337
     - 90.2
     - 118.9
     -
     - +413.7 / +417.8
     - +18.1 / +17.9
   * - FF
     - West outputs
     - 364
     -
     -
     - 208.7
     - +555.4 / +555.8
     - +56.4 / +56.4
   * - FF
     - L2 inputs
     - 261
     - -50.1
     - 115.4
     -
     - +354.3 / +354.0
     - +21.1 / +21.0
   * - FF
     - L2 outputs
     - 44
     -
     -
     - 207.7
     - +399.5 / +400.2
     - +55.4 / +55.5

Release 1.4: a pulse on ``int_req``
-----------------------------------

Release 1.4 is release 1.3 with ECO 2, a fix made in the metal and via layers
alone with five of 1.3's spare cells. It changes one rule at the ports:
``int_req`` high at a single edge is now a request. The unit keeps it until
the operation's record is taken, and stops the operation at its next symbol
boundary, so an interrupt controller may send a pulse instead of holding a
level until it has taken the record. A level held as before acts as in 1.3.
A request belongs to the operation whose window holds its edge: from the
descriptor's acceptance edge, or the edge after the previous record's take
edge if that is later, up to the edge before its own record's take edge. A
request at a take edge belongs to no operation. The interface chapter
(*Interrupt*) gives the rule and its cases; releases up to 1.3 need the level.
No port, port budget, record field or status code changes.

For you this means:

* The base layers are 1.3's: every cell, its master, place and orientation,
  and every fill cell, and so are the ports, pins, pin order, outline,
  supply pins, power grid and clock tree (sign-off's frozen check against
  1.3's final DEF, run 31). The masks that change are M1 to M6 and V1 to V5
  (`make eco2-masks`, run 31): the new wires lie on M2 to M6, and M1 and V1
  change only where a new via lands on a cell pin. M7 to M9, V6 to V8 and
  every base layer are unchanged.
* The abstract is 1.3's, byte for byte, so the core's floorplan takes 1.3 or
  1.4 unchanged (run 31).
* ``int_req``'s timing in the Liberty views is 1.3's: setup -89.7 ps and
  hold 172.8 ps at SS, setup -63.9 ps and hold 107.7 ps at FF (rising input;
  within 0.01 ps of 1.3), with 0.77 fF of pin capacitance at SS. The fix
  lies behind the register that samples ``int_req``, so the port path did
  not change.
* The spares: ECO 2 used ``spare_c16_flop_0`` (a root-branch scan flop, now
  the request register), ``spare_c16_and2_0``, ``spare_c16_inv_0``,
  ``spare_c16_aoi21_0`` and ``spare_c16_ao22_0``, all in cluster c16 beside
  the command unit. 646 spares are left, c16 keeps 16 of its 21 cells, and
  every other cluster is whole (`make eco2-spare-report`, run 31). The used
  spares keep their ``spare_`` names in the netlist.
* Timing, power and drop are 1.3's: setup +63.2 ps at SS, hold +27.9 ps at
  SS and +9.0 ps at FF, peak power 30.09 mW, static drop at peak 1.02% on VDD
  and 1.17% on VSS, idle power 5.41% of full load (run 31). The fix's own
  paths keep at least +211.6 ps of setup at SS and +53.1 ps of hold at FF.
* The chains are 1.3's: the used flop stays on its chain, in its place, and
  now captures the request state. Test patterns for 1.3 fit 1.4, but the bit
  of ``spare_c16_flop_0`` captures another value in a capture cycle.

``make handoff`` builds the 1.4 views into ``build/handoff-1.4/``.

Release 2.0: the compact derivative
-----------------------------------

Release 2.0 is release 1.4's function in a slot 15% smaller, for a core
floorplan with less room for the unit. The ports, their budgets, formats,
status codes and record fields, and the rule for a pulse on ``int_req`` are
1.4's. The block is laid out anew, so it needs a new slot in the core: the
outline, pins, supply pins and abstract all differ from 1.x's, and no 1.x view
can stand in for it.

* The die is 161.19 x 107.46 um (17,321.5 um2, against 20,407.3 um2), placed
  in R0 with its origin at the lower-left corner, with the core 2.16 um inside
  it on each side. The abstract blocks M1 to M8 over the whole die and M9
  along the straps, as in 1.x.
* Each edge keeps 1.x's pin order, at new positions:

  .. list-table::
     :header-rows: 1
     :widths: 40 14 10 36

     * - Pins
       - Edge
       - Layer
       - Span (um from the lower-left corner)
     * - ``ld_*``
       - west
       - M4
       - y = 3.7 to 35.8
     * - ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
         ``scan_in``, ``scan_out``, ``cmd_*``, ``rsp_*``, ``int_req``
       - west
       - M4
       - y = 35.9 to 71.6 (``clk`` at 67.3)
     * - ``st_*``
       - west
       - M4
       - y = 71.7 to 105.1
     * - ``l2_*``
       - north
       - M5
       - x = 85.8 to 116.4

* The supply pins are on M9 under the same six bumps as 1.x, since each of
  their 16 um pads still lies wholly on the die: VDD at (25, 25), (125, 25)
  and (75, 75), VSS at (75, 25), (25, 75) and (125, 75). Each pin is a 2 um
  strap piece from 8 um below to 8 um above the bump's centre (two under each
  pad, one under the VSS pad at (25, 75)). The grid is 1.x's, and the static
  drop at peak is 1.08% (6.8 mV) on VDD and 1.02% (6.4 mV) on VSS at 29.93 mW
  (run 38).
* Idle standard-cell power is 6.87% of full load (0.578 of 8.423 mW at SS),
  against 5.41% in 1.4, and leakage at SS 0.125 mW, since the repair after
  the clock tree took 3.61% of the cells into SLVT (0% in 1.4).
* The spares are new: 568 cells in 27 clusters of 1.3's recipe, and one
  cluster (c06, beside the command unit) holds a fourth flop,
  ``spare_c06_flop_3``, on the always-on branch. The block has 4,722 flops
  (4,640 and 82 spares) in chains of 590 and 591 flops, so test patterns of
  1.x do not fit.
* Hold at FF keeps +7.7 ps, with 1,560 hold buffers: 653 on port inputs, 319
  on scan hops, 19 on SRAM inputs and 569 elsewhere (1.4: 420, 361, 6 and
  648). Clock skew is 19.1 ps and latency 263 ps at SS (sign-off, run 38).

``make handoff`` builds the 2.0 views into ``build/handoff-2.0/``. Their port
timing, read by ``make compact-views-check`` against run 38's sign-off (17 of
17 items pass), and 1.4's (which are 1.3's, in the table of release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 12 14 19 19

   * - Corner
     - Group
     - Setup (ps), 2.0 / 1.4
     - Hold (ps), 2.0 / 1.4
     - Clock to output (ps), 2.0 / 1.4
     - Setup slack, view / sign-off (ps)
     - Hold slack, view / sign-off (ps)
   * - SS
     - West inputs
     - 256.6 / 208.7
     - 184.3 / 203.0
     -
     - +134.5 / +134.4
     - +39.5 / +39.6
   * - SS
     - West outputs
     -
     -
     - 539.0 / 559.8
     - +414.1 / +414.7
     - +128.0 / +127.7
   * - SS
     - L2 inputs
     - -9.1 / -43.3
     - 167.9 / 191.4
     -
     - +201.2 / +201.3
     - +56.5 / +56.5
   * - SS
     - L2 outputs
     -
     -
     - 554.1 / 569.8
     - +249.0 / +249.2
     - +118.1 / +117.8
   * - FF
     - West inputs
     - 114.1 / 90.2
     - 107.3 / 118.9
     -
     - +404.8 / +405.0
     - +15.3 / +15.4
   * - FF
     - West outputs
     -
     -
     - 193.5 / 208.7
     - +554.7 / +554.6
     - +55.6 / +55.5
   * - FF
     - L2 inputs
     - -29.9 / -50.1
     - 105.3 / 115.4
     -
     - +349.2 / +349.5
     - +17.7 / +17.7
   * - FF
     - L2 outputs
     -
     -
     - 195.1 / 207.7
     - +388.3 / +388.3
     - +57.2 / +57.2

The west inputs' setup at SS is set by ``rst_n`` in 2.0, whose path into the
target buffer's strobe registers is the block's worst. Its path runs through
a gate with two inputs on one net, which the layout tool by default slows for
inputs that switch together and sign-off does not. The views are written with
that setting off, as sign-off times them, and agree with the block's sign-off
within 0.6 ps in every group at SS and FF. Every release's views are written
so from release 2.0's work on.

Release 2.1: the power recovery
-------------------------------

Release 2.1 is release 2.0's function with 1.9 mW less peak power. Its
outline, pins, supply pins, bumps, grid and abstract are 2.0's, and the
abstract is byte-identical to 2.0's, so it fits 2.0's slot in the core
floorplan. Its clock does not: it reaches the registers about 105 ps later
than 2.0's, so a core whose clock tree is balanced to 2.0's views must
rebalance it to 2.1's views, or take release 2.2, which has 2.1's power with
2.0's clock timing. It reserves the SLVT implant layers, as 2.0's does,
although 2.1 has no SLVT cell. The ports, budgets, formats, status codes and
record fields are 1.4's.
Synthesis gates 104 groups of 8 to 64 registers that share an enable, and
the layout is new from placement on.

* Power at SS (sign-off, runs 38 and 50, and the idle-power check):

  .. list-table::
     :header-rows: 1
     :widths: 50 25 25

     * - Figure
       - 2.0
       - 2.1
     * - Peak power, with the macros' 21.4 mW
       - 29.93 mW
       - 28.06 mW
     * - Standard cells at peak, at idle (the block's own extraction)
       - 8.423, 0.578 mW
       - 6.485, 0.400 mW
     * - Idle ratio
       - 6.87%
       - 6.16%
     * - Leakage
       - 0.125 mW
       - 0.066 mW
     * - Static drop at peak, VDD and VSS
       - 1.08% (6.8 mV), 1.02% (6.4 mV)
       - 0.84% (5.3 mV), 1.01% (6.3 mV)

  The IR maps are in ``build/handoff-2.1/``. The worst VSS square is 2.0's,
  at (150, 22) um over way 1's bank 2. The worst VDD square moved from
  (106, 76) um, where 2.0's staging clock buffers stood, to (150, 64) um.
* The clock arrives later: 368 ps at SS against 263 ps, with 31.8 ps of
  skew against 19.1 ps, since the tree of RVT buffers has a level more in
  front of each gated group. The reference register of the port budgets
  clocks at 335.1 to 400.2 ps at SS (early, late) and 177.2 to 209.1 ps at FF.
  The budgets count from it, as in 2.0, so a top that balanced its tree to
  2.0's views must take 2.1's Liberty views, whose arcs hold the later
  clock.
* The 104 register gates take ``scan_en`` on their test enable, so every
  register shifts, and ``scan_en`` keeps +9,011.7 ps of setup and +55.0 ps of
  hold at SS. The 4,722 flops stand in chains of 590 and 591 flops, as in 2.0,
  but in another order, so test patterns of 2.0 do not fit.
* The spares are 2.0's recipe in 2.0's 27 clusters, at the same places, with
  ``spare_c06_flop_3`` on the always-on branch. A fix to a register behind a
  register gate takes a spare flop of its branch with its clock pin moved to
  the gate's output, or holds its value through a spare ``AO22`` on the
  gate's enable.
* Hold at FF keeps +8.75 ps with 2,815 hold buffers: 767 on port inputs,
  1,538 on scan hops, 11 on SRAM inputs and 499 elsewhere (2.0: 653, 319, 19
  and 569).

``make handoff`` builds the 2.1 views into ``build/handoff-2.1/``. Their port
timing, read by ``make lp-views-check`` against run 50's sign-off (18 of 18
items pass), and 2.0's:

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 12 14 19 19

   * - Corner
     - Group
     - Setup (ps), 2.1 / 2.0
     - Hold (ps), 2.1 / 2.0
     - Clock to output (ps), 2.1 / 2.0
     - Setup slack, view / sign-off (ps)
     - Hold slack, view / sign-off (ps)
   * - SS
     - West inputs
     - 152.6 / 256.6
     - 282.4 / 184.3
     -
     - +127.9 / +127.7
     - +36.7 / +37.0
   * - SS
     - West outputs
     -
     -
     - 631.2 / 539.0
     - +435.7 / +436.4
     - +119.1 / +118.9
   * - SS
     - L2 inputs
     - -62.7 / -9.1
     - 252.9 / 167.9
     -
     - +142.6 / +142.4
     - +66.8 / +67.1
   * - SS
     - L2 outputs
     -
     -
     - 659.5 / 554.1
     - +257.5 / +258.2
     - +137.6 / +137.7
   * - FF
     - West inputs
     - 72.9 / 114.1
     - 150.5 / 107.3
     -
     - +396.7 / +396.4
     - +15.8 / +15.9
   * - FF
     - West outputs
     -
     -
     - 233.4 / 193.5
     - +562.5 / +563.2
     - +51.8 / +51.8
   * - FF
     - L2 inputs
     - -52.1 / -29.9
     - 140.6 / 105.3
     -
     - +321.5 / +321.2
     - +24.6 / +24.7
   * - FF
     - L2 outputs
     -
     -
     - 247.0 / 195.1
     - +398.0 / +398.7
     - +65.4 / +65.4

The inputs' hold and the outputs' clock to output grow by about the later
clock, and the inputs' setup shrinks by about as much. The west inputs' worst
setup is again ``rst_n``'s path into the target buffer's strobe registers.
The block's own port paths keep wide margins, but some is spent at FF: the
inputs' worst setup slack falls from +405.0 to +396.4 ps (west) and from
+349.5 to +321.2 ps (L2), and the west outputs' worst hold slack from +55.5
to +51.8 ps (run 53).

Release 2.2: 2.1's power with 2.0's clock
-----------------------------------------

Release 2.2 replaces 2.0 in the core with no change to the core's clock
tree. Its outline, pins, supply pins, bumps, grid and abstract are 2.0's, and
the abstract is byte-identical to 2.0's. Its clock reaches the port
registers when 2.0's does, and its views' port timing, group by group, asks
no more of the core than 2.0's: input setup and hold no more than 10 ps later
than 2.0's at SS and FF, clock to output no more than 10 ps later at SS and no
more than 10 ps earlier at FF. These bounds are one-sided, so a group may
gain more than 10 ps: the L2 outputs clock out 13.7 ps later than 2.0's at
FF, which only adds to the core's hold margin. The function, ports, budgets, formats, status codes
and record fields are 1.4's, and the netlist is 2.1's gated one. The layout
copies each of the 104 register gates once per cluster of at most 12 of its
registers (283 gates in all), and the tree takes the copies as its leaves.

* Clock at SS (sign-off, runs 38, 50 and 56):

  .. list-table::
     :header-rows: 1
     :widths: 46 18 18 18

     * - Figure
       - 2.0
       - 2.1
       - 2.2
     * - Latency (sign-off's figure, the larger of the two modes)
       - 263 ps
       - 368 ps
       - 263.5 ps
     * - Functional mean at the port registers, SS and FF
       - 262.8, 146.2 ps
       - 367.9, 193.3 ps
       - 261.2, 148.5 ps
     * - Skew, port register spread
       - 19.1, 13.0 ps
       - 31.8, 16.8 ps
       - 22.8, 12.2 ps

* Power at SS (sign-off and the idle-power check):

  .. list-table::
     :header-rows: 1
     :widths: 46 18 18 18

     * - Figure
       - 2.0
       - 2.1
       - 2.2
     * - Peak power, with the macros' 21.4 mW
       - 29.93 mW
       - 28.06 mW
       - 28.03 mW
     * - Standard cells at idle (the block's own extraction), idle ratio
       - 0.578 mW, 6.87%
       - 0.400 mW, 6.16%
       - 0.366 mW, 5.70%
     * - Leakage
       - 0.125 mW
       - 0.066 mW
       - 0.067 mW
     * - Static drop at peak, VDD and VSS
       - 1.08%, 1.02%
       - 0.84%, 1.01%
       - 0.83% (5.3 mV), 1.01% (6.4 mV)

  The IR maps are in ``build/handoff-2.2/``. The worst squares are 2.1's:
  VDD over way 1's bank 3 and VSS over way 1's bank 2.
* Hold at FF keeps +8.54 ps with 1,539 hold buffers: 568 on port inputs, 232
  on scan hops, 84 on SRAM inputs and 655 elsewhere (2.0: 653, 319, 19 and
  569). The SRAM inputs take more because the macro taps of banks 2 and 3
  clock after their driving registers.
* The 4,722 flops stand in chains of 590 and 591, as in 2.0 and 2.1, but in
  a third order: each band's flops behind one register gate are stitched one
  after the other. Test patterns of 2.0 or 2.1 do not fit; patterns must be
  generated from ``build/compact_dropin/flow/scan_chains.txt``.
* ``rst_n`` and ``ld_valid`` have ``BUFx2`` port buffers, and 11 cells on
  ``rst_n``'s worst path are LVT, so that the west inputs' setup stays at
  2.0's. The other port buffers are 2.1's delay cells.

``make handoff`` builds the 2.2 views into ``build/handoff-2.2/``. Their port
timing, read by ``make dropin-views-check`` against run 56's sign-off (20 of
20 items pass, ``timing_same_SS`` and ``timing_same_FF`` among them), against
2.1's and 2.0's:

.. list-table::
   :header-rows: 1
   :widths: 8 16 19 19 19 19

   * - Corner
     - Group
     - Setup (ps), 2.2 / 2.1 / 2.0
     - Hold (ps), 2.2 / 2.1 / 2.0
     - Clock to output (ps), 2.2 / 2.1 / 2.0
     - Bound against 2.0
   * - SS
     - West inputs
     - 255.8 / 152.6 / 256.6
     - 163.1 / 282.4 / 184.3
     -
     - setup, hold at most +10
   * - SS
     - West outputs
     -
     -
     - 523.6 / 631.2 / 539.0
     - at most +10
   * - SS
     - L2 inputs
     - 0.4 / -62.7 / -9.1
     - 155.6 / 252.9 / 167.9
     -
     - setup, hold at most +10
   * - SS
     - L2 outputs
     -
     -
     - 547.3 / 659.5 / 554.1
     - at most +10
   * - FF
     - West inputs
     - 107.8 / 72.9 / 114.1
     - 106.2 / 150.5 / 107.3
     -
     - setup, hold at most +10
   * - FF
     - West outputs
     -
     -
     - 194.9 / 233.4 / 193.5
     - at least -10
   * - FF
     - L2 inputs
     - -28.8 / -52.1 / -29.9
     - 104.4 / 140.6 / 105.3
     -
     - setup, hold at most +10
   * - FF
     - L2 outputs
     -
     -
     - 208.9 / 247.0 / 195.1
     - at least -10

The groups' figures hold to 2.0's, and single pins move further, because the
placement, the port buffers and the hold padding are new. ``scripts/pin_timing.py``
compares the views pin by pin (run 56's views against 2.0's, from the views
checks' reports):

.. code-block:: text

   pin_timing: SS input setup: 244 of 596 pins above the reference's by more than 10 ps, worst l2_rsp_data[251] +52.5 ps
   pin_timing: SS input hold: 44 of 596 pins above the reference's by more than 10 ps, worst l2_rsp_data[6] +30.6 ps
   pin_timing: SS clock to output: 66 of 408 pins above the reference's by more than 10 ps, worst l2_req_addr[18] +100.4 ps
   pin_timing: FF input setup: 52 of 596 pins above the reference's by more than 10 ps, worst ld_valid +29.3 ps
   pin_timing: FF input hold: 11 of 596 pins above the reference's by more than 10 ps, worst l2_rsp_data[6] +14.5 ps
   pin_timing: FF clock to output: 11 of 408 pins below the reference's by more than 10 ps, worst l2_req_addr[45] -29.7 ps

Every such pin stays within its group's worst figure, which is 2.0's within
10 ps. The core keeps its tree, but must time its paths to the block with
2.2's views, as with any release: a path that a core met on 2.0's figure for
one pin, such as hold on ``l2_req_addr[45]``, may need its own repair.

Release 3.0: the wide-row derivative
------------------------------------

Release 3.0 is release 2.2's function for a core whose memory set offers the
kit's 256x256 single-port macro: the dictionary data stands in two
``fakeram7_256x256`` row macros, one for each way, with a whole line in each
row. The ports, their budgets, formats, status codes and record fields, the
clocks and the modes are 2.2's. The outline is new and sized to the
requirements' 54% starting utilization, so 3.0 needs a new slot in the core:
its outline, pins, supply pins and abstract differ from 1.x's and 2.x's, and
no earlier view can stand in for it.

* The die is 172.908 x 115.29 um (19,934.6 um2; 1.x: 174.96 x 116.64 um,
  20,407.3 um2; 2.x: 161.19 x 107.46 um, 17,321.5 um2), placed in R0 with its
  origin at the lower-left corner, with the core 2.16 um inside it on each
  side. The abstract blocks M1 to M8 over the whole die and M9 along the
  straps, as in 1.x and 2.x.
* Each edge keeps 1.x's pin order, at new positions:

  .. list-table::
     :header-rows: 1
     :widths: 34 10 8 16 16 16

     * - Pins
       - Edge
       - Layer
       - 1.x (um)
       - 2.x (um)
       - 3.0 (um)
     * - ``ld_*``
       - west
       - M4
       - y = 4.0 to 38.8
       - y = 3.7 to 35.8
       - y = 4.0 to 38.4
     * - ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
         ``scan_in``, ``scan_out``, ``cmd_*``, ``rsp_*``, ``int_req``
       - west
       - M4
       - y = 38.9 to 77.7
       - y = 35.9 to 71.6 (``clk`` at 67.3)
       - y = 38.5 to 76.8 (``clk`` at 72.2)
     * - ``st_*``
       - west
       - M4
       - y = 77.8 to 113.9
       - y = 71.7 to 105.1
       - y = 76.9 to 112.6
     * - ``l2_*``
       - north
       - M5
       - x = 91.4 to 125.4
       - x = 85.8 to 116.4
       - x = 97.7 to 128.3

* The supply pins are on M9 under the same six bumps as 1.x and 2.x: VDD at
  (25, 25), (125, 25) and (75, 75), VSS at (75, 25), (25, 75) and (125, 75).
  The grid is 1.x's.
* The block has 4,725 flops (4,640 and 85 spares) in 8 chains of 590 and 591
  flops, so test patterns of earlier releases do not fit.

Clock, power and IR at SS (sign-off, runs 56 and 61; idle and leakage by the
project's idle-power check):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 2.2
     - 3.0
   * - Clock latency (the larger mode's mean arrival), skew among flops
     - 263.5 ps, 22.8 ps
     - 274.3 ps, 23.8 ps
   * - Port registers' spread about the mean arrival
     - 12.2 ps
     - 15.7 ps
   * - Peak power, macros in it
     - 28.03 mW, 21.76 mW
     - 26.50 mW, 21.73 mW
   * - Idle standard-cell power, leakage
     - 0.366 mW, 0.0665 mW
     - 0.230 mW, 0.0679 mW
   * - Static IR drop at peak, VDD and VSS
     - 0.83%, 1.01%
     - 1.12% (7.06 mV), 1.19% (7.52 mV)

The worst drop on both rails lies at way 1's row macro, 46 um east of the
nearest bumps: at 1.25 times peak it is 1.40% and 1.49%, against the
specification's 3%. The IR maps are ``cmp_unit_ir_VDD.png`` and
``cmp_unit_ir_VSS.png`` in ``build/handoff-3.0/``
(`VDD <images/ir_VDD_3.0.png>`__, `VSS <images/ir_VSS_3.0.png>`__; 2.2's:
`VDD <images/ir_VDD_2.2.png>`__, `VSS <images/ir_VSS_2.2.png>`__).

Hold buffers by place (hold census, runs 56 and 61):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Place
     - 2.2
     - 3.0
     - Limit
   * - Port inputs
     - 568
     - 113
     -
   * - Scan hops
     - 232
     - 317
     - 319
   * - SRAM inputs
     - 84
     - 0
     - 84
   * - Elsewhere
     - 655
     - 1,085
     -
   * - All
     - 1,539
     - 1,515
     - 1,560

``make handoff`` builds the 3.0 views into ``build/handoff-3.0/``. Their port
timing, read by ``make wide-views-check`` against run 61's sign-off (17 of 17
items pass), against 2.2's (the stated setup, hold and clock to output of the
worst pin in each group, in ps):

.. list-table::
   :header-rows: 1
   :widths: 8 16 19 19 19 19

   * - Corner
     - Group
     - Setup, 3.0 / 2.2
     - Hold, 3.0 / 2.2
     - Clock to output, 3.0 / 2.2
     - Slack in the view, setup / hold
   * - SS
     - West inputs
     - 244.2 / 255.8
     - 180.6 / 163.1
     -
     - +141.1 / +48.8
   * - SS
     - West outputs
     -
     -
     - 541.1 / 523.6
     - +421.1 / +121.5
   * - SS
     - L2 inputs
     - 89.3 / 0.4
     - 155.3 / 155.6
     -
     - +92.4 / +74.5
   * - SS
     - L2 outputs
     -
     -
     - 619.9 / 547.3
     - +192.4 / +168.8
   * - FF
     - West inputs
     - 112.4 / 107.8
     - 114.8 / 106.2
     -
     - +400.3 / +12.7
   * - FF
     - West outputs
     -
     -
     - 198.7 / 194.9
     - +554.0 / +54.8
   * - FF
     - L2 inputs
     - 28.5 / -28.8
     - 105.3 / 104.4
     -
     - +282.1 / +22.1
   * - FF
     - L2 outputs
     -
     -
     - 224.4 / 208.9
     - +368.9 / +80.5

The L2 inputs' worst setup at SS is 89 ps later than 2.2's, and it is
``l2_rsp_valid``'s: that pin now selects the hold multiplexers of
``arrive_line``'s 256 flops, through a buffer tree, besides the arrival
register's valid bit. It keeps +92.4 ps of slack in the view against the
specification's 600 ps budget. The L2 outputs clock out up to 73 ps later at
SS than 2.2's, from registers further from the port. The core's paths to
the block must be timed to these views.

Memory test
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Instance
     - Macro
     - Contents
   * - ``u_cache.g_way[0].u_row.u_macro``, ``u_cache.g_way[1].u_row.u_macro``
     - ``fakeram7_256x256``
     - way 0 and way 1 of the dictionary data; row = set (index bits 9:2);
       column ``4 * i + e`` = bit ``i`` of entry ``e`` (entry ``e`` is byte
       ``8 * e`` of the line)
   * - ``u_cache.g_way[0].u_tag.u_macro``, ``u_cache.g_way[1].u_tag.u_macro``
     - ``fakeram7_256x34``
     - tags as in 2.2: bit 33 valid, bits 32:0 the line address bits 45:13
   * - ``u_dispatch.u_staging_even.u_macro``, ``u_dispatch.u_staging_odd.u_macro``
     - ``fakeregfile_128x64``
     - the expansion staging buffers, as in 2.2

A memory test that writes a pattern by row and column must interleave it so:
a word written as entry ``e`` of a line lands in columns ``e``, ``4 + e``,
``8 + e`` and so on, and a stuck column ``c`` shows as bit ``c / 4`` of entry
``c mod 4``. Each row macro's ``ce_in`` is high only with a lookup or with
that way's own refill, so the other way's row keeps its output through a
refill.

Release 3.1: two mends
----------------------

Release 3.1 is release 3.0 with two faults mended. Both lie in RTL that
every release from 1.0 to 3.0 shares, and the section below gives what a core
must do with the releases that keep them. Release 2.3 has the same mends in
2.2's slot (`Release 2.3: 2.2 with the mends`_). The ports, their budgets, formats, status codes
and record fields, the clocks and the modes are 3.0's, and each rule of the
interface chapter now holds as written.

3.1 fits 3.0's slot. Its outline, pins, supply pins, bumps, grid and macros
are 3.0's, and its abstract is byte-identical to 3.0's (``make
mend-views-check``, 18 of 18 items, run 66). It was laid out anew, so its
clock tree, hold buffers and port timing are its own, and the core must time
its paths to the block with 3.1's views. Against 3.0's views, the worst pin of
each group moves as follows (stated setup, hold and clock to output, in ps):

.. list-table::
   :header-rows: 1
   :widths: 8 18 25 25 24

   * - Corner
     - Group
     - Setup, 3.1 / 3.0
     - Hold, 3.1 / 3.0
     - Clock to output, 3.1 / 3.0
   * - SS
     - West inputs
     - 309.3 / 244.2
     - 173.0 / 180.6
     -
   * - SS
     - West outputs
     -
     -
     - 541.8 / 541.1
   * - SS
     - L2 inputs
     - 121.9 / 89.3
     - 161.3 / 155.3
     -
   * - SS
     - L2 outputs
     -
     -
     - 614.4 / 619.9
   * - FF
     - West inputs
     - 146.5 / 112.4
     - 113.2 / 114.8
     -
   * - FF
     - West outputs
     -
     -
     - 199.6 / 198.7
   * - FF
     - L2 inputs
     - 46.6 / 28.5
     - 106.0 / 105.3
     -
   * - FF
     - L2 outputs
     -
     -
     - 223.5 / 224.4

The inputs need their data up to 65 ps earlier than 3.0's. About 22 ps of
it came with the new placement (run 65), and the rest because the ECO stage
gave setup slack above 35 ps back as leakage on every path, the input paths
among them. Every group keeps its slack against the specification's
budgets: at SS +73.3 ps of setup and +58.6 ps of hold on the west inputs, and
+59.4 and +70.2 ps on the L2 inputs. The clock reaches the registers with a
latency of 275.1 ps at SS (3.0: 274.3 ps) and 22.5 ps of skew.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 3.0 (run 61)
     - 3.1 (run 66)
   * - Power at peak (limit 28.7 mW)
     - 26.50 mW
     - 26.68 mW
   * - Idle standard cells, leakage at SS (at most 0.440, 0.073 mW)
     - 0.230, 0.0679 mW
     - 0.229, 0.0688 mW
   * - Static drop at peak, VDD / VSS
     - 1.12 / 1.19%
     - 1.12 / 1.19%
   * - Hold buffers: all, on scan hops, on SRAM inputs
     - 1,515, 317, 0
     - 1,473, 293, 0
   * - Synthesized cells, spares
     - 19,673, 589
     - 19,643, 589

The memory map and the row's bit order for memory test are 3.0's.

Faults of releases 1.0 to 2.2 and 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Fault
     - Effect
     - What the core must do
   * - A one-edge reset while the lanes look up
     - If ``rst_n`` is low for a single edge while misses are being
       allocated, one of the four L2 credits is lost until the next reset.
       The unit then keeps at most three requests outstanding, and its root
       clock gate stays open while it idles, so the idle power is not met
     - Hold ``rst_n`` low for at least two edges
   * - A flush into a full target
     - A compression with ``more`` clear that carries a partial byte into a
       target with no room for it (a ``tgt_len`` of 0) writes the padded
       byte at ``tgt_offset`` and ends DONE with ``tgt_done`` 1, rather than
       TARGET_FULL with the byte kept
     - Give a ``tgt_len`` of at least 1 whenever a compression carries a
       nonzero ``bit_offset``

Release 2.3: 2.2 with the mends
-------------------------------

Release 2.3 is release 2.2 with 3.1's two mends, and **replaces 2.2 in the
core with nothing else changed**. The mends were made as an ECO on 2.2's
final layout: 46 cells were added, and no 2.2 cell moved or changed. For
you this means:

* The function is 2.2's with the interface chapter's reset and flush rules
  holding as written: a reset with ``rst_n`` low for one edge restores all
  four L2 credits, and a flush without room for its byte ends TARGET_FULL
  with the byte kept. No port, budget, format, status code or record field
  changes.
* The abstract is 2.2's, byte for byte (and so 2.0's), so the outline, pins,
  pin order, supply pins and obstructions are unchanged (``make
  mend23-views-check``, 20 of 20 items, run 70). Sign-off's frozen check
  holds the ports, pins, pin order, outline, placement and clock tree to
  2.2's final layout.
* The clock tree is 2.2's: the latency is 263.5 ps at SS with 22.8 ps of
  skew, and the port registers' spread is 12.2 ps. The views' port timing
  equals 2.2's in every group at SS and FF within 0.1 ps, so it keeps 2.2's
  bounds against 2.0's views as well (``make mend23-views-check-2.0``, 20 of
  20). Pin by pin the Liberty values differ from 2.2's by at most 1.2 ps.
* The handed-over constraints count the budgets from
  ``u_command.result_src_done[13]``, whose clock arrives at 285.9 and 236.4 ps
  at SS, 206.6 and 172.2 ps at TT and 161.6 and 135.5 ps at FF (late and
  early); 2.2's count from ``u_unpacker.fifo_code[0][12]``. The views script
  takes the register nearest the mean arrival, and the reroute moved the
  arrivals by fractions of a picosecond. The budgets' values are 2.2's.
* The scan chains are 2.2's, flop for flop (``build/mend23/eco/scan_chains.txt``
  is a copy of 2.2's), so 2.2's test patterns fit 2.3. The ECO adds no flop.
* The spares are 2.2's 568, none used, in 2.2's 27 clusters (2.93% of the
  19,394 cells that 2.3's RTL synthesizes to), and the hold buffers are 2.2's
  1,539, 232 of them on scan hops.
* Power and drop are 2.2's: 28.03 mW at peak, 0.366 mW at idle and 0.0665 mW
  of leakage by the project's checks, and a static drop of 0.83% (5.3 mV) on
  VDD and 1.01% (6.4 mV) on VSS at peak. Setup keeps +47.5 ps at SS and hold
  +8.54 ps at FF (run 70).

Where the ECO's cells stand and what they drive:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Unit
     - New cells
     - Pins moved onto them
   * - Cache
     - 2, north of the banks beside the credit count: ``send`` AND
       ``!reset_q``, and its inverse
     - the enable of ``l2_req_addr``'s register gate and of its three
       copies, and the three adder inputs of the credit count that read
       ``send`` or its inverse
   * - Walker
     - 44, in the west strip beside the walker: the room compare of
       ``bits_out`` against ``op_tgt_len``, the flush term and the
       TARGET_FULL term
     - the flush term of ``pack_flush``'s next value, and ``walk_status[1]``'s
       data input

``make handoff`` builds the 2.3 views into ``build/handoff-2.3/``, with the IR
maps (`VDD <images/ir_VDD_2.3.png>`__, `VSS <images/ir_VSS_2.3.png>`__).

Hand-off views
--------------

``make handoff`` builds the views from the routed block into
``build/handoff/``. ``make signoff`` builds the same views and draws the IR
map from its own sign-off run. ``make views-check`` then reads the views as
you would, in sessions that know nothing of the block's build (see `Checking
the views`_).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - View
     - File
     - Contents
   * - GDS
     - ``cmp_unit.gds``
     - The merged layout. The macros have no layout in the kit and stay
       empty cells of their own names
   * - LEF abstract
     - ``cmp_unit.lef``
     - Outline, signal pins on the edges, supply pins under the bumps, and
       obstructions
   * - Liberty
     - ``cmp_unit_SS.lib``, ``_TT``, ``_FF``
     - Timing models of the block, one corner each, written without driving
       cells
   * - Netlist
     - ``cmp_unit.v``
     - The routed Verilog netlist with scan chains and macros, without taps,
       fill and decaps
   * - SPEF
     - ``cmp_unit_SS.spef``, ``_TT``, ``_FF``
     - Parasitics as sign-off extracts them. The kit has one set of
       extraction rules, so the three hold the same values
   * - SDC
     - ``cmp_unit_func.sdc``, ``cmp_unit_shift.sdc``
     - The constraints of each mode, with port delays counted from the
       routed tree
   * - Peak-load IR map
     - ``cmp_unit_ir_VDD.csv``, ``.png``, and the same for VSS
     - Static drop on each rail over the peak window of the workload run, as
       a table of 2 um squares and a picture

Outline and pins
----------------

The block is placed in R0, with its origin at the lower-left corner of the
die. The core sits 2.16 um inside the die on each side. Signal pins are on M4
along the west edge and on M5 along the north edge. Signal routing inside the
block uses M2 to M7, and the power grid takes M1, M2 and M5 to M9, with
straps on M8 and M9 over two thirds of the die. The abstract blocks M1 to M8
over the whole die and M9 along the straps, so plan no top-level wiring over
the block. Only the bump connections land on it, on the M9 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 40 14 10 36

   * - Pins
     - Edge
     - Layer
     - Span (um from the lower-left corner)
   * - ``ld_*``
     - west
     - M4
     - y = 4.0 to 38.8
   * - ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``cmd_*``, ``rsp_*``, ``int_req``
     - west
     - M4
     - y = 38.9 to 77.7
   * - ``st_*``
     - west
     - M4
     - y = 77.8 to 113.9
   * - ``l2_*``
     - north
     - M5
     - x = 91.4 to 125.4

Ports
-----

Every port is synchronous to ``clk`` in functional use. The budgets are the
part of the cycle that lies outside the block, counted from the mean clock
arrival at the block's port registers, and they apply in both modes. The
minimum delay is the least outside delay that the block assumes: a 0 ps
minimum means that an input may change right at the mean clock arrival, and
that an output is taken by a register that holds for 0 ps after it. The
block pays for that with hold buffers on its inputs (see `Hold`_). Inputs are
timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 12 14 22

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget (ps)
     - Outside minimum (ps)
   * - ``clk``
     - 1
     - in
     - west
     - (clock)
     -
     -
   * - ``scan_clk``
     - 1
     - in
     - west
     - (clock)
     -
     -
   * - ``rst_n``
     - 1
     - in
     - west
     - ``clk``
     - 400
     - 0
   * - ``test_mode``
     - 1
     - in
     - west
     - static
     - 400
     - 0
   * - ``scan_en``
     - 1
     - in
     - west
     - ``scan_clk``
     - 400
     - 0
   * - ``scan_in``
     - 8
     - in
     - west
     - ``scan_clk``
     - 400
     - 0
   * - ``scan_out``
     - 8
     - out
     - west
     - ``scan_clk``
     - 400
     - 0
   * - ``cmd_valid``, ``cmd_data``
     - 1, 64
     - in
     - west
     - ``clk``
     - 400
     - 0
   * - ``cmd_ready``
     - 1
     - out
     - west
     - ``clk``
     - 400
     - 0
   * - ``rsp_valid``, ``rsp_data``
     - 1, 64
     - out
     - west
     - ``clk``
     - 400
     - 0
   * - ``rsp_ready``, ``int_req``
     - 1, 1
     - in
     - west
     - ``clk``
     - 400
     - 0
   * - ``ld_valid``, ``ld_data``, ``ld_first``
     - 1, 256, 1
     - in
     - west
     - ``clk``
     - 400
     - 0
   * - ``ld_ready``
     - 1
     - out
     - west
     - ``clk``
     - 400
     - 0
   * - ``st_valid``, ``st_data``, ``st_strb``
     - 1, 256, 32
     - out
     - west
     - ``clk``
     - 400
     - 0
   * - ``st_ready``
     - 1
     - in
     - west
     - ``clk``
     - 400
     - 0
   * - ``l2_req_valid``, ``l2_req_addr[45:5]``, ``l2_req_tag``
     - 1, 41, 2
     - out
     - north
     - ``clk``
     - 550
     - 0
   * - ``l2_req_credit``, ``l2_rsp_valid``, ``l2_rsp_tag``,
       ``l2_rsp_data``, ``l2_rsp_error``
     - 1, 1, 2, 256, 1
     - in
     - north
     - ``clk``
     - 600
     - 0

In the ``shift`` mode every port is timed against ``scan_clk`` with the same
budgets. Inputs go into flops and outputs come from flops, with no path
through the block from an input to an output.

Port timing of the Liberty views
--------------------------------

Each Liberty view times the block at one corner from its pins, so that you
can time the core with ``cmp_unit`` as a single cell. The setup and hold arcs
of the inputs and the clock-to-output arcs of the outputs count from the
``clk`` pin, so they include the block's clock insertion delay. The views are
written from the sign-off extraction, without driving cells, and their setup
and hold arcs carry the block's own derates (5% on cells and wires, 10% on
the SRAMs). Their clock-to-output arcs carry none, because the model writer
leaves derates out of delay arcs. Time the block's instance with the same
5% cell derate as the rest of the top (``set_timing_derate -cell_delay
-early 0.95 -late 1.05``), which reaches its delay arcs and leaves its checks
alone, and give it no check derate.

The handed-over constraints count each budget from the clock at a register
inside the block (``u_walker.state[2]``), near the mean arrival at the port
registers, which the top can't reach. To time the views against the block's
own budgets, move each budget by that register's clock arrival: add the late
arrival to the maximum input delays and the early arrival to the minimum
ones, and subtract the same arrivals from the output delays. ``make
views-check`` does this, with arrivals that it times on the hand-off netlist,
SPEF and constraints: 290.0 and 244.8 ps at SS, 207.2 and 175.7 ps at TT, and
160.9 and 137.4 ps at FF (late and early).

The table gives, for each port group, what the views state at the top with a
``BUFx2_ASAP7_75t_R`` on every input, ``clk`` included, and 5 fF on every
output, and the slack that they give under the budgets, beside the block's
own sign-off slack at the same ports in the functional mode (run 11). Setup
and hold are the worst constraints at the group's input pins, and clock to
output is the latest time at its output pins at SS and the earliest at FF,
with the top's derate. A group's slack is that of its worst port.

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 9 9 11 20 20

   * - Corner
     - Group
     - Ports
     - Setup (ps)
     - Hold (ps)
     - Clock to output (ps)
     - Setup slack, view / sign-off (ps)
     - Hold slack, view / sign-off (ps)
   * - SS
     - West inputs
     - 337
     - 233.2
     - 182.6
     -
     - +157.9 / +158.1
     - +47.5 / +47.7
   * - SS
     - West outputs
     - 364
     -
     -
     - 545.3
     - +410.3 / +411.1
     - +126.1 / +125.9
   * - SS
     - L2 inputs
     - 261
     - -20.1
     - 174.8
     -
     - +211.7 / +211.5
     - +53.7 / +53.7
   * - SS
     - L2 outputs
     - 44
     -
     -
     - 540.6
     - +265.0 / +265.4
     - +119.0 / +118.8
   * - FF
     - West inputs
     - 337
     - 100.0
     - 109.7
     -
     - +418.0 / +418.1
     - +15.5 / +15.8
   * - FF
     - West outputs
     - 364
     -
     -
     - 196.3
     - +553.8 / +554.1
     - +55.0 / +54.8
   * - FF
     - L2 inputs
     - 261
     - -35.8
     - 106.6
     -
     - +354.2 / +354.0
     - +18.5 / +18.7
   * - FF
     - L2 outputs
     - 44
     -
     -
     - 196.8
     - +402.3 / +402.7
     - +55.5 / +55.4

The views agree with the block's sign-off within 0.8 ps at SS and FF, and
within 0.7 ps at TT.

The 1.1 views, checked against run 14's sign-off in the same way, give the
following. Their reference register is ``u_walker.bits_out[9]``, whose clock
arrives at 290.8 and 245.6 ps at SS, 207.7 and 176.1 ps at TT, and 161.2 and
137.7 ps at FF (late and early).

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 9 9 11 20 20

   * - Corner
     - Group
     - Ports
     - Setup (ps)
     - Hold (ps)
     - Clock to output (ps)
     - Setup slack, view / sign-off (ps)
     - Hold slack, view / sign-off (ps)
   * - SS
     - West inputs
     - 337
     - 233.2
     - 182.9
     -
     - +157.1 / +157.2
     - +48.0 / +48.1
   * - SS
     - West outputs
     - 364
     -
     -
     - 545.6
     - +410.8 / +411.6
     - +125.6 / +125.3
   * - SS
     - L2 inputs
     - 261
     - -22.2
     - 175.3
     -
     - +213.0 / +212.8
     - +54.0 / +53.9
   * - SS
     - L2 outputs
     - 44
     -
     -
     - 542.8
     - +263.7 / +264.1
     - +118.4 / +118.2
   * - FF
     - West inputs
     - 337
     - 100.0
     - 109.8
     -
     - +417.7 / +417.8
     - +15.7 / +16.2
   * - FF
     - West outputs
     - 364
     -
     -
     - 196.4
     - +553.9 / +554.2
     - +54.8 / +54.3
   * - FF
     - L2 inputs
     - 261
     - -37.1
     - 107.0
     -
     - +355.1 / +355.0
     - +18.4 / +18.8
   * - FF
     - L2 outputs
     - 44
     -
     -
     - 197.1
     - +401.6 / +401.9
     - +55.5 / +55.2

The 1.1 views agree with run 14's sign-off within 0.8 ps at every corner. The scan ports count among the west groups. The SDC of
each mode reads at SS and at FF with no warning.

If you time the block's netlist with its SDC, note that a search that starts
or passes at one of its input ports (``report_checks -from ld_valid``) can
run for half an hour or more, because the budgets refer to a register behind
the clock gates. Whole-design reports such as ``report_worst_slack`` finish in
under a minute.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads the hand-off views as you would, each part in a
fresh session that knows nothing of the block's build, and prints one pass or
FAIL line for each item. It checks that the abstract has a pin on an edge for
every port of the netlist and a supply pin of the right rail under every
bump, and none elsewhere. It links the netlist with the kit's cells, reads
each mode's constraints on it at SS and FF, traces the eight scan chains from
``scan_in`` to ``scan_out`` against ``scan_chains.txt``, and times the
Liberty views at the top as described above. A group slack that differs from
the block's sign-off by more than 5 ps fails at SS and FF, and TT is
reported only. The comparison needs the sign-off timing of the same layout,
and the check fails if its cells differ from the netlist's. ``make
views-check-fails`` shows the check failing on an abstract without one pin
and with one supply shape off its bump, on constraints with a misspelled
port, and on a chain list with two flops swapped. ``make signoff`` runs the
check after the sign-off run. On the release layout it passed all 17 items
(run 11's sign-off timing). For release 1.2, ``make grade-views-check`` adds
an eighteenth item that compares the abstract with 1.1's line for line,
with obstructions on implant layers set aside and named, and
``make grade-views-check-fails`` shows it failing on the abstract without one
pin. The grade passed all 18 items (run 22).

Hold
~~~~

The routed block holds 1,310 hold buffers (run 11, ``make hold-census``).
They sit as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Where
     - Buffers
     - Cause
   * - Port inputs
     - 318
     - The 0 ps outside minimum, against registers clocked up to 8.8 ps
       after the mean arrival, their hold time and 8 ps of uncertainty
   * - Scan hops
     - 305
     - A flop's output straight into the next flop's scan input
   * - SRAM inputs
     - 128
     - The macros' 50 ps hold, where a macro is clocked less than 27 ps
       ahead of its drivers
   * - Other internal paths
     - 559
     - Short paths between registers at the fast corner

If your side of a port can promise a larger minimum delay than 0 ps, the
port's hold buffers are margin that you may count on.

Power
-----

VDD and VSS bumps stand on a 50 um checkerboard from (25, 25), VDD first. A
bump feeds the block only if its 16 um pad lies wholly on the die, and three
bumps of each rail do. The block is fed only there: the grid's top layers,
M8 and M9, run pairs of VDD and VSS straps every 6.25 um, centred on the bump
rows and columns.

The abstract's supply pins are the M9 straps of each rail that lie under
each pad, clipped to the 16 um pad, so your bump connection lands on metal
that is a pin. The abstract's M9 obstruction is the rest of those straps.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Rail
     - Bump (x, y um)
     - Supply pins on M9 (x range, y range in um)
   * - VDD
     - (25, 25)
     - 22.438 to 24.438 and 28.688 to 30.688, y = 17 to 33
   * - VDD
     - (125, 25)
     - 122.438 to 124.438 and 128.688 to 130.688, y = 17 to 33
   * - VDD
     - (75, 75)
     - 72.438 to 74.438 and 78.688 to 80.688, y = 67 to 83
   * - VSS
     - (75, 25)
     - 69.313 to 71.313 and 75.563 to 77.563, y = 17 to 33
   * - VSS
     - (25, 75)
     - 25.563 to 27.563, y = 67 to 83
   * - VSS
     - (125, 75)
     - 119.313 to 121.313 and 125.563 to 127.563, y = 67 to 83

The VSS bump at (25, 75) has one strap under it, because the mesh starts
with the VDD strap at x = 22.438 um and no VSS strap lies west of it inside
the pad.

The workload run's peak window (36,296 to 40,544 ns of the ``workload`` run,
expansion with every lane busy on multi-entry strings) gives the power below,
at SS, from the run's switching activity on the routed netlist with its
parasitics. Its idle window (40,923 to 43,126 ns) has the unit idle with
``clk`` running, so the root gate is closed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Figure
     - Value
     - Source
   * - Peak, whole block
     - 29.7 mW
     - sign-off power check (run 11)
   * - Peak, macros at the specification's figures
     - 21.8 mW
     - sign-off power check (run 11)
   * - Peak, standard cells
     - 8.2 mW
     - own idle power check (run 11)
   * - Idle, standard cells
     - 0.42 mW, 5.1% of peak
     - own idle power check (run 11)
   * - Static drop at peak, VDD
     - 1.02%, 6.4 mV
     - sign-off IR check (run 11)
   * - Static drop at peak, VSS
     - 1.18%, 7.4 mV
     - sign-off IR check (run 11)

The drop is the block's own, from its bump pads to its cells, with ideal
supplies at the pads. The limit is 2.4% at peak (15.1 mV, 3% at 1.25 times
peak), so the chip above may add up to 8.7 mV on VDD and 7.7 mV on VSS at the
bump pads of this block, which draw about 15.7 mA each at peak. The peak-load
IR map gives the drop over the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Source and use
   * - ``clk``
     - 900 MHz, 1.0 GHz in release 1.2
     - The core clock, from the core's clock tree. It clocks all
       functional flops and the macros
   * - ``scan_clk``
     - 100 MHz
     - The scan shift clock from the test controller, asynchronous to
       ``clk``. It reaches the flops only when ``test_mode`` is high
   * - ``test_mode``
     - static
     - Selects ``scan_clk`` in the block's clock mux

Both clocks enter at the west edge and meet in the block's clock mux. A root
clock gate follows it, so an idle block stops its whole tree where the clock
enters, and an always-enabled gate beside it clocks the reset and command
samplers. Keep ``clk`` running: the block opens its root gate itself when a
command or a reset arrives. The insertion delay from the ``clk`` pin to the
registers is 0.27 ns at SS, 0.19 ns at TT and 0.15 ns at FF (mean over the
port registers, run 11), and the registers lie within 16.4 ps of each other
at SS. In release 1.2 the insertion delay is 0.29 ns at SS and the registers
lie within 15.6 ps (run 22). The Liberty views carry this delay in their arcs.

In functional use tie ``test_mode`` and ``scan_en`` low. ``test_mode`` may
change only while both clocks are stopped, because the mux has no glitch
protection between asynchronous clocks.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and is timed like any
other west input. Hold it low for at least one edge, or two with releases 1.0
to 2.2 and 3.0 (`Faults of releases 1.0 to 2.2 and 3.0`_). ``rst_n`` opens the
block's root clock gate at the first edge at which it is low, so a reset
reaches the block even while it is idle with its tree stopped. A reset stops
all transfers at once, abandons the running operation and any held command
without a record, and sets ``symbol_size`` to 9 and ``dict_base`` to 0. The
unit then clears its tags in 256 cycles, during which all readies are low and
nothing is requested. ``cmd_ready`` rises within 300 cycles after ``rst_n``
rises.

``rst_n`` also resets the L2 port's queue for this unit on the core side.
While ``rst_n`` is low, the L2 side must drop the requests of this unit that
it holds and the responses and credits it still owes, so that no response or
credit from before a reset arrives after it. After ``rst_n`` rises, the L2
side grants exactly four credits, as four cycles of ``l2_req_credit``. The
block's credit count is cleared by ``rst_n`` itself, so the credits may come
from the first cycle after ``rst_n`` rises, while the block is still clearing
its tags. The core must likewise drop any source or target beats that it
holds for the abandoned operation.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - 1 selects ``scan_clk``
   * - ``scan_en``
     - 1 shifts the chains and holds all clock gates open
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain k runs from ``scan_in[k]`` to ``scan_out[k]``
   * - ``scan_clk``
     - Shift and capture clock, 100 MHz

Each flop is on one of eight chains, stitched by location. In 1.0 the 4,628
flops make chains 0, 2, 4 and 6 of 578 flops and chains 1, 3, 5 and 7 of 579.
In 1.1 the 4,639 flops make chains 0 to 6 of 580 flops and chain 7 of 579,
because the 11 new flops went into chains 0 to 6, each into the hop nearest
to it. In 1.2 the same 4,639 flops are stitched anew into chain 0 of 579
flops and chains 1 to 7 of 580. In 1.3 the 4,639 flops and 93 spare flops
make chains 0, 2, 4 and 6 of 591 flops and chains 1, 3, 5 and 7 of 592. The kit's scan flop has only an inverted output, so each flop inverts
what it passes on. A bit shifted in at ``scan_in[k]`` leaves ``scan_out[k]``
after as many edges as the chain has flops, inverted once for each flop, so
it comes out true on a chain of even length and inverted on one of odd
length: on the even chains in 1.0, on every chain but chain 7 in 1.1, on
every chain but chain 0 in 1.2, and on the odd chains in 1.3. A bit captured in
the flop at position p (0 next to ``scan_in``) of a chain of L flops comes
out inverted L - p times. The netlist holds the chain order, and
``scan_chains.txt`` in the layout's build folder lists it. The block needs no
lockup latches, since all flops share one clock in each mode.

To test the block:

#. With both clocks stopped, set ``test_mode`` high.
#. Set ``scan_en`` high and give as many edges of ``scan_clk`` as the
   longest chain has flops (579 in 1.0, 580 in 1.1 and 1.2, 592 in 1.3) to
   load the chains.
#. Set ``scan_en`` low and give one capture edge of ``scan_clk``. The clock
   gates then pass the edge only where their functional enable is high.
#. Set ``scan_en`` high again and shift the result out, loading the next
   pattern in the same edges.

``scan_en`` is timed in the ``shift`` mode as a west input against
``scan_clk``: it may change up to 400 ps after the mean clock arrival of an
edge and no earlier than that arrival. Its worst path, to the root gate's test
enable, has 9,094 ps of setup slack at SS, and its worst hold path 39.2 ps at
FF (run 11), and in 1.2 9,112 ps and 19.8 ps (run 22, the router's
extraction). Only the functional and shift modes are signed off.

Rules for the core
------------------

The interface chapter gives each rule with its reasons. In short, the core
must:

* offer the source beats of an operation in address order as aligned 32-byte
  blocks, starting with the beat that holds the first byte, marked with
  ``ld_first``,
* offer no beat of an operation before its descriptor, though the first beat
  may come in the same cycle,
* hold valid high and the data stable on ``cmd`` and ``ld`` until the
  transfer,
* hold ``int_req`` high until it has taken the record of the interrupted
  operation, and lower it in the cycle after if the next operation is to run,
* make a dictionary that it has written visible at the L2 before it issues the
  descriptor, because the unit's reads are not coherent with the core's
  stores,
* place each dictionary at a 64 KB aligned address (``dict_base`` holds
  address bits [45:16]).

The core may stop sending an ended operation's beats once it holds the
record, since the unit drops the rest up to the next marked beat.

Setting keep
~~~~~~~~~~~~

``keep`` lets an operation use the dictionary entries that the cache holds
from earlier operations, which saves the 256-cycle tag clear and the refills.
The core may set it only when no dictionary line that this unit has read
since its last clear has changed, and when no page holding such a line has
been given to another program since. The tags hold full physical addresses,
so switching ``dict_base`` between two unchanged tables is safe. Setting it on
the first operation after a reset is safe, since reset clears the tags. If in
doubt, clear ``keep``.

Reissue and large operands
~~~~~~~~~~~~~~~~~~~~~~~~~~

After PIECE_END, TARGET_FULL or INTERRUPTED, reissue the operation with both
addresses advanced by ``src_done`` and ``tgt_done``, both lengths reduced by
them, ``bit_offset`` and ``partial`` copied from the record, and the offsets
taken from the new addresses. The output is then identical to an
uninterrupted run, and ``keep`` may be set if the rule above allows.

Lengths are 20 bits, so an operand of 1 MB or more goes in pieces of at most
1,048,575 bytes. Set ``more`` on all pieces but the last, and reissue from
``src_done`` after each PIECE_END or DONE record, carrying ``bit_offset`` and
``partial``.

L2 side
~~~~~~~

The L2 side answers each request once, in any order, with the 32-byte line
or with ``l2_rsp_error``. It does not hold a response back, since the unit
has no ready on this port. It returns one credit for each request.
The unit sends at most four requests at a time and never two for one line.

Estimates
---------

The SRAM views are abstracts with typical timing only and no characterized
power. Sign-off derates their timing by 10% and reads each macro at the
specification's power (2.0 mW for each ``fakeram_256x64``, 1.2 mW for each
``fakeram7_256x34`` and 1.5 mW for each ``fakeregfile_128x64``). Every
timing figure of a path that touches a macro, the power figures and the IR
drop are therefore estimates. The macros have no layout in the kit, so the
GDS holds them as empty cells and the deck checks take them as their LEF
pins.
