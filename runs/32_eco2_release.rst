Runs 32 to 34: release 1.4
==========================

Run 32 renewed the record with release 1.4's figures, in a run of its own, on
the run 31 layout (commit b0cf8f7 for the layout and the patches, run on
38c51a9, whose later changes touch only the tools' README and the
documents)::

   signoff run signoff/cmp_unit_eco2.toml --record

It gave SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults
and record not applicable) and wrote 19 figures for ``cmp_unit_eco2`` to
``runs/signoff.csv``, beside the rows of the other releases, which it left
alone. Every figure equals run 31's. It took 13 min 53 s and was committed as
423bc0a.

The machine was then replaced, and the build folder with it: runs 33 and 34
rebuilt every result from the committed files. ``build/`` of the working
checkout of 423bc0a was empty when

::

   make eco2-gds eco2-final eco2-views spare-views build/eco2/synth/cmp_unit.v <macro views>

rebuilt 1.1's synthesized netlist, 1.3's layout from it, ECO 2's sources and
synthesis, the ECO stage, 1.4's GDS and both releases' views in 12 min 44 s.
The rebuilt final DEFs have the MD5 sums of runs 27 and 31::

   477f8ce0c4727faed2c3121e91672e64  build/spare/flow/final.def   (1.3)
   01ea5e58e43469669152421b77309211  build/eco2/flow/final.def    (1.4)

Run 33 is the release run on 423bc0a::

   signoff run signoff/cmp_unit_eco2.toml --release --out build/eco2/signoff-release

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       11 of 11 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  rtl          6 of 6 items passed, 540 s
   PASS  slack        36 of 36 items passed, 346 s
   PASS  bench        16 of 16 items passed, 1068 s
   PASS  coverage     3 of 3 items passed, 1124 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... cell_area_um2=3851.1 wire_length_um=2.2387e+05 power_mw=30.091 period_ns=1.111
            setup_slack_ns=0.063167 hold_slack_ns=0.009043 timed_endpoints=26228 ...
   SIGNOFF PASS cmp_unit_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of the configuration ran and passed; the four not applicable are
so because the kit has no antenna rules and the configuration lists no
rebuilt view, hardened block or fault. Nothing was open, and
``signoff/pending`` does not exist. The mutant survivors are run 31's six (3,
6, 7, 90, 105 and 108). The run took 23 min 2 s beside run 34 and CI.
Release 1.4 is commit 423bc0a.

Run 34 is ``make signoff`` from a clean clone of 423bc0a, with ``build/`` an
empty folder of the clone and an empty ``HOME``. It rebuilt 1.0, then ECO 1
on the new 1.0 database, then the grade from its synthesis, then 1.3 from
1.1's synthesized netlist, then ECO 2 on the new 1.3 database, each to GDS
and views, and signed off each with its own checks and views check, the three
ECO and grade releases and 1.3 with their two-step equivalence, 1.3 and 1.4
with the spare-cell report, and 1.4 with the mask list::

   SIGNOFF PASS cmp_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   6 passed, 0 failed            (own checks and the views check of 1.0)
   SIGNOFF PASS cmp_unit_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   3 passed, 0 failed            (own checks, views check and equivalence of ECO 1)
   SIGNOFF PASS cmp_unit_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   3 passed, 0 failed            (own checks, views check and equivalence of the grade)
   SIGNOFF PASS cmp_unit_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   5 passed, 0 failed            (own checks, spare report placed and final, views check and equivalence of 1.3)
   SIGNOFF PASS cmp_unit_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   5 passed, 0 failed            (own checks, spare report, mask list, views check and equivalence of 1.4)

The five record checks passed (21 of 21 figures each). 1.4's own checks gave
run 31's figures: 8 chains shift (4,732 flops), no unknown control output in
the final netlist, the spare report 5 used and 646 left, the mask list M1,
M2, V1, V2, M3, V3, M4, V4, M5, V5 and M6, the views check 18 of 18, and the
layout step of the equivalence EQUIVALENT. The lock check was not applicable
in the clone, which has no locked files beside it; runs 32 and 33 passed it.
The whole run took 159 min 15 s, beside run 33, two CI runs and, from its
78th minute, run 35.

