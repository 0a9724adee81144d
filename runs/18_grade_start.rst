Run 18: the 1.1 layout at 1.0 ns
================================

Before the grade was planned, the signed-off 1.1 layout (run 14) was timed
at a 1.0 ns clock with no change to it, so that the plan could start from
measured paths. ``make grade-start-paths`` reads ``build/eco1/flow/final.odb``
with sign-off's extraction of that layout (SS and FF) and the grade's
functional constraints, and prints the worst path of each group
(``scripts/path_groups.tcl``). Commit 4d299c0.

.. code-block:: text

   paths: cycle_A            setup    60.6  hold   64.1
   paths: cycle_R            setup    70.7  hold  194.8
   paths: cycle_M            setup   -23.3  hold   13.4  start u_walker.entry[55]  end u_walker.req_index[0]
   paths: unpacker_to_source setup   -27.5  hold   29.9  start u_unpacker.bit_position[0]  end u_source.src_last
   paths: west_in            setup    46.1  hold   15.8
   paths: west_out           setup   279.7  hold   43.1
   paths: l2_in              setup   102.0  hold   18.6
   paths: l2_out             setup   132.1  hold   44.0
   tns max -249.25
   paths: setup violations 17, hold violations 0

Every slack is 111.0 ps below the same report at 1.111 ns, since only the
period changed. The two failing groups are chains of about 22 cells in LVT
and RVT with a full-adder carry chain in each: the window compare and next
index select of cycle M (828 ps of logic after 110 ps of clock to output),
and the unpacker's bit count into the source's end-of-operand terms (810 ps
after 115 ps). No wire on them is longer than 20 um.

A trial in a scratch session swapped only the cells of each failing path to
their SLVT twins: cycle M went from -23.3 to +55.0 ps with 20 cells, and the
unpacker path from -27.5 to +76.7 ps with 23 cells. The plan's section on the
speed grade takes its budgets, sources of time and costs from this run.
