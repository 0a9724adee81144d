Run 27: release 1.3 with the reworked spare clusters
====================================================

Run 27 is the layout of commit 7320ac4 (``make spare-gds``, 2 min 15 s to
GDS beside other runs), with the cluster script as the review left it, and
``signoff run signoff/cmp_unit_spare.toml`` on it (15 min). Sign-off passed 28
checks, and only ``record`` failed, because ``runs/signoff.csv`` had no row
for ``cmp_unit_spare`` yet:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 882 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL cmp_unit_spare (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The placement made 31 clusters (16 on the grid, 15 at the control units) of
21 cells, 651 spares. The walker's and the unpacker's centres got three
clusters within 30 um, not four, since no other allowed place 10 um from the
rest was left within reach. The spare-cell report (``make spare-report`` on
the final layout against the placed one) passed every item:

.. code-block:: text

   spares: reach outside the channels at most 25.5 um (limit 30.0 um), in the channels at most 46.2 um
   spares: flop reach on the own branch outside the channels at most 24.1 um (root), 18.4 um (compress), 20.3 um (expand)
   spares: 4 registers (command) are on the branch of u_free_gate.u_gate, which no spare flop serves
   spares: 0 logic cells inside the clusters and 2 in the ring boxes, 0 hard placement blockages
   spares: 5 clusters within 30 um of the centre of lane0, lane1, lane2, lane3 (97.3, 86.4): 15 flop, 15 inv, 5 buf, ...
   spares: spare_share_synth_cells_pct 2.90
   spares: spare_share_synth_area_pct 2.83
   spares: PASS

The two cells in rings are hold buffers that the ECO stage legalized after
the rings had been opened to the fill. ``make spare-report-fails`` saw the
report fail on each of its four bad copies.

The own checks passed: utilization 54.79% at the start of placement with the
spares counted (53.85% in the floorplan check, which reads the floorplan
alone), idle ratio 5.41%, SLVT 0%, eight chains of 591 or 592 flops shifted,
and no unknown control output after reset in the final netlist. ``make
equiv-spare`` passed both steps. The views check passed 18 of 18 against run
27's timing, and the abstract is byte-identical to 1.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 14)
     - 1.3 (run 27)
   * - Setup at SS, func (ps)
     - +83.5
     - +63.2 (TT +304.5, FF +354.0)
   * - Hold at SS / FF (ps)
     - +30.5 / +9.3
     - +27.9 / +9.0
   * - Shift setup at SS (ps)
     - +8,972
     - +8,952
   * - Clock skew, latency at SS (ps)
     - 16.4, 268
     - 25.4, 286
   * - Port register spread at SS (ps)
     - 8.1
     - 13.4
   * - Hold buffers (port inputs, scan hops, SRAM inputs, other)
     - 1,310 (318, 305, 128, 559)
     - 1,435 (420, 361, 6, 648)
   * - Cell area (um2)
     - 3,756.1
     - 3,851.1
   * - Peak power (mW), leakage at SS (mW)
     - 29.77, 0.065
     - 30.09, 0.077
   * - IR at peak, VDD / VSS
     - 1.02 / 1.18%
     - 1.02 / 1.17% (6.4 / 7.4 mV)
   * - Idle ratio
     - 5.07%
     - 5.41% (0.466 of 8.614 mW)
   * - Utilization at the start of placement
     - 54.33%
     - 54.79%, spares counted
   * - Chains
     - 7 of 580, 1 of 579
     - 4 of 591, 4 of 592
   * - Spare cells
     - none
     - 651 in 31 clusters, 86.3 um2

The 93 spare flops on the three gated branches cost the tree 9 ps of skew
and 18 ps of latency, and moved the port registers 5 ps further from the
mean, all well inside their limits. Setup lost 20 ps against 1.1, on a new
placement, and kept +63.2 ps. The plan expected 1,200 to 1,350 hold buffers,
and the layout took 1,435: 102 more on port inputs, 56 more on scan hops and
89 more elsewhere than 1.1, and 122 fewer on SRAM inputs. The expectation
was wrong; hold at FF is +9.0 ps, as in 1.1. Leakage grew by 0.012 mW, of
which the spares are 0.001 mW and the rest the extra hold buffers and
upsizing.

Not run on this layout: the record (renewed in run 28) and the release bars.
