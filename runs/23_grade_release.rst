Runs 23 to 25: release 1.2
==========================

Run 23 renewed the record with the grade's figures, in a run of its own, on
the run 22 layout (commit 358a3ce)::

   signoff run signoff/cmp_unit_1ghz.toml --record

It gave SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels
and faults not applicable) and wrote 19 figures for ``cmp_unit_1ghz`` to
``runs/signoff.csv``, beside the rows of ``cmp_unit`` and ``cmp_unit_eco1``,
which it left alone. Every figure equals run 22's. It took 20 min 22 s beside
run 22 and CI, and was committed as 2c250f0.

Run 24 is the release run on 2c250f0::

   signoff run signoff/cmp_unit_1ghz.toml --release

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=33.095 period_ns=1 setup_slack_ns=0.032723 hold_slack_ns=0.008922 ...
   SIGNOFF PASS cmp_unit_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open, and ``signoff/pending`` does not exist. The run took 24 min
30 s beside run 25. Release 1.2 is commit 2c250f0.

Run 25 is ``make signoff`` from a clean clone of 2c250f0, with ``build/``
an empty folder of the clone. It rebuilt 1.0, then ECO 1 on the new 1.0
database, then the grade from its synthesis, each to GDS and views, and
signed off each with its own checks and views check, and ECO 1 and the grade
with their two-step equivalence::

   SIGNOFF PASS cmp_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   6 passed, 0 failed            (own checks and the views check of 1.0)
   SIGNOFF PASS cmp_unit_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   3 passed, 0 failed            (own checks, views check and equivalence of ECO 1)
   SIGNOFF PASS cmp_unit_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   3 passed, 0 failed            (own checks, views check and equivalence of the grade)

The three record checks passed (21 of 21 figures each), so each release
repeats its recorded figures: 1.0 those of run 11, 1.1 those of run 14 and the
grade those of run 22. The rebuilt final DEFs of 1.0, 1.1 and the grade equal
those of runs 11, 14 and 22 byte for byte. The grade's own checks gave the
figures of run 22 (8 chains shift, no unknown control output, 54.41%
utilization, 0.92% SLVT, idle 4.38%). The whole run took 83 min 8 s, its first
25 minutes beside run 24.

The lock check was not applicable in this run, because a clone outside the
project's folder has no locked files beside it to compare. Runs 23 and 24, in
the project's own checkout, passed it.

CI on a clean clone of 936c0be with an empty ``HOME`` (``.ci/run``) passed 20
of 20 checks, the five grade checks among them, in 21 min 17 s, beside run
23. The grade's checks took 6 min 27 s of it (bench 110 s, placement 41 s,
early sign-off run 160 s, floorplan check 12 s, equivalence 24 s).


CI ran again on a clean clone of c6cbaed, which changes only the README and
runs/ after 2c250f0, alone on the machine: 20 of 20 checks passed in 17 min
44 s, the grade's five checks in 5 min 12 s of it (bench 107 s, placement
35 s, early sign-off run 147 s, floorplan check 7 s, equivalence 16 s).
