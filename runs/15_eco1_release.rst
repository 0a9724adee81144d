Runs 15 to 17: release 1.1
==========================

Run 15 renewed the record with the ECO's figures, in a run of its own, since
``--record`` cannot be combined with ``--release``::

   signoff run signoff/cmp_unit_eco1.toml --record

It gave SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels and
faults not applicable) and wrote 19 figures for ``cmp_unit_eco1`` to
``runs/signoff.csv``, beside the rows of ``cmp_unit``, which it left alone.
Every figure equals run 14's. It took 14 min 22 s, committed as dbc8893.

Run 16 is the release run on dbc8893::

   signoff run signoff/cmp_unit_eco1.toml --release

::

   PASS  frozen       6 of 6 items passed, 256 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... setup_slack_ns=0.083483 hold_slack_ns=0.009332 ...
   SIGNOFF PASS cmp_unit_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open, and ``signoff/pending`` does not exist. The run took
22 min 46 s, slower than run 15 because CI and run 17 ran beside it on the
same 15 cores. Release 1.1 is commit dbc8893.

Run 17 is ``make signoff`` from a clean clone of dbc8893, with ``build/``
an empty folder of the clone. It rebuilt 1.0 from synthesis to GDS and its
views and signed it off with its own checks and the views check, then
rebuilt ECO 1 from the new 1.0 database and signed it off in the same way,
with the two-step equivalence.

::

   SIGNOFF PASS cmp_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   6 passed, 0 failed            (own checks and the views check of 1.0)
   SIGNOFF PASS cmp_unit_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   3 passed, 0 failed            (own checks, views check and equivalence of ECO 1)

Both record checks passed (21 of 21 figures each), so both releases repeat
their recorded figures: 1.0 those of run 11 (setup +86.3 ps, hold +9.3 ps,
29.74 mW) and 1.1 those of run 14 (setup +83.5 ps, hold +9.3 ps, 29.77 mW).
The rebuilt final DEFs of 1.0 and of the ECO equal those of runs 11 and 14
byte for byte. The own checks gave the same figures as before: 8 chains
shift, no unknown control output, 54.33% utilization, 0% SLVT, and idle
power 5.08% for 1.0 and 5.07% for 1.1. The whole run took 57 min 19 s,
beside run 16 and CI.

The lock check was not applicable in this run, because a clone outside the
project's folder has no locked files beside it to compare. Runs 15 and 16, in
the project's own checkout, passed it.

CI on a clean clone of dbc8893 with an empty ``HOME`` (``.ci/run``) passed 15
of 15 checks, the three ECO checks among them, in 22 min 10 s. It shared the
machine with runs 16 and 17 (a load of up to 28 on 15 cores). The CI of the
1.0 release, alone on the machine and without the ECO checks, took 9 min 40 s.

CI ran again on a clean clone of 628914e, which changes only the README and
runs/ after dbc8893, alone on the machine: 15 of 15 checks passed in 12 min
34 s, the ECO's bench checks in 100 s of it.
