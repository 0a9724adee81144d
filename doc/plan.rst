Mehsana-CMP block plan
======================

``cmp_unit`` is the dictionary compression and expansion unit that each core of
the processor carries. It takes operation descriptors and configuration
packets from the core, streams the source operand in over a 256-bit load
channel, walks or reads a dictionary in memory through a private two-way cache,
and streams the target operand out over a 256-bit store channel. It is built
flat in ASAP7 as one level, for 900 MHz at SS (0.63 V, 100 C) with 5% OCV. The
logic is about 23,000 standard cells around 12 SRAM macros (the first
synthesis, in the Size section, corrected the earlier estimate of 50,000).

This chapter is the specification of the block with its floorplan and
clocking. What you see at the ports is specified in the interface chapter, and
the cache and its protocol models in the cache chapter. A figure here that
no run has produced yet is marked as an estimate, and the first synthesis and
trial placement replace it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Unit
     - Module
     - Role
   * - Command
     - ``cmp_command``
     - Descriptors, configuration packets, completion records, interrupt
       stop, input and output byte counters, clock gate enables
   * - Source buffer
     - ``cmp_source``
     - Load channel, three-beat buffer, byte aligner (8-byte window for the
       walker, bit stream for the unpacker)
   * - Target buffer
     - ``cmp_target``
     - Store channel, byte steering from the packer or the staging drain
   * - Cache
     - ``cmp_cache``
     - Tags, banks, request arbiter and crossbar, tag compare and way
       select, four miss registers, L2 port
   * - Walker
     - ``cmp_walker``
     - Compression tree walk
   * - Lanes
     - ``cmp_lane`` (``LANES`` copies)
     - Expansion of one symbol each
   * - Dispatch
     - ``cmp_dispatch``
     - Symbol dispatch, output offsets in symbol order, staging writes and
       drain
   * - Packer, unpacker
     - ``cmp_packer``, ``cmp_unpacker``
     - 9 to 13-bit symbols into bytes and back
   * - Wrappers
     - ``cmp_clock_mux``, ``cmp_clock_gate``, ``cmp_sram_bank``,
       ``cmp_sram_tag``, ``cmp_sram_staging``
     - Kit clock cells and memory macros

