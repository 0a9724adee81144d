Runs 28 to 30: release 1.3
==========================

Run 28 renewed the record with release 1.3's figures, in a run of its own, on
the run 27 layout (commit 7320ac4 for the layout, run on 6bf46fc, whose later
changes touch only the report and the documents)::

   signoff run signoff/cmp_unit_spare.toml --record

It gave SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels,
faults and record not applicable) and wrote 19 figures for
``cmp_unit_spare`` to ``runs/signoff.csv``, beside the rows of the other
releases, which it left alone. Every figure equals run 27's. It took 15 min
24 s and was committed as 740b1df.

Run 29 is the release run on 740b1df::

   signoff run signoff/cmp_unit_spare.toml --release

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 192 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=30.091 period_ns=1.111 setup_slack_ns=0.063169 hold_slack_ns=0.009043 ...
   SIGNOFF PASS cmp_unit_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open, and ``signoff/pending`` does not exist. The run took 23 min
56 s beside run 30 and CI. Release 1.3 is commit 740b1df.

Run 30 is ``make signoff`` from a clean clone of 740b1df, with ``build/``
an empty folder of the clone. It rebuilt 1.0, then ECO 1 on the new 1.0
database, then the grade from its synthesis, then 1.3 from 1.1's synthesized
netlist, each to GDS and views, and signed off each with its own checks and
views check, ECO 1, the grade and 1.3 with their two-step equivalence, and
1.3 with the spare-cell report on its placed and final layouts::

   SIGNOFF PASS cmp_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   6 passed, 0 failed            (own checks and the views check of 1.0)
   SIGNOFF PASS cmp_unit_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   3 passed, 0 failed            (own checks, views check and equivalence of ECO 1)
   SIGNOFF PASS cmp_unit_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   3 passed, 0 failed            (own checks, views check and equivalence of the grade)
   SIGNOFF PASS cmp_unit_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   5 passed, 0 failed            (own checks, spare report placed and final, views check and equivalence of 1.3)

The four record checks passed (21 of 21 figures each). The rebuilt final
DEFs of 1.0, 1.1, 1.2 and 1.3 equal those of runs 11, 14, 22 and 27 byte for
byte, and 1.3's own checks gave run 27's figures (8 chains shift, no unknown
control output in the final netlist, 54.79% utilization with the spares,
0% SLVT, idle 5.41%). The whole run took 115 min 13 s, its first 30 minutes
beside run 29 and CI. The lock check was not applicable in the clone, which
has no locked files beside it; runs 28 and 29 passed it.

CI on a clean clone of 740b1df with an empty ``HOME`` (``.ci/run``) passed 25
of 25 checks in 33 min 24 s, beside runs 29 and 30. The five checks of 1.3
took 3 min 6 s of it (placement with the spares 39 s, spare report 4 s,
floorplan check 6 s, early sign-off run 123 s, equivalence 14 s).

The synthesized netlist that 1.3 lays out is the file that 1.1's own rule
writes, ``build/eco1/synth/cmp_unit.v``, read by its path (SHA-256
``0fcc2495...``, in the project's checkout).

CI ran again on a clean clone of f13b454, which changes only the README, the
plan's result and runs/ after 740b1df, alone on the machine: 25 of 25 checks
passed in 22 min 26 s, the five checks of 1.3 in 3 min 7 s of it (placement
38 s, spare report 4 s, floorplan check 8 s, early sign-off run 127 s,
equivalence 10 s). That is 2 min 26 s over the 20 minutes that CI aims at.
Nothing was left out: the largest parts are the mutant run (364 s) and the
three early sign-off runs (163, 156 and 127 s).
