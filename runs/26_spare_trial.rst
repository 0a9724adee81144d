Run 26: trial of the first spare clusters
=========================================

Run 26 is the first cluster script (commit 6e14a96 and the uncommitted state
just before it, ``make spare-gds``, 2 min 4 s to GDS), which the plan's first
section on spare cells described and its review then read. Each cluster held
19 cells: two flops, each clocked from the branch of the register nearest the
cluster, and one XOR2. The clusters were created at their planned centres and
legalized together with every other cell, then fixed.

.. code-block:: text

   spares: 23 clusters, 16 on the grid, 7 at the control units
   spares: 437 cells in 23 clusters; worst reach 23.7 um outside the channels, 59 registers in channels
   spares: reach outside the channels at most 25.3 um (limit 30.0 um), in the channels at most 46.4 um

Two earlier placements of the same script showed why the tag channel takes
clusters. With every gap under 20 um between two macros kept free, 511
control registers stood in channels, up to 77 um from a cluster, 452 of them
in the tag channel. The script now keeps only the two bank channels, which a
soft blockage keeps from logic, and their mouths.

The layout routed with no violation, +61.7 ps of setup and +9.6 ps of hold in
the flow's extraction. A whole sign-off run (``signoff run
signoff/cmp_unit_spare.toml``) passed every one of the 20 checks that it
finished (lock, placement, grid, size, structure, design, crossings, equiv,
parasitics, electrical, macros, slack, corners, bench, coverage, lvs, rtl,
routing, gatesim, drc). It was stopped after the DRC check, when the layout
was rebuilt for run 27, so power, IR, mutants, clocks, goals and the record
were not run on it. Sign-off's ``structure``, ``equiv`` and ``rtl`` needed no
entry for the spares.

The project's two-step equivalence first failed in its second step: the
checker found no partner for the 46 spare flops (``unmatched-registers``). Its
own allowance for unread registers needs plain clocks, and the block's clock
mux is not one. The second step now compares a copy of the layout netlist
without the spare cells, each spare flop's output held at 0 where the next
scan flop reads it (``scripts/drop_spares.py``), and passed in strict mode,
register by register.

The own checks passed but one: utilization stopped on a parse fault, since
its reader took the spare flops' scan nets in the NETS section for cells
(fixed by reading COMPONENTS alone). The idle ratio was 5.83% (0.490 of 8.408
mW), against 5.07% in 1.1.

The review of the plan worked its cases on this layout and found twelve
faults (doc/design_review.rst, rows 32 to 43). Run 27 has the reworked
script.