The packer and unpacker run as a separate pipeline, decoupled from the
dictionary engine by small FIFOs, which keeps packing from slowing the walk. The
HP-DC chip separates its packer in the same way ("HP-DC data compression
chip", Hewlett-Packard Journal, June 1989, the IOC section). Lengths and the
input and output byte counters are 20 bits wide, as the counters of that chip
are (same article, the MPI section), so the core splits a larger operand into
pieces.

The cache serves one lookup per cycle, because both single-port tag macros
are read for each lookup. Its crossbar is therefore an arbiter over
``LANES + 1`` requesters (requester 0 is the walker, requester 1 + k is lane
k) that drives one address to all ten cache macros, and a return path that
selects the bank, then the way, and broadcasts one 64-bit entry beside the
256-bit refill line. Arbitration is round robin.

Tree step
~~~~~~~~~

One step of the compression walk takes three cycles, and the loop can't be
pipelined further, since each entry address depends on the entry before it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - A
     - The arbiter grants and the entry address reaches the ten macros.
   * - R
     - Banks and tags are read. Each bank channel selects its bank by
       address bit 3 and the tag channel selects by bit 4, both known since
       cycle A, so the hit drives one 64-bit way select beside the tag
       compare. The entry is registered in the walker.
   * - M
     - The source bytes that follow are compared with all listed children at
       once (up to five children against the 8-byte window), and the next
       entry address is registered.

A character entry that lists more children through a sibling descriptor takes
another step for it. On cache hits the walker takes one step per three cycles.

Expansion lane
~~~~~~~~~~~~~~

A lane reads its symbol's entry (cycles A and R), decodes the length,
characters and parent index (D), and writes up to seven characters to the
staging memory at the symbol's output offset plus the entry's offset (W). A
multi-entry string repeats A, R and D through its parents. The dispatcher
hands symbols to lanes in order and assigns output offsets one per cycle,
strictly in symbol order, each as soon as the symbol's first entry gives its
length, so no later symbol writes before an earlier one has its place.

The staging memory takes one write per cycle, since a write that crosses a
word uses both macros. A write arbiter grants the oldest waiting symbol first,
and a lane holds its decoded entry and takes no new symbol until its write is
granted. The drain reads a staging word only after all symbols covering it
have been written, and not in the cycle in which a lane writes it.

Misses
~~~~~~

A miss allocates one of four miss registers, or joins the register that
already holds the line, and the register records each waiter with its bank.
The refill writes the line into the way not used most recently, in a cycle in
which no lookup reads the cache. It broadcasts the line with the waiter mask,
and each waiter takes its entry in that cycle. The cache chapter gives the
cycle rules and the models that check them.

Clocks and modes
----------------

``clk`` and ``scan_clk`` meet in the clock mux at the west edge, selected by
``test_mode``. The root clock gate follows it directly, so that an idle unit
stops its whole tree where the clock enters. Beside it, an always-enabled gate
of the same cell drives a short branch that never stops. That branch clocks
the two ``rst_n`` registers, a ``cmd_valid`` sampler and the gate enable
register, under ten flops in all. It is balanced to the gated tree, because
these are port registers and must be clocked near the mean arrival.

.. code-block:: text

   clk, scan_clk -> clock mux (test_mode) -> clk_root
   clk_root -> always-enabled gate  -> clk_free      reset and cmd_valid registers, gate enable
   clk_root -> root gate            -> clk_core      command, source, target, cache
   clk_core -> compression gate     -> clk_compress  walker, packer
   clk_core -> expansion gate       -> clk_expand    unpacker, dispatch, lanes, staging

The gate enable is a level, recomputed in each cycle over all sources of
pending work. It holds the root gate open while reset or the tag clear runs,
while ``cmd_valid`` is high or a command is held, while an operation runs, and
while a record or a store beat is pending, a refill is outstanding or a credit
is away. The ports' ready and valid flops are driven low before the gate
closes, so the ports stay quiet while the tree is stopped. An operation starts
no earlier than the second edge after the gate opens, so that each input
register (``int_req`` among them) holds a fresh value. The unit gates stop the
walker and packer during expansion, and the lanes, unpacker and staging logic
during compression. ``scan_en`` drives the test enable of all gates.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 44

   * - Mode
     - Clock
     - Held by case analysis
     - Timed
   * - ``func``
     - ``clk``, 1.111 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - All functional paths, ports at the budgets below
   * - ``shift``
     - ``scan_clk``, 10 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - Scan chains, ports against ``scan_clk``

``test_mode`` changes only while both clocks are stopped. Uncertainty is
35 ps for setup and 8 ps for hold in both modes. Setup is signed off at SS,
and hold at SS and FF.

Resets
------

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset. ``rst_n`` goes through two registers on the free branch
in ``cmp_command``, which sends an active-high reset to the units, and each
unit registers it once more before use, so the fanout is a replicated reset
pipeline rather than one large net. While the pipeline is active, all clock
gates are forced open, and reset reaches all flops even when the unit was idle
with its tree stopped. Port ready and valid flops take ``rst_n`` directly and
clear at the first edge at which it is low, so no port accepts a transfer
while the logic behind it is in reset. The tags are then cleared in 256
cycles, during which all readies stay low and nothing is requested. The
interface chapter gives the effect at each port.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 16 36

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Dictionary data
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.00
     - Two ways of four banks, one 64-bit entry of each 32-byte line per
       bank, 256 sets
   * - Tags
     - ``fakeram7_256x34``
     - 2
     - 8.93 x 42.00
     - One per way, valid bit and address bits [45:13]
   * - Expansion staging
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - 2 KB circular byte buffer, even and odd 64-bit words, masked writes

The 16 KB cache holds 2,048 entries. Each macro sits behind a wrapper module.
The kit's simulation models of these macros OR their writes, return X with
``ce_in`` low, or have the wrong ports, so the project keeps models of its own
with the LEF port names. The macro views are abstracts with typical timing
only, so they carry a 10% derate, and any timing or power figure that rests
on them is an estimate.

Budgets
-------

Cycle
~~~~~

At SS each cycle has 1,111 ps less 35 ps of uncertainty, 1,076 ps, and about
5% of derate, 54 ps, which leaves about 1,020 ps for logic and wire. The
figures below are estimates until trial placement shows each cycle of the
loop with its margin, which it must before the RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Cycle
     - Path
     - Used (ps)
     - Spare (ps)
   * - A
     - Arbiter 150, address select 80, address to ten macros over about
       130 um 260, macro setup 55 (50 ps from the Liberty plus 10%), early
       macro clock 30
     - 575
     - 445
   * - R
     - Macro clock to output 240 (218 ps from the ``fakeram_256x64``
       Liberty plus 10%), tag compare 130, bank and way select 80, 60 to
       100 um of wire to the requester 100, register setup 30, less the
       early macro clock 30
     - 550
     - 470
   * - M
     - Child compare against the window 150, winner select 80, next index
       select 100, index and step checks 60, wire to the arbiter 100,
       register setup 30
     - 520
     - 500

Cycle R carries the part that placement can spoil, the wire from the tag
channel to the walker and lanes. The way select therefore sits beside the tag
compare and drives one 64-bit bus, instead of fanning the hit out to both bank
channels. LVT and SLVT cells are used on this loop where it needs them.

Throughput
~~~~~~~~~~

A lane takes four cycles for a single-entry symbol (A, R, D, W). It must
start cycle A of its next symbol directly after W, or it falls below 0.25
symbols per cycle by itself. The shared lookup port grants each of
``LANES`` busy lanes one cycle in ``LANES``, so the rate per lane is the
smaller of 0.25 and 1/``LANES``:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 2
     - 3
     - 4
     - 5
   * - Symbols per lane per cycle
     - 0.25
     - 0.25
     - 0.25
     - 0.20

Two to four lanes keep the required 0.25, and four use the lookup port fully.
One refill cycle in the window then reads below 0.25, so the rate is stated on
cache hits, like the walker's, since the L2 latency lies outside the unit. The
testbench measures it over whole rounds of four grants on a dictionary of at
most 2,048 entries that has been read once.

Ports
~~~~~

The west edge carries 703 pins and the north edge 305. West inputs and outputs
have 400 ps outside the block, which leaves 676 ps inside after the 35 ps of
uncertainty, less derate. North inputs have 600 ps outside and outputs 550 ps,
which leaves 476 ps and 526 ps inside. Ports are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF. Port
registers sit at the pins, and their clock must arrive within 5% of the period
(55 ps) of the mean at each corner, the free branch included.

Hold into the macros
~~~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold at each corner, 55 ps with the derate, and the
hold uncertainty adds 8 ps, so a macro input must change no earlier than 63 ps
after the macro's clock. At FF a scan flop's clock to output is only about
40 ps. With the macros clocked at the mean arrival, all 968 macro
inputs would need hold buffers. The macros are therefore clocked 25 to 30 ps
early at FF, from an earlier tap of the register tree, which gives 2 to 7 ps
of margin before any buffer. Cycle R gets the same time back, and cycle A
pays for it. The channels keep room for a few hold buffers on each macro input
all the same.

Leakage
~~~~~~~

At SS an SLVT inverter leaks 39 nW, an LVT one 6 nW and an RVT one 1 nW, and
an SLVT flop 131 nW. SLVT on the allowed 35% of 23,000 cells, 8,000 cells at
39 to 131 nW each, would cost about 1 mW for a usual mix of gates and flops.
That is near a tenth of the estimated full-load standard-cell power of 20 mW,
against an idle limit of 15% (3 mW). With the root gate closed, leakage is
nearly all of the idle power, so synthesis uses RVT and LVT only, repair takes
SLVT on critical paths alone, and leakage recovery swaps cells back to a
higher Vt wherever slack allows.

Outline
~~~~~~~

Utilization counts the scan-replaced standard cells and the macros over the
core at the start of placement, and starts at 54%. The die is a 3:2
rectangle, and the core sits 2.16 um inside it on each side.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Item
     - Area (um2)
     - Source
   * - 8 x ``fakeram_256x64``, 16.72 x 42.00
     - 5,618
     - LEF
   * - 2 x ``fakeram7_256x34``, 8.93 x 42.00
     - 750
     - LEF
   * - 2 x ``fakeregfile_128x64``, 8.36 x 33.60
     - 562
     - LEF
   * - Macros
     - 6,930
     -
   * - Standard cells after scan replacement, with taps
     - 3,420
     - run 03 (trial placement)
   * - Core at 54%, (6,930 + cells) / 0.54
     - 19,166
     - run 03
   * - Die at 3:2
     - 174.96 x 116.64 um
     - run 03
   * - Core
     - 170.64 x 112.32 um
     - run 03

The outline is fixed at RTL freeze from the measured area. The core may be
as low as 123 um, too low for a column of three 42 um macros (126 um), so the
bank columns are two macros (84 um) tall. That leaves a band of about 39 um
above them for the lanes, the dispatcher and the L2 port. The staging macros
stand in that band on the columns of channel 1, which makes those columns
117.6 um tall. The figures below use a die of about 190 x 127 um, near the
smallest estimate.

Floorplan
---------

The west edge carries the core channels: the load beats on the lower third,
the store beats on the upper third, and clock, reset, command, response,
interrupt and scan in the middle. The L2 port is on the north edge over the
cache. West pins are on M4 and north pins on M5, both at a 48 nm pitch, so
703 pins on a 124 um edge use one track in four.

.. code-block:: text

                           north edge: L2 port pins over the cache
   +--------------------+-----------------------------------------------+
   | st_   target buffer|  s0 |   |  s1 | lanes, dispatch, L2 port,     |
   | pins  packer       |     |   |     | miss registers, refill line   |
   | cmd_  command      +-----+   +-----+   tag logic   +-----+   +-----+
   | rsp_  clock root   |  w0 |   |  w1 |               |  w0 |   |  w1 |
   | clk   unpacker     |  B1 |ch1|  B1 +-----+---+-----+  B3 |ch2|  B3 |
   | ld_   source buffer|  w0 |   |  w1 | tag | t | tag |  w0 |   |  w1 |
   | pins  aligner,     |  B0 |   |  B0 |  0  | c |  1  |  B2 |   |  B2 |
   |       walker       |     |   |     |     | h |     |     |   |     |
   +--------------------+-----+---+-----+-----+---+-----+-----+---+-----+

The bank macros stand in four columns of two, 84 um tall and flush with the
south edge. Banks 0 and 1 of both ways face each other across channel 1, and
banks 2 and 3 across channel 2. The tag macros stand between the two pairs and
face each other across the tag channel, which holds the tag compare, the bank
select by bit 4 and the way select. The macros have their pins on the west
edge, so way 0 banks and tag 0 are flipped (MY) to turn their pins toward
their channel, and the columns without pins toward each other stand back to
back. Each channel is 16.42 um wide and carries the write data, the address
buffers and the hold buffers of its macros, at no more than half density. The
cache is placed from the east edge, and its row is 4 x 16.72 + 2 x 8.93 + 3 x
16.42 = 134 um wide, which leaves 53 to 60 um of core at the west for the
command, source and target buffers, the packer, unpacker and walker.

The band above the macros holds the lanes and the dispatcher, and the L2 port
registers, miss registers and refill line under the north pins. The staging
macros stand on the bank columns of channel 1, mirrored so that they face
each other, and flush with the channel's walls, so the channel runs on
between them without a notch of short rows. The walker and the arbiter lie
west of channel 1, between the aligner and the cache.

Channels and taps
~~~~~~~~~~~~~~~~~

The tap inserter places no tap in a row segment shorter than 14 um, and a
12 um channel would leave rows of under 10 um between the halos, with no well
taps at all. The channels are therefore 16.42 um wide, so that the rows
between the 1.08 um halos are 14.26 um long and get their taps. Everywhere
else a macro is flush with the core edge or with another macro, or leaves rows
of at least 14 um. The early sign-off run checks the taps, and the floorplan
check in CI checks the keep-outs and macro orientations.

Power grid
----------

VDD and VSS bumps stand on a 50 um checkerboard from (25, 25), VDD first, and
feed the grid only there. Each bump lands on a 16 um square pad (assumed,
since only the pitch is given), and a bump counts only if its whole pad lies on
the die. On a die of about 190 x 127 um the columns at x = 25, 75, 125 and
175 um count (the last pad ends at 183 um) and the rows at y = 25 and 75 um
count. The row at y = 125 um would need a die at least 133 um tall. That gives
four bumps for each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps (x, y in um)
   * - VDD
     - (25, 25), (125, 25), (75, 75), (175, 75)
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75)

