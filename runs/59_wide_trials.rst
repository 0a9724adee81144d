Run 59: release 3.0's trial, from synthesis to the clock tree
==============================================================

Run 59 took release 3.0's RTL (the third patch) through synthesis, the
testbench, a trial floorplan and placement, the clock tree step and the first
two steps of the equivalence, and read each result before the layout went on.

Synthesis with 2.1's gating settings (``make wide-synth``) gave 19,669 cells,
4,640 of them registers (2.1: 19,376 and 4,640), with 104 register gates,
as 2.1's. Synthesis did not gate ``arrive_line``, whose enable is the port
``l2_rsp_valid`` ("886 with a late or untimed enable"); its flops keep a hold
multiplexer (review row 72)::

   Note: [FLOW-040] 19669 cells, 4640 of them registers, area 9614.3; the clock of 1111 ps is met with 5 ps to spare

The testbench (``make wide-bench``, sign-off's lock, design and bench checks)
passed all 12 runs with ``bench_walk_cycles_per_step`` 3.0 and
``bench_expand_symbols_per_lane_cycle`` 0.25, at the bounds as in every
release. Sign-off's coverage check passed (lines 99.43%, branches 98.93% over
the design); merged from its line files, ``cmp_cache`` reaches 184 of 184
lines and 98 of 98 branch points. Sign-off's mutant check caught 26 of 30 and
17 of 20 in control logic (bars 26 and 14). Two survivors lie in the changed
code: ``lookup_miss`` stuck at 1 in ``arrive_join`` (cmp_cache line 134),
and way 0's ``rd_out[62]`` (bit 15 of entry 2) stuck at 0 in the macro model.
The project's own mutant check (``make wide-mutants``) kills all 8 of its
mutants in 7 s: the word select with an index bit inverted or stuck, the row
write lost or sent to the wrong way, the row's bit order on write changed
against its order on read (two ways), and the arrival enable inverted or
stuck at 0. ``make wide-mutants-fails`` sees it fail on a comment edit.

Placement, two floorplans
-------------------------

Both trials used the planned outline (172.908 x 115.29 um) and macro places.
In trial a the data channel was open to the placer; in trial b it is a soft
blockage, as 2.2's bank channels. In trial a the placer left the channel
almost empty anyway, and the spare grid put 6 of its clusters there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at placement
     - a: open channel
     - b: channel blocked
   * - Setup at SS (ideal clocks), cycle R
     - +75.8 ps, +147.6 ps
     - +55.6 ps, +107.7 ps
   * - Global route overflow
     - 3 (M2 1, M6 2)
     - 2 (M6)
   * - Spares, share of synthesized cells
     - 673 in 32 clusters, 3.42%
     - 589 in 28 clusters, 2.99%
   * - Worst reach from a control register
     - 33.2 um
     - 24.5 um

Trial a fails the spare rules twice (over 3%, a register beyond 30 um, with
the cluster count at its cap of 32), so b was kept. Its congestion by region
(``make wide-congestion-map``), in gcell usage, mean and worst, and gcells
over 90%: west strip 58.2 and 100.0% (105), band over the rows 58.8 and
100.0% (240), tag channel 63.2 and 97.3% (67), data channel 59.2 and 91.9%
(6). The busiest gcells lie over way 0's row macro, where the rows' wires
cross on M6 westwards.

Both trials ran with a fault in the constraints: ``constraints/derates.tcl``
named the bank macro by its master, so the derates of the row macros were not
read (sign-off's ``sdc`` check found it in the first sign-off attempt of run
60, ``cell 'fakeram_256x64' not found``). The file now names the SRAMs by
pattern, and every figure of run 60 comes from the rebuilt flow.

Cycle R at placement
--------------------

The tree step report (``make wide-tree-step``) on trial b gave +107.7 ps on
cycle R against +158.9 ps on 2.2's placement (``make dropin-tree-step`` on
abb8df4's build), both from tag 1's read into a walker entry. The plan's
section *Wide-row derivative* splits both paths. No change to the RTL or the
floorplan was needed for it.

Clock tree step
---------------

The first tree (2.2's recipe) hung each macro's clock buffer beside the
earliest tap of its branch. The rows' clock pins lie 30 to 50 um from it::

   cts: u_cache.g_way\[0\].u_row.u_macro/clk at 141.9 ps, 2.8 ps before its driving registers
   cts: u_cache.g_way\[1\].u_row.u_macro/clk at 155.8 ps, -11.1 ps before its driving registers

Against the 27 ps lead that hold on the rows' 512 inputs asks for, this
would have put hold buffers on most of them. With the buffer at the pin
(``FLOW_CTS_MACRO_BUFFER_AT_PIN=1``) the tap's ``BUFx12f`` drives the long
wire, and::

   cts: u_cache.g_way\[0\].u_row.u_macro/clk at 128.3 ps, 24.1 ps before its driving registers
   cts: u_cache.g_way\[1\].u_row.u_macro/clk at 128.7 ps, 23.7 ps before its driving registers

The tree step's hold repair then added 723 buffers: 72 on port inputs, 118
on scan hops, none on SRAM inputs and 535 elsewhere, with a tree skew of
16.8 ps.

Equivalence
-----------

The direct proof of the RTL against the gated netlist, with the synthesis
stages and the gates' hints, ended undecided after 6 minutes (104 gates
without a partner). The three-step proof of 2.1 and 2.2 was then taken: the
RTL against an ungated netlist of the same RTL (``make equiv-wide-rtl``) and
that netlist against the gated one (``make equiv-wide-gates``) both proved
equivalent in under a minute each.
