First mutant run
================

With the ten testbench runs passing (commit bdd2347), the sign-off command drew
50 mutants. The testbench caught 25 of the 30 drawn over all modules (the bar
is 26) and 13 of the 20 drawn in control logic (the bar is 14), so the check
failed.

::

   fail all: 83.333 % (at least 85), 25 of 30 caught
   fail control: 65 % (at least 70), 13 of 20 caught
   note: survivors were not tried for differences that no output uses: the design is too large

The survivors fall into three groups. Some only cost cycles (a lane that takes
a new symbol one cycle late, a tag bit that is written wrong so that a line
always misses), which the testbench did not see because it printed the
throughput figures without checking them against their bounds. Some sit on
rare paths (a dictionary error on a parent entry in a given lane slot, a miss
that joins a line in the cycle it is allocated, the flush of a partial byte).
Two only keep a clock gate open longer, which changes nothing at the ports.

The testbench was extended with tests for the first two groups; see the run
that follows in the table.