The sources for IR analysis are the strap points of the bump's rail
inside its pad, not the whole top layer. M1 and M2 carry the rails. M5
straps cross the rails and the macros' M4 supply pins. M6 and M7 straps, which
take signal tracks over the channels, carry current up to M8 and M9, whose
straps, each a VDD and VSS pair, run under each bump row and column. Signals
use M1 to M7 only.

Peak power is expansion with every lane busy on multi-entry strings. It is
about 20 mW of standard cells (an estimate, measured from the workload window
later) plus 21.4 mW of macros at the specification's figures (8 x 2.0 mW, 2 x
1.2 mW and 2 x 1.5 mW), 41.4 mW in all. At 0.63 V that is 66 mA, or 16.4 mA
for each bump of a rail, and 20.5 mA at 1.25 times peak power.

The specification allows 3% static drop on each rail at 1.25 times peak
power. Drop scales with current, so that is 2.4% at peak power, 15.1 mV on
each rail. The drops of the levels add, so the budget is shared between this
block and the chip above it, and within the block between the layers:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the path, on each rail
     - Share (mV)
     - At peak
   * - Chip above the block, to the bump pad
     - 3.0
     - 0.5%
   * - M8 and M9 straps and their vias from the pad
     - 2.5
     - 0.4%
   * - M6 and M7 straps and vias
     - 2.5
     - 0.4%
   * - M5 straps and the vias down to M2
     - 3.0
     - 0.5%
   * - M1 and M2 rails to the cell
     - 4.0
     - 0.6%
   * - Total
     - 15.0
     - 2.4%

