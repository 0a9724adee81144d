Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of the release commit 07da127 with an
empty build folder, beside the project's folder so that the lock check found
the locked limits. It rebuilt synthesis, the layout from floorplan to ECO, the
final stage, the GDS merge, a sign-off extraction, the hand-off views, the
whole sign-off run, the IR map, the project's own checks and the views check,
in 28 min 23 s with the layout tool at four threads::

   SIGNOFF PASS cmp_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == check: idle-power
      pass: idle-power (228 s)
   == check: views-check
      pass: views-check (53 s)
   6 passed, 0 failed

Every figure of its report equals those of runs 11 and 12, but the
simulator's run time, and the ``record`` check found all 21 main figures
equal to ``runs/signoff.csv``. The own checks gave 8 of 8 chains shifting, no
unknown control output after reset, 54.33% utilization at the start of
placement, no SLVT cell, and an idle ratio of 5.08% (0.417 of 8.222 mW). The
views check passed its 17 items against this run's own sign-off timing.

The views it built, in ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - File
     - Size (bytes)
   * - ``cmp_unit.gds``
     - 42,804,790
   * - ``cmp_unit.lef``
     - 158,376
   * - ``cmp_unit.v``
     - 3,328,119
   * - ``cmp_unit_SS.lib``, ``_TT``, ``_FF``
     - 2,765,230, 2,782,019, 2,789,779
   * - ``cmp_unit_SS.spef``, ``_TT``, ``_FF``
     - 46,080,724 each
   * - ``cmp_unit_func.sdc``, ``cmp_unit_shift.sdc``
     - 420,997 and 431,041
   * - ``cmp_unit_ir_VDD.csv``, ``.png``
     - 69,771 and 14,218
   * - ``cmp_unit_ir_VSS.csv``, ``.png``
     - 68,983 and 14,447

``make handoff`` alone, on another fresh clone of the release commit, built
the same views in 11 min 40 s, running the power and IR checks on their own
for the IR map. Its abstract, netlist, Liberty views, constraints and IR
tables are byte for byte those above. The two GDS files differ only in 752
bytes, the creation dates that the GDS merge writes into each cell's header.
