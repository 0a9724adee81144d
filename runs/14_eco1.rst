Run 14: ECO 1, the line request count
======================================

ECO 1 puts ``lines``, the number of L2 line requests that an operation sent,
in bits 10:0 of the completion record. The interface chapter defines it at
the ports. The change is made as an ECO on the routed database of release
1.0: ``rtl/`` and the 1.0 flow stay as released, ``eco/rtl.patch`` and
``eco/tb.patch`` are applied to a copy in ``build/eco1/src``, and
``flow/eco1.tcl`` changes the 1.0 final database. The run below is
``make signoff-eco1`` on commit e6f315f, which rebuilds the ECO from the 1.0
database and runs the whole sign-off of ``signoff/cmp_unit_eco1.toml``, the
own checks and the views check, in 21 min 10 s. Its sign-off passed 28
checks and failed two: the ``record`` check, because ``runs/signoff.csv`` had
no row for the ECO yet (run 15 wrote them), and the goal on rerouted nets
(below).

The patch
---------

The command unit gets an 11-bit counter, cleared by the unit's reset and at
every operation start, that counts the cycles with the cache's
``l2_req_valid`` flop high and stops at 2,047. The record takes the counter
in place of the constant 0. The patched RTL passes the lint (``make
eco1-lint``), and synthesis of the patched RTL gives 22,472 cells against
22,459 (``make eco1-synth``). Every register keeps its 1.0 name, and eleven
registers are new (``u_command.line_count[10:0]``).

Synthesis of 1.0 had kept ``rsp_data[10:0]`` as registers that reload their
own value, so the eleven record bits are changed registers rather than new
ones, and keep their 1.0 places and clocks. They are port registers and stay
near the mean clock arrival (port register spread below).

The layout change
-----------------

``flow/eco_cones.py`` compares the two synthesized netlists. A register is
new when only the patched netlist has it, and changed when its fan-in cone
reads a new register. It writes the cones of the 11 new and 11 changed
registers: 102 cells (33 INVx1, 27 AO32x1, 9 AND4x1, 9 AND5x1 and 24 others,
all RVT but 4 LVT) and 93 leaves, each a register output of 1.0 or a new
register. ``flow/eco1.tcl`` then works on ``build/flow/final.odb``:

#. takes out the fill (44,598 cells) and notes each one;
#. creates the 11 new registers as scan flops (SDFHx1 RVT), the 102 cone
   cells and their nets, and joins each leaf to the net of the 1.0 register
   of the same name;
#. moves the D pins of ``rsp_data[10:0]`` to their new cones, and removes the
   11 AND gates that then drive nothing;
#. places the new cells at the centre of what they connect, seats each new
   register at the nearest leaf buffer of the root clock gate's branch that
   has room (at most two new registers a leaf), pulls the cone cells after
   the registers, and legalizes the new cells with every 1.0 cell locked;
#. clocks each new register from its leaf (1.1 to 3.6 um from the buffer);
#. stitches each new register into the chain hop that it lengthens least,
   on one of the shortest chains;
#. puts back every fill cell that no new cell overlaps, under its own name and
   place (44,415), drops 183 and fills the gaps with 208 new fill cells;
#. takes the wires off the 103 1.0 nets whose pins changed, routes globally
   in the incremental mode, routes in detail (0 violations), and writes the
   database, which ``flow/final.tcl`` and ``flow/gds.py`` of 1.0 turn into
   the final database and the GDS.

The whole stage takes 25 s on four threads.

The first version clocked every new register from the nearest leaf as
placed by its cone, 32 to 36 um away. Sign-off then read a clock slew of
49.9 ps (25.0 ps in run 11), register skew of 33.0 ps (16.4 ps) and a port
register spread of 25.3 ps (8.8 ps), because ``l2_req_addr[22]`` shares one
of those leaves. Seating the registers at their leaves brought all three back
to the 1.0 figures (table below).

What changed, from the frozen check
-----------------------------------