The rebuilt final DEFs::

   296d997f73387e94365481be73ba3a22  build/flow/final.def         (1.0)
   4fa678c5da554fc5dc5cc0b2ceca6054  build/eco1/flow/final.def    (1.1)
   3dd637c3b9f0d4b1d57b2f5c9b2c20dd  build/1ghz/flow/final.def    (1.2)
   477f8ce0c4727faed2c3121e91672e64  build/spare/flow/final.def   (1.3)
   01ea5e58e43469669152421b77309211  build/eco2/flow/final.def    (1.4)

The copies of runs 11, 14, 22 and 27's final DEFs that runs 17, 25 and 30
compared byte for byte were lost with the machine's build folder, so this run
could not repeat a byte compare against them. What was kept of them is the
first eight digits of each copy's MD5 sum (296d997f, 4fa678c5, 3dd637c3,
477f8ce0) and the whole sum of run 31's 1.4 DEF; each rebuilt DEF matches
them. The whole sums above are written here so that a later run can compare
them in full. 1.3's and 1.4's DEFs are also equal byte for byte to those of
the working checkout's rebuild before run 33.

Run 35 is ``make signoff`` from a clean clone of 6eb74a6, which changes only
how CI runs its checks (below), the temporary files of the content stamps and
the README after 423bc0a, with an empty ``build/`` and ``HOME``. It gave the
same five SIGNOFF PASS lines as run 34 (28, 29, 28, 28 and 29 passed, each
record 21 of 21) and the same own checks (6, 3, 3, 5 and 5 passed, 0
failed), and its five final DEFs equal run 34's byte for byte. It took 147
min 50 s, beside run 34 for its first 85 minutes.

CI
--

CI on a clean clone of b0cf8f7 with an empty ``HOME`` (``.ci/run``), beside
runs 31 and 32, passed 29 of 29 checks in 31 min 55 s. On the new machine, CI
on a clean clone of 423bc0a passed 29 of 29 in 35 min 37 s, beside runs 33
and 34; the checks ran in turn, the top testbench with its mutants
(``bench-ci``) taking 497 s and ECO 2's bench run 249 s of it.

CI was over the 20 minutes that it aims at in every release so far, because
its checks ran one after another. From 7fc64cd on, ``make ci`` builds the
inputs that several checks read (1.0's synthesis and floorplan, the two ECOs'
patched copies and the macros' sign-off views) as the check ``ci-inputs``,
then runs four lanes side by side, each in turn: the top testbench and unit
checks; 1.0 and 1.3 from synthesis to placement; the grade; the two ECOs. No
two lanes build the same file (each lane's files were listed with ``make -n
--debug=b`` on an empty build folder and compared), and the content stamps
that several lanes read now write a temporary file of their own, so that two
lanes that find a stamp unchanged at the same moment do not remove each
other's copy. The checks themselves are unchanged. ``scripts/run_checks.sh``
was seen to fail once with a lane that names no such target (2 passed, 1
failed, exit 1) and once with a lane whose runner was killed, which left no
count line (counted as a failed check, exit 1).

On a clean clone of 7fc64cd, beside run 34, CI passed 30 of 30 checks
(``ci-inputs`` and the 29) in 11 min 49 s; the longest lane was the top
testbench's (``bench-ci`` 563 s).

Alone on the machine, CI on a clean clone of 0214ed7 (the runs 32 to 34
record; no build file changed after 6eb74a6) passed 30 of 30 checks in 8 min
39 s, under the 20 minutes that it aims at. The lanes took 502 s (top
testbench and units, ``bench-ci`` 408 s of it), 425 s (1.0 and 1.3 to
placement), 343 s (the grade) and 460 s (the ECOs), after 11 s of
``ci-inputs``.
