Testbench, coverage and mutants
===============================

The ten runs of the testbench pass under the sign-off command on the RTL at
commit 80c4cf9, with the figures of the workload run at their bounds:

=================================== ========== ==========
Figure                              Result     Bound
=================================== ========== ==========
``walk_cycles_per_step``            3.0        at most 3.0
``expand_symbols_per_lane_cycle``   0.25       at least 0.25
Lines covered                       99.1%      at least 90%
Branches covered                    98.5%      at least 90%
Mutants caught, all modules         27 of 30   at least 26
Mutants caught, control logic       16 of 20   at least 14
=================================== ========== ==========

The first mutant draw (run 02) left 12 survivors. The testbench now fails when
a throughput figure misses its bound or a warm table sends a line request,
places the dictionary tables at addresses with high tag bits set, keeps four
line requests open at once under a long L2 latency, and ends walks and parent
chains with dictionary errors in every lane slot and behind a symbol that the
packer holds. That caught five more.

Seven survivors remain, and none of them can be seen at the ports:

- The cache's join of a lookup to a line that arrives in the same cycle
  (mutant 3) can't happen with a legal L2, because a register is freed at the
  same edge at which its line is written and no lookup is granted in a refill
  cycle.
- The packer's flush state bit (5) and the dispatch's end condition (90) are
  already forced by the surrounding logic, so these mutants change nothing.
- Byte 14 of the source look-ahead (7) reaches the window only when seven or
  more bytes are consumed at once, and no engine consumes more than five.
- Halting the lanes after a parent chain fails (97) only saves line requests
  and cycles that are cancelled anyway.
- The root gate's busy term (105) and one reset term of the compression gate
  (108) only keep a clock gate open longer.

The reset run also pulses ``rst_n`` for a single edge on an idle unit with the
clock gate closed. On the RTL before commit 7f8361c that run ended with no
record after 100,000 cycles, because the L2 credit count never saw the reset;
the root gate now opens at the first edge with ``rst_n`` low. A port check
added later fails when a record is offered while a line request is
outstanding, which is the protocol models' counterexample 8.
