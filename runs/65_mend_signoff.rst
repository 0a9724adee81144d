Runs 65 to 68: release 3.1, the two mends
==========================================

Release 3.1 is 3.0's RTL with a fourth patch (``mend/rtl.patch``) and a
testbench patch (``mend/tb.patch``), laid out anew by 3.0's recipe in 3.0's
outline (``make mend-gds``, about a minute on 4 threads).

The faults and their tests
--------------------------

Both faults were first reproduced at the ports on 3.0's RTL. The tests that
``mend/tb.patch`` adds to the ``reset`` and ``limits`` runs fail there and
pass on 3.1's RTL, in the simulator and in Verilator (``make
mend-tests-fails``)::

   bench-sim: 0 of 2 runs pass
   [23107] FAIL reset: one-edge reset 10 edges after acceptance: 3 line requests sent, 3 in flight with the L2 held, expected 4
       expected TARGET_FULL src_done 0 tgt_done 0 bit_offset 1 partial 0x00
   both runs failed on the new tests, as they must

With a full reset before each trial, the sweep found the credit lost for a
one-edge reset 9 to 14 and 139 to 258 edges after the acceptance of the
miss-bound expansion, and the flush past the target for every ``bit_offset``
from 1 to 7. The reset run with the RTL probes (``make mend-probes``) passes on
3.1, and fails on a copy with ``credits_away`` held high::

   [18921] FAIL reset: one-edge reset 0 edges after acceptance: root gate enable 1 3 edges after the take edge 18918 and the last credit 18892

Three wrong mends tried in scratch copies each failed the new tests: no
flush of a partial byte at all (the ``tgt_len`` 1 cases), a room check that
ignores ``more`` (the ``more`` cases) and ``send`` qualified with the
unregistered reset (the sweep at offset 9).

A review of every unit's reset pipeline and of every target write, with a
scratch testbench on the RTL before and after the mend, found no third place
with either cause. With a compression in place of the expansion, 3 of 41
reset offsets lost a credit on 3.0's RTL. Two weaknesses it found are left as
they are: the command unit's interrupt register is not reset and is cleared
only by the idle cycle after the tag clear, which comes one edge before the
earliest acceptance, and the walker unit testbench's model does not know the
flush rule (it never drives that case). The 12 runs of the top testbench and
the walker and cache unit testbenches pass on 3.1's RTL.

Run 65: the first layout
------------------------

Synthesis gave 19,643 cells, 30 fewer than 3.0's. The layout passed every
sign-off check (``--record``, no record row yet) and the floorplan, spare,
hold and equivalence checks, but the project's idle-power check failed::

   power: standard-cell leakage 0.0736 mW, at most 0.073 mW allowed
   power: FAIL, leakage
   figures: ... power_mw=26.706 setup_slack_ns=0.059291 hold_slack_ns=0.008574 ...
   SIGNOFF PASS cmp_unit_mend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The repair at placement, which sizes every cell together, had taken 2,411
cells to LVT (3.0: 1,496), and the route stage's recovery left 2,249 of them
(3.0: 1,713). The views check read the abstract byte-identical to 3.0's, and
the port timing within 10 ps of 3.0's but for the west inputs' setup at SS
(+21.9 ps) and the L2 inputs' hold at SS (+24.1 ps).

Run 66: the release layout
--------------------------

The ECO stage's footprint-matched recovery with a margin of 35 ps was tried
on a copy. With SLVT allowed it took 46 cells to SLVT and kept 19 of them
(leakage 0.0685 mW); with SLVT barred, as the route stage bars it, it left
1,839 LVT cells and no SLVT cell, at +37.5 ps of setup by the stage's
estimate (leakage 0.0688 mW). The second is kept (``FLOW_ECO_RECOVER_BAR_SLVT``,
off for every other release). Floorplan to routing are run 65's, and the
final DEF's MD5 sum is 5c5b5acafef323b5dd8b06220806243c. It was signed off
with ``--record`` in a run of its own (17 min on 8 cores)::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cmp_unit_mend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off, SS unless named)
     - 3.0 (run 61)
     - 3.1 first (run 65)
     - 3.1 (run 66)
   * - Synthesized cells, cell area, wire
     - 19,673, 3,630.3 um2, 202,932 um
     - 19,643, 3,658.5 um2, 201,677 um
     - 19,643, 3,644.9 um2, 201,609 um
   * - Setup at SS, hold at FF
     - +66.6, +9.24 ps
     - +59.3, +8.57 ps
     - +50.6, +8.61 ps
   * - Clock latency, skew, port register spread
     - 274.3, 23.8, 15.7 ps
     - 275.1, 22.5, 13.0 ps
     - 275.1, 22.5, 13.0 ps
   * - Peak power
     - 26.50 mW
     - 26.71 mW
     - 26.68 mW
   * - Idle, leakage (own check)
     - 0.230, 0.0679 mW
     - 0.235, 0.0736 mW
     - 0.229, 0.0688 mW
   * - IR at peak, VDD and VSS
     - 1.12%, 1.19%
     - 1.19% (VSS)
     - 1.12%, 1.19%
   * - Hold buffers: all, scan hops, SRAM inputs
     - 1,515, 317, 0
     - 1,469, 292, 0
     - 1,473, 293, 0
   * - Start utilization (own check), spares
     - 54.61%, 589 (2.99%)
     - 54.71%, 589
     - 54.71%, 589 (3.00%)

