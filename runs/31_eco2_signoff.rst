Run 31: ECO 2 on release 1.3, a metal-only fix (release 1.4)
=============================================================

Commit b0cf8f7. ``make signoff-1.4``: ECO 2's sources (ECO 1's patches, then
``eco2/rtl.patch`` and ``eco2/tb.patch``), the resynthesized patched RTL, the
ECO stage on 1.3's final database (run 27's layout, final DEF md5
477f8ce0), the final database and GDS, the views, then the whole sign-off
run, the IR map, the project's own checks, the spare-cell report with the
fix's list, the mask list, the views check and the two-step equivalence. It
took 28 min 28 s beside CI.

The ECO stage
-------------

``flow/eco2.tcl`` read the 17 pins of ``eco2/fix.txt``, cleared
``dont_touch`` on the four named spare gates and on the tie net
``spare_c16_low`` (the flop had none), made the connections and destroyed the
wires of the ten nets that gained or lost a pin::

   eco2: touched nets 10: _08115_ _08117_ _20828_ eco2_halt_n eco2_pend_hold eco2_pend_next
         eco2_record_accept net1127 spare_c16_flop_0_scan spare_c16_low
   eco2: 74081 instances, each with its master, place and orientation

In the scratch DEF, the 28,035 other routed nets were held as special wiring
and the router routed the ten::

   eco2_route: 10 regular nets to route, 10 touched
   [INFO GRT-0018] Total wirelength: 145 um
   eco2_route: 0 violations on the routed nets, 178 between held wires only
   eco2_load: drew 10 nets, 249 paths

The 178 violations lie between held wires only: the scratch copy draws every
held wire with its ends grown by half its width and the clock wires with
their rule's wider spacing, so two held shapes can touch there that keep the
rules in the real layout. None involves a routed net, and the stage fails if
one does. The database's DEF equals the spliced DEF byte for byte (make checks
it with ``cmp``), and outside the ten nets the final DEF equals 1.3's byte for
byte, the COMPONENTS, PINS, SPECIALNETS and every other net included. The
router's own check on the final database (``detailed_route -check_only``, in
a scratch session) found 0 violations. From 1.3's final database the stage
takes 1 min 20 s to the GDS.

``nets_rerouted`` is bounded by the fix's wires: the four new nets
(``eco2_halt_n``, ``eco2_record_accept``, ``eco2_pend_hold``,
``eco2_pend_next``), the four existing nets that gain or lose pins
(``net1127``, ``_20828_``, ``_08117_``, ``_08115_``), the flop's QN net, which
gains two loads, and the tie net, which loses 11 pins: 10. Every other net
keeps its wires, so the goal is at most 10.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10 22

   * - Net
     - Pins 1.3
     - HPWL 1.3 (um)
     - Wire 1.3 (um)
     - Pins 1.4
     - HPWL 1.4 (um)
     - Wire 1.4 (um), layers
   * - ``net1127``
     - 3
     - 51.1
     - 51.3
     - 3
     - 14.8
     - 14.7, M2 to M4
   * - ``eco2_halt_n``
     -
     -
     -
     - 3
     - 57.6
     - 57.6, M2 to M6
   * - ``_20828_``
     - 3
     - 1.4
     - 1.2
     - 4
     - 10.8
     - 11.7, M2 and M3
   * - ``_08117_``
     - 3
     - 0.8
     - 0.8
     - 4
     - 7.0
     - 7.3, M2 to M4
   * - ``_08115_``
     - 3
     - 1.5
     - 1.5
     - 4
     - 7.0
     - 7.4, M2 to M4
   * - ``spare_c16_flop_0_scan``
     - 2
     - 4.1
     - 4.9
     - 4
     - 5.6
     - 5.5, M2 to M4
   * - ``spare_c16_low``
     - 39
     - 6.0
     - 7.8
     - 28
     - 6.0
     - 7.3, M2 and M3
   * - ``eco2_record_accept``, ``eco2_pend_hold``, ``eco2_pend_next``
     -
     -
     -
     - 2, 3, 2
     - 3.0, 1.0, 2.8
     - 2.8, 1.2, 2.7
   * - Total
     -
     -
     - 67.5
     -
     -
     - 118.1

Sign-off
--------

