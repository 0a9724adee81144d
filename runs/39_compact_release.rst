Runs 39 to 41: release 2.0
==========================

Release 2.0 is commit 1cccd27, run 38's layout with the record of run 39.
The commits after run 38 change the views' timing settings (69541d0,
f53ad98), which rewrite only the Liberty views, and documents.

Run 39 renewed the record in a run of its own (``signoff run
signoff/cmp_unit_compact.toml --record`` on 303be08, 15 min 37 s): SIGNOFF
PASS, 28 passed, 19 figures written for ``cmp_unit_compact``, each equal to
run 38's.

Run 40 is ``signoff run signoff/cmp_unit_compact.toml --release`` on 1cccd27
(18 min 9 s, beside the first 19 minutes of run 41):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   figures: ... die_area_um2=17321 core_area_um2=16180 cell_area_um2=3830.7 wire_length_um=2.2064e+05 power_mw=29.926 period_ns=1.111 setup_slack_ns=0.13444 hold_slack_ns=0.00768 ...
   SIGNOFF PASS cmp_unit_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` does not exist. Frozen, rebuilt and
levels have nothing to judge, the kit has no antenna rules, and no fault is
listed.

Run 41 is ``make signoff`` from one clean clone of 1cccd27, with an empty
``build/`` and ``HOME`` (111 min 54 s). It first built every release's layout
and views (``signoff-inputs``, 29 min 57 s), then ran the six sign-off runs in
three lanes: 1.0 and 1.2, 1.1 and 1.3, 1.4 and 2.0. Three sign-off runs side by
side loaded the machine to about 39 on its 15 cores, so each release took 36
to 42 minutes with its own checks, where a sign-off run alone takes 15 to 18
minutes (runs 38 to 40). The lanes ended after 82 minutes. Every release
signed off, each record 21 of 21:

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

The lock check was not applicable in the clone, which has no locked files
beside it; runs 39 and 40 passed it. The views of every release were written
with the views' new timing settings, and every views check passed. The final
DEFs have the whole MD5 sums of run 32's record for 1.0 to 1.4, and 2.0's
equals run 38's byte for byte::

   296d997f73387e94365481be73ba3a22  build/flow/final.def         (1.0)
   4fa678c5da554fc5dc5cc0b2ceca6054  build/eco1/flow/final.def    (1.1)
   3dd637c3b9f0d4b1d57b2f5c9b2c20dd  build/1ghz/flow/final.def    (1.2)
   477f8ce0c4727faed2c3121e91672e64  build/spare/flow/final.def   (1.3)
   01ea5e58e43469669152421b77309211  build/eco2/flow/final.def    (1.4)
   229ca4bfad2021a57279379537b0299b  build/compact/flow/final.def (2.0)

CI
--

CI adds 2.0's placement, floorplan check and its bad input, early sign-off
run, placed equivalence and bench, and the source bench's bad copy: 37
checks in four lanes after ``ci-inputs``. On a clean clone of 1cccd27 with an
empty ``HOME`` (``.ci/run``), beside run 41's inputs, it passed 37 of 37 in
11 min 51 s. Alone on the machine, on a clean clone of d1d4c69 (1cccd27 with
documents and pictures only), it passed 37 of 37 in **10 min 54 s**; the
lanes took 478, 359, 448 and 638 s, the longest being the ECOs' with 2.0's
bench (237 s).