The own checks passed (8 chains shift, no unknown control output after reset
on the final netlist, 54.71% at the start of placement, no SLVT cell, idle
0.229 mW, leakage 0.0688 mW). The spare report passed on the placed and the
final layout (worst reach 25.4 um), with the spares at 2.9985% of the
synthesized cells, the share's limit being 3%. The hold census, the
floorplan check on the placed and final layouts and the three-step
equivalence passed. The views check passed 18 of 18, with the abstract
byte-identical to 3.0's. Against 3.0's views the inputs' stated setup grew
(west 309.3 against 244.2 ps at SS, L2 121.9 against 89.3 ps), since the
recovery slowed the input paths too, which keep +73.3 and +59.4 ps of slack
against the budgets. The port timing is not held to 3.0's.

Sign-off's mutant check caught 26 of 30, and 16 of 20 in control logic,
against 3.0's 17 of 20 on the same draw. The one more survivor, mutant 99 (a
walker compare stuck at 0 in ``child_maybe``), is one that 3.0's ``limits``
run catches: the flush cases, placed after the run's zero-length group, drew
from its random stream and changed every operation after them. They now run
at the end of the run, whose earlier stimulus is 3.0's again, and the
mutants leave 3.0's seven survivors, 26 of 30 and 17 of 20 (``--only
lock,design,bench,mutants``). Coverage is 99.4% of lines and 98.9% of
branches.

Of the survivors, mutant 106 (``state != STATE_IDLE`` stuck at 1 in
``core_busy``, which holds the root gate open) is caught by the reset run
with the RTL probes, tried on a copy of 3.1's RTL::

   [18921] FAIL reset: one-edge reset 0 edges after acceptance: root gate enable 1 3 edges after the take edge 18918 and the last credit 18892

Run 67: the release
-------------------

``signoff run signoff/cmp_unit_mend.toml --release`` on b586eb2, the layout
of run 66 with the testbench patch that runs the flush cases last, gave
SIGNOFF PASS with nothing open (15 min on 8 cores)::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmp_unit_mend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier ``--release`` run on 8dc5509, with the flush cases in the middle
of the limits run, had passed the same way.

CI passed 64 of 64 checks in 15 min 58 s on a clean clone of b586eb2 with an
empty HOME, alone on the machine. The top lane was the longest (945 s), since
it ends with 3.1's two reset runs with the RTL probes, each built anew by
Verilator in about three minutes.

Run 68: make signoff from a clean checkout
------------------------------------------

``make signoff`` from a clean clone of c95b3d6 (release 3.1's code is
b586eb2's), with an empty HOME and alone on the machine, rebuilt and signed
off all ten releases in 2 h 24 min 54 s (22 min 39 s for the inputs). Every sign-off
run gave SIGNOFF PASS, and every own check, spare report, mask list, views
check, hold census, floorplan check and equivalence passed. Every final DEF
matched its recorded MD5 sum: 1.0 296d997f, 1.1 4fa678c5, 1.2 3dd637c3, 1.3
477f8ce0, 1.4 01ea5e58, 2.0 229ca4bf, 2.1 e5a6a196, 2.2 56f103dd, 3.0
053a16c5 and 3.1 5c5b5aca (run 66's). The lane of 3.0 and 3.1 was the
longest (122 min). The load passed 15 cores for about three minutes when the
five lanes started, peaking at 20.0, and once more at 15.1 to 15.9 for about
a minute and a half; otherwise it stayed at or under 15. Staggering the
lanes' starts was not tried.
