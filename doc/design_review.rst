Design review
=============

The plan of ``cmp_unit`` was reviewed before any design work, against the
requirements and the plan alone. Concrete cases were worked through it step by
step, and only faults that could be shown with a failing case were kept. The
plan was then fixed, and a second review of the fixed plan found six more
cases, whose fixes became rules of the interface chapter.

Each row below gives the failing case, its severity, the fix or the reason for
none, and the testbench run, protocol model or layout check that covers it.
Testbench runs are named by their ``+test`` argument, and a case in quotes is
the step that the run prints. The status gives the result and the record in
runs/ that holds it. The protocol models are run with ``make model`` and their
results are in the cache chapter, and a check that has no record yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - ``rst_n`` is asserted while the root gate is closed, or at power-up
       with no command offered. No gated flop sees the synchronous reset, the
       tag clear never runs, and the first command meets stale tag valid bits
       or waits for a clear that does not end.
     - serious
     - ``rst_n`` registers sit on the free branch, ``rst_n`` forces all
       gates open, and the enable holds while reset or the tag clear runs.
     - ``reset`` ("idle with the gate closed, table changed, reset", and
       one and two-cycle pulses while idle), ``review`` ("reset with the
       gate closed"), four-state simulation (``make xprop``)
     - Testbench passes, run 05. The four-state simulation passes, run 08
   * - 2
     - Descriptor N+1 waits in the input stage while the record of N is held
       by ``rsp_ready`` low. The gate closes when that record is taken and
       nothing opens it again, or it closes in the middle of N+1.
     - serious
     - The gate enable is a level recomputed in each cycle over all sources
       of pending work.
     - ``stall`` (back-to-back operations under back-pressure, "commands
       arriving as the unit goes idle"), ``review`` ("next operation runs
       while a record waits")
     - Passes, run 05
   * - 3
     - Lanes 1 and 3 miss on entries 0x130 and 0x131 of one line, and lane
       3 joins lane 1's miss. The return path carries one entry, so lane 3
       does not get its entry and the operation hangs.
     - serious
     - Miss registers record each waiter with its bank, and the refill
       broadcasts the whole line with the waiter mask.
     - cache pipeline model, ``l2`` ("cold cache, neighbouring symbols in
       one line", "lanes joining one line")
     - Model passes, testbench passes, run 05
   * - 4
     - Symbol k misses and k+1 to k+3 hit. When k's refill arrives their
       offsets follow at once and up to four writes land on the staging
       macros in one cycle, so characters are lost.
     - serious
     - Offsets are given one per cycle in symbol order, a write arbiter
       grants the oldest symbol first, and a lane holds until granted.
     - cache pipeline model with the write stall, ``l2`` and ``round``
       (cold-cache expansion checked byte for byte)
     - Model passes, testbench passes, run 05
   * - 5
     - An error arrives for a line that only a symbol cancelled by a
       target-full stop waited on. The operation reports L2_ERROR instead of
       TARGET_FULL, or the error lands in the next operation, and a freed
       miss register leaves its waiters asleep.
     - serious
     - Errors wake their waiters with a flag and count only before the stop
       point, the earliest event in symbol order sets the status, records
       wait for the misses of their operation, and a response with no live waiter is
       dropped.
     - L2 message model, ``l2`` ("error on a line shared by two symbols",
       "error behind a target-full stop")
     - Model passes, testbench passes, run 05
   * - 6
     - The next descriptor is accepted while operation 1 runs. Operation 1
       ends at target full after beat 2, and beats 3 to 6 become the source
       of operation 2.
     - serious
     - ``ld_first`` marks the first beat of each operation, and after an
       end the unit drops beats up to the next marked one.
     - ``review`` ("target full with beats left and the next descriptor
       queued", in compression and expansion)
     - Passes, run 05
   * - 7
     - ``cmd_ready`` stays high for three cycles after ``rst_n`` is sampled
       low. A descriptor taken then is wiped and the core waits for its
       record forever.
     - serious
     - A transfer counts only while ``rst_n`` is high, and port ready and
       valid flops clear at the first edge with ``rst_n`` low.
     - ``reset`` (reset in mid-traffic on each port, a descriptor and its
       first beat in the first cycle after reset), the testbench's check
       that no port is active from the first edge of reset
     - Passes, run 05
   * - 8
     - An interrupted operation is reissued after ``int_req`` falls, but the
       gated input register still holds 1 and stops it with no progress.
     - minor
     - An operation starts no earlier than the second edge after the gate
       opens.
     - ``interrupt`` ("stop in mid-operation, idle, reissue", "request high
       at the start")
     - Passes, run 05
   * - 9
     - ``ld_ready`` is frozen high while the tree is stopped. A descriptor
       and its first beat arrive together and the beat is lost before the
       port register sees an edge.
     - serious
     - Port ready and valid flops are driven low before the gate closes.
     - ``review`` ("descriptor and first beat in one cycle after idle")
     - Passes, run 05
   * - 10
     - Four lanes use the whole lookup port, so one refill in the window
       reads below 0.25, and 12 and 13-bit dictionaries do not fit in the
       cache.
     - serious
     - The rate is stated on cache hits, like the walker's, and measured over
       whole rounds of four grants on a warm dictionary of at most 2,048
       entries.
     - ``workload`` (figure ``expand_symbols_per_lane_cycle``, at least
       0.25)
     - Passes at 0.25, run 05
   * - 11
     - At FF a flop's clock to output (about 40 ps) is below the macro hold
       of 50 ps plus 8 ps of uncertainty. Clocking the macros late raises
       the need on about 970 macro inputs and takes time from cycle R.
     - serious
     - The macros are clocked 25 to 30 ps early at FF, and cycle A pays.
     - routed timing at SS and FF in sign-off, and the arrival of each
       macro clock that the clock tree stage reports
     - Passes, run 11 (hold +9.3 ps at FF), with 1,310 hold buffers, 128 of
       them on SRAM inputs (776 at the clock tree stage, 529 at routing, 5 in
       the ECO). Run 07 had +10.3 ps with 2,034 buffers
   * - 12
     - Three 42 um macros stacked are 126 um tall, while 54% and 3:2 give a
       core of 124 to 129 um, and the top bump row falls off the die.
     - serious
     - Bank columns of two (84 um) with the tags between the pairs, and a
       bump counts only with its pad on the die.
     - floorplan check in CI (outline, bank columns, macro positions,
       halos), bumps counted only with the pad on the die (three a rail)
     - Passes, run 03
   * - 13
     - The command port registers on an unbalanced ungated branch are
       clocked about 200 ps before the gated port registers, against 5% of
       the period.
     - serious
     - Only the ``rst_n`` registers, a ``cmd_valid`` sampler and the gate
       enable are ungated, on a branch balanced to the gated tree.
     - port skew in sign-off at each corner
     - Passes, run 11 (8.8 ps against 55.5 ps). Run 07 had 42.7 ps, before
       the gated branches were balanced
   * - 14
     - The way select in both bank channels puts the hit on 256 mux selects
       up to 130 um away, about 1,090 ps of the cycle.
     - minor
     - Banks are selected by address bits inside the channels, one way
       select sits beside the tag compare, and LVT and SLVT are used on this
       loop.
     - placed timing of cycle R at SS (``make tree-step``)
     - Passes, run 03 (cycle R +166.5 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 15
     - The core rewrites the dictionary between two operations. Cached
       entries are never invalidated, so the second operation reads the old
       entries and gives wrong output.
     - serious
     - All tags are cleared (256 cycles) before an operation unless its
       descriptor sets ``keep``. The integration notes say when the core may
       set it.
     - ``review`` ("dictionary changed between operations", with ``keep``
       clear and set), L2 message model (start with and without the clear)
     - Fixed. Model passes, testbench passes, run 05
   * - 16
     - A malformed dictionary loops, through a child or sibling that points
       back up the tree or a parent chain that points back to itself. The
       walk or the lane never ends, and an interrupt can't stop it because
       no symbol boundary is reached.
     - serious
     - A symbol takes at most 255 tree steps, and each parent must meet the
       span rule, so offsets fall strictly along a chain. Either failure
       ends the operation with DICT_ERROR.
     - ``review`` ("looping parent chain" and "looping sibling chain", each
       also with ``int_req`` high), golden cases ``c9_steps`` and
       ``e9_dicterr`` in ``vectors``
     - Fixed. Passes, run 05
   * - 17
     - An operation ends before its first load beat is accepted (an
       interrupt at start, or a bad configuration). The marked beat arrives
       later and is taken as the first beat of the next operation.
     - serious
     - A record is offered only after the operation's marked first beat has
       been accepted, whatever its status.
     - ``review`` ("stop before the marked beat, next operation queued"),
       ``interrupt`` ("request high at the start")
     - Fixed. Passes, run 05
   * - 18
     - Store beats carry no operation boundary and no order against records.
       The core can't tell whether a beat arriving after a record belongs to
       the ended operation or to the next one.
     - serious
     - A record is offered only after the operation's last store beat has
       been accepted, and no store beat of the next operation is offered
       before the record has been accepted.
     - ``review`` ("next operation runs while a record waits"), ``stall``
       (``st_ready`` and ``rsp_ready`` stalls across operation ends), the
       testbench's port checks in every run
     - Fixed. Passes, run 05
   * - 19
     - The channels between the macros are 12 um wide. With the row halos
       their row segments are under 14 um, the tap inserter skips them, and
       the cells there have no well taps.
     - serious
     - The channels are 16.42 um wide, so the rows between the halos are
       14.26 um long and get taps. Elsewhere macros are flush or leave rows
       of at least 14 um.
     - floorplan check in CI (16.4 um channels, rows of 14.26 um, every row
       with a tap), tap rule of the early sign-off run
     - Fixed. Passes, run 03
   * - 20
     - The core splits an operand of more than 1 MB. The first piece ends
       DONE and flushes its partial byte, and its last symbol is shorter than
       it would be with the next bytes in view, so the output changes at the
       split.
     - serious
     - The ``more`` bit marks all pieces but the last. Such a piece never
       flushes, and ends PIECE_END before any symbol that might continue
       past it.
     - ``limits`` ("compression in pieces"), ``review`` ("source split over
       two pieces"), golden case ``c9_piece`` in ``vectors``
     - Fixed. Passes, run 05

Review of ECO 1
---------------

The change that puts the line request count in record bits 10:0 was reviewed
in the same way, against the requirements, the interface chapter, the cache
chapter and the change itself. The review worked back-to-back operations,
reset in mid-operation, requests after a dictionary error, an L2 error, an
interrupt and its reissue, saturation, an operation in which every lookup
hits, and the tag clear. It found no fault in the counter, and the four rows
below in the text.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 21
     - Expansion with four symbols on four lines that all miss, ending
       TARGET_FULL before the first. With four lanes the three later symbols
       are in lanes and their requests count, with two lanes only one is.
       ``lines`` then differs with ``LANES`` and with when the load beats
       arrive, while the text said that ``LANES`` has no effect on any result.
     - serious
     - The interface chapter excepts ``lines`` of an expansion from that
       sentence, says why, and tells a testbench to count the requests at
       the port rather than predict them from a model.
     - The testbench's line-count check in every record of every run, which
       counts at the L2 port. Only ``LANES`` = 4 is simulated, because the
       bench may not override parameters
     - Fixed in the text. Passes, run 14
   * - 22
     - The text said that no request is sent after a record is offered, but
       gave no rule that ensures it. A lookup still in the cache's arbiter
       when the engine ends would send its request after the record, where
       it counts for no operation.
     - serious
     - The text now gives the rule that holds it: when the engine ends the
       lanes drop their waiting lookups, and a lookup that the cache has taken
       keeps ``cache_idle`` low, so the record waits for its answer. The RTL
       already behaves so (the dispatch unit cancels the lanes as it leaves
       its running state, at least three cycles before a record can qualify).
     - The testbench's check that no request is sent from the first cycle
       of a record's offer until the next operation starts, in every run
     - Fixed in the text. Passes, run 14
   * - 23
     - Piece 1 caches lines A and B of one set, and piece 2 with ``keep`` 1
       looks up C, which replaces A, and then A again. The text said that
       lines cached by an earlier piece are not requested again.
     - serious
     - The text says that a line still cached from an earlier piece is not
       requested unless it has been replaced first.
     - ``lines`` (every lookup a hit, an interrupt and its reissue)
     - Fixed in the text. Passes, run 14
   * - 24
     - After an L2 error, a lookup that joined the failed request or read
       the refill register sends no new request, against "a later lookup
       sends a new request". The window's edge cycles were not stated, and
       the saturation value was given twice.
     - minor
     - The text names the lookups that send a new request, gives the window
       as the cycles after one edge and before the record's first offered
       cycle, and states the saturation once.
     - ``lines`` (an L2 error, then that line again)
     - Fixed in the text. Passes, run 14

Review of the 1.0 GHz grade
---------------------------

The grade's plan (the plan's section on the speed grade) was reviewed in the
same way, against the requirements, the plan and the grade's limits alone,
with delays, leakage and areas read from the kit's Liberty and LEF files. The
review worked the worst path of each cycle and the unpacker path at SS with
OCV and uncertainty, the port paths at the tighter budgets, hold at FF after
the Vt change, the idle ratio with SLVT leakage, IR at the scaled power, the
scan shift at 100 MHz, and the outline when cells are upsized. The cycle
slacks, port paths, IR, scan shift, channels and SLVT share worked out. The
seven rows below were found and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 25
     - Hold at FF. The plan said that the trial's swap kept hold over 44 ps
       and that SLVT goes far from any hold limit, while cycle M's registers
       start at +13.4 ps, an SLVT gate is about 2.3 ps faster at FF, and six
       swapped gates shared with a short path would miss hold. Nothing was
       said to keep scan flops out of the Vt swaps.
     - serious
     - The plan gives the trial's hold per endpoint, the starting hold of the
       two groups, the cost per gate, the bar on scan flops in every repair
       and the order of repairs, with a hold repair after every setup repair.
     - Sign-off's hold at FF in both modes, ``make grade-hold-census`` and
       the SLVT flop count of the SLVT share check
     - Fixed in the plan. Run 19 took 26 scan flops into SLVT, as the row
       foresaw; barred since. Passes, run 22 (+8.9 ps at FF, no SLVT flop)
   * - 26
     - The unpacker path's 34.7 ps of "skew" was offered as a source of
       time, but 19 to 24 ps of it is derate on unshared clock paths, and at
       most about 16 ps is a real difference in arrival.
     - serious
     - The plan takes the unpacker's time from the data path alone.
     - The grade's path report (``make grade-paths``)
     - Fixed in the plan. Passes, run 22 (unpacker path +81.4 ps)
   * - 27
     - The headroom for utilization at the start of placement was given as
       1.5% of cell area, and the expected 23,500 cells would give 55.14%,
       outside the target.
     - serious
     - The plan gives 128 um2 (3.7%, about 850 cells), a ceiling near 23,300
       synthesized cells, and what would be done above it.
     - The own check ``utilization`` on the grade's floorplan
     - Fixed in the plan. Passes, run 22 (22,348 cells, 54.41%)
   * - 28
     - SLVT leakage was taken at 39 nW a gate, while the gates of these
       chains add about 60 nW each over LVT at SS, which puts the idle ratio
       at 5.2 to 6.0%, not 5.6%.
     - minor
     - The plan uses the chain gates' leakage.
     - The own check ``idle-power`` on the grade's layout
     - Fixed in the plan. Passes, run 22 (4.38%)
   * - 29
     - The macro power was given as 24.2 mW against 21.8 mW, while the
       specification's figures give 23.78 mW against 21.4 mW, and the cells'
       8.9 mW contradicted the 9.2 mW of the bullet above it.
     - minor
     - The plan gives the specification's figures and one figure for the
       cells.
     - Sign-off's power and IR checks
     - Fixed in the plan. Passes, run 22 (33.10 mW, 1.31%)
   * - 30
     - The port register bound at 1.0 ns was not stated, so the plan left
       1.0's 55 ps standing, while 5% of 1.0 ns is 50 ps.
     - minor
     - The plan states 50 ps and lists the spread among the expected figures.
     - Sign-off's port skew figure
     - Fixed in the plan. Passes, run 22 (8.4 ps)
   * - 31
     - Scan hops were said to be repaired for hold against the stricter
       1.0 ns clock, while hold does not depend on the period.
     - minor
     - The plan says that scan hops get the same hold repair as in 1.1.
     - Sign-off's hold in shift mode
     - Fixed in the plan. Passes, run 22 (+8.9 ps at FF)

Review of the spare cells
-------------------------

The plan's section on spare cells was reviewed before the first run of
release 1.3, against the requirements, the plan and the job, with the trial
placement of the first cluster script (23 clusters of 19 cells), the kit's LEF
and Liberty files, and a probe on the placed database. The review worked a fix
in the command unit's record path, a walker next-state fix that needs a flop,
a fix in a lane, a spare flop's hold and chain, a tie cell with many loads,
fill beside a cluster and a spare in a crowded spot, and recomputed the
counts, areas, shares, leakage, clock load and chain lengths. The counts,
areas, leakage, clock load, reach table and the keeping of the spares worked
out, and so did the tie cells (no fanout or capacitance limit, routed on M2
to M4) and the fill (it carries only M1 obstructions and the rails, and every
tie pin was reached through it). The twelve rows below were found and fixed
in the plan and the cluster script before the first run.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 32
     - Walker next state with a flop. Both spare flops of a cluster took the
       clock of the nearest register of any unit, so the flops within 8 to 20
       um of ``u_walker.state`` were on the expansion branch, stopped while
       the walker runs, and the nearest compression-branch flop was 64 um
       away. The command unit's own cluster took the packer's branch.
     - serious
     - Three flops a cluster, one on each gated branch (root, compression,
       expansion). Flop reach is measured on the register's own branch. The
       always-on branch is listed as an all-layer change.
     - The spare-cell report's clock and reach items
     - Fixed in the plan and script. Run 27
   * - 33
     - Fill beside a cluster and routing room. The spares were legalized with
       every other cell, so 17 of 23 clusters held logic cells (34 in one),
       and the track use over several clusters was higher than round them,
       against the plan's claim.
     - serious
     - Each cluster is laid on legal sites and fixed before the other cells
       are legalized, with a ring and its rows' free ends kept as hard
       placement blockages until the route stage fills the rows.
     - The spare-cell report's footprint item
     - Fixed in the plan and script. Run 27
   * - 34
     - A lane fix is made four times, once in each lane, and the four lanes'
       state registers shared three clusters, so three of each complex gate
       against the four or more that the lane example needs.
     - serious
     - Four clusters or more within 30 um of every control unit's register
       centre, and the plan states that a lane fix takes four of each cell.
     - The spare-cell report's lane item
     - Fixed in the plan and script. Run 27
   * - 35
     - A three-bit counter needs three XOR2, and a cluster held one, so at 62%
       of the target unit's registers and 34% of the walker's fewer than three
       stood within 30 um.
     - serious
     - Two XOR2 a cluster, and the counter class draws on two or three
       clusters.
     - The spare-cell report's counter share
     - Fixed in the plan and script. Run 27
   * - 36
     - The cut in metal. With ``dont_touch`` on a spare gate and its tie net,
       the database refused to disconnect or connect the gate's input.
     - serious
     - The plan's metal-only steps first clear ``dont_touch`` on exactly the
       spares that a fix takes and on their tie nets.
     - The metal-only ECO's own steps
     - Fixed in the plan. Not yet exercised; the next job's ECO does
   * - 37
     - The four-state reset check ran on 1.1's synthesized netlist, which has
       no spare flops, while the plan said the own checks count the spares,
       and the floorplan check's utilization leaves the spares out unsaid.
     - serious
     - For 1.3 the check simulates the final netlist. The plan says which
       figure leaves the spares out.
     - The own checks on 1.3
     - Fixed in the plan and make file. Run 27
   * - 38
     - Hold buffers were estimated at two a spare flop hop, 1,300 to 1,500
       in all, while the trial's 92 spare hops took 7 and its layout 1,234,
       and a flop added to a chain adds one hop, not two.
     - serious
     - The plan gives the measured basis and 1,200 to 1,350.
     - The hold census
     - Fixed in the plan. Run 27
   * - 39
     - The job asks for no spares in the channels between the macros, and
       the plan put clusters in the tag channel without naming the departure.
     - serious
     - The plan names it and gives its reason (488 control registers there,
       up to 77 um from a cluster otherwise); the tag channel's clusters keep
       3 um from the macros and get the same ring.
     - The spare-cell report's reach and footprint items
     - Stated in the plan. Run 27
   * - 40
     - ECO 1's cell counts added up to 98, not 102, and the inverters were
       given as 34 and 35, not 36.
     - minor
     - The counts from the ECO's cone file.
     -
     - Fixed in the plan
   * - 41
     - The 3 um core-edge rule was tested on the planned centre, and the
       legalized cells of two clusters stood 2.70 and 2.97 um from the edge.
     - minor
     - Clusters are laid on legal sites and fixed at the tested place.
     - The spare-cell report's place item
     - Fixed in the script. Run 27
   * - 42
     - The reach table measured to cluster centres, while the report
       measures to each kind's cells (25.3 um against 23.7 um).
     - minor
     - The plan says how its table is measured and that the report gives
       each kind and branch.
     - The spare-cell report
     - Fixed in the plan
   * - 43
     - The plan said setup repair could size a spare flop, while every scan
       flop is barred from repair; it left out that the router also moves
       neighbouring and clock wires in a metal-only fix; and it did not name
       the two grade settings that 1.3 takes.
     - minor
     - Wording.
     -
     - Fixed in the plan

Review of ECO 2
---------------

The plan's section on ECO 2 and the interface chapter's rule for a pulse on
``int_req`` were reviewed before ECO 2's RTL and testbench patches were
written, against the requirements, the interface chapter, the plan and the
RTL with ECO 1's patch. The review applied the planned change to a scratch
copy of the RTL, kept a second copy of 1.3, and ran the project's testbench
on both in Verilator with two scratch tests: one puts a one-cycle request at
a chosen edge or walker, lane or controller state, the other sweeps it over
every edge of an operation's window with a second descriptor held behind the
first or issued late; every interrupted operation was reissued to its end
and compared with an uninterrupted run. It also traced the plan's nets in
1.3's layout netlist and the cells' functions in the kit's Liberty.

Worked and found as the text said: a pulse in the walker's REQUEST, RESPONSE
(during a refill) and MATCH states, at a boundary in ROOT, and during the last
symbol (the reissue with ``src_len`` 0 ends DONE with identical output); in
expansion with every lane busy and at the edge a symbol is taken; at the
acceptance edge and at the start edge of an expansion; at every 25th edge of
a ``keep`` 0 tag clear and at every edge round its end; with BAD_CONFIG; in
FLUSH, DRAIN and while the record is offered; with a configuration packet
held; across reset (pending request at reset, pulses while ``rst_n`` is low
and in the clear); two pulses; status priority in both engines; the sweep
over every edge (every pulse before the last boundary stops the operation,
every one after it leaves DONE, where 1.3 stopped 10 of 74 compression and
52 of 62 expansion operands); and the plan's formula against the RTL change,
net by net. Timing, a gate-level simulation and the equivalence were not part
of the review; the runs of release 1.4 cover them.

The three rows below were found and fixed in the plan, the interface chapter
and the fix's list before the patches were written.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 44
     - A descriptor Y waits behind X, and the controller keeps to 1.3's rule:
       ``int_req`` high until X's record is taken, low from the edge after
       the take edge T. The planned register kept a request at T for a held
       descriptor, so Y ended INTERRUPTED with nothing done; 1.3 runs Y to
       DONE (8 of 8 simulated cases, compression and expansion). The plan
       and the interface said that a level acts as in 1.3.
     - serious
     - ``int_pend' = window & ~record_accept & (op_stop | int_pend)``: a
       request at a take edge belongs to no operation, and the next window
       opens at the later of the acceptance edge and T+1, which is 1.3's
       condition for an uninterrupted operation. In gates the cluster's
       AOI21 takes the OAI21's place (A1 ``net1127``, A2 the flop's QN, B
       ``eco2_record_accept``); the other cells and nets stay.
     - ``pulse`` ("take_edge": pulses at T-1 to T+2 with nothing held, a
       descriptor held, one accepted at T, T+1 or T+2, and a configuration
       packet held; "twice": a pulse and then a level), and the control unit
       testbench's "halt at the take edge"
     - Fixed in the plan, the interface chapter and the list. Passes, run 31
   * - 45
     - The interface's reset table said that ``int_req`` is ignored until an
       operation starts. In 1.4 a pulse in the tag clear of the first
       operation after reset, after its descriptor was accepted, stops it
       with no progress.
     - minor
     - The table says that a request belongs to no operation until a
       descriptor is accepted, and that 1.3 and earlier ignore it until an
       operation starts.
     - ``pulse`` ("reset": pulses before, during and after reset, in the tag
       clear and at the first acceptance edge), and the control unit
       testbench's "halt after reset"
     - Fixed in the interface chapter. Passes, run 31
   * - 46
     - The plan's counts were wrong: the tie net ``spare_c16_low`` loses 11
       pins, not ten, and a tie cell drives 38 inputs of its cluster, not 41
       (27 stay on c16's after the fix).
     - minor
     - Corrected.
     - The spare-cell report on 1.4, which checks every listed pin and every
       unused spare's tie
     - Fixed in the plan. Passes, run 31

Review of the compact derivative
--------------------------------

The plan's section on the compact derivative was reviewed against the
requirements, the rest of the plan, 1.x's run records and the trial layouts
(run 36, and run 37 with the three spare settings), measured on copies of
their databases. Found as the text said: the outline (161.19 x 107.46 um is
the largest 3:2 die on whole rows and sites under 17,347 um2, and the
3,086 um2 split over band, channels, strip and margin); the west edge's
densest third (290 ``st_*`` pins on 746 tracks, about 350 places at the
two-track rule, 82% taken, 290 port buffers within 3.5 um of the edge, 289
port registers at x = 2.3 to 16.1 um, 55.6% of the strip's upper third
against 56.6% in 1.3, and 11.0 ps of port register spread in run 36's
sign-off); the clock entry; the straps in the channels and the 96 and 80 bump
sources; hold at SS and FF (+29.5 and +10.3 ps in run 36); the static drop
(0.89% on VDD and 1.02% on VSS); and, in run 37, the always-on spare flop
(``spare_c06_flop_3``, at most 6.5 um from its four registers), the rings
closed by 676 blockages while the ECO stage legalized its three hold buffers,
and 568 spares (2.53% of the synthesized cells). Run 36's first pin mapping
left 11 pins out of their third, and its ECO stage put ``hold4142`` into the
ring of cluster c03; both were fixed before the review and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 47
     - The specification's 54% starting utilization cannot hold in the
       slot. The macros (6,929.8 um2) and the scan-replaced cells (3,391.6
       um2) need a core of 18,766 um2 even at 55%, the check's upper bound,
       and a 3:2 die with 2.16 um margins reaches that only at about 173.2 x
       115.5 um (20,000 um2), 15% over 17,347 um2. The slot gives 63.79% in
       the floorplan check and 64.81% with the spares (own check, run
       37). The plan calls the 54% the 1.x slot's, ``flow/compact.mk``
       sets ``CHECK_UTILIZATION_TARGET`` and ``OWN_UTILIZATION_TARGET`` to
       64.0, and the plan says that every other 1.x target holds.
     - serious
     - The plan states the conflict with this arithmetic and that 2.0 misses
       the 54% target by construction. The compact checks keep the
       specification's 54 +- 1, the miss stands in signoff/pending under the
       utilization key with its figure, and the README's targets table gives
       2.0's figure as not met, until the owner of the requirements rules on
       it.
     - ``make compact-flow-check`` and ``compact-own-checks`` at the 54%
       target, which fail at 63.79% and 64.81%, and the pending list
     - The plan states the arithmetic and the miss, and the README lists the
       54% as not met by 2.0 (64.81%, run 38). The compact checks hold 2.0 to
       its planned 64 +- 1%, since they show that the floorplan is as
       planned; sign-off has no utilization check, so the miss can't stand in
       signoff/pending, whose rows must name a sign-off check. Open: the
       requirement is not met
   * - 48
     - The plan says that a register in bank channel 1 is 22 to 26 um from
       its nearest allowed cluster place, and that only a register low in
       channel 2 may stay out of reach. In both trials the registers out of
       reach are the walker's, legalized into channel 1 from over way 1's
       bank stack (``u_walker.src_consume[2]`` stood at (66.9, 44.3) after
       global placement). Allowed centres lie at x <= 31.7 um in the west
       strip and x >= 97.3 um in the tag channel at that height, 23.5 to 33.2
       um from the channel. In the layout of run 37 ``src_consume[2]`` at (63.0,
       44.4) is 31.2 um from the nearest allowed centre and 36.9 um from the
       farthest kind of cluster c24, added for it, and ``src_consume[0]`` at
       (60.2, 45.0) 28.5 and 34.3 um. The report counts 2 beyond reach. Run
       36 had 10 walker registers there, 4 of them 30.2 to 31.6 um from any
       allowed centre. Channel 2 holds no register below its mouth in either
       trial. Its 24 are cache registers in the top mouth, 7.3 to 13.2 um
       from every kind.
     - serious
     - Keep control registers out of the bank channels: the channel
       blockages are hard while the cells are legalized after global
       placement and soft again before the clock tree, so that the repairs
       and hold buffers still use the channels. Failing that, the plan names
       channel 1 east of x = 58.7 um (where the farthest kind of a 6.05 um
       cluster in the west strip can lie over 30 um away) with its registers and distances, and
       measures to cluster centres rather than to the clearance edge, which
       puts channel 2 at 32.2 to 41.9 um, not 29 to 38.
     - ``make compact-spare-report-placed`` and ``compact-spare-report``,
       with ``registers_in_channels_beyond_reach`` at 0 or equal to the
       plan's list
     - Fixed in the script: ``FLOW_SPARES_CHANNEL_CLEAR`` keeps the channels
       hard while the cells are legalized. Run 38: no register in a bank
       channel's body, 52 in the mouths, all within 13.2 um of every kind.
       The plan's distances are corrected
   * - 49
     - The plan calls the 607 nets east of channel 1 (55% of the free M6
       tracks) the busiest crossing, while its own table counts 671 west of
       the tag channel. The trial route puts the overflow at the tag
       channel's west side. In the layout of run 37 14 of the 16 gcell edges
       over the derated capacity lie at x = 87.8 to 89.5 um, y = 32.5 to 57.0
       um, where the M6 crossing meets the pin escapes of tag 0 and staging 0
       that face the tag channel, and none at channel 1 (run 36: 11 there and
       2 at channel 1). The tightest area is (86.6, 55.9) to (88.9, 58.1) at
       106% (run 36: 113%). The routed layout carries 631 nets on M6 at x =
       89.5 um against 602 at x = 66 um. On the map the tag channel between
       the staging macros averages 87% with 93% of its gcells at 80% or
       more, the bank channels 61% and 56%.
     - minor
     - The plan names the tag channel's west side as the busiest crossing
       and budgets it with the via stacks of the tag and staging pins that
       face it. The trial route lists the edges over capacity by region and
       fails on any over the real capacity.
     - ``make compact-trial-route`` and ``compact-congestion-map`` on each
       trial, and the router's violations at the route and ECO stages
     - Fixed in the plan. The congestion map's figures by region and the
       router's overflow count cover it; run 38 has 4 edges over the derated
       capacity and none over the real one
   * - 50
     - The plan blames cycle A's loss on the arbiter, which it says stood
       nearer the middle of the row in 1.3. In run 36 the arbiter's OR4
       stood at 40% of the row (x = 86.6 um) and 1.3's at 33% (x = 83.3 um).
       A lost to the address buffer instead. After the AO21 at (111.2, 85.7)
       the net runs 48 um west to an INVx8 in channel 1's mouth at (63.2,
       86.3), which drives eight macros centred from x = 46.8 to 150.7 um
       (110.3 ps of wire). The layout of run 37, with the same netlist, puts that buffer
       at (115.2, 88.2) and gives A +202.5, R +180.8 and M +115.1 ps at
       placement against the plan's +173.1, +138.4 and +92.3, its worst A
       path now at the west end. With propagated clocks at SS, A keeps
       +118.3 ps in run 36's sign-off and +137.5 ps on the layout of run 37
       (flow extraction, macro clock 123.5 ps before the launching flop).
       M falls to +43.6 ps there (``entry[54]`` to ``req_index[6]``, both in
       the tag channel, captured 47.2 ps early, of which 34.0 ps comes back as
       reconvergence pessimism) and the block to +34.6 ps. The loop's registers stand in the tag channel
       (all 62 ``entry`` and 13 ``req_index``), so the west strip's distance
       does not shorten it.
     - minor
     - The plan gives the address buffer's place as A's cause and takes the
       tree step's figures from the trial that is signed off. The placement
       keeps the last address buffer near the row's centre, at the tag
       channel's top (about x = 98 um), which bounds its farthest macro pin
       at about 44 um in x instead of 79 um. The tree step is also judged on the
       routed layout with propagated clocks.
     - ``make compact-tree-step`` on the placed layout and repeated on the
       routed one with propagated clocks, and sign-off's setup at SS on the
       macro address pins and the walker's registers
     - Fixed in the plan. The address buffer's place was not constrained:
       cycle A keeps +118 ps or more with propagated clocks in every layout,
       and the routed figures are in the plan's result (run 38)
   * - 51
     - The plan puts the farthest peak load from a pad of its own rail at
       the north-east corner. For VSS it is bank 2 of way 1 at the
       south-east corner, 61.5 um from the pad of the VSS bump at (125, 75)
       and 67.7 um from the one at (75, 25). The north-east bank 3 of way 1
       is 19.0 um from a VSS pad and 50.3 um from a VDD pad. Run 36's
       sign-off reads 6.41 mV (1.02%) on VSS at that macro, (150.67, 22.94),
       and 5.60 mV (0.89%) on VDD at ``macro_clock_buffer_0`` (36.9, 66.7) in
       the west strip, ahead of the north-east bank (5.33 mV). 1.4's worst
       VSS node was the same macro (7.39 mV, 75.3 um from its pad). The
       expected 0.9 to 1.2% holds.
     - minor
     - The plan names the worst load of each rail with its path (the M9 VSS
       straps over the bank at x = 145.3 and 151.6 um north to the pad's
       row, then M8 west to the pad's straps at x = 120.3 and 126.6 um), and
       the VDD spot at the macro clock buffers on the west strip's edge.
     - Sign-off's ``ir`` check and ``make compact-ir-map``, which give the
       worst node of each rail
     - Fixed in the plan; run 38's sign-off gives each rail's worst node
   * - 52
     - The plan follows 1.3's recipe of four clusters within 30 um of each
       control unit's centre, and places the walker in the west strip. The
       walker's registers are split, 108 in the west strip and 140 in the
       tag channel (all of ``entry``, ``req_index``, ``node``, ``state`` and
       ``steps``), so their centre (64.1, 43.2) lies in bank channel 1, with
       no allowed place within 30 um. The placement log reads 0 clusters for
       the walker and 1 for the unpacker, whose centre (59.7, 50.5) falls in
       the same gap (31 and 26 registers), against 3 and 3 in 1.3. Three
       walker registers have one cluster within 30 um.
     - minor
     - A unit whose registers stand on both sides of the cache gets a
       centre on each side for the recipe's second pass, and the floorplan
       text puts the walker's loop in the tag channel.
     - The placement log's clusters near each unit centre, and ``make
       compact-spare-report-placed``'s clusters within 30 um of each
       register
     - Not changed in the script: every register of both units has each
       kind within reach (run 38's spare report). The plan says why the
       centres get fewer clusters
   * - 53
     - The plan expects 0 to 1% SLVT and an idle ratio of 5.0 to 6.0%. The
       own checks on the layout of run 37 read 485 SLVT cells of 26,882 (1.80%)
       and 6.30% idle (0.536 of 8.510 mW). The route stage's repair resized
       3,166 cells, 2,480 of them by threshold, and left +34.6 ps (run 36 had
       no SLVT cell and +62.4 ps at the same point).
     - minor
     - The expected figures cover both trials, and the ECO stage gives SLVT
       back where slack allows (``FLOW_ECO_RECOVER_POWER``, as the grade
       does), with hold repaired after it.
     - The own checks ``slvt-share`` and ``idle-power`` on each trial
     - A layout of run 38's placement with ``FLOW_ECO_RECOVER_POWER`` ended
       at +30.9 ps of setup in the flow, against +120.8 ps without it, and
       its ECO stage moved a logic cell into a ring, so it was not kept. Run
       38's SLVT share and idle ratio are in the plan's result. Both are far inside
       their limits (35% and 15%)

Review of the power recovery
----------------------------

The plan's section on the power recovery was reviewed against the
requirements, release 2.0's records and the trial layouts (run 48 and its
sign-off, run 49), with sessions of its own on copies of 2.0's and run 48's
databases at SS and FF. Found as the text said: every one of 2.0's 979 SLVT
cells stood on a path with at least +151.9 ps, and the nearest of them
(``_23307_``, on ``position[0]`` to ``src_last``) keeps +79.5 ps in run 48
without SLVT, so 2.1 meets +30 ps without any of 2.0's SLVT; sign-off's
``rtl`` check proves every gate's enable (4,710 of 4,710 next states equal
to the RTL); no synthesis gate stands on the always-on branch, and
``spare_c06_flop_3`` is on it, 3.4 um from its four registers; the inputs
give 74% of the idle power; run 49 reads 28.07 mW at peak, +54.8 ps of setup
at SS and +8.75 ps of hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 54
     - The spares are 568 of 19,376 synthesized cells, 2.93%, above the
       plan's 2.7 to 2.9%, and the limit of 3% is 581 spares. One more
       cluster of 21 (589 spares) would be 3.04%. The spare report prints
       the share but never fails on it.
     - medium
     - The plan states that 2.1 keeps 2.0's 27 clusters, with 13 cells to
       spare under the limit, and the report holds the share to 1 to 3%
       (``--share-range``).
     - ``make lp-spare-report-placed`` and ``lp-spare-report``;
       ``lp-spare-report-fails`` (a netlist 600 cells short reads 3.03%)
     - Fixed. Passes, 2.93%, runs 50 and 52
   * - 55
     - Read literally, a spare flop on every branch that holds registers
       asks for one behind each of the 104 synthesis gates, which hold
       2,394 registers: 672 spares, 3.47%. A spare flop on the root branch
       clocks whenever the root gate is open, so a fix to a gated register
       (``u_source.next_data`` behind ``clockgate$_22``) needs more than
       the flop.
     - medium
     - A branch is the tree behind one of the RTL's four gates, as in 2.0.
       The synthesis gates stand inside those branches, and the spare
       report counts their registers for the branch in front of them. A fix
       to a gated register takes a spare flop of its branch with its clock
       pin moved onto the gate's output, or keeps it on the branch and holds
       its value through a spare AO22 on the gate's enable net.
     - ``make lp-spare-report`` (``--through-gates``)
     - Fixed in the plan. Passes, runs 50 and 52
   * - 56
     - Run 48 keeps 6 SLVT cells, all on paths that keep +49 ps or more as
       LVT: with the six in LVT, the block's worst setup goes from +54.84 to
       +49.02 ps, and ``clockgate$_60/ENA`` from +109.7 to +70.2 ps. The
       repair on global routes chose them when that enable read -5.5 ps on
       the estimate, and the recovery never gives them back. A check that
       only lists SLVT cells does not show whether they are needed.
     - medium
     - The ECO stage takes each SLVT cell back to LVT where the block keeps
       35 ps on extracted wires (``FLOW_ECO_SLVT_BACK``), one cell at a time.
     - The ECO stage's log; the own check ``slvt-share`` with its list
     - Fixed. All six went back, 0 SLVT cells, run 50
   * - 57
     - The plan does not name the unit that draws most. ``u_cache`` draws
       2.55 mW at peak in 2.0 and 2.38 mW in run 48, 37% of the standard
       cells, and its logic rose from 0.93 to 1.01 mW. 1.51 mW of it is
       ``arrive_line`` and ``refill_line``, which the RTL loads on every
       cycle (0.78 mW), and ``refill_line``'s drivers to the banks' write
       data (0.73 mW). Synthesis cannot gate them, and they draw because
       the workload drives ``l2_rsp_data`` whether or not it is valid.
     - low
     - The plan names the cache's line registers and their drivers as the
       floor that this release leaves, and says that the peak figure
       depends on the workload's input data.
     - ``make lp-power-breakdown``; sign-off's power
     - Fixed in the plan
   * - 58
     - The plan's account of port-input hold is wrong. No port register is
       gated (``in_data`` keeps its multiplexer, since its enable comes
       late; ``arrive_line`` has no enable; ``cmd_word`` is on the root
       branch), and their spread at FF barely moved (11.6 ps against
       10.6 ps). The latency does count: the input delay is taken from the
       reference register's early arrival and the capture from the late
       one, with no common path credited, so the 5% derates on a longer
       tree widen the gap (32.5 ps for ``in_data[5]`` at FF against 23.2 ps
       in 2.0). Every port input keeps at least +15.9 ps at FF, and 177 of
       the 767 port-input hold buffers are the route stage's padding for
       coupling (0.047 mW at idle). The ``HB1xp67`` port buffer is no slower
       than ``BUFx2`` at FF, so it gives hold nothing.
     - medium
     - The plan's section is rewritten from these figures. Repairing the
       port inputs without the padding was not tried: the padding is what
       keeps the block's hold at FF over 2.0's +7.7 ps, and idle power meets
       its target without it.
     - Sign-off hold at FF; ``make lp-hold-census``; the idle-power check
     - Fixed in the plan. Padding left, as stated in the README
   * - 59
     - The plan puts the stopped tree's idle power in its RVT buffers'
       leakage (0.021 mW). They leak 0.0053 mW, and 0.0185 mW is switching
       in the always-on path, the clock's input buffer, the mux and nine
       balancing buffers ahead of ``u_free_gate``.
     - low
     - The figures are corrected in the plan.
     - ``make lp-power-breakdown``
     - Fixed in the plan
   * - 60
     - Four of the expected figures miss run 48's: latency at SS 367.9 ps
       (expected 380 to 420), skew 31.8 ps (15 to 30), the static drop on
       VDD 0.84% (0.9 to 1.1%) and the spare share 2.93% (2.7 to 2.9%). None
       is a limit.
     - low
     - The table is taken from run 48 and its sign-off.
     - Run 50's sign-off
     - Fixed in the plan
   * - 61
     - The synthesis netlist has the test enables of all 104 added gates on
       one tie cell. In the layout all 108 gates trace to ``scan_en``, but
       the last proof step and sign-off's ``equiv`` hold ``scan_en`` at 0,
       so they would pass a layout that left one tied. Only the shift
       simulations cover it, and the plan names neither.
     - low
     - The plan names the scan shift simulation and the floorplan check's
       ``scan_enable`` item, which counts every gate's test enable on
       ``scan_en``'s tree (4,830 = 4,722 flops and 108 gates); the check
       now fails on a copy with ``clockgate$_1``'s test enable on a tie cell.
     - ``make lp-flow-check`` and ``lp-flow-check-fails`` in CI; the own
       check ``scan-shift``
     - Fixed. Passes, and fails on the bad copy

Review of the clock-matched release
-----------------------------------

The plan's section on the clock-matched release was reviewed against the
requirements, the records of 2.0 (run 38), 2.1 (runs 49 to 51) and the clock
trace (run 53), the code of the measures, a tree-stage trial (run 54, r2) and
the first 2.2 layout (r2, signed off in run 55), with sessions of its own at
SS and FF on sign-off's parasitics. Found as the plan said: the port
registers spread 8.4 ps at SS and 5.4 ps at FF (limit 55.5 ps); the clocks
of 2.0's and 2.2's port registers agree within about 2 ps at FF (sign-off's
FF port mean 148.2 against 146.2 ps); every one of 4,710 scan hops keeps
positive hold at FF in shift mode, the worst from a gated into an ungated
register at +10.5 ps (sign-off +9.0 ps); the always-on path draws 12.4 uW,
as in 2.0 and 2.1; idle power is 0.340 mW and leakage 0.066 mW against
0.440 and 0.073 mW; the spare report's ``--through-gates '^clockgate'``
rule takes the copies, and the report passes; sign-off's ``equiv`` check
proves the copied gates.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 62
     - The port timing target is held group by group, the group's worst
       figure against 2.0's, and single pins move further. On r2, 12 outputs
       clock out more than 10 ps earlier at FF than in 2.0's views with a
       5 fF load (``l2_req_addr[45]`` -31.4 ps, ``st_data[29]`` -23.2 ps),
       and 169 inputs need more than 10 ps more setup at SS (``ld_valid``
       +95.2 ps). Their clocks agree with 2.0's. Their data paths differ,
       since placement, port buffers and hold padding are new. A core tree
       balanced to 2.0's views loses up to 31 ps of hold on those outputs
       against 2.0's figures.
     - high
     - The integration notes and the README say plainly that the groups'
       figures match 2.0's and that the core must time its paths with 2.2's
       views, without a change to its tree. ``scripts/pin_timing.py``
       compares two releases' views pin by pin: on the release layout (run
       56) 244 inputs need more than 10 ps more setup at SS and 11 outputs
       clock out more than 10 ps earlier at FF (``l2_req_addr[45]``,
       -29.7 ps). A pin-by-pin bound would need layout constraints drawn
       from 2.0's views, which this release does not have.
     - Views check ``timing_same_SS`` and ``timing_same_FF`` (groups);
       ``scripts/pin_timing.py`` (pins, reported)
     - Documented, pin-by-pin matching left open
   * - 63
     - The west inputs' setup at SS reads 285.2 ps in r2's views against
       2.0's 256.6 ps. The plan assumed that only the clock moves the views:
       the worst paths, from ``rst_n`` and ``ld_valid`` into
       ``u_source.in_data``, pass a delay-cell port buffer, a buffer tree on
       the load enable and two hold buffers.
     - high
     - ``rst_n`` and ``ld_valid`` keep ``BUFx2`` port buffers
       (``FLOW_PORT_BUFFER_KEEP``), and the ECO stage takes the worst
       path's slowest RVT cells to LVT until it meets 2.0's figure
       (``FLOW_ECO_FAST_INPUTS``): 11 cells on ``rst_n``'s path.
     - ``make dropin-views-check``, runs 54 and 56
     - Fixed: 255.8 ps
   * - 64
     - The skew goal of 25 ps passes by 0.6 ps on r2 (24.4 ps), and the plan
       expects 24 to 29 ps. The earliest registers sit behind 2-register
       copies (``clockgate$_58_copy2`` at 274.3 ps), the latest behind
       10-register copies in the cache (``clockgate$_8_copy2`` up to
       299.6 ps), so sizing by load does not balance the copies fully.
     - medium
     - Not taken: wider spans (fewer small copies) moved the latency by 19
       to 21 ps and gave 21.5 and 26.8 ps of skew (run 54, r7), and copies
       of 8 or 10 moved it by 10 to 23 ps. The release layout keeps r2's
       tree; its skew is read in run 56.
     - Sign-off goal ``clock_skew_ns``
     - Open as a risk; see run 56
   * - 65
     - The plan says that sign-off's latency runs 10 to 14 ps under the
       tree-stage mean. That was measured against the final layout's mean
       without derates. Against run 54's tree-stage reading it runs 38 to
       46 ps under, so the plan's rule put 2.2 at 281 to 285 ps. Sign-off's
       ``clock_latency_ns`` is also the larger of the two modes' means: in
       r2 the shift mode's 263.0 ps, while the functional mean at the port
       registers is 260.6 ps.
     - medium
     - The plan's calibration is corrected. The goal stays on sign-off's
       figure, which is how its clock check measures latency; the integration
       notes give the functional mean beside it.
     - Sign-off goals ``clock_latency_ns``; run 56
     - Fixed in the plan
   * - 66
     - The clusters are cut by register count and span alone. A group that
       straddles a bank column, such as ``clockgate$_76``'s, from the west
       strip across the bank column to bank channel 1's mouth, is cut into
       copies of 9, 9, 2, 2, 5 and 9 registers. The 2-register copies clock
       14 to 17 ps before their siblings and give the worst same-gate scan
       hop (``clockgate$_76_copy2`` to ``copy1``, +9.6 ps at FF). Spare reach
       stays within its limits (channel registers within 12.96 um).
     - medium
     - Not taken, as for row 64: cutting along channels first and merging
       remnants would change the tree that the latency and port timing rest
       on, and the settings tried moved the latency by up to 21 ps.
     - Clock tree report; spare report
     - Open, listed in the README
   * - 67
     - The plan says a scan hop inside a group sees no skew. The chains are
       stitched at placement, before the copies exist: on r2, 767 of 4,710
       hops join two copies of one gate, 32 of them with 34 hold buffers.
       The census counts them as hops between two register gates.
     - low
     - The plan says so. Copying the gates before stitching was not tried.
     - Hold census (232 scan-hop buffers in run 56)
     - Fixed in the plan
   * - 68
     - The floorplan check's ``scan_enable`` item and its bad input run on the
       placed layout, before the 179 copies exist, and every proof holds
       ``scan_en`` at 0, so nothing checks the copies' test enables.
     - low
     - ``make dropin-gate-check`` runs the floorplan check on the final
       layout (5,009 test enables: 4,722 flops and 287 gates), and
       ``dropin-gate-check-fails`` sees it fail with
       ``clockgate$_1_copy1``'s test enable on a spare tie cell.
     - ``make signoff-2.2``
     - Fixed. Passes, and fails on the bad copy
   * - 69
     - The copies hang on the gates' enable nets and ``scan_en``'s leaf nets
       with no design repair at the tree stage: ``clockgate$_61``'s enable
       (an ``AND3x1`` driving 8 copies) reads 380 ps of slew against 320 ps,
       and ``scan_en``'s leaves 244 ps. The route stage's repair clears them
       (223 ps and 60 ps in the final layout), so only the tree stage's
       timing reads worse.
     - low
     - None needed for the release; the tree-stage figures of run 54 are
       read with this in mind.
     - Sign-off ``electrical``
     - Left, passes
   * - 70
     - The plan says the LVT tree leaks less than 2.1's RVT tree. Its 267 LVT
       cells leak 6.5 uW against 3.8 uW for 2.1's 632 RVT cells, and the
       gates 2.1 against 0.6 uW. The totals pass.
     - low
     - The plan is corrected.
     - Idle-power check (leakage 0.0665 mW)
     - Fixed in the plan
   * - 71
     - The macro taps miss their 27 ps lead: the macros of banks 2 and 3
       clock 19 to 27 ps after their driving registers, and the layout has
       84 hold buffers on SRAM inputs (2.0: 19, 2.1: 11). The plan does not
       mention the taps.
     - low
     - Not changed: the hold buffers stay within the count of 1,560, and
       peak power passes. Listed in the README.
     - Hold census
     - Open, listed in the README

Review of the wide-row derivative
---------------------------------

The plan's section on the wide-row derivative was reviewed against the
requirements, the architecture's sections on the cache and the tree step,
release 2.2's records and the patched RTL, with sessions of its own on run
59's trial placement and clock tree and on run 60's release layout at SS and
FF on the flow's parasitics, and with the power and IR figures of run 60's
sign-off. Found as the plan said: every path from a row macro into the
walker's entry keeps at least +439 ps on run 59's placement with the SRAMs'
10% derate and +509.6 ps on run 60's layout, and cycle R's worst path starts
at tag 1. A lookup granted in the cycle before a refill of its line reads both
rows at the edge that opens the refill cycle, misses the tag that is not yet
written and takes the line from ``refill_line`` through the bypass. The other
way's row is off in the refill cycle, and its output is never used, because no
lookup is in cycle R in the cycle after. On run 60's layout at FF the rows
clock at 119.5 and 119.6 ps against ``refill_line``'s 142.3 to 147.4 ps, the
worst hold on a row input is +32.1 ps (``wd_in[75]`` from
``refill_line[210]``), and no hold buffer stands on an SRAM input. With the
enable, a response in the first cycle after reset, two responses back to back
and an error response behave as in 2.2, and the scan shift check passes all
eight chains. With no lookup or refill both rows' ``ce_in`` are low, and every
macro's clock buffer hangs below the root gate, so the macros' clocks stop
with it. Sign-off's IR puts the worst drop at way 1's row, 1.13% on VDD and
1.20% on VSS at peak, which is 1.41% and 1.50% at 1.25 times peak. The start
of placement lies at 54.61%. The SRAM derate that run 59 missed on the row
macros is recorded in run 59 and is not listed again.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 72
     - The plan says that ``arrive_line`` loads only with a valid response
       so that synthesis gates it. Synthesis does not gate it. In the
       netlist of runs 59 and 60 all 256 bits are flops on the root gate's
       clock, each behind an ``AO32x1`` hold multiplexer (``_26844_`` for
       bit 0), and synthesis keeps 104 gates for 2,395 bits as for 2.1
       ("886 with a late or untimed enable"). The enable is
       ``l2_rsp_valid``, which arrives 600 ps into the cycle. At peak
       (run 60's sign-off) the 256 flops still draw 0.221 mW and
       ``refill_line``'s 0.222 mW, all of it in their clock pins. Run 59's
       record says that the enable adds gates.
     - low
     - The plan says that the enable is a hold multiplexer, because a gate
       cannot take its enable from a port input with 600 ps of input delay,
       and counts the two registers' 0.44 mW in the peak figure.
       ``refill_line`` can load only when ``arrive_valid`` is set. That
       enable comes from a register, so synthesis can gate its 256 flops,
       and the line is read only while ``refill_valid`` is set, in the
       cycle after.
     - Synthesis register record (``registers.tsv``); sign-off's power by
       instance
     - Fixed: ``refill_line`` loads with ``arrive_valid`` (108 gates for
       2,651 bits), the plan says why ``arrive_line`` keeps its multiplexer;
       the arrival enable's mutants stay killed (``make wide-mutants``)
   * - 73
     - The plan puts the word and way selects of bit ``i`` between the
       rows' pins at one height, and it explains cycle R's loss by a select
       near the rows. The data channel is a soft blockage, and no select
       stands in it. In run 60's placement 336 of way 0's 426 read-data
       loads stand in the tag channel (median x 74.1 um) and 90 in the band,
       and of way 1's 393, 233 stand in the tag channel, 155 in the band
       and 5 in the channel. The read nets cross way 0 on M6 (512 nets at
       its pin edge in the global route), where the die's tightest area
       (98.0 to 100.3 um, 105%) and its one overflowed gcell edge (117.42
       um, capacity 3, usage 4) lie. Cycle R's worst path (+112.8 ps) has
       its way select at (73.5, 17.6) um. It runs to the walker's entry
       multiplexer at (118.1, 87.8) um, beside ``refill_line`` and the
       lanes' entry registers, and back to ``u_walker.entry[24]`` at
       (73.8, 77.8) um, which is about 165 um of wire and 137 ps in its
       last two cells.
     - low
     - The plan says that the selects stand beside the tag compare and the
       response multiplexers beside ``refill_line``. It counts the read
       nets' M6 crossing over way 0 against the about 1,070 free tracks
       there, and it names the detour as cycle R's loss against 2.2. Run 60
       routed with no violation, so the floorplan stays.
     - Tree step report; global route and congestion map by region
       (``make wide-trial-route``, ``wide-congestion-map``); sign-off
       ``routing``
     - Fixed in the plan
   * - 74
     - The IR paragraph's arithmetic is wrong. The drop is taken at SS,
       0.63 V, where a row draws 12.7 mA at peak and 15.9 mA at 1.25 times
       peak, not 11.4 mA at 0.7 V. Its 1.1 to 1.75% at 1.25 times peak is
       held against 2.4%, which is the limit at peak. At 1.25 times peak
       the limit is 3%. The pads at x = 125 um span 117 to 133 um. They
       cover the channel's west part and 1.06 um of way 0 and no part of
       way 1, and way 0's west edge lies 9.8 um from the bumps at
       x = 75 um. Run 60's sign-off gives way 1's row 1.13% and 1.20% at
       peak and way 0's row 0.78% and 0.83%, so only the text is wrong.
     - low
     - The paragraph is recomputed at 0.63 V. It compares the figure at
       peak with 2.4% (or 1.25 times it with 3%), places the bumps as they
       stand and gives run 60's figure at each macro.
     - Sign-off ``ir``; ``make wide-ir-map``, ``make wide-placed-ir``
     - Fixed in the plan
   * - 75
     - Five figures miss their sources. Each row macro has 11 control and
       clock pins (``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``), so the
       data channel faces 22, not 20. The band over the rows is 26.97 um
       (113.13 less 86.16), not 24.8 um. Each 4.32 um of M6 holds 67.5
       tracks and a VDD and a VSS strap, with about 56 tracks free, not 22
       of 27 (the ratio holds). Release 2.2 has 568 spares of 19,376
       synthesized cells, 2.93% (run 56), not 2.5%, and 3.0's 589 of
       19,669 are 2.99%. The 1.51 mW of 2.1's peak in the line registers
       is run 48's. Run 42 measured 1.4 and 2.0.
     - low
     - The figures are corrected in the plan.
     - The macro's LEF and the floorplan log; the spare report (share)
     - Fixed in the plan
   * - 76
     - Found by sign-off, not by the review: run 60's first release layout
       met every check but the skew goal, 31.7 ps against 25 ps. The plan
       put each row macro's clock buffer at its pin, and the tap's own buffer
       then drove both 30 to 50 um wires, which slowed every flop below that
       tap. With a feed buffer beside the tap the skew still read 26.7 ps,
       and the scan hops took 326 hold buffers against 319, from spare flops
       and walker flops on the compress branch clocked early and the source
       unit's and the free branch's flops clocked late.
     - medium
     - A feed buffer beside the tap drives the long wire for the row macros
       only, and the tree stage, before its hold repair, and the ECO stage
       size the clock cell in front of the earliest or latest flops one
       flavour or size at a time (``flow/skew_trim.tcl``). The plan's clock
       section says so.
     - Sign-off goal ``clock_skew_ns``; hold census
     - Fixed. 19.3 ps of skew by the clock report and 317 scan-hop buffers in
       run 61

Review of the mends of release 3.1
----------------------------------

The mends were reviewed against the interface chapter and the RTL of every
unit, edge by edge through the reset pipeline after a one-edge reset and
through every place that writes a target byte, with a scratch testbench on
the RTL before and after the mend. Found as the patch says: every unit's own
reset acts at the same edge, three edges after the low one, every port
handshake takes ``rst_n`` directly, and the credit count was the only state
that ``rst_n`` alone clears and that the units change in between. The flush
can lack room only with a ``tgt_len`` of 0, a nonzero ``bit_offset`` and no
symbol written, and the command unit reads ``walk_status`` only with
``walk_done``, at the edge at which FINISH writes both. Resets of two or more
low edges behave as before.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 77
     - The command unit's interrupt register is not reset. A request at an
       edge of the reset pipeline stays pending through the tag clear and is
       dropped by the first idle cycle after it, which comes one edge before
       the earliest acceptance, so no operation sees it. The margin is that
       one edge.
     - low
     - None in 3.1, which adds no other change.
     - No test aims at it
     - Open, in the README's open points
   * - 78
     - The walker unit testbench's model flushes into a full target as
       releases 1.0 to 3.0 do. It never drives that case, so it passes on
       3.1's walker.
     - low
     - None; the top testbench's ``limits`` run checks the case.
     - The ``limits`` run
     - Open, in the README's open points
   * - 79
     - Found by sign-off's mutant check, not by the review: with the flush
       cases after the ``limits`` run's zero-length group, the run's later
       operations drew other random values, and mutant 99 (a walker compare
       stuck in ``child_maybe``), which 3.0's run catches, survived.
     - medium
     - The cases run at the end of the ``limits`` run, whose earlier
       stimulus is then 3.0's.
     - Sign-off ``mutants``
     - Fixed: 3.0's seven survivors, 17 of 20 in control logic (runs 66, 67)
   * - 80
     - Found by the idle-power check, not by the review: the first layout
       leaked 0.0736 mW against the limit of 0.073 mW, with 2,249 LVT cells
       against 3.0's 1,713.
     - medium
     - The ECO stage gives setup slack above 35 ps back as leakage, with
       SLVT barred (``flow/mend.mk``).
     - Idle-power check
     - Fixed: 0.0688 mW (run 66)

Review of release 2.3's ECO
---------------------------

The ECO's connections were read against 2.2's layout netlist before the
stage was written: every load of 2.2's ``send`` and of its inverse, and each
register that reads them, with what the cache's reset register does to it.
The three-step proof settles the function; the rows below are what the
review and the checks found besides.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 81
     - Found by the views check, the hold census and the spare report, not
       by the review: 2.3 laid out anew by 2.2's recipe clocked the L2
       outputs out 49.3 ps later than 2.0's at SS (bound 10 ps), took 329
       hold buffers on scan hops (limit 319) and set 589 spares, 3.04% of
       the cells (run 69).
     - high
     - 2.3 is an ECO on 2.2's final layout, which keeps 2.2's placement,
       tree, chains and spares.
     - ``mend23-views-check-2.0``, ``mend23-hold-census``,
       ``mend23-spare-report``
     - Fixed: 2.2's figures (run 70)
   * - 82
     - ``mend/eco23.txt`` names 2.2's synthesized cells (``_30721_``,
       ``_31218_`` and others), which hold only for 2.2's database as make
       rebuilds it.
     - low
     - None; the ECO stage stops on a name that it does not find, and the
       proofs fail on a wrong connection.
     - ``mend23-equiv``; 2.2's final DEF at its recorded MD5 sum
     - Open, in the README's open points
   * - 83
     - The ECO logic is synthesized for area, with no clock, and no repair
       runs on its paths after placement.
     - low
     - None; its paths keep +61.7 ps of setup and +67.7 ps of hold or more,
       and the block's worst is 2.2's.
     - Sign-off ``slack``
     - Open, in the README's open points
