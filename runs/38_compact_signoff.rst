Run 38: release 2.0's layout and sign-off
=========================================

Run 38 is the layout of commit 12f3b6b (``make compact-gds``, 2 min 59 s with
the reports and pictures), which keeps the bank channels clear while the
cells are legalized after global placement (``FLOW_SPARES_CHANNEL_CLEAR``,
review row 48). ``signoff run signoff/cmp_unit_compact.toml`` (15 min 25 s)
passed 28 checks and failed only the record, which had no row for
``cmp_unit_compact`` yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 275 s
   PASS  drc          3 of 3 items passed, 787 s
   PASS  mutants      2 of 2 items passed, 916 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cmp_unit_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The placement kept 51.6 ps of setup with ideal clocks, and its global route
ended with 4 gcell edges over the derated capacity and none over the real one
(M6 at 29.6%, the busiest layer). The flow read +120.8 ps of setup and
+7.9 ps of hold after the ECO stage, which changed 8 cells.

.. code-block:: text

   spares: 2 bank channels kept clear while the cells were legalized
   spares: 568 cells in 27 clusters; worst reach 24.0 um outside the channels, 52 registers in channels
   spares: reach in the channels at most 12.4 um, 0 registers beyond 30 um
   spares: spare_c06_flop_3 on the branch of u_free_gate.u_gate, at most 6.5 um from its 4 registers

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 (run 31)
     - 2.0 (run 38)
   * - Die, area
     - 174.96 x 116.64 um, 20,407.3 um2
     - 161.19 x 107.46 um, 17,321.5 um2
   * - Utilization at the start of placement, spares counted (own check)
     - 54.79%
     - 64.81%
   * - Setup at SS, func (TT, FF) (ps)
     - +63.2 (+304.5, +354.1)
     - +134.4 (+299.6, +349.5)
   * - Hold at SS and FF (ps)
     - +27.9, +9.0
     - +27.4, +7.7
   * - Shift setup at SS (ps)
     - +8,952
     - +9,025
   * - Clock skew and latency at SS (sign-off) (ps)
     - 25.1, 286
     - 19.1, 263
   * - Port register spread at SS (ps, limit 55.5)
     - 13.3
     - 13.0
   * - Hold buffers (port inputs, scan hops, SRAM inputs, other)
     - 1,435 (420, 361, 6, 648)
     - 1,560 (653, 319, 19, 569)
   * - Cell area (um2)
     - 3,851.1
     - 3,830.7
   * - Peak power, leakage at SS (mW)
     - 30.09, 0.077
     - 29.93, 0.125
   * - Static drop at peak, VDD and VSS
     - 1.02% (6.4 mV), 1.17% (7.4 mV)
     - 1.08% (6.8 mV), 1.02% (6.4 mV)
   * - SLVT share (own check)
     - 0%
     - 3.61%
   * - Idle ratio (own check)
     - 5.41% (0.466 of 8.614 mW)
     - 6.87% (0.578 of 8.423 mW)
   * - Spare cells, share of synthesized cells
     - 651 in 31 clusters, 2.90%; 5 used
     - 568 in 27 clusters, 2.53%
   * - Reach: outside the channels, channel registers, own-branch flop (um)
     - 25.5, 46.2 (62 beyond 30), 24.1
     - 26.5, 13.2 (none beyond 30), 22.5
   * - Spare flop on the always-on branch
     - none
     - ``spare_c06_flop_3``, 6.5 um from its 4 registers
   * - Coverage, mutants
     - 99.4%, 98.9%; 27 of 30, 17 of 20
     - 99.4%, 98.9%; 27 of 30, 17 of 20
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The standard cells by region in the final layout, fill left out:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - 1.4 room (um2)
     - 1.4 cells (um2)
     - 2.0 room (um2)
     - 2.0 cells (um2)
   * - West strip
     - 3,995
     - 1,992 (50%)
     - 3,630
     - 2,046 (56%)
   * - Band above the banks
     - 3,614
     - 1,215 (34%)
     - 2,139
     - 1,038 (49%)
   * - Tag channel
     - 1,404
     - 587 (42%)
     - 1,405
     - 698 (50%)
   * - Bank channels, both
     - 2,810
     - 62 (2%)
     - 1,663
     - 50 (3%)

Setup at SS is better than 1.4's, since in this placement the loop's cycle M
paths, which set 1.4's worst slack, came out shorter; the worst path is now a
reset path from ``rst_n`` into the target buffer's strobe registers. Hold at
FF lost 1.3 ps, with 125 more hold buffers, most of them on the port inputs.
The worst VDD node moved to ``macro_clock_buffer_7`` at the staging macros'
top edge (6.8 mV), and VSS improved, its worst node (way 1, bank 2) being
14 um nearer its pad than in 1.4. The route stage's repair took 3.61% of the
cells into SLVT, which raised leakage at SS from 0.077 to 0.125 mW and the
idle ratio to 6.87%, both over the plan's expected ranges and far inside
their limits (35% and 15%).

The own checks passed (scan shift of the 8 chains, 0 unknown outputs in the
four-state reset check on the final netlist, utilization 64.81% against the
slot's planned 64 +- 1%, SLVT, idle ratio). The spare-cell report passed on
the placed and the final layout, and ``make compact-spare-report-fails`` saw
it fail on each of its bad copies. ``make equiv-compact`` passed both steps.
``make compact-flow-check`` passed every item, and ``make
compact-flow-check-fails`` saw it fail on 1.0's floorplan. The ``scan_en``
paths keep +9,102.6 ps of setup and +32.1 ps of hold at SS, and +19.0 ps of
hold at FF (``make compact-scan-enable-paths``); the registers' clocks spread
over 19.3 ps at SS and 13.5 ps at FF (``make compact-clock-tree-report``).

The views check (``make compact-views-check``) first passed 16 of its 17
items and failed ``liberty_SS``: the SS view's worst west input setup slack,
on ``rst_n``, read +125.1 ps against the block's +134.4 ps, 9.3 ps apart
against a bound of 5 ps (TT 6.4 ps, reported only). The model writer had
timed a different endpoint, ``u_target.st_strb[31]``, whose path runs through
an OA332 with B2 and B3 on one net (``net1095``); the layout tool's delay
calculation adds 9.2 ps there for inputs that switch together (``report_dcalc``
reads 69.47 ps of table delay and 9.18 ps for the joint inputs), and sign-off
does not. The views' sessions now time such inputs one at a time
(``tools/views_setup.tcl``, commits 69541d0 and f53ad98), the model's rst_n
setup came down from 266.0 to 256.6 ps, and the check passed 17 of 17, every
group within 0.6 ps of sign-off at SS and FF. The change rewrites only the
Liberty views; every release's views are rebuilt with it.
