Runs 51 and 52: release 2.1
===========================

Release 2.1 is commit d7800ee: run 50's layout with the record of run 50.
The commits after it change only documents, runs/ and pictures.

Run 51 is ``signoff run signoff/cmp_unit_compact_lp.toml --release`` on
d7800ee (32 min 52 s on 6 cores, beside the first half hour of run 52):

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=19376 die_area_um2=17321 core_area_um2=16180 cell_area_um2=3686.6 wire_length_um=2.0663e+05 power_mw=28.065 period_ns=1.111 setup_slack_ns=0.045825 hold_slack_ns=0.008751 ...
   SIGNOFF PASS cmp_unit_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` does not exist. Frozen, rebuilt and
levels have nothing to judge, the kit has no antenna rules, and no fault is
listed.

Run 52 is ``make signoff`` from one clean clone of d7800ee, with an empty
``build/`` and ``HOME`` (168 min 36 s). It first built every release's layout
and views (``signoff-inputs``, 30 min 21 s), then ran the seven sign-off
runs in three lanes of 5 cores each (``SIGNOFF_JOBS``): 1.0 and 1.2, 1.1 and
1.3, and 1.4, 2.0 and 2.1. The machine's load stayed at 13 to 15 on its 15
cores, where run 41's three unbounded lanes reached about 39. A release took
35 to 48 minutes (2,091 to 2,884 s) with its own checks, the first 30 minutes beside run 51. Every
release signed off, each record 21 of 21. The lane of 1.4, 2.0 and 2.1
set the time, 138 minutes; the other two ended after 74 and 75 minutes:

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks and the rest
     - Views check
   * - 1.0
     - SIGNOFF PASS, 28 passed
     - 6 passed (own checks, views check)
     - 17 of 17
   * - 1.1
     - SIGNOFF PASS, 29 passed
     - 3 passed (own checks, views check, equivalence)
     - 17 of 17
   * - 1.2
     - SIGNOFF PASS, 28 passed
     - 3 passed (own checks, views check, equivalence)
     - 18 of 18
   * - 1.3
     - SIGNOFF PASS, 28 passed
     - 5 passed (own checks, spare reports, views check, equivalence)
     - 18 of 18
   * - 1.4
     - SIGNOFF PASS, 29 passed
     - 5 passed (own checks, spare report, mask list, views check, equivalence)
     - 18 of 18
   * - 2.0
     - SIGNOFF PASS, 28 passed
     - 5 passed (own checks, spare reports, views check, equivalence)
     - 17 of 17
   * - 2.1
     - SIGNOFF PASS, 28 passed
     - 5 passed (own checks, spare reports, views check, equivalence)
     - 18 of 18

The lock check was not applicable in the clone, which has no locked files
beside it; runs 50 and 51 passed it. The final DEFs have the whole MD5 sums of
run 32's record for 1.0 to 1.4, 2.0's equals run 38's and 2.1's run 50's::

   296d997f73387e94365481be73ba3a22  build/flow/final.def          (1.0)
   4fa678c5da554fc5dc5cc0b2ceca6054  build/eco1/flow/final.def     (1.1)
   3dd637c3b9f0d4b1d57b2f5c9b2c20dd  build/1ghz/flow/final.def     (1.2)
   477f8ce0c4727faed2c3121e91672e64  build/spare/flow/final.def    (1.3)
   01ea5e58e43469669152421b77309211  build/eco2/flow/final.def     (1.4)
   229ca4bfad2021a57279379537b0299b  build/compact/flow/final.def  (2.0)
   e5a6a1968bba783c86a6aeab8b76bd0e  build/compact_lp/flow/final.def (2.1)

2.1's abstract in the clone is byte-identical to 2.0's.

CI
--

CI adds 2.1's synthesis and placement, its floorplan check and two bad
inputs, its placed spare report and the report's bad input, its early
sign-off run, placed equivalence and bench: 45 checks, ``ci-inputs`` and 44
in four lanes. On a clean clone of 797d8ae (d7800ee with documents only)
with an empty ``HOME`` (``.ci/run``), beside run 52's last lane, it passed
45 of 45 in **16 min 20 s**; the lanes took 481, 355, 677 and 965 s, the
longest being the ECOs' with the benches of 2.0 and 2.1 (276 and 256 s). It
was not timed alone on the machine; alone, 2.0's CI took 10 min 54 s (run
39's record).