The block itself must stay within 12 mV (1.9%) from its bump pads. The
sign-off run measures that drop against the specification's 2.4%, and the run
record compares it with the 12 mV share. The integration notes give the chip's
share.

Test
----

All flops are replaced by scan flops after the floorplan. The kit's scan flop
(SDFH) has only a QN output, so the chains invert at each flop, and scan
patterns must allow for it. The flops are stitched by location into eight
balanced chains after global placement, ``scan_in[k]`` to ``scan_out[k]``,
which keeps the chain wiring short. ``scan_en`` drives the test enable of
the clock gates and gets a separate buffer tree. No chain needs a lockup latch,
since all flops share one clock in each mode. A scan shift simulation runs
through every chain.

Verification
------------

The specification and a reference model come before the RTL. The
self-checking testbench ``cmp_unit_tb`` is written from the specification and
compares each target byte and record with the reference model. Its
runs are chosen with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Sustained compression and expansion on a warm cache, the throughput
       figures and the power windows
   * - ``round``
     - Compression then expansion giving the source back, at symbol sizes 9
       and 13
   * - ``l2``
     - Misses, shared lines, responses out of order, credits and L2 errors
   * - ``stall``
     - Back-pressure on each channel and gaps in the source beats
   * - ``interrupt``
     - Interrupts at each kind of boundary, reissue, and output identical to an
       uninterrupted run
   * - ``limits``
     - Target full, pieces and ``more``, zero lengths, bad configuration,
       dictionary errors, the step limit and the span rule
   * - ``reset``
     - Reset alone in mid-traffic on each port, an access in the first
       cycle after reset, reset with the gate closed
   * - ``review``
     - The failing cases of the design review
   * - ``vectors``
     - Fixed vectors from the project's test cases