Sign-off's ``frozen`` check compares the final DEF with the 1.0 final DEF
and keeps ports, pins, pin order, outline and placement. Fill is not
counted. The bound on rerouted nets was first set at 250, from a count that
left out the 11 nets of the removed gates, and run 14 failed it with 261. A
comparison of the two final DEFs gives 113 new nets, 115 nets with changed
connections, 11 removed nets and 22 nets whose wires alone changed, which are
the neighbours that the router moved (9% of 239). The corrected bound is
263.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Value
     - Bound and derivation
   * - ``cells_added``
     - 113
     - at most 113: the 11 new registers and the 102 cells of the patched
       cones, as synthesized. The ECO adds no repair buffer
   * - ``cells_removed``
     - 11
     - the 11 AND gates of ``rsp_data[10:0]``, each named under
       ``frozen.except`` with the reason
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0: every 1.0 cell is locked
   * - ``nets_rerouted``
     - 261
     - at most 263: 113 new nets (the outputs of the cone cells and of the
       new registers), 115 1.0 nets whose pins change (103 that gain a pin:
       cone leaves, 6 clock leaves, 11 scan hops and their scan enables, and
       12 that lose one: the removed gates' inputs) and the 11 nets of the
       removed gates make 239 nets that the change must wire. The detailed
       router also moves aside a few neighbours of the new pins, allowed for
       with 10%

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (sign-off)
     - Run 11 (1.0)
     - Run 14 (1.1)
   * - Setup WNS, func, SS / FF
     - +86.3 / +354.0 ps
     - +83.5 / +355.0 ps
   * - Hold WNS, func, SS / FF
     - +30.5 / +9.3 ps
     - +30.5 / +9.3 ps
   * - Setup WNS, shift, SS
     - +8,975.3 ps
     - +8,972.5 ps
   * - Clock skew / latency at SS
     - 16.4 / 267 ps
     - 16.4 / 268 ps
   * - Port register spread at SS
     - 8.8 ps
     - 8.1 ps
   * - Clock slew
     - 25.0 ps
     - 26.1 ps
   * - Registers / synthesized cells
     - 4,628 / 22,459
     - 4,639 / 22,472
   * - Cell area
     - 3,744.4 um2
     - 3,756.1 um2
   * - Wire length
     - 222,500 um
     - 226,073 um
   * - IR drop VDD / VSS
     - 1.02% / 1.18%
     - 1.02% / 1.18%
   * - Power at the workload's peak
     - 29.74 mW
     - 29.77 mW
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Coverage, lines / branches
     - 99.1% / 98.7%
     - 99.1% / 98.7%
   * - Mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The setup slack at SS is 2.8 ps lower, on the same path as in 1.0 (from
``u_unpacker.bit_position[0]`` into ``u_source.src_last``). Its launch clock
arrives 2.3 ps later, because the wire at the expansion gate's output picks
up 0.27 fF more from a neighbour that the router moved.

The 14 ps between runs 07 and 11
--------------------------------

Release 1.0's setup slack at SS fell from +100.4 ps (run 07) to +86.3 ps
(run 11). The commit of run 07 was rebuilt to its final database (the same
+100.4 ps and +10.3 ps hold in sign-off's slack check), and the path of
run 11 was timed on both layouts with sign-off's parasitics and the
functional constraints, at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``u_unpacker.bit_position[0]`` to ``u_source.src_last``, SS
     - Run 07
     - Run 11
   * - Launch clock arrival
     - 433.3 ps
     - 293.4 ps
   * - Capture clock arrival
     - 322.2 ps
     - 241.3 ps
   * - Data path
     - 769.0 ps
     - 923.9 ps
   * - First cell, ``bit_position[0]``
     - SDFHx2 SLVT, 64.7 ps
     - SDFHx1 RVT, 114.8 ps
   * - Slack
     - +183.9 ps
     - +86.3 ps

The path is the same logic, but in run 07 repair had sized it. Run 07's tree
clocked the expansion branch 111 ps after the root branch on this path and
left six setup misses after the tree, so its repair ran over the whole
design and resized 7,298 instances (631 up and 4,802 to another threshold
voltage, which is where its 3.6% SLVT came from). Run 11's balanced tree
left no setup miss after the tree (``RSZ-0098 No setup violations found``),
so repair resized nothing and this path kept its placed cells, at +86.3 ps.
The slack did not fall because of a fault: run 07's figure held margin that
the old tree's repair gave away on cells that did not need it, and run 11 is
the design without that repair.

Other checks
------------

- ``make eco1-bench`` and the sign-off ``bench``, ``coverage`` and
  ``mutants`` checks on the patched RTL: 11 runs pass, among them the new
  ``lines`` run. The draw is the same as 1.0's, and no mutant of it lies in
  the counter. The counter faults that were tried by hand in a scratch copy
  (a counter that wraps, one not cleared at the start, one not cleared by
  reset) fail the top or the control unit testbench; the last one only the
  control unit testbench, since every start clears the counter too.
- ``make equiv-eco1``: the patched RTL equals its synthesized netlist, and that
  netlist equals the ECO's layout netlist register by register (both
  EQUIVALENT, 24 s).
- ``make review-seeds`` on the fixed 1.0 testbench: the ``review`` run passes
  on seeds 10 to 29 in Verilator and in the second simulator, 40 of 40. The
  testbench before the fix fails seeds 10 and 19 in Verilator.
- The own checks on the ECO layout (``make eco1-own-checks``): the scan
  shift passes through all 8 chains, no control output is unknown after reset
  in the patched RTL or its netlist, SLVT is 0%, the idle power is 0.418 of
  8.244 mW (5.07%), and utilization at the start of placement is 54.33%,
  read from the 1.0 floorplan that the ECO keeps.
- The views check on the 1.1 views (``make eco1-views-check``): 17 of 17
  items pass. The abstract equals the 1.0 abstract byte for byte, and the
  Liberty port groups move by at most 2.2 ps against 1.0 (the integration
  notes give both).

Not done: mutants of the counter itself were not drawn by sign-off's fixed
draw, and only ``LANES`` = 4 is simulated.
