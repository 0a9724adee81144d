Runs 69 to 72: release 2.3, the two mends on release 2.2
=========================================================

Release 2.3 is the RTL of releases 1.4 to 2.2 (ECO 2's patches) with
``mend/rtl.patch`` after them, and ``mend/tb.patch``'s tests on that line's
testbench. Release 2.2's final database was rebuilt first (``make
dropin-gds``), at its recorded MD5 sum.

The faults on 2.2's RTL
-----------------------

The patches apply to that RTL as they stand (the cache hunk 19 lines
higher). The reset and limits runs with 3.1's tests fail on 2.2's RTL and
pass on the patched copy (``make mend23-tests-fails``, then ``make
mend23-bench``)::

   bench-sim: 0 of 2 runs pass
   [23107] FAIL reset: one-edge reset 10 edges after acceptance: 3 line requests sent, 3 in flight with the L2 held, expected 4
       expected TARGET_FULL src_done 0 tgt_done 0 bit_offset 1 partial 0x00
   both runs failed on the new tests, as they must

The patched RTL synthesizes with the register gates to 19,394 cells (2.2's
RTL: 19,376); the ungated netlist and the gated one are the middle steps of
the proofs.

Run 69: a new layout by 2.2's recipe, not kept
-----------------------------------------------

The first try ran 2.2's make rules on the patched netlist in a folder of its
own (``make ECO2=... LP=... DROPIN=...``, about a minute to GDS on 4 threads).
It met timing in the layout tool's own report (+62.3 ps of setup, +9.40 ps
of hold), and the floorplan check passed on the placed and final layouts,
but three of 2.2's goals failed:

.. code-block:: text

   views: FAIL  timing_same_SS: 1 of 6 figures past their one-sided bounds ... outside the bounds: L2 outputs clk-out +49.3 ps
   hold: FAIL scan hops 329 over the limit 319
   FAIL  share: 589 spares are 3.04% of 19394 synthesized cells, outside 1 to 3%

The worst L2 output was ``l2_req_addr[44]`` (603.4 ps at SS against 2.0's
group figure of 554.1 ps): 22 of the 41 ``l2_req_addr`` registers were placed
at y = 33 to 38 um, against the L2 port at the north edge (107 um), where
2.2 placed them at 59 to 94 um. The spare recipe set 28 clusters (2.2: 27),
13 of them at the control units. The sign-off run on this layout was stopped
part way when the try was dropped, and the record rows that it wrote were
not kept. Its make rules were not committed.

Run 70: the ECO on 2.2's final layout
-------------------------------------

``make mend23-gds`` (5e12dbd): synthesis of ``mend/eco23.sv`` gave 46 cells
(22 INVx1, 11 AO32x1, 9 OA332x1, 2 AND2x2, 1 AO21x1, 1 OA211x2); the ECO
stage took 8 s on 4 threads::

   eco: created 46 cells
   eco: clockgate$_1/ENA moved from _06465_ to mend23_send_new
   eco: clockgate$_1_copy1/ENA moved from _06465_ to mend23_send_new
   eco: clockgate$_1_copy2/ENA moved from _06465_ to mend23_send_new
   eco: clockgate$_1_copy3/ENA moved from _06465_ to mend23_send_new
   eco: _30726_/B moved from _06465_ to mend23_send_new
   eco: _30721_/CI moved from _06464_ to mend23_send_new_n
   eco: _30724_/CI moved from _06464_ to mend23_send_new_n
   eco: _31218_/A3 moved from _16599_ to mend23_flush_go
   eco: u_walker.walk_status[1]$_DFFE_PP_/D moved from _09212_ to mend23_status1_new
   eco: 27 spare clusters' rings blocked
   eco: new cells legal, the farthest 1.953 um from its target
   eco: restored 31139 fill cells, dropped 62 under new cells
   eco: 79 fill cells in the gaps
   eco: no released cell moved
   eco: wires taken off 50 released nets whose pins changed; 96 nets touched

The router left no violation. On extracted wires the block's worst setup
and hold stayed 2.2's (+42.4 and +8.45 ps in the layout tool), and the new
paths kept at least +61.7 ps of setup (``pack_flush``) and +67.7 ps of hold
(``walk_status[1]``).

``signoff run signoff/cmp_unit_mend23.toml --record`` (15 min 43 s on 8
cores)::

   PASS  frozen       6 of 6 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  rtl          6 of 6 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cmp_unit_mend23: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.2 (run 56)
     - 2.3 (run 70)
   * - Setup at SS, hold at FF
     - +47.5 ps, +8.54 ps
     - +47.5 ps, +8.54 ps
   * - Power at peak
     - 28.03 mW
     - 28.03 mW
   * - Latency, skew, port register spread
     - 263.5, 22.8, 12.2 ps
     - 263.5, 22.8, 12.2 ps
   * - Static drop, VDD and VSS
     - 5.3, 6.4 mV
     - 5.3, 6.4 mV
   * - Idle, leakage (own check)
     - 0.366, 0.0665 mW
     - 0.366, 0.0665 mW
   * - Hold buffers, on scan hops
     - 1,539, 232
     - 1,539, 232
   * - Cells added, moved, removed, resized; nets rerouted
     -
     - 46, 0, 0, 0; 105
   * - Mutants, in control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The goals of 46 cells added, none moved, removed or resized and at most 105
nets rerouted were added to the configuration from this run.