::

   PASS  frozen       11 of 11 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cmp_unit_eco2: run once with --record, and commit it
   SIGNOFF FAIL cmp_unit_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check passed but the record, which had no row for the new
configuration. The frozen items: ports, pins, pin order, outline, placement,
base layers and clock tree each 0 changes against 1.3's final DEF, and the
layers V7, M8, V8 and M9 0 changes. Goals: cells added, removed, resized and
moved 0 (at most 0 each), nets rerouted 10 (at most 10). ``equiv`` proved the
layout netlist equal to the resynthesized patched RTL, register by register,
with the spare flop paired to ``u_command.int_pend``, and ``rtl`` to the
patched RTL. Coverage is 99.4% of lines and 98.9% of branches; the mutants
caught 27 of 30 and 17 of 20 in control logic, with survivors 3, 6, 7, 90,
105 and 108 (the draw is over the patched RTL and has no mutant in the new
register; see below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 (run 27)
     - 1.4 (run 31)
   * - Setup at SS, func (TT, FF)
     - +63.2 ps (+304.5, +354.0)
     - +63.2 ps (+304.5, +354.1)
   * - Hold at SS / FF
     - +27.9 / +9.0 ps
     - +27.9 / +9.0 ps
   * - Shift setup at SS
     - +8,952 ps
     - +8,952 ps
   * - Through the fix at SS / FF (sign-off extraction)
     - +262.9 / +63.0 ps through ``net1127``
     - +211.6 / +67.3 ps through ``eco2_halt_n``; new register +654.0 / +53.1 ps
   * - Clock skew, latency at SS
     - 25.4, 286 ps
     - 25.1, 286 ps
   * - Port register spread, func at SS (limit 55.5)
     - 13.4 ps
     - 13.3 ps
   * - Timed endpoints
     - 26,226
     - 26,228
   * - Cells, cell area
     - 27,110 placed, 3,851.1 um2
     - the same cells
   * - Wire length
     - 223,819 um
     - 223,870 um
   * - Peak power, leakage at SS
     - 30.09, 0.077 mW
     - 30.09, 0.077 mW
   * - IR at peak, VDD / VSS
     - 6.4 / 7.4 mV (1.02 / 1.17%)
     - 6.4 / 7.4 mV (1.02 / 1.17%)
   * - Idle ratio (own check)
     - 5.41%
     - 5.41% (0.466 of 8.614 mW)
   * - Utilization at start with the spares, SLVT share
     - 54.79%, 0%
     - 54.79%, 0%
   * - Chains (own scan shift check)
     - 8 chains of 591 and 592
     - the same 8 chains shift
   * - Four-state reset check on the final netlist
     - 0 unknown outputs
     - 0 unknown outputs
   * - Router violations, DRC markers beyond the stock rules, LVS
     - 0, 0, clean
     - 0, 0, clean

The own checks, the spare-cell report, the mask list, the views check and the
two-step equivalence all passed::

   == check: eco2-own-checks     pass (260 s)
   == check: eco2-spare-report   pass (3 s)
   == check: eco2-masks          pass (9 s)
   == check: eco2-views-check    pass (50 s)
   == check: equiv-eco2          pass (18 s)

Masks
-----

``make eco2-masks`` compares 1.3's GDS with 1.4's, layer by layer::

   layer       gds   kind   shapes_added  shapes_removed  instances_added  instances_removed  xor_um2
   M1 drawing  19/0  metal  0             0               21               17                 0.0150
   M2 drawing  20/0  metal  41            30              61               30                 0.3904
   V1 drawing  21/0  via    0             0               21               17                 0.0123
   V2 drawing  25/0  via    0             0               40               13                 0.0172
   M3 drawing  30/0  metal  38            12              59               17                 0.7337
   V3 drawing  35/0  via    0             0               19               4                  0.0099
   M4 drawing  40/0  metal  14            6               21               7                  0.7795
   V4 drawing  45/0  via    0             0               2                3                  0.0029
   M5 drawing  50/0  metal  5             8               4                7                  0.3500
   V5 drawing  55/0  via    0             0               2                4                  0.0046
   M6 drawing  60/0  metal  1             2               2                4                  1.6679
   Metal and via layers that differ: 11. Other layers that differ: 0.

The fix needs the masks of M1 to M6 and V1 to V5. M1 changes only by the
landing pads of the via cells on the cell pins (the ``instances`` columns
count via cells). ``make eco2-masks-fails`` saw the list fail on a copy with
one OA332x1 moved by a site, on 14 base layers (well, fin, gate, active,
select, local interconnect, V0 and the boundary).

Spares
------

``make eco2-spare-report`` with the list::

   spare_c16_and2_0   AND2x2   A=net1127 B=spare_c16_flop_0_scan Y=eco2_halt_n
   spare_c16_ao22_0   AO22x1   A1=_08117_ A2=eco2_pend_hold B1=_08115_ B2=eco2_pend_hold Y=eco2_pend_next
   spare_c16_aoi21_0  AOI21x1  A1=net1127 A2=spare_c16_flop_0_scan B=eco2_record_accept Y=eco2_pend_hold
   spare_c16_flop_0   SDFHx1   CLK=clknet_leaf_69__05348_ D=eco2_pend_next QN=spare_c16_flop_0_scan SE=scan_en_net_0_76 SI=net3808
   spare_c16_inv_0    INVx2    A=_20828_ Y=eco2_record_accept

5 spares used, 646 left (92 flops, 92 inverters, 31 buffers, 62 NAND2, 62
NOR2, 30 AND2, 31 OR2, 30 AOI21, 31 OAI21, 30 AO22, 31 AO32, 62 XOR2 and the
62 tie cells); c16 keeps 16 of its 21 cells and every other cluster all 21.
Every unused spare still reaches its tie cell, and every spare stands where
1.3's placement put it. ``make eco2-spare-report-fails`` saw the report fail
on a copy with an inverter of c00 borrowed onto ``_20828_`` (a used spare the
list does not name) and on one with a listed pin put back on its tie net.

Equivalence
-----------

``make equiv-eco2``: the patched RTL equals its resynthesized netlist (mode
replace), and that netlist equals, strict and register by register, a copy of
1.4's layout netlist without the 646 unused spares and with
``spare_c16_flop_0`` named ``u_command.int_pend$_DFF_P_``. The same step
rejected a copy of the layout netlist in which the AO22's A1 was moved from
``_08117_`` to ``_08115_`` (NOT-EQUIVALENT), and a copy of 1.3's layout
netlist, whose used spares still hang on their tie net (REJECTED,
undriven net).

Views
-----

The abstract of 1.4 is byte-identical to 1.3's (``cmp``), and the views check
passed 18 of 18, with the abstract compared to 1.3's line for line; ``make
eco2-views-check-fails`` saw it fail on its bad copies (pins, supply,
``abstract_same``, SDC, chains). ``int_req``'s arcs in the Liberty views:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup 1.3 (rise, fall)
     - Setup 1.4
     - Hold 1.3
     - Hold 1.4
   * - SS
     - -89.70, -75.22 ps
     - -89.71, -75.23 ps
     - 172.80, 166.12 ps
     - 172.81, 166.13 ps
   * - FF
     - -63.89, -64.00 ps
     - -63.89, -64.00 ps
     - 107.68, 110.23 ps
     - 107.69, 110.23 ps

Testbench
---------

ECO 2's testbench patch was written from the interface chapter by a helper
that did not write the RTL. On 1.3's RTL (ECO 1's tree without ECO 2's RTL
patch) in Verilator, ten of the fourteen directed groups of ``+test=pulse
+seed=12`` failed: mid_symbol (10 cases), boundary (1), refill (1),
last_symbol (1), start_edge (12), tag_clear (14), take_edge (9), held (1),
twice (2) and reset (2); lanes_busy, bad_config, record and other_end pass on
1.3 too. The whole ``pulse``, ``pulse_mix``, ``interrupt`` and ``review``
runs failed in both simulators, and the control unit bench does not build on
1.3, whose command unit has no ``op_halt``. These runs were made outside CI
and their logs are not kept in the repository. On ECO 2's RTL all twelve top
runs pass in both simulators (``make eco2-bench-sim``, and sign-off's
``bench``), and the control unit bench passes in both (``make eco2-unit``).

Sign-off's mutant draw has no mutant in ``int_pend``. Five mutants of it were
tried by hand in a scratch copy, and the control unit bench failed on each:
the take-edge clear removed, ``cmd_held`` left out of the window, the hold
term removed, ``op_halt`` without ``int_pend``, and the window always open.
The top bench's ``pulse`` run also failed on the first two.
