Release 1.0: sign-off with the release bars
===========================================

``signoff run signoff/cmp_unit.toml --release -j 8`` ran on the working tree
of commit 07da127, the release commit, with nothing uncommitted but the
plan's one-line note on ``make signoff``. It took 26 min 54 s and gave SIGNOFF
PASS with nothing open: the pending list is empty, and the ``record`` check
found all 21 main figures equal to ``runs/signoff.csv``, which run 11 had
renewed with ``--record``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_walk_cycles_per_step=3 bench_expand_symbols_per_lane_cycle=0.25 ... synth_cells=22459
            die_area_um2=20407 ... power_mw=29.744 period_ns=1.111 setup_slack_ns=0.086254 hold_slack_ns=0.009349
   SIGNOFF PASS cmp_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the report equals run 11's, but the simulator's run time.
The checks that had nothing to judge were the same as in run 11: nothing is
frozen, the kit has no antenna rules, no committed view is listed for a
rebuild comparison, the block holds no hardened block, and the project lists
no planted fault. The views themselves are checked by ``make views-check``,
which run 13 ran on its own rebuild.
