Runs 57 and 58: release 2.2 signed off, and all eight releases from a clean checkout
======================================================================================

Release 2.2 is commit 8c2274c. Its record (runs/signoff.csv) was renewed in
a run of its own, run 56, on ed2df4b's layout; 8c2274c changes only the CI
lanes and adds the clock trace targets. Commit 7b21932 adds records and
documents alone.

CI
--

``.ci/run`` on a clean clone of 8c2274c with an empty HOME, timed alone on
the machine: 48 of 48 checks in 750 s (12 min 30 s). On ed2df4b, before the
lanes were rebalanced, it took 1,271 s, 1,255 s of it in the lane of the two
ECOs' patched copies with the benches of 2.0, 2.1 and 2.2. CI now builds
2.2's placement, runs its floorplan check and both bad inputs, and the
configuration's lock, design and bench checks (``dropin-bench``, 252 s).

Run 57: ``--release``
---------------------

``signoff run signoff/cmp_unit_compact_dropin.toml --release -j 4`` on
7b21932 (the code of 8c2274c), with run 56's layout, 51 min beside run 58's
first hour:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 2267 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmp_unit_compact_dropin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` does not exist, so nothing is open.

Run 58: ``make signoff``
------------------------

``make signoff`` on a clean clone of 8c2274c with an empty HOME, in four
lanes of 3 cores a sign-off run (``SIGNOFF_JOBS``): 1.0 and 1.2, 1.1 and 1.3,
1.4 and 2.0, 2.1 and 2.2. The inputs (every layout, view and synthesized
netlist) took 2,059 s.

It signed off all eight releases in 10,416 s (2 h 53 min 36 s), exit 0:

.. code-block:: text

   1.0  SIGNOFF PASS cmp_unit: 28 passed, record 21 of 21; own checks, views check
   1.1  SIGNOFF PASS cmp_unit_eco1: 29 passed, record 21 of 21; own checks, views check, equiv-eco1
   1.2  SIGNOFF PASS cmp_unit_1ghz: 28 passed, record 21 of 21; own checks, views check, equiv-grade
   1.3  SIGNOFF PASS cmp_unit_spare: 28 passed, record 21 of 21; own checks, spare reports, views check, equiv-spare
   1.4  SIGNOFF PASS cmp_unit_eco2: 29 passed, record 21 of 21; own checks, spare report, mask list, views check, equiv-eco2
   2.0  SIGNOFF PASS cmp_unit_compact: 28 passed, record 21 of 21; own checks, spare reports, views check, equiv-compact
   2.1  SIGNOFF PASS cmp_unit_compact_lp: 28 passed, record 21 of 21; own checks, spare reports, views check, lp-equiv
   2.2  SIGNOFF PASS cmp_unit_compact_dropin: 28 passed, record 21 of 21; own checks, spare reports, views check,
        hold census, floorplan check on the final layout, dropin-equiv
   8 passed, 0 failed

The lanes took 3,627 + 3,429 s (1.0, 1.2), 4,084 + 3,174 s (1.1, 1.3),
4,773 + 3,584 s (1.4, 2.0) and 4,427 + 3,665 s (2.1, 2.2).

The final DEFs have the whole MD5 sums of the records (1.0 to 2.0 from run
51's list, 2.1 from run 50, 2.2 from run 56)::

   296d997f73387e94365481be73ba3a22  build/flow/final.def            (1.0)
   4fa678c5da554fc5dc5cc0b2ceca6054  build/eco1/flow/final.def       (1.1)
   3dd637c3b9f0d4b1d57b2f5c9b2c20dd  build/1ghz/flow/final.def       (1.2)
   477f8ce0c4727faed2c3121e91672e64  build/spare/flow/final.def      (1.3)
   01ea5e58e43469669152421b77309211  build/eco2/flow/final.def       (1.4)
   229ca4bfad2021a57279379537b0299b  build/compact/flow/final.def    (2.0)
   e5a6a1968bba783c86a6aeab8b76bd0e  build/compact_lp/flow/final.def (2.1)
   56f103dde3d1436f4f73c17990d05c99  build/compact_dropin/flow/final.def (2.2)

The load, sampled each minute, stayed at or under 14.1 on the 15 cores once
run 57 had ended. While run 57 shared the machine with the lanes' first 17
minutes it reached 22.6, above ``nproc``; ``make signoff`` alone stayed
within it. The first releases of each lane ran slower in that time (the
lane of 1.4 and 2.0 took 139 minutes).