The project's checks on the layout:

* Equivalence (``make mend23-equiv``, 10 s): the patched RTL against its
  ungated netlist, that against the gated one, and the gated one against the
  ECO's layout netlist without the spares all end ``EQUIVALENT (exit 0)``.
  ``make mend23-equiv-fails`` runs the last step on two bad netlists; both
  end ``NOT-EQUIVALENT (exit 1)``::

     points that differ, with registers paired by name or behaviour (44): u_cache.l2_req_addr[5]$_DFFE_PP_:data, ...
     points that differ, with registers paired by name or behaviour (2): u_walker.walk_status[1]$_DFFE_PP_:data, u_walker.pack_flush$_DFFE_PP_:data

  the first on 2.2's layout netlist, the second on 2.3's with the walker's
  two pins put back on their 2.2 nets.
* Own checks: all pass; idle 0.366 mW (5.70%), leakage 0.0665 mW, no SLVT
  cell, utilization at the start of placement 63.20% (2.2's floorplan).
* Spare report on the final layout against 2.2's placed layout: PASS, 568
  spares, none used, 2.93% of 19,394 synthesized cells.
* Hold census: PASS, 1,539 buffers, 232 on scan hops, 84 on SRAM inputs.
* Floorplan check on the final layout against 2.2's floorplan: all passed.
* Views check against 2.2's views (``make mend23-views-check``): 20 of 20,
  the abstract byte-identical to 2.2's, every group's port timing within
  0.1 ps of 2.2's at SS and FF. Against 2.0's views (``make
  mend23-views-check-2.0``): 20 of 20, with 2.2's changes (L2 outputs at FF
  +13.8 ps, a one-sided bound). Pin by pin the Liberty values differ from
  2.2's by at most 1.2 ps at SS and 0.8 ps at TT; the FF view has six lines
  fewer than 2.2's and was compared by group only.

The picture of the new cells is ``doc/images/eco_2.3.png`` (``make
mend23-picture``), and the IR maps ``doc/images/ir_VDD_2.3.png`` and
``ir_VSS_2.3.png``.

CI on 5e12dbd and dda9504
-------------------------

CI's rehearsal on a clean clone of 5e12dbd with an empty HOME failed 2 of 75
checks: ``mend23-spare-report`` ran before the gated netlist that it reads
had been built (it had stood in the working folder), and
``mend23-equiv-fails`` wrote its log into a folder that it had not made.
dda9504 mends both. On a clean clone of dda9504, CI passed 75 of 75 in
16 min 15 s, with run 71 on 4 cores beside it for all but the last minute;
the lanes took 776, 444, 469 and 968 s, the last ending with 2.3's tests and
probes::

   pass: mend23-probes-fails (133 s)
   75 passed, 0 failed

Run 71: the release
-------------------

``signoff run signoff/cmp_unit_mend23.toml --release -j 4`` on a clean clone
of dda9504, after ``make mend23-gds mend23-final mend23-views`` there (31 min
on 4 cores, with CI beside it). The final DEF's MD5 sum is run 70's,
694f8b3eaaec9ef00da208b76ed471b2, on 2.2's at 56f103dde3d1436f4f73c17990d05c99::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  frozen       6 of 6 items passed, 67 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmp_unit_mend23: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check compares the limits with a copy of the specification's lock
that stands beside the working checkout, not beside the clone, so it was not
applicable there. Run 70, from the working checkout, passed it, and so does
``signoff run signoff/cmp_unit_mend23.toml --only lock`` on dda9504's
configuration::

   PASS  lock         2 of 2 items passed, 0 s

``LANES`` 2, by hand
--------------------

The top testbench's ``reset`` and ``limits`` runs were built in Verilator
with ``LANES`` 2 in the RTL's default and in the testbench package, on 2.3's
RTL and on 2.2's, in a scratch folder (not a make target)::

   2.3 limits: BENCH PASS
   2.2 limits: [12969] FAIL op 31 stores target byte 0 beyond tgt_len 0
   2.3 reset:  [18361] FAIL only 2 of four miss registers in use under a long L2 latency
   2.2 reset:  [18361] FAIL only 2 of four miss registers in use under a long L2 latency

The flush test tells the two RTLs apart with two lanes as with four. The
reset run stops on both at an earlier check of its own, which needs four
requesters to fill the four miss registers, so the one-edge reset case was
not run with two lanes.

Run 72: make signoff from a clean clone
---------------------------------------

``make signoff`` from a clean clone of dda9504 with an empty HOME, alone on
the machine, rebuilt and signed off all eleven releases in 2 h 8 min 54 s
(19 min 37 s for the inputs). Every sign-off run gave SIGNOFF PASS (lock not
applicable in the clone), and every own check, spare report, mask list,
views check, hold census, floorplan check and equivalence passed. Every final
DEF matched its recorded MD5 sum: 1.0 296d997f, 1.1 4fa678c5, 1.2 3dd637c3,
1.3 477f8ce0, 1.4 01ea5e58, 2.0 229ca4bf, 2.1 e5a6a196, 2.2 56f103dd, 2.3
694f8b3e, 3.0 053a16c5 and 3.1 5c5b5aca. The lane of 2.1, 2.2 and 2.3 took
109 min (2.3's sign-off 2,264 s); 3.0 and 3.1 took 106 min. The load passed
15 cores for about three minutes when the lanes started (peak 18.5) and
stayed at or under 15 after that.
