Run 36: trial of the compact floorplan
======================================

Run 36 is the first layout of release 2.0, from the plan's first floorplan
for the compact slot: die 161.19 x 107.46 um, bank channels of 9.72 um, the
tag channel at 1.x's 16.42 um, and a west strip of 36.27 um. It was built from
the uncommitted first version of ``flow/compact.mk`` and the new floorplan
settings on top of 2a4f9f7, with 1.3's spare cluster script as it stood. The
committed version (run 37) differs in the pin mapping and the spare settings,
as below. ``make compact-place compact-report compact-trial-route`` took 40 s,
and ``make compact-gds`` 2 min 10 s.

.. code-block:: text

   floorplan: cells 3391.6 um2 with scan, macros 6929.8 um2
   floorplan: die 161.19 x 107.46 um, core 156.87 x 103.14 um, 63.8% utilization
   floorplan: staging macros on the tags, the band above the banks is 18.7 um
   floorplan: 1333 rows, 0 extra taps
   report: 2_place func setup WNS 75.6 ps, TNS 0.0 ps
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.

Judged at placement and global route, the floorplan holds:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.3 (run 27)
     - 2.0 trial (run 36)
   * - Placed setup at SS, ideal clocks (ps)
     - +71.3
     - +75.6
   * - Tree step at placement, cycles A, R, M (ps)
     - +266.4, +180.0, +107.9
     - +173.1, +138.4, +92.3
   * - Global route overflow (gcell edges over the real capacity)
     - 0
     - 0
   * - Setup and hold on the global routes, ideal clocks (ps)
     -
     - +73.9, +2.9
   * - Cells placed in the west strip, band, tag channel (um2)
     - 1,896, 1,149, 574
     - 1,946, 982, 666

The global route used 20% of M2, 32% of M3, 27% of M4, 14% of M5, 29% of M6
and 14% of M7, and 16 gcell edges ended over the derated capacity with free
tracks left. The congestion map (``make compact-congestion-map``) shows the
M6 crossing over the way-1 banks and tag 0, from bank channel 1 to the tag
channel, as the busiest part, and the tag channel with 480 gcells over 90%,
most of them under the power straps. The bank channels average 55 to 62%.

The first pin mapping placed 11 west pins out of their third (``ld_data[0]``
at y = 36.59 um, above the third at 35.82 um), since each pin took the
nearest track two past the one before, and a dense run of 1.x pins pushed
the lower third's last pins upwards. The floorplan check's ``pin_sides`` item
failed on it. The mapping now keeps each third's pins inside it, with a
backward pass from the third's upper end and a track's gap at each third's
edge.

The whole layout routed with no violation. The flow read +62.4 ps of setup
and +11.0 ps of hold. ``signoff run signoff/cmp_unit_compact.toml`` (16 min
39 s) passed 28 checks and failed only the record, which had no row for
``cmp_unit_compact`` yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 196 s
   PASS  drc          3 of 3 items passed, 893 s
   PASS  ir           2 of 2 items passed, 930 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cmp_unit_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +76.7 ps at SS (TT +312.1, FF +359.0), hold +29.5 ps at
SS and +10.3 ps at FF, 1,204 hold buffers, cell area 3,806.8 um2, peak power
29.83 mW (leakage at SS 0.060 mW), static drop at peak 0.89% on VDD and 1.02%
on VSS (at way 1, bank 2), clock skew 17.0 ps and latency 263 ps at SS, port
register spread 11.0 ps. The spare clusters were 1.3's script unchanged: 25
clusters and 525 cells, every control register outside the channels within
24.0 um of each kind, 66 registers in channels counted apart, no spare flop
on the always-on branch, and the rings open to the ECO stage's buffers. Run
37 adds the settings for these three points.

The router's final passes reported 88 violations among cells, supplies and
blockages that it does not count (DRT-9916, the first an M4 spacing). 1.3's
logs have none. Sign-off's DRC check, which reads the GDS with the kit's
rules, passed.
