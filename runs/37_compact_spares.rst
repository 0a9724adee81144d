Run 37: the compact slot with the spare settings
================================================

Run 37 is the layout of commit 02a1e5a (``make compact-gds``, 3 min 14 s with
the reports), with the pins mapped third by third and the three spare
settings that answer what 1.3 lists against itself:
``FLOW_SPARES_FREE_GATE``, ``FLOW_SPARES_CHANNEL_REACH`` and
``FLOW_ECO_SPARE_RINGS``. The floorplan is run 36's.

.. code-block:: text

   spares: 27 clusters, 15 on the grid, 12 at the control units
   spares: 4 registers on the branch of u_free_gate.u_gate, centre (19.4, 66.1); cluster c06, 6.2 um away, takes its flop
   spares: 568 cells in 27 clusters; worst reach 24.0 um outside the channels, 55 registers in channels
   spares: reach in the channels at most 35.0 um, 2 registers beyond 30 um
   eco: 676 blockages close the rings of 27 spare clusters
   eco: 3 cells new or resized

The floorplan check passed every item, ``pin_sides`` included. The spare-cell
report passed on the placed and the final layout, with the new checks: the
always-on flop ``spare_c06_flop_3`` at most 6.5 um from its four registers,
no logic cell in a ring, and two registers in channels out of reach, both the
walker's in bank channel 1 (``src_consume[2]`` 36.9 um from the farthest
kind, ``src_consume[0]`` 34.3 um), with no allowed place that could bring
them within 30 um. ``make compact-spare-report-fails`` saw the report fail
on each of its four new bad copies (the always-on flop moved to another
branch, a far flop put on that branch, a register moved to a spot a cluster
could serve, a logic cell moved into a ring) with its own finding.

``signoff run signoff/cmp_unit_compact.toml`` (16 min 14 s) passed 28 checks
and failed only the record, which had no row yet. Setup at SS fell to +53.7 ps
(TT +301.1, FF +350.7) and hold is +28.4 ps at SS and +8.4 ps at FF. The worst
path is the loop's cycle M, from the walker's ``entry`` to ``req_index``, both
in the tag channel. Cell area 3,828.6 um2, peak power 29.97 mW, leakage at SS
0.091 mW, static drop 0.85% on VDD and 1.02% on VSS, clock skew 24.4 ps and
latency 280 ps, port register spread 12.3 ps. The own checks passed: SLVT
1.80%, idle ratio 6.30% (0.536 of 8.510 mW), utilization with the spares
64.81%, scan shift and the four-state reset check. ``make equiv-compact``
passed both steps.

The review of the plan worked its cases on runs 36 and 37 (doc/design_review.rst,
rows 47 to 53). Run 38 keeps the bank channels clear while the cells are
legalized, for row 48.