The ``workload`` run prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Meaning
     - Bound
   * - ``walk_cycles_per_step``
     - Cycles over tree steps in a steady compression phase on a warm cache
     - at most 3.0
   * - ``expand_symbols_per_lane_cycle``
     - Symbols retired over whole rounds of single-entry strings on a warm
       cache, over cycles times ``LANES``
     - at least 0.25
   * - ``peak_start_ns``, ``peak_end_ns``
     - Every lane busy on multi-entry strings, the window for power and IR
     -
   * - ``idle_start_ns``, ``idle_end_ns``
     - Idle with the clock running, for the idle power check
     -

The cache's miss and refill protocol is model-checked before its RTL is
written, with ``make model``, as the cache chapter describes. Sign-off runs on
the level ``cmp_unit`` with the modes ``func`` and ``shift``, configured in
``signoff/cmp_unit.toml`` with the specification's limits. CI runs the
testbench and design checks, the flow through global placement, the
equivalence check of that netlist, the early sign-off run and the floorplan
check. ``make signoff`` rebuilds the block from a clean checkout to GDS and
runs the full sign-off, the scan shift simulation, a four-state simulation in
which no control output is unknown after reset, and the idle power check.

Size
----

The first synthesis of the complete RTL (run 01 in runs/, commit 5ceafd1,
``LANES`` = 4, every unit kept apart for the count) gave these figures at SS
with RVT and LVT cells. Areas are the cells' Liberty areas before scan
replacement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Area (um2)
   * - ``cmp_cache``
     - 6,220
     - 861
   * - ``cmp_target``
     - 4,078
     - 556
   * - ``cmp_source``
     - 3,878
     - 544
   * - ``cmp_dispatch``
     - 3,173
     - 432
   * - ``cmp_lane``, 4 copies
     - 1,718
     - 240
   * - ``cmp_walker``
     - 1,373
     - 181
   * - ``cmp_command``
     - 1,358
     - 193
   * - ``cmp_packer``, ``cmp_unpacker``
     - 781
     - 103
   * - ``cmp_unit`` and wrappers
     - 158
     - 14
   * - Total standard cells
     - 22,749
     - 3,123

The requirements estimated about 50,000 cells. A lane costs about 430 cells,
so no legal ``LANES`` comes near that figure, and the planned size is
corrected to about 23,000 cells and 3,100 um2 of standard cells before scan
replacement. No logic was added or cut to reach a number.

``LANES`` is 4, the largest count that keeps 0.25 symbols per lane and cycle,
and the count at which the lookup port is fully used. Five lanes are not
allowed, since each would get only 0.2. If the first synthesis puts the block
far from 50,000 cells, the planned size is corrected, and no logic is added or
cut to reach a number. ``LANES`` drops to 3 or 2 only if four lanes can't meet
the outline or the cycle budget, and the reason is then recorded in runs/.
