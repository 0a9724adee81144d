Mehsana-CMP block plan
======================

``cmp_unit`` is the dictionary compression and expansion unit that each core of
the processor carries. It takes operation descriptors and configuration
packets from the core, streams the source operand in over a 256-bit load
channel, walks or reads a dictionary in memory through a private two-way cache,
and streams the target operand out over a 256-bit store channel. It is built
flat in ASAP7 as one level, for 900 MHz at SS (0.63 V, 100 C) with 5% OCV. The
logic is about 23,000 standard cells (run 01) around 12 SRAM macros, on a die
of 174.96 x 116.64 um (run 03).

This chapter is the specification of the block with its floorplan and
clocking. What you see at the ports is specified in the interface chapter, and
the cache and its protocol models in the cache chapter. Each measured figure
names the run in runs/ that produced it, and a figure that no run has produced
is marked as an estimate.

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
       stop, input and output byte counters, clock gate enables, and from
       release 1.1 the line request counter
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

The enable is registered once, so a gate stays open for one cycle after the
last cycle in which any of its sources, the reset stages included, is active.
With nothing else pending, the root gate gives at most three clock edges after
the edge at which the last record is taken (the handshake is registered, and
the port flops fall one edge after the operation closes) and each unit gate at
most one after its operation's record, and all stay closed until the next
command or reset.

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
     - ``test_mode`` 1
     - Scan chains, ``scan_en`` to every scan enable and gate test enable,
       ports against ``scan_clk``

In ``shift`` mode ``scan_en`` is a west input with the 400 ps budget, so its
buffer tree and the capture edge that follows its fall are timed. It is held
constant only in ``func``. ``test_mode`` changes only while both clocks are stopped. Uncertainty is
35 ps for setup and 8 ps for hold in both modes. Setup is signed off at SS,
and hold at SS and FF. The layout itself is built with a third constraint set
that holds the mux on ``clk`` but leaves ``scan_en`` free, so that hold repair
also sees the scan paths at the core clock.

Clock tree
~~~~~~~~~~

The tree is built after placement from LVT buffers (``BUFx4``, ``BUFx6f``,
``BUFx8`` and ``BUFx12f``, with ``BUFx12f`` at the root), with clock wires
priced on M5, where the trunks run, and routed on M4 to M7. Sinks are
clustered 20 to a buffer within 40 um, and the skew target is 25 ps. The
clock mux and the four gates are kept as the RTL has them, and no gate is
cloned. Before the tree is built the four gates are sized up from the RTL's
``ICGx1`` to ``ICGx4`` in LVT, which has the same function and pins, so that
each drives the root of its branch with a sharp edge.

The 14 macro clock pins (one for each bank and tag macro, and a read and a
write clock for each staging macro) are taken off their nets before the tree
is built, so that the tree does not balance them with the registers. Each
then gets a ``BUFx6f`` LVT buffer of its own, fed from a tap of its branch.
Only the nets of tree buffers serve as taps, never a gate's output, and the
buffer stands beside its tap and drives the long wire to the macro itself, so
the balanced tree sees only a short stub. The tap is chosen so that the macro
clock arrives 27 ps before the mean arrival of the registers that drive its
inputs at the fast corner, and the taps are chosen twice, so that the second
round sees the load of every macro buffer. Setup is then repaired with a 10
ps margin and hold at the fast corner with a 5 ps margin.

``make clock-tree-report`` gives the arrivals of the routed tree by branch
and kind of sink, and the skew among the registers alone, apart from the
macros' early taps. The first signed-off block (run 07) had 116.1 ps of
register skew and a latest register arrival of 447.0 ps at SS. Its expansion
gate, an ``ICGx1``, drove the root of its branch and also, over about 80 um,
the four staging macro buffers, so its output slew was near 280 ps and every
register behind it came 70 ps after the rest. With the gates sized up and the
macro taps on tree buffers, the branches arrive together (run 11):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Routed tree, flow extraction
     - Run 07
     - Run 11
   * - Register skew at SS (ps)
     - 116.1
     - 16.3
   * - Register arrival at SS (ps)
     - 331.0 to 447.0
     - 285.4 to 301.6
   * - Register skew at FF (ps)
     - 41.9
     - 10.0
   * - Hold buffers
     - 2,034
     - 1,310

Resets
------

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset. ``rst_n`` goes through two registers on the free branch
in ``cmp_command``, which sends an active-high reset to the units, and each
unit registers it once more before use, so the fanout is a replicated reset
pipeline rather than one large net. While the pipeline is active, all clock
gates are forced open. ``rst_n`` also drives the enable of the root gate
directly, beside the enable register, so the gate opens at the first edge at
which ``rst_n`` is low even when the unit was idle with its tree stopped. The
port ready and valid flops, ``l2_req_tag`` and ``st_strb`` take ``rst_n``
directly and clear at that edge, so no port accepts a transfer while the
logic behind it is in reset. The L2 credit count is cleared by ``rst_n``
alone and counts from the first edge with ``rst_n`` high, because the L2 side
may return its credits before the unit's reset pipeline has ended. The cache
spends a credit only on a request that leaves, so it sends nothing while its
own reset register is high, as ``l2_req_valid`` does not rise then. The tags
are then cleared in 256 cycles, during which all readies stay low and nothing
is requested. The interface chapter gives the effect at each port.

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
5% of derate, 54 ps, which leaves about 1,020 ps for logic and wire. The used
and spare times below are estimates. The last column gives the slack of the
worst path of each cycle in the trial placement (run 03, ideal clocks, after
repair at placement, reported by ``make tree-step``).

.. list-table::
   :header-rows: 1
   :widths: 10 54 12 12 12

   * - Cycle
     - Path
     - Used (ps)
     - Spare (ps)
     - Placed slack (ps)
   * - A
     - Arbiter 150, address select 80, address to ten macros over about
       130 um 260, macro setup 55 (50 ps from the Liberty plus 10%), early
       macro clock 30
     - 575
     - 445
     - +256.0
   * - R
     - Macro clock to output 240 (218 ps from the ``fakeram_256x64``
       Liberty plus 10%), tag compare 130, bank and way select 80, 60 to
       100 um of wire to the requester 100, register setup 30, less the
       early macro clock 30
     - 550
     - 470
     - +166.5
   * - M
     - Child compare against the window 150, winner select 80, next index
       select 100, index and step checks 60, wire to the arbiter 100,
       register setup 30
     - 520
     - 500
     - +119.6

Every cycle of the loop keeps more than 100 ps of slack once placed, so the
RTL needed no change for timing.

Cycle R carries the part that placement can spoil, the wire from the tag
channel to the walker and lanes. The way select therefore sits beside the tag
compare and drives one 64-bit bus, instead of fanning the hit out to both bank
channels.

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
which leaves 476 ps and 526 ps inside. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF. The budgets count from the mean
clock arrival at the port registers. Port registers sit at the pins, and their
clock must arrive within 5% of the period (55 ps) of the mean at each corner,
the free branch included.

Hold into the macros
~~~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold at each corner, 55 ps with the derate, and the
hold uncertainty adds 8 ps, so a macro input must change no earlier than 63 ps
after the macro's clock. At FF a scan flop's clock to output is only about
40 ps. With the macros clocked at the mean arrival, all 968 macro
inputs would need hold buffers. The macros are therefore clocked about 27 ps
before the registers that drive them at FF, from an earlier tap of the tree,
which gives an estimated 2 to 7 ps of margin before any buffer. Cycle R gets
the same time back, and cycle A pays for it. The bank channels still leave room for hold
buffers on the macro inputs, since their soft blockages keep out only the
placer's logic. The first routed block (run 06) kept +5.3 ps of hold slack
at FF in the functional mode, and the first signed-off block (run 07) +10.3
ps, with 2,034 hold buffers. With the balanced tree the block keeps +9.3 ps
with 1,310 hold buffers (776 inserted at the clock tree stage, 529 at routing
and 5 in the ECO, run 11). ``make hold-census`` sorts them by where they sit:
318 on port inputs, 305 on scan hops, 128 on SRAM inputs and 559 on other
internal paths.

Leakage
~~~~~~~

At SS an SLVT inverter leaks 39 nW, an LVT one 6 nW and an RVT one 1 nW, and
an SLVT flop 131 nW. SLVT on the allowed 35% of 23,000 cells, 8,000 cells at
39 to 131 nW each, would cost about 1 mW for a usual mix of gates and flops.
The first routed block drew 8.3 mW in its standard cells at peak (run 06), so
1 mW of leakage would be 12% of the full-load figure, against an idle limit of
15%. With the root gate closed, leakage is nearly all of the idle power, so synthesis and
placement use RVT and LVT only. SLVT is allowed only in the timing repair
after the clock tree and in the repair on routed wires, where it goes on the
paths that need it. The flow has no leakage recovery step. The project's own
checks measure the SLVT share of the routed block and its idle power ratio
(see Verification): 0% SLVT and an idle ratio of 5.08% on the signed-off
block (run 11), where leakage at SS was 0.06 mW. The first signed-off block
had 3.61% SLVT (run 08). With the balanced tree, repair no longer takes any.

Outline
~~~~~~~

Utilization counts the scan-replaced standard cells and the macros over the
core at the start of placement, and starts at 54%. The die is a 3:2
rectangle, and the core sits 2.16 um inside it on each side. The outline was
derived once, as below, from the trial netlist, and is fixed from the RTL
freeze on. The floorplan script sets the die and core as fixed figures, so a
later netlist or an ECO moves neither the outline, nor the pins, nor the
block's place under the bump grid. The floorplan check fails a placed block
whose die or core margin differs from them by more than 0.01 um.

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

The core is 112.32 um tall, too low for a column of three 42 um macros
(126 um), so the bank columns are two macros tall, 84.48 um with the gap
between them. That leaves a band of 27.8 um above the banks for the lanes,
the dispatcher and the L2 port. The staging macros (33.6 um) don't fit in
that band, so they stand on the tags.

Floorplan
---------

The west edge carries the core channels: the load beats on the lower third,
the store beats on the upper third, and clock, reset, command, response,
interrupt and scan in the middle. The L2 port is on the north edge over the
cache. West pins are on M4 and north pins on M5, both at a 48 nm pitch, at
least two tracks apart and 2 um clear of the corners. Each third of the
116.64 um west edge has about 810 tracks, and the busiest third, the store
beats, takes 290 pins, so about one track in three is used.

.. code-block:: text

                             north edge: L2 port pins over the cache
   +-------------------+-------------------------------------------------+
   | st_  target buffer| lanes, dispatch, L2 port registers,             |
   | pins packer       | miss registers and refill line                  |
   |                   +-----+---+-----+----+-------+----+-----+---+-----+
   | cmd_ command      |  w0 |   |  w1 | s0 |       | s1 |  w0 |   |  w1 |
   | rsp_ clock root   |  B1 |ch1|  B1 |    |  tag  |    |  B3 |ch2|  B3 |
   | clk  unpacker     |     |   |     +----+channel+----+     |   |     |
   |                   +-----+   +-----+ t0 |       | t1 +-----+   +-----+
   | ld_  source buffer|  w0 |   |  w1 |    |       |    |  w0 |   |  w1 |
   | pins aligner,     |  B0 |   |  B0 |    |       |    |  B2 |   |  B2 |
   |      walker       |     |   |     |    |       |    |     |   |     |
   +-------------------+-----+---+-----+----+-------+----+-----+---+-----+

The bank macros stand in four columns of two, flush with the south edge of
the core, with 0.48 um (ten M4 tracks) between the two macros of a column.
The lowest pins of a macro lie 0.048 um above its bottom edge, and a wire
into one of them would break the M4 spacing to a macro that abutted it from
below. Banks 0 and 1 of both ways face each other across channel 1, and banks
2 and 3 across channel 2. The tag macros stand between the two pairs, flush
with the south edge, and face each other across the tag channel, which holds
the tag compare, the bank select by bit 4 and the way select. The macros have
their pins on the west edge, so way 0 banks, tag 0 and staging 0 are flipped
(MY) to turn their pins toward their channel, and the other macros stay R0.
Columns without pins toward each other stand back to back.

The cache is placed from the east edge of the core, and its row is 4 x 16.72
+ 2 x 8.93 + 3 x 16.42 = 134.0 um wide, which leaves 36.7 um of core at the
west for the command, source and target buffers, the packer, unpacker and
walker. The floorplan script stops if less than 30 um would be left.

The staging macros stand on the tags, 0.48 um above them, each against the
bank column beside it, so the tag channel runs on between them (17.5 um
apart). Each is moved by less than one M5 track so that its pin column starts
0.008 um past a track. The register file's pins lie 0.144 um apart between its
M4 supply stripes, and a via dropped onto a pin from an M5 track at other
offsets broke the spacing to the stripes. On a core tall enough for the
staging macros above the banks, the script puts them on the bank columns of
channel 1 instead, facing each other.

Channels and taps
~~~~~~~~~~~~~~~~~

The tap inserter places no tap in a row segment shorter than 14 um, and a
12 um channel would leave rows of under 10 um between the halos, with no well
taps at all. The channels are therefore 16.42 um wide, so that the rows
between the 1.08 um halos are 14.26 um long and get their taps. Everywhere
else a macro is flush with the core edge or with another macro, or leaves
rows of at least 14 um. Taps are placed every 25 um, and the floorplan script
adds one to any row piece that the inserter left bare. In the trial placement
(run 03) all 1,367 row pieces held a tap and none was shorter than 14 um.

Every macro has a 1.08 um halo. The two bank channels carry the write data,
the address buffers and the hold buffers of their macros, and a soft blockage
over each keeps the placer's logic out of them, while the legalizer and the
repairs may still put buffers there. The tag channel is left open for the tag
compare and way select. The early sign-off run checks the taps, and the
floorplan check in CI checks the keep-outs, macro positions and orientations,
pin sides, chains and routing layers.

Power grid
----------

VDD and VSS bumps stand on a 50 um checkerboard from (25, 25), VDD first, and
feed the grid only there. Each bump lands on a 16 um square pad (assumed,
since only the pitch is given), and a bump counts only if its whole pad lies
on the die. On the die of 174.96 x 116.64 um the columns at x = 25, 75 and
125 um count, since a pad at x = 175 um would end at 183 um. The rows at
y = 25 and 75 um count, and a row at y = 125 um would need a die at least
133 um tall. That gives three bumps for each rail. No pad reaches east of
x = 133 um, where the bank columns of banks 2 and 3 draw much of the macro
current:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps (x, y in um)
   * - VDD
     - (25, 25), (125, 25), (75, 75)
   * - VSS
     - (75, 25), (25, 75), (125, 75)

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - row
     - Rails along the rows
   * - M5
     - 0.12
     - 2.16
     - A VDD and VSS pair 0.072 um apart, across the rails and over the
       macros' M4 supply pins, 0.54 um inside each macro's edge
   * - M6
     - 0.288
     - 4.32
     - Pairs 0.096 um apart
   * - M7
     - 0.544
     - 5.4
     - Pairs 0.48 um apart
   * - M8, M9
     - 2.0
     - 6.25
     - Pairs 1.125 um apart, one centred on each bump row and column, to
       the die edge

The M8 and M9 rails alternate every 3.125 um at the widest strap that M8
allows, so that the mesh carries the current of the east edge sideways to the
bumps and two or three straps of each rail lie under every pad. The vias
between M6 and M7 and between M8 and M9 use a wider cut pitch than the
default arrays (0.078 and 0.114 um), as the deck's spacing rules need. M6 and
M7 straps take signal tracks over the channels, and signals are routed on M2
to M7.

The sources for IR analysis are points 1 um apart along the M9 straps of the
bump's rail inside its pad, not the whole top layer. They are generated from
the floorplan's grid with ``make power-sources`` (96 points on VDD and 80 on
VSS).

Peak power is expansion with every lane busy on multi-entry strings. The
standard cells drew 8.3 mW over the workload's peak window in the first
routed block (run 06), and the macros are taken at the specification's
figures (8 x 2.0 mW, 2 x 1.2 mW and 2 x 1.5 mW, 21.4 mW), which makes about
29.7 mW in all. At 0.63 V that is 47 mA, or 15.7 mA for each of the three
bumps of a rail, and 19.6 mA at 1.25 times peak power. These figures are
estimates, since the macros have no characterized power.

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

The first routed block (run 06) read 5.2% on VDD and 6.3% on VSS, with one
M8 and M9 pair every 12.5 um, M7 pairs every 10.8 um and the placeholder
power of the kit's SRAM views added to the specification's figures. The grid
above replaced it. A grid-only analysis of it (run 07) gives 1.11% on VDD
and 1.39% on VSS with each macro at the specification's figure, and sign-off
now reads copies of the SRAM views without their placeholder power. Sign-off
of the rebuilt block read 1.03% on VDD (6.5 mV) and 1.19% on VSS (7.5 mV) at
29.9 mW (run 07), and the block with the balanced tree 1.02% on VDD (6.4 mV)
and 1.18% on VSS (7.4 mV) at 29.7 mW (run 11).

Test
----

All flops are replaced by scan flops after the floorplan. The kit's scan flop
(SDFH) has only a QN output, so the chains invert at each flop, and scan
patterns must allow for it. After global placement the 4,628 flops are
stitched by location into eight chains of 578 or 579 flops, ``scan_in[k]`` to
``scan_out[k]``. The core is cut into eight horizontal bands of equal flop
count, and each chain runs east along the lower half of its band and back
west along the upper half, so that it starts and ends near the west edge. The
chain order is written to ``scan_chains.txt`` beside the layout.

``scan_en`` drives the test enable of every scan flop and clock gate through
a buffer tree of its own, two levels deep with 24 loads on each leaf buffer,
and the placer is kept from buffering the net before that. No chain needs a
lockup latch, since all flops share one clock in each mode.

Verification
------------

The specification and a reference model come before the RTL. The
self-checking testbench ``cmp_unit_tb`` is written from the specification and
compares each target byte and record with the reference model. In every run
it also checks at the ports that no ready or valid output is unknown, that no
port is active from the first edge of reset or during the tag clear, that no
record is offered while a line request is outstanding, that no line request
is sent without a credit, and that ``rsp`` and ``st`` hold valid and data
until the transfer. Its runs are chosen with ``+test=NAME``, and sign-off runs
ten of them: ``round`` at symbol sizes 9 and 13 and each of the others once.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Sustained compression and expansion on a warm cache, the throughput
       figures and the power windows
   * - ``round``
     - Compression then expansion giving the source back (``+size=9`` and
       ``+size=13``)
   * - ``l2``
     - Misses, lanes joining one line, all four miss registers in use,
       responses out of order under random latency and credit stalls, and L2
       errors on a shared line, behind a target-full stop and in a walk
   * - ``stall``
     - Back-pressure on each channel, gaps in the source beats, and commands
       arriving as the unit goes idle
   * - ``interrupt``
     - Random interrupts in compression and expansion with reissue, a request
       high at the start, and a stop followed by idle and a reissue
   * - ``limits``
     - Target full and reissue, a source that ends inside a symbol, zero
       lengths, symbol sizes 8 and 14, compression in pieces, and a
       configuration packet behind a running operation
   * - ``reset``
     - Reset in mid-traffic on each port with a descriptor and its first beat
       in the first cycle after it, reset with the gate closed and a changed
       table, credits from the first cycle after reset, and one and two-cycle
       pulses on an idle unit
   * - ``review``
     - The failing cases of the design review
   * - ``vectors``
     - The golden cases in ``tests/cases``, from the reference model

The ``workload`` run prints these figures, and sign-off reads them under the
prefix ``bench_``. The testbench fails when a throughput figure misses its
bound. The values are those of run 05 (testbench), which also gives the
coverage and mutant results:

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Figure
     - Meaning
     - Bound
     - Run 05
   * - ``walk_cycles_per_step``
     - Cycles over tree steps in a steady compression phase on a warm cache
     - at most 3.0
     - 3.0
   * - ``expand_symbols_per_lane_cycle``
     - Symbols retired over whole rounds of single-entry strings on a warm
       cache, over cycles times ``LANES``
     - at least 0.25
     - 0.25
   * - ``peak_start_ns``, ``peak_end_ns``
     - Every lane busy on multi-entry strings, the window for power and IR
     -
     -
   * - ``idle_start_ns``, ``idle_end_ns``
     - Idle with the clock running, for the idle power check
     -
     -
   * - Lines covered
     -
     - at least 90%
     - 99.1%
   * - Branches covered
     -
     - at least 90%
     - 98.5%
   * - Mutants caught, all modules
     -
     - at least 26 of 30
     - 27
   * - Mutants caught, control logic
     -
     - at least 14 of 20
     - 16

Run 10 reran the same draw of mutants after two checks were added: 27 of 30
and 17 of 20 were caught. The testbench now counts the line requests that
follow a dictionary error, which catches mutant 97 (lanes not halted after a
failed parent chain). Mutants 105 and 108 keep a clock gate open longer, which
costs power and changes nothing at the ports. The control unit testbench
catches both, because it watches each gate's enable at its wrapper, but
sign-off counts only the top testbench, which may not reach inside the block,
so they still count as survivors there. Mutants 3, 5, 7 and 90 change nothing
that can be seen at the ports, and run 10 gives the reason for each.

The cache's miss and refill protocol is model-checked with ``make model``,
outside CI, as the cache chapter describes. Sign-off runs on the level
``cmp_unit`` with the modes ``func`` and ``shift``, configured in
``signoff/cmp_unit.toml`` with the specification's limits. CI (``make ci``)
runs the reference model's self-test, lint, the unit testbenches in both
simulators, the testbench's ten runs in the second simulator, the testbench
with its mutants and the design checks, synthesis, the flow through
global placement, the equivalence check of that netlist against the RTL, the
early sign-off run on the placed block, and the floorplan check with a bad
input that it must fail. ``make signoff`` rebuilds the block from a clean
checkout to GDS and the hand-off views, runs the full sign-off, writes the
peak-load IR map and then runs the project's own checks and the views check
that the integration notes describe.

The project's own checks cover what the sign-off command does not measure.
``make own-checks`` runs them all and writes each figure under its key, and
``make own-checks-fails`` feeds each one a bad input that it must fail.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Target
     - Figure keys
     - Check and bound
   * - ``scan-shift``
     - ``scan_shift_chains``
     - Gate-level simulation of the routed netlist that shifts a pattern
       through each chain, all eight must pass
   * - ``xprop``
     - ``xprop_unknown_outputs``
     - Four-state simulation of the RTL and the synthesized netlist from
       unknown state, no control output unknown after reset
   * - ``utilization``
     - ``utilization_start_pct``
     - Standard cells and macros over the core at the start of placement,
       54% within one point
   * - ``slvt-share``
     - ``slvt_share_pct``
     - SLVT share of the routed block's standard cells, taps, fill and
       decaps left out, at most 35%
   * - ``idle-power``
     - ``peak_power_mw``, ``idle_power_mw``, ``idle_ratio_pct``
     - Standard-cell power at SS over the workload's peak and idle windows,
       from gate-level activity of the routed netlist, idle at most 15% of
       peak

On the signed-off layout (run 11) the chains all shift (8 of 8), no control
output is unknown after reset, utilization at the start of placement is
54.33%, no cell is SLVT, and idle standard-cell power is 5.08% of full load
(0.417 mW against 8.222 mW at SS).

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
replacement. No logic was added or cut to reach a number. The
specification's limits now plan 46,000 cells, twice the corrected figure, and
sign-off's size check allows up to 1.5 times the planned count. The
signed-off block has 22,459 synthesized cells (run 11).

``LANES`` is 4, the largest count that keeps 0.25 symbols per lane and cycle,
and the count at which the lookup port is fully used. Five lanes are not
allowed, since each would get only 0.2. ``LANES`` drops to 3 or 2 only if four
lanes can't meet the outline or the cycle budget, and the reason is then
recorded in runs/.

RTL freeze
----------

The RTL was frozen at commit 51adcc5, whose layout passed the whole sign-off
run (run 07) and the project's own checks (run 08). The outline is fixed with
it: die 174.96 x 116.64 um, core 170.64 x 112.32 um. After the freeze an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason.

Speed grade: 1.0 GHz
--------------------

Release 1.2 is a speed grade of release 1.1: the same function (the RTL with
ECO 1's patch), closed at a 1.0 ns core clock for a faster bin of the
processor. It is a new implementation from synthesis to GDS, but it fits the
same slot in the core: the floorplan script, the outline, the macro places,
the pins and the power grid are those of 1.0 and 1.1, so its abstract equals
1.1's. The grade's limits are the specification's, in
``signoff/cmp_unit_1ghz.limits.toml``: the core clock at 1.0 ns with the same
uncertainty, the port budgets at the same absolute values (so the share
inside the block shrinks by 111 ps), IR at the macro power scaled by 1000/900,
and every other target as for 1.0. The port registers must be clocked
within 5% of the period of the mean arrival, which is 50 ps at 1.0 ns
against 55 ps at 1.111 ns. It has its own constraints
(``constraints/func_1ghz.sdc`` and ``constraints/flow_1ghz.sdc``, which differ
from 1.0's only in the period), its own build folder and its own make targets
(``make grade-*``, see the README). Shift mode keeps ``constraints/shift.sdc``.

Where the grade starts
~~~~~~~~~~~~~~~~~~~~~~

At SS a cycle now has 1,000 ps less 35 ps of uncertainty, 965 ps, and about
5% of derate, 48 ps, which leaves about 917 ps for logic and wire, against
1,020 ps at 1.111 ns. The starting point is the signed-off 1.1 layout (run
14) timed at 1.0 ns with sign-off's extraction and derates, with no change
to it, by ``make grade-start-paths`` (run 18). The table gives the worst
path of each group in ps. Hold does not depend on the period, so its column is
the 1.1 figure:

.. list-table::
   :header-rows: 1
   :widths: 34 26 14 14 12

   * - Path
     - Ends
     - Setup at 1.111 ns
     - Setup at 1.0 ns
     - Hold at FF
   * - Cycle A, request to the macro inputs
     - ``u_walker.req_index`` to the bank and tag pins
     - +171.6
     - +60.6
     - +64.1
   * - Cycle R, macro read to the walker
     - macro outputs to ``u_walker.entry``
     - +181.7
     - +70.7
     - +194.8
   * - Cycle M, compare to the next request
     - ``u_walker.entry`` to ``u_walker.req_index``
     - +87.7
     - -23.3
     - +13.4
   * - Unpacker to source
     - ``u_unpacker.bit_position`` to ``u_source.src_last``
     - +83.5
     - -27.5
     - +29.9
   * - West inputs
     - ``ld_data`` and the command channel
     - +157.1
     - +46.1
     - +15.8
   * - West outputs
     -
     - +390.7
     - +279.7
     - +43.1
   * - L2 inputs
     -
     - +213.0
     - +102.0
     - +18.6
   * - L2 outputs
     -
     - +243.1
     - +132.1
     - +44.0

At 1.0 ns the 1.1 layout fails 17 endpoints by up to 27.5 ps (TNS -249 ps):
the walker's next request index and state (cycle M) and the source's
``src_last`` and ``remaining`` behind the unpacker's bit position. Both are
chains of about 22 cells, mostly LVT, with a full-adder carry chain in each
(the window compare in cycle M, the bit count in the unpacker), and no wire
over 20 um. The clock, the macros and the wires are not what binds: cycles A
and R keep over 60 ps, and the paths that fail are logic depth in LVT and RVT.
Every port group keeps over 45 ps in the tighter budgets.

Cycle budgets at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

Each path's slack is the period less the data path (clock to output and
logic), the clock skew against it (launch arrival less the capture arrival
after pessimism removal), the setup time and the uncertainty. The figures
are those of the paths above in the 1.1 layout at SS (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 12 26

   * - Cycle
     - Data path
     - Skew against
     - Setup
     - Slack at 1.0 ns
     - Source of the time
   * - A
     - 756.2
     - 98.2
     - 50.0
     - +60.6
     - none needed; the macros are clocked early on purpose (hold at FF)
   * - R
     - 875.7
     - -4.9
     - 23.5
     - +70.7
     - none needed
   * - M
     - 938.4
     - 10.3
     - 39.5
     - -23.3
     - SLVT and sizing on the compare and select chain
   * - Unpacker to source
     - 924.5
     - 34.7
     - 33.3
     - -27.5
     - SLVT and sizing on the bit count chain

The target is a sign-off slack of 0 or more on every path, which the flow
reaches with its repair margins (+10 ps after the tree, +5 ps on routed
wires). Cycle M needs 23.3 ps and more from its data path, and the unpacker path
27.5 ps. The unpacker's 34.7 ps of skew is mostly derate: its registers hang
on the expansion gate and the source's on the core branch, so about 200 ps of
each clock path is unshared, and the 5% derate on both adds 19 to 24 ps. At
most about 16 ps is a real difference in arrival (the register skew is 16.4 ps,
run 14), which is less than the path needs, so its time must come from the
data path too.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Synthesis at 1.0 ns. The synthesis script and its cell set (RVT and LVT)
   are unchanged; it maps the patched RTL against the 1.0 ns constraints, so
   that the carry chains of cycle M and of the unpacker are built for the
   shorter cycle. This is counted at nothing in the estimate.
2. SLVT on the paths that need it. A trial on the 1.1 layout, which swapped
   only the cells of each failing path to their SLVT twins, moved cycle M from
   -23.3 to +55.0 ps with 20 cells and the unpacker path from -27.5 to
   +76.7 ps with 23 cells, about 4 ps a cell. Hold at the two endpoints of
   those paths (``u_walker.req_index[0]`` and ``u_source.src_last``) was
   +44.7 and +57.3 ps after the swap, but other endpoints of the same
   registers start lower (see Hold at FF below). As in 1.0, synthesis and placement use RVT and LVT only,
   and SLVT is freed in the timing repair after the tree and on routed wires,
   so that only cells on failing paths take it.
3. Sizing and buffering in the same repairs, which the 1.0 flow already runs.
4. Placement: timing-driven global placement as in 1.0; the failing paths are
   local (each inside one unit), so no region or fence is planned.
5. Clock arrival: kept as in 1.0 (skew bounded to 25 ps, macros 27 ps early
   at FF). Useful skew is held back as the last lever: cycle M launches and
   captures in the same walker registers, where a later capture clock would
   take the time from the next cycle, and the unpacker path's 34.7 ps of
   skew depends on where the new placement puts the two units' leaves.

Cost
~~~~

- SLVT share. The paths within 50 ps of failing at 1.0 ns number a few
  hundred endpoints, most of them in the walker, unpacker and source. With
  about 20 SLVT cells a failing path and cones that share cells, the estimate
  is 300 to 1,500 SLVT cells, 1.3 to 6.5% of 23,000, against the
  specification's 35%.
- Leakage and idle ratio. At SS the gates of these chains leak about 60 nW
  more in SLVT than in LVT (from 39 nW for a NAND2x1 to 105 nW for a FAx1),
  so 300 to 1,500 SLVT cells add 0.02 to 0.1 mW to 1.1's 0.065 mW. Switching
  scales with the clock, so the cells' full-load power in the own check rises
  from 8.24 mW (1.1) to about 9.2 mW, and idle from 0.418 to 0.48 to 0.55 mW.
  The idle ratio is expected at 5.2 to 6.0%, against 15%.
- Power and IR. The macros take the scaled figures, 23.78 mW against the
  specification's 21.4 mW at 900 MHz (sign-off read 21.76 mW of macro power
  for 1.1, run 14), and the cells about 9.2 mW, so peak power is about 33.0
  to 33.4 mW, 11 to 12% over 1.1's 29.77 mW. Drop scales with current: about
  1.13% on VDD and 1.31% on VSS at peak, 1.4 and 1.6% at 1.25 times peak,
  against 2.4% and 3%. The grid is unchanged.
- Hold at FF. An SLVT gate is about 2.3 ps faster than its LVT twin at FF
  with the early derate, so a short path that shares swapped gates with a
  long one loses that much a gate. The registers of cycle M start at +13.4 ps
  of hold at FF and those of the unpacker path at +29.9 ps (1.1 layout), so
  four or more shared gates can take cycle M's registers below the repair
  margin. The flops and clock cells keep their Vt: scan flops are barred from
  every repair (an SLVT ``SDFHx1`` would launch 4.7 ps earlier at FF), and the
  tree's buffers are LVT and outside repair. Each stage repairs hold after
  its setup repair, the last one in the ECO stage on routed wires, so a Vt
  swap is always followed by a hold repair. The expected hold at FF is
  +5 to +10 ps, as in 1.0 (+9.3 ps), and any hold buffer that the swaps cost
  shows in ``make grade-hold-census``.
- Scan shift. Shift mode keeps its 10 ns clock and constraints. Hold does
  not depend on the period and both clocks share the tree after the mux, so
  scan hops get the same hold repair as in 1.1. Shift setup is the slowest
  functional path at 10 ns (1.1's +8,972 ps is the unpacker path), so it is
  expected near +9,000 ps.
- Outline and channels. Upsizing and SLVT swaps change cell area little
  (SLVT twins have the same footprint); new repair buffers may add 2 to 5% of
  cell area, about 75 to 190 um2 over 1.1's 3,756, in a core whose standard
  cells fill about 30% of the room outside the macros and halos. The
  utilization at the start of placement is that of the new synthesized
  netlist on the same core, and must stay within one point of 54%. One point
  is 191.7 um2, so from 1.1's 54.33% the netlist may grow by 128 um2, 3.7% of
  its cell area or about 850 cells, which puts the ceiling near 23,300
  synthesized cells. The core can't grow, so a synthesis over that ceiling
  would be read for its cause (the operators that grew) before any
  placement, and the synthesis constraints, not the outline, would change.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 1.1 (run 14)
     - Grade, expected
     - Limit
   * - Setup at SS, func (ps)
     - +83.5 at 1.111 ns
     - 0 to +20
     - 0
   * - Hold at FF, func (ps)
     - +9.3
     - +5 to +10
     - 0
   * - SLVT share
     - 0%
     - 1.3 to 6.5%
     - 35%
   * - Idle ratio
     - 5.07%
     - 5.2 to 6.0%
     - 15%
   * - Peak power (mW)
     - 29.77
     - 33.0 to 33.4
     -
   * - IR at peak, VDD / VSS
     - 1.02 / 1.18%
     - 1.13 / 1.31%
     - 2.4%
   * - Port register clock spread from the mean (ps)
     - 8.2
     - under 20
     - 50
   * - Utilization at the start of placement
     - 54.33%
     - 54 to 55%
     - 54% within one point
   * - Synthesized cells
     - 22,472
     - 22,300 to 23,300
     - 46,000

If the first routed run misses setup, the worst paths are read again, and
the next levers are, in order: a larger setup margin for the repairs, SLVT
freed at placement on the walker and unpacker alone, and useful skew on the
capture registers of the failing cycle. Each run and its reasons go in runs/.

Result
~~~~~~

The first routed run (run 19) met 1.0 ns by 98.9 ps without any of these
levers: synthesis at 1.0 ns rebuilt both failing chains, and the repair after
the tree took SLVT where it helped. It also took 26 scan flops into SLVT,
against this plan, because freeing SLVT freed the barred cells too. The grade
now bars them again after the tree, and gives the slack over 25 ps back as
leakage in the ECO stage, with footprints kept (run 20). The signed-off grade
(run 22) keeps +32.7 ps of setup and +8.9 ps of hold at FF, with 244 SLVT
cells (0.92%), an idle ratio of 4.38%, 33.10 mW at peak and 1.13% and 1.31%
of drop. Cycle M keeps +44.9 ps and the unpacker path +81.4 ps, and the worst
path is the command unit's stream bit count (+32.4 ps with sign-off's
extraction). Runs 18 to 22 give the paths at each step.

Spare cells
-----------

Releases 1.0 to 1.2 carry no spare cells, so any logic fix after tapeout needs
every mask again. Release 1.3 is release 1.1's function at 900 MHz laid out
anew with clusters of spare cells, so that a fix found late in chip
integration or on first silicon can be made in the metal and via layers alone.
It fits 1.1's slot in the core: the outline, the macro places, the pins
(copied from 1.0's floorplan, as the grade's are), the supply pins and the
power grid are those of 1.0 and 1.1. It takes 1.1's synthesized netlist, the
file that 1.1's own rule makes from the patched RTL at 1.111 ns, and lays it
out with 1.0's floorplan and stage scripts, in its own build folder
(``build/spare``) with its own make targets (``make spare-*``) and its own
sign-off configuration (``signoff/cmp_unit_spare.toml``), which includes the
specification's limits for 1.0. Every target of 1.0 holds. Besides the spares
(``FLOW_SPARES``), 1.3 takes two settings that the grade needed: a buffer
between the ``scan_en`` port and its tree (``FLOW_SCAN_EN_ROOT_BUFFER``), which
sign-off's port buffer check asks for, and the other bars kept when SLVT is
freed after the tree (``FLOW_CTS_KEEP_BARS``), so that no scan flop goes to
SLVT. 1.0 and 1.1 have neither.

Fixes that the spares serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are sized for the small control fixes that are typically found
late: a wrong condition in a state machine, a valid or ready that rises one
cycle early, an enable that misses a case. The block's control logic shows
what such a fix needs. The command unit's ``cmd_ready`` is a flop fed by a
four-input AND (``rst_n``, ``port_enable``, ``cmd_valid_seen`` and the
inverse of ``cmd_held_next``), its clock gate enable is an OR of sixteen
terms, and the walker and each lane step a three-bit state register. ECO 1,
an added 11-bit counter with its record field, took 11 flops and 102 gates
(run 14): 36 inverters, 27 AO32, 18 AND4 and AND5, 12 AND2, OR2 and OR3, and 9
others.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Class of fix
     - Example in this block
     - Spare cells
   * - Invert or gate a term
     - Block ``cmd_ready`` while a new condition holds, or invert a state
       decode in the walker's next state
     - 1 to 3 gates (INV, NAND2 or NOR2, AND2)
   * - Add a product term
     - Add a source to the root gate's enable, or a case to a lane's
       ``req_valid``
     - 1 to 4 gates (AOI21, OAI21, AO22, AO32, OR2)
   * - Add a register bit
     - Delay a ready by a cycle, or hold an error flag until the record
     - 1 flop on the unit's branch and 1 to 3 gates, its reset through an
       AND2 or NOR2
   * - Add a small counter
     - A two- or three-bit count of beats or retries beside the unit
     - 2 or 3 flops on one branch, 2 or 3 XOR2, 2 AND2 and the reset gates,
       from two or three clusters
   * - Re-drive or delay a net
     - A long new wire, or a hold fix on a new path
     - BUF

The lanes are four copies of one module, so a fix to the lane is made four
times, once in each lane, and takes four of each cell that it needs.

A fix stays an all-layer change when it widens or adds a datapath (a bit of a
64 or 256-bit path is dozens of flops), adds a memory port or changes a macro,
adds a port or a clock gate, needs a flop on the always-on branch (the reset
stages, the ``cmd_valid`` sampler and the gate enable, which no spare flop
serves), needs more than the cells of the clusters within reach of the fix,
or needs a cell that no cluster holds (SLVT, a larger drive on a critical
path). ECO 1 itself is such a change: at most 9 clusters stand within 30 um
of any one command unit register, with 9 flops on the root branch against
ECO 1's 11.

Mix
~~~

Every cluster holds the same cells, all RVT like most of the block's logic.
A fix can't change a cell's threshold flavour, which is an implant layer, so a
spare is used as it stands.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Kind
     - Cell
     - Per cluster
     - Reason
   * - flop
     - ``SDFHx1``
     - 3
     - One on each gated branch (root, compression, expansion), so that a fix
       gets a flop that runs exactly when the unit it changes runs. ECO 1's
       new registers were ``x1`` flops, and every flop of the block is a scan
       flop
   * - inv
     - ``INVx2``
     - 3
     - The most frequent cell of ECO 1 (36 of 113), and the kit's flop has
       only QN. ``x2`` drives a few tens of um of new wire
   * - buf
     - ``BUFx2``
     - 1
     - A long new wire, or hold delay on a new path
   * - nand2, nor2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Any function can be built from them when a fix needs a gate that the
       cluster lacks
   * - and2, or2
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - Synthesis builds this block's control from AND and OR gates (ECO 1 took
       12 of the two-input kind and more of the wider), and a term is added
       without an extra inverter
   * - aoi21, oai21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - Gate or add one term of a next-state equation in one cell
   * - ao22, ao32
     - ``AO22x1``, ``AO32x1``
     - 1 each
     - A two-way select (the kit has no multiplexer), a hold-or-load
       register input, and the counter cell that ECO 1 used 27 times
   * - xor2
     - ``XOR2x1``
     - 2
     - Counter bits, a parity or a comparison. Two, so that a two-bit counter
       fits in one cluster's gates
   * - tie
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - The low tie holds every spare input. The high tie is left unloaded as
       the constant 1 that a fix may need

A cluster is 21 cells of 2.78 um2: 19 spares and 2 tie cells, in two rows of
about 5.7 um.

Number and cost
~~~~~~~~~~~~~~~

A placement trial of the cluster script on 1.1's netlist gave 31 clusters,
651 cells. The plan expects 28 to 32 clusters (the script stops at 32), 590 to
670 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 31 clusters
     - Basis
   * - Spare cells, share of the 22,472 synthesized cells
     - 651, 2.90%
     - 21 a cluster, the job's 1 to 3%
   * - Cell area, share of the synthesized cell area (3,053 um2)
     - 86.3 um2, 2.83%
     - 2.78 um2 a cluster
   * - Utilization at the start of placement, spares counted
     - 0.45 point over the floorplan's own figure
     - Area over the 19,166 um2 core; the limit is 54% within one point
   * - Leakage at SS
     - 1.2 uW
     - 39 nW a cluster from the kit's Liberty, against 1.1's idle power of
       0.42 mW in standard cells
   * - Clock sinks
     - 93 flops, 31 on each gated branch, 2.0% more sinks, about 42 fF of
       clock pin
     - They stop with their branch
   * - Peak power
     - 1.1's 29.77 mW and up to 0.2 mW more
     - The spare flops' clock pins and the tree to them

Where they stand
~~~~~~~~~~~~~~~~

The clusters are placed by ``flow/spares.tcl`` after global placement, in
three passes:

1. A regular grid with a 25 um pitch from the core's corner (first point at
   12.5 um). Each point moves to the nearest place within half a pitch where
   a whole cluster with its ring may stand, or is dropped.
2. For each control unit (command, dispatch, each lane, walker, packer,
   unpacker, cache, source and target), clusters at the allowed places nearest
   the centre of its registers, at least 10 um from every other cluster, until
   four stand within 30 um of that centre or no such place is left. A fix made
   once in each lane, or a small counter, then finds its cells. The walker's
   and the unpacker's centres, beside the bank columns, have room for three.
3. While a register of a control unit is more than 25 um from every cluster,
   one more cluster at the allowed place nearest to it.

A cluster with its ring may not stand within 3 um of a macro (the halo and the
macros' pin access), within 3 um of the core's edge (the port buffers and the
pins), or in a bank channel or within 5 um of its ends, where the banks' wires
fan out. The two bank channels carry the banks' address, data and hold
buffers, and a soft blockage keeps logic out of them, so spares there would
stand in the most crowded spot of the block.

The job asks for no spares in the channels between the macros. The plan
departs from that for the tag channel, the gap between the tag macros and,
above them, between the staging macros. The floorplan leaves it open to logic,
and it holds the tag compare and way select and parts of the walker, dispatch,
lanes and cache: 488 control registers in 1.3's trial. Kept free of spares,
those registers would be up to 77 um from a cluster, so clusters stand in it,
3 um or more from its macros, with the same ring of routing room as every
other cluster.

The reach of a register is the Manhattan distance from its cell's centre to
the nearest spare of each kind, and for a flop to the nearest spare flop on
the register's own clock branch. The plan's figure is at most 30 um for every
kind and every register of every control unit outside the bank channels.
Registers that placement puts in a bank channel or its mouth are reported
apart. In the placement trial, measured to the cluster centres:

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 22 12 24

   * - Unit
     - Registers
     - Largest reach (um)
     - Clusters within 30 um, median and fewest
     - In a bank channel
     - Largest reach there (um)
   * - command
     - 362
     - 23.1
     - 6, 1
     - 0
     -
   * - dispatch
     - 594
     - 19.9
     - 5, 2
     - 22
     - 7.0
   * - lanes 0 to 3
     - 105 each
     - 16.0 to 18.7
     - 6, 2
     - 0
     -
   * - walker
     - 251
     - 19.4
     - 5, 1
     - 37
     - 40.9
   * - packer
     - 90
     - 9.9
     - 5, 4
     - 0
     -
   * - unpacker
     - 57
     - 18.6
     - 5, 3
     - 0
     -
   * - cache
     - 1,129
     - 18.6
     - 4, 1
     - 0
     -
   * - source
     - 862
     - 19.7
     - 4, 2
     - 3
     - 46.3
   * - target
     - 874
     - 21.4
     - 4, 2
     - 0
     -

The largest fix at a typical register of a unit can draw on 4 to 6
clusters: 4 to 6 flops on each branch and 64 to 96 gates. At the least-served
register it is one cluster, one flop on each branch and 16 gates. A fix at one
of the walker's 37 registers in bank channel 1 takes spares up to 41 um away.
The spare-cell report gives these figures for the routed layout, measured to
each kind and branch.

Connections in the base layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Pin
     - Connection
     - Reason
   * - Gate inputs, flop ``D``
     - The cluster's ``TIELOx1``
     - A defined level with no floating gate. A tie cell, never a rail: a
       connection to a rail would be made on M1 beside the cell row, while the
       tie net is routed on M2 and above, where a fix can cut it
   * - Gate outputs, ``TIEHIx1``
     - Unconnected
     - No load and no wire; the fix routes them
   * - Flop ``CLK``
     - Flop 0 on the root gate's branch, flop 1 on the compression gate's,
       flop 2 on the expansion gate's, before the tree is built
     - The tree builder balances each spare flop with the registers of its
       branch, so a fix gets a flop already clocked with the unit it changes.
       A clock can't be added in metal with a known arrival
   * - Flop ``SE``
     - ``scan_en``, through its tree
     - As every flop
   * - Flop ``SI``, ``QN``
     - On a scan chain, stitched by location
     - The spare flops are shifted by every test, so a flop that a fix takes
       is known to work, and stays on its chain after the fix, which changes
       only its ``D`` and adds loads to ``QN``
   * - Reset
     - None
     - The kit's scan flop has no reset pin, and the block resets
       synchronously, so a fix resets its flop through a spare AND2 or NOR2
       from the unit's reset register

A tie cell drives the 38 inputs of its cluster within about 6 um. Neither
Liberty nor the constraints limit fanout, ``TIELOx1`` has no capacitance limit
or timing arc, and the repairs are kept off the tie nets, so the nets stay as
built. The tie nets have no timing path, and a spare flop's ``D`` starts no
hold check. Each spare flop splits one chain hop into two, so it adds one hop,
which hold repair at FF treats like any scan hop: in the first trial the 92
hops into and out of 46 spare flops took 7 buffers. The eight chains grow from
579 or 580 flops to 591 or 592 (4,639 functional and 93 spare flops), so 1.1's
scan patterns don't fit 1.3, as a new layout's would not anyway.

How they are kept
~~~~~~~~~~~~~~~~~

The spares are created right after global placement, before the chains are
stitched. Each cluster is laid on legal sites in the two rows nearest its
place, sliding along them or to nearby rows to clear the taps and the other
clusters, and fixed. A ring round it (one site pair of 0.54 um at each side
and one row above and below) and the free end of its shorter row are hard
placement blockages, so that the legalization that follows, and every
legalization up to global routing, moves the logic out of the cluster and
its ring and never in. The route stage removes the rings just before it
fills the rows, so fill stands in the rings and in the one-site gaps inside
each cluster, and the base layers are complete at tapeout. Only the ECO
stage's legalization may later put a new cell into a ring.

That happened in 1.3: the ECO stage placed two of its hold buffers in spare
rings, since the rings were already open. A later layout that is built anew
on all layers would keep the rings until the ECO stage has placed its
buffers: the route stage would leave the ring blockages in the database, the
ECO stage would legalize its new cells with them still in force, and the
blockages would be removed only in the final stage, just before the rows are
filled and the database written. The fill would then still close every ring,
so the base layers would be as complete as 1.3's. 1.3 is released and stays
as it is; its two buffers (``hold4175`` and ``hold4174``) stand in the rings
of clusters c07 and c28, whose spares they don't touch.

The gates, the tie cells and the tie nets are ``dont_touch``, so that the
design and timing repairs after placement, after the tree and after global
routing, and the ECO stage's repairs, neither size, buffer nor remove them.
The spare flops are not ``dont_touch``, because the tree builder stops on a
``dont_touch`` sink, but no repair can size or swap them either, since every
scan flop is barred from repair in every stage.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix on 1.3 may change the routing layers M2 to M7 and the vias between
them and down to the cell pins. Every cell, its place and orientation, and
every fill cell stay, which sign-off's ``[frozen]`` table checks with
``base_layers`` against 1.3's final database. To use a spare, the fix first
clears ``dont_touch`` on exactly the spares it takes and on their tie nets
(the database refuses to disconnect a pin of a ``dont_touch`` cell), then
disconnects each used input from the tie net and connects it to its new net,
destroys the wires of every net it touched (the tie net among them) and
routes them again incrementally. The tie cell's pin and the spare's pin stay
as drawn. The cut is a wire that is no longer there. The router may also move
neighbouring wires and clock wires on M2 to M7, which the rule allows, and
the fix is signed off again as a whole. Each cluster keeps its ring of fill,
with no logic pins in it, as routing room for the new wires and pin access.

Checks and expected figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-report-placed`` and ``make spare-report`` run the project's
spare-cell report on the placed and on the final layout: the spares by kind
and cluster, their share, the reach of each unit by kind and branch, each
cluster's footprint and any logic in it, that every spare input reaches a tie
cell (a flop's clock, scan enable and chain input aside) and each flop's clock
its own branch, that no spare output drives a functional load (the chain
aside), and that every spare stands where placement put it. ``make
spare-report-fails`` shows it failing on a spare with a floating input, on
one that moved, on two flops whose clocks were swapped between branches, and
on a logic cell moved into a cluster. The project's own checks run on 1.3 with the spares counted:
the scan shift runs through the chains with the spare flops, the four-state
reset check simulates the final netlist with the spare flops, the
utilization at the start of placement adds the spares of the placed layout,
and the SLVT share and the idle ratio read the final layout. The floorplan
check's utilization reads the floorplan alone, before the spares exist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (run 14)
     - 1.3 expected
   * - Setup at SS, func
     - +83.5 ps
     - 0 to +100 ps
   * - Hold at FF
     - +9.3 ps
     - +5 to +12 ps
   * - Hold buffers
     - 1,310
     - 1,200 to 1,350
   * - Spare cells, clusters
     - none
     - 590 to 670, 28 to 32
   * - Largest reach outside the bank channels
     - 
     - at most 30 um for every kind and branch
   * - Utilization at the start of placement, spares counted
     - 54.33%
     - 54.3 to 55.0%
   * - Peak power
     - 29.77 mW
     - 29.7 to 30.0 mW
   * - Idle ratio
     - 5.07%
     - 5.0 to 6.0%, as a new tree and new hold buffers move it
   * - IR at peak, VDD / VSS
     - 1.02 / 1.18%
     - same within 0.05 point
   * - Chains
     - 7 of 580, 1 of 579
     - 591 or 592 each

Result
~~~~~~

The first layout with the reworked clusters (run 27) passed every sign-off
check but the record, which had no row yet, and the project's own checks,
the spare-cell report, the two-step equivalence and the views check. It has
31 clusters, 651 spares (2.90% of the synthesized cells, 86.3 um2), a reach
of at most 25.5 um for every kind outside the bank channels and 24.1 um for a
flop on the register's own branch, and an abstract byte-identical to 1.1's.
Setup keeps +63.2 ps and hold at FF +9.0 ps. The spare flops cost the tree
9 ps of skew (25.4 ps). The expected figures held, except the hold buffers
(1,435 against 1,200 to 1,350), peak power (30.09 mW against 29.7 to 30.0
mW, the extra hold buffers and clock tree included) and the walker's and
unpacker's clusters near their centres (three, not four). Runs 26 and 27 give
the details.

ECO 2: a pulse on ``int_req``
-----------------------------

Up to release 1.3 ``int_req`` is a level: the walker samples the registered
request only at a symbol boundary, so a pulse in the middle of a symbol is
lost, and an interrupt controller has to hold the request until it has taken
the record. ECO 2 makes a single-cycle request enough. It is the first fix
made on 1.3's spare cells, in the metal and via layers alone, and the result
is release 1.4: 1.3's base layers with the new wiring.

The change at the ports
~~~~~~~~~~~~~~~~~~~~~~~

The interface chapter (*Interrupt*, *Release 1.4: a pulse is enough*) gives
the rule: a request at any edge of an operation's window stops that
operation no later than its first symbol boundary after the next edge. The
window opens at the descriptor's acceptance edge, or at the edge after the
previous record's take edge if that is later, and closes just before the
take edge of the operation's own record. A request at a take edge belongs to
no operation, so a controller that keeps to 1.3's rule (the level low from
the edge after the take edge) sees 1.3's behaviour. A level acts as in 1.3, and nothing else at the ports changes: no port, budget,
record field or status code.

The gate-level change
~~~~~~~~~~~~~~~~~~~~~

Both engines read one signal, the command unit's registered request
``op_stop``: the walker's ``stop_request`` register takes
``op_stop & op_active``, and the dispatch unit's stop (``stop_now``, the
``stop_seen`` register and the gate that stops taking symbols) reads
``op_stop``. The smallest change that gives the rule adds one register in the
command unit, ``int_pend``, on the root branch (``clk_core``), and gives both
engines ``op_halt = op_stop | int_pend`` in place of ``op_stop``:

.. code-block:: text

   int_pend' = window & ~record_accept & (op_stop | int_pend)
   window    = (state != IDLE) | cmd_held

``window`` is high from the cycle after a descriptor is accepted until the
controller is back in IDLE with nothing held. ``record_accept`` (the record
taken while the controller is in RECORD) drops every request of the ending
operation, and a request at the take edge itself, in the cycle after that
edge.
In 1.3's final netlist each term is an existing net:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Term
     - Net in 1.3
     - Driver, place
   * - ``~op_stop``
     - ``net1127``
     - ``rebuffer1127`` (BUFx2), the buffered QN of ``u_command.op_stop``,
       at (17.06, 81.54)
   * - ``state != IDLE``
     - ``_08117_``
     - ``_26014_`` (INVx1) at (21.92, 76.95)
   * - ``cmd_held``
     - ``_08115_``
     - ``_26012_`` (INVx1) at (21.98, 76.41)
   * - ``~record_accept``
     - ``_20828_``
     - ``_38647_`` (OR3x1) at (24.14, 80.46)

``net1127`` feeds exactly two logic pins, ``_38704_/B`` (the NOR2 that forms
``stop_request``'s next state) and ``_26491_/B`` (the NAND2 that forms the
dispatch unit's ``stop_now``), both of which take ``~op_stop``. The fix moves
both pins to ``~op_halt = ~op_stop & ~int_pend``. With the spare flop storing
``int_pend`` (its only output is QN, ``~int_pend``), the change in nets is:

.. code-block:: text

   ~op_halt     = AND2(net1127, ~int_pend)              -> _38704_/B, _26491_/B
   record_acc   = INV(_20828_)
   pend_hold    = AOI21(A1 = net1127, A2 = ~int_pend, B = record_acc)
                = (op_stop | int_pend) & ~record_accept
   int_pend'    = AO22(_08117_, pend_hold, _08115_, pend_hold)

A smaller change was weighed and left: making only the walker's
``stop_request`` hold itself (an inverter and an AO32 in a walker cluster)
serves compression after the start, but loses a pulse at the start edge of an
expansion (the dispatch unit clears ``stop_seen`` at its start) and any pulse
during the tag clear of a ``keep`` 0 descriptor, which the window above
includes.

The patched RTL (ECO 2's RTL patch, applied after ECO 1's) writes the same
thing in the command unit, and the unit connects ``op_halt`` to both
engines. Resynthesis of the patched RTL gives the netlist that sign-off's
equivalence compares the layout with; the gate-level change above is proved
by that equivalence and by the project's two-step one, not taken on trust.

The spares used
~~~~~~~~~~~~~~~

All five cells come from cluster c16, placed for the command unit at (23.19,
71.28), 5 to 11 um from the nets above. Its root-branch flop is on the same
clock tree as ``u_command.op_stop`` (leaf ``clknet_leaf_69__05348_``).

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Spare
     - Kind
     - Pins and their new nets
   * - ``spare_c16_flop_0``
     - SDFHx1, root branch
     - D: ``eco2_pend_next``. QN keeps its net (``spare_c16_flop_0_scan``,
       now ``~int_pend``), which still feeds the next flop's scan input. CLK,
       SE and SI stay.
   * - ``spare_c16_and2_0``
     - AND2x2
     - A: ``net1127``; B: ``spare_c16_flop_0_scan``; Y: ``eco2_halt_n``
   * - ``spare_c16_inv_0``
     - INVx2
     - A: ``_20828_``; Y: ``eco2_record_accept``
   * - ``spare_c16_aoi21_0``
     - AOI21x1
     - A1: ``net1127``; A2: ``spare_c16_flop_0_scan``; B:
       ``eco2_record_accept``; Y: ``eco2_pend_hold``
   * - ``spare_c16_ao22_0``
     - AO22x1
     - A1: ``_08117_``; A2: ``eco2_pend_hold``; B1: ``_08115_``; B2:
       ``eco2_pend_hold``; Y: ``eco2_pend_next``

The cut: ``_38704_/B`` and ``_26491_/B`` leave ``net1127`` for
``eco2_halt_n``. Every other spare of c16 stays on the tie net
``spare_c16_low``, and c16 keeps 16 of its 21 cells (the compression and
expansion branches' flops, 2 inverters, the buffer, 2 NAND2, 2 NOR2, OR2,
OAI21, AO32, 2 XOR2 and the two tie cells).

The fix is a list (``eco2/fix.txt``): for each pin its new net, where a pin
already connected to another net leaves it (the cut). The ECO stage reads
the list, clears ``dont_touch`` on exactly the spares and tie nets that it
names, reconnects, and routes the touched nets, so that a later metal-only
fix is a new list and not a new script.

Wires
~~~~~

Ten nets change: four new ones (``eco2_halt_n``, ``eco2_record_accept``,
``eco2_pend_hold``, ``eco2_pend_next``), the four existing ones that gain or
lose a pin (``net1127``, ``_20828_``, ``_08117_``, ``_08115_``), the flop's
QN net, and the tie net ``spare_c16_low``, which loses 11 of its 38 pins. Half the
perimeter of each net's pins, as placed in 1.3:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Net
     - 1.3
     - 1.4
     - Note
   * - ``net1127``
     - 51.1 um
     - 14.8 um
     - the long run to the engines moves to ``eco2_halt_n``
   * - ``eco2_halt_n``
     - 
     - 57.6 um
     - c16 to the walker's NOR2 (51.9, 88.0) and the dispatch NAND2 (59.0, 90.7)
   * - ``_20828_``
     - 1.4 um
     - 10.8 um
     - 
   * - ``_08117_``, ``_08115_``
     - 0.8, 1.5 um
     - 7.0, 7.0 um
     - 
   * - ``spare_c16_flop_0_scan``
     - 4.1 um
     - 5.6 um
     - 
   * - the three short new nets
     - 
     - under 3 um each
     - inside c16

The router is held to these ten nets: every other net keeps its wires (see
*The ECO stage*), so sign-off's ``nets_rerouted`` should read 10, and its
``[frozen]`` table keeps the grid's top layers (V7, M8, V8 and M9, which no
signal wire uses) besides the base layers.

Timing expected
~~~~~~~~~~~~~~~

In 1.3 at SS the worst path through ``net1127`` ends at a lane's state
register with +262.9 ps (through the dispatch NAND2); at FF the shortest one
ends at ``stop_request`` with +63.0 ps of hold (+52.4 ps through the same
NOR2 from ``op_active``, which the fix does not touch). The AND2x2 and the move of
the long run onto its output add about 30 to 50 ps at SS (one gate and the
same wire length driven by an X2 output): setup through it is expected at
+200 to +240 ps, hold above +60 ps. The new register's next state is three
gates inside c16 from flops 5 to 11 um away: setup several hundred ps, hold
at FF expected at +20 to +60 ps, as the nearest register paths of the
command unit have (+66 ps at ``cmd_held``). No path in the rest of the block
changes, since no other wire moves; the worst path of 1.3 (+63.2 ps at SS)
should stay.

If a spare nearby could not serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

c16 holds every kind the change needs. Without it, cluster c18 (32.10,
77.22), c06 (14.66, 64.53) or c09 (14.66, 89.64) would serve at 10 to 20 um
more wire on the five short nets. Without a root-branch flop within reach the
fix would not be metal-only: a new flop needs a place, and so a new
placement and every mask, as ECO 1 took. The same holds for a fix that needed
a register on the free branch (no spare flop stands there) or a wider
function than the cluster's two-level gates can give.

The ECO stage
~~~~~~~~~~~~~

``flow/eco2.tcl`` (``make eco2``, folder ``build/eco2``) starts from 1.3's
final database and reads the list. It runs no placement, legalization,
sizing or buffering. It makes the connections in the database and destroys
the touched nets' wires. The router then works on a scratch DEF of that
layout in which every other routed net is a special net, its wires and vias
kept as special wiring and so fixed obstacles (``flow/eco2_def.py``,
``flow/eco2_route.tcl``), and routes only the touched nets. Their new wiring
is drawn into the connected database with the wire encoder
(``flow/eco2_load.tcl``), whose DEF must equal the scratch wiring spliced
into the connected DEF byte for byte. Every object of 1.3's database keeps its
order, so the abstract comes out as 1.3's. Fill, cells, the power grid and
every other net's wires are untouched. 1.3's own final and GDS steps then
write the final database, DEF, netlist and GDS.

Checks
~~~~~~

* Sign-off (``signoff/cmp_unit_eco2.toml``): every check, with a ``[frozen]``
  table whose start is 1.3's final DEF and which keeps ports, pins, pin
  order, outline, placement, base layers and clock tree, and the layers V7,
  M8, V8 and M9; no ``except``. Goals: no cell added, removed, resized or moved, and
  ``nets_rerouted`` at most 10.
* ``make equiv-eco2``: the patched RTL against its resynthesized netlist, and
  that netlist against a copy of 1.4's layout netlist without the unused
  spares and with the used flop named as the RTL names it.
* The mask list (``make eco2-masks``): 1.3's and 1.4's GDS compared layer by
  layer; only metal and via layers may differ.
* The spare-cell report on 1.4: the used spares and their connections against
  the list, and the spares left by kind and cluster.
* The project's own checks on 1.4, and the views check with the abstract
  compared to 1.3's line by line.

Result
~~~~~~

The first layout of ECO 2 (run 31) passed every sign-off check but the
record, which had no row for 1.4 yet. Sign-off counts no cell added, removed,
resized or moved and 10 nets rerouted, the ten that the list touches; the
frozen check finds ports, pins, pin order, outline, placement, base layers,
clock tree and V7 to M9 unchanged against 1.3. The masks that differ are M1 to
M6 and V1 to V5. With sign-off's extraction, setup through ``eco2_halt_n`` is
+211.6 ps at SS and hold +67.3 ps at FF, and the new register has +654.0 ps
of setup and +53.1 ps of hold, all within the expected ranges; the block's
worst paths are 1.3's (+63.2 ps of setup at SS, +9.0 ps of hold at FF). The
new wires add 50.6 um (118.1 um on the ten nets against 67.5 um).


Compact derivative
------------------

Release 2.0 is release 1.4's function in a slot 15% smaller than the 1.x
slot, for a core floorplan that has less room for the unit. The RTL is the
locked RTL with ECO 1's and then ECO 2's patches, synthesized anew at
1.111 ns with ``LANES`` = 4, so ECO 2's request register is an ordinary
register. It is the file that 1.4's own rule makes (``build/eco2/synth``),
used by path. The layout is new: outline, macro places, pins, grid, scan,
clock tree, spares, routing and fill. It runs 1.0's stage scripts in its own
build folder (``build/compact``) with its own make targets (``make
compact-*``), settings (``flow/compact.mk``) and sign-off configuration
(``signoff/cmp_unit_compact.toml``). The configuration includes the
specification's compact limits, which are 1.x's limits with a die area of at
most 17,347 um2. Every other target of 1.x holds, and so do 1.x's
constraints, but one: the requirements' 54% utilization at the start of
placement cannot hold in this slot (see below). The block needs a new slot in
the core: its abstract, pins and supply pins differ from 1.4's.

Outline
~~~~~~~

The die is 161.19 x 107.46 um (17,321.6 um2), the largest 3:2 rectangle on
whole rows (0.27 um) and sites (0.054 um) under the limit, with 1.x's 2.16 um
margin. The core is 156.87 x 103.14 um. Utilization at the start of placement
is 64% instead of 1.x's 54%, and 2.0 misses the requirements' 54%. The macros
(6,930 um2) and the scan-replaced cells (3,392 um2) need a core of 18,766 um2
even at 55%, and a 3:2 die with 2.16 um margins reaches that only at about
173.2 x 115.5 um (20,000 um2), 15% over the slot's 17,347 um2. The floorplan
check and the own utilization check hold 2.0 to its planned 64 +- 1%, which
shows that the floorplan is as planned, not that the requirement is met.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - 1.3 (um2)
     - 2.0 (um2)
     - Source
   * - Twelve macros
     - 6,930
     - 6,930
     - LEF
   * - Halos and stack gaps inside the core
     - 763
     - 765
     - floorplans
   * - Standard cells after scan replacement, before repair
     - 3,391
     - 3,392
     - floorplan logs
   * - Repair and port buffers, ``scan_en`` tree, at placement
     - 190
     - 219
     - placed layouts
   * - Clock tree
     - 57
     - 51
     - final layouts
   * - Hold buffers
     - 111 (1,435)
     - 94 (1,204)
     - final layouts
   * - Spare cells
     - 86
     - 70
     - placed layouts
   * - Taps
     - 94
     - 89
     - floorplans
   * - Standard cells at the end, taps included
     - 3,945
     - 3,896
     - final layouts
   * - Core
     - 19,166
     - 16,180
     -
   * - Room left for fill, outside macros and halos
     - 7,529
     - 4,590
     -

The 2.0 figures are those of the trial layout (run 36). The 3,061 um2 that
the limit asks for, and 25 um2 more, come from the cache row and the margin:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Where
     - Change
     - Area (um2)
   * - Band above the banks
     - 27.84 um tall over a 133.99 um cache row, now 18.66 um over 120.60 um
     - 1,480
   * - Bank channels
     - 16.42 um wide, now 9.72 um, over the 84.48 um bank columns
     - 1,131
   * - West strip
     - 36.64 x 112.32 um, now 36.27 x 103.14 um
     - 374
   * - Margin round the core
     - the same 2.16 um on a shorter perimeter
     - 99
   * - Total
     - 20,407.3 um2, now 17,321.6 um2
     - 3,086

Floorplan
~~~~~~~~~

The data flow decides the arrangement, as in 1.x. Load beats, store beats,
descriptors and records cross the west edge into the source and target
buffers, the command unit and the packer and unpacker, which stand in the
west strip with the walker. The walker's and the lanes' requests meet at the
arbiter, whose address reaches all ten cache macros in cycle A. In cycle R the
banks are read, each bank channel selects its bank and the tag channel
compares the tags and selects the way, and the entry returns to the walker
and the lanes. The lanes write the staging macros, which stand on the tags.
The L2 port and the miss registers sit in the band above the banks, whose
refill line goes down into both bank channels. So the macros keep 1.x's
places relative to each other: four bank columns of two on the south edge,
the tags between the two pairs, the staging pair on the tags, and the cache
row flush with the east edge of the core. Only the widths change.

.. code-block:: text

                          north edge: L2 port pins over the cache
   +------------------+----------------------------------------------+
   | st_  target      | lanes, dispatch, L2 port, miss registers     |
   | pins packer      +----+-+----+---+-------+---+----+-+-----------+
   | cmd_ command     | w0 | | w1 | s0|       | s1| w0 | | w1 |
   | rsp_ clock root  | B1 |c| B1 |   |  tag  |   | B3 |c| B3 |
   | clk  unpacker    |    |h+----+ t0|channel| t1+----+h|    |
   |                  +----+1| w1 |   |       |   | w0 |2+----+
   | ld_  source      | w0 | | B0 |   |       |   | B2 | | w1 |
   | pins walker      | B0 | |    |   |       |   |    | | B2 |
   +------------------+----+-+----+---+-------+---+----+-+----+

The west strip and the band are sized from what 1.3 placed in them (run 27's
placed layout, against the trial's):

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Region
     - Size (um)
     - Room (um2)
     - 1.3 cells placed (um2, share of 1.3's room)
     - 2.0 cells placed (um2, share, run 36)
   * - West strip
     - 36.27 x 103.14
     - 3,630
     - 1,896 (47%)
     - 1,946 (54%)
   * - Band above the banks
     - 120.60 x 18.66
     - 2,139
     - 1,149 (32%)
     - 982 (46%)
   * - Tag channel
     - 16.42 x 85.56
     - 1,405
     - 574 (41%)
     - 666 (47%)
   * - Bank channels, each
     - 9.72 x 85.56
     - 832
     - 30, taps and a few buffers
     - 30

At 1.3's density of 47% the west strip's cells would need 4,030 um2. The
strip keeps 90% of that, since the bank channels give up their width to it,
so its cells reach 52 to 55%, where the floorplan check and the placer still
leave room round the port registers. The band loses a third of its height but
carries only a third of 1.3's room in cells, and reaches about half. Both stay
well under the 65% at which the placer's density setting starts to bind.

Channels
~~~~~~~~

What crosses each channel was counted on 1.3's routed layout (run 27's final
DEF), by the wires that cross a line along or across it:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Crossing
     - Bank channel 1
     - Tag channel
     - Bank channel 2
   * - Macro pins facing the channel
     - 556
     - 148
     - 556
   * - Nets along the channel, at half the column height
     - 92
     -
     -
   * - Nets out of its top end
     - 80
     - 432
     - 2
   * - Nets over the macros to the west, on M6
     - 248
     - 671
     - 318
   * - Nets over the macros to the east, on M6
     - 607
     - 364
     -

The bank channels carry the read data to the tag channel, the write data and
the addresses from the band, and the macros' hold buffers. Nearly all of it
leaves sideways on M6 over the macros, so the channel itself holds only the
pin escapes (an M4 stub and a via stack to M6 for each pin) and at most about
100 nets along it. A 9.72 um channel keeps 202 M5 and 151 M7 tracks, of which
the straps take 28 and 38, and 270 M3 tracks. That is over three times the
wires along it after the router's derating, with room for the hold buffers on
the macro inputs in its 7.56 um rows. M6 is not narrowed: the 40 M6 straps
over the 84.48 um columns leave about 1,100 of its 1,320 tracks. The busiest
crossing is the tag channel's west side, where 671 nets arrive over tag 0 and
staging 0 (61% of those tracks) and meet the via stacks of the tag's and the
staging macro's pins, which face the tag channel. East of bank channel 1, 607
nets take 55%. The tag
channel keeps 16.42 um, since it holds logic (the tag compare, the way select
and the return to the walker and lanes) and spare clusters, and 432 nets
leave its top end.

1.x made every channel 16.42 um so that the rows between the halos were long
enough for the tap inserter. In the compact floorplan the inserter puts a tap
at each end of every row piece, the short ones in the bank channels too, so
the floorplan needs no extra tap (the floorplan check counts 1,333 rows, 634
of them under 14 um, and none without a tap). The channels are soft blocked
as in 1.x.

The global route of the trial placement (run 36) ends with 16 gcell edges over
the derated capacity and none over the real one, and uses 20% of M2, 32% of
M3, 27% of M4, 14% of M5, 29% of M6 and 14% of M7. On the layout of run 37, 14
of the 16 lie at the tag channel's west side (x = 87.8 to 89.5 um), where the
tightest spot reads 106%. The congestion map shows the tag channel between
the staging macros at 87% on average, and the bank channels at 55 to 62%.

Tree step
~~~~~~~~~

The loop's wires are shorter than in 1.x, because the bank channels are
narrower and the tag channel is closer to the west strip. The tag channel's
centre is 38.7 um from each bank channel's centre (42.1 um in 1.x) and 61.4 um
from the west strip's east edge (68.1 um). Timed at placement with ideal
clocks (``make compact-tree-step``, against 1.3's placed layout):

.. list-table::
   :header-rows: 1

   * - Cycle
     - 1.3 placed (ps)
     - 2.0 placed, run 36 (ps)
     - 2.0 placed, run 38 (ps)
   * - A, request register to the macro inputs
     - +266.4
     - +173.1
     - +166.6
   * - R, macro read to the walker's entry
     - +180.0
     - +138.4
     - +144.0
   * - M, entry and window compare to the next request
     - +107.9
     - +92.3
     - +104.5

Cycle A loses most in run 36: its worst path is the walker's request through
the arbiter to the address of way 1, bank 2, at the east end of the row. The
arbiter stands at 40% of the row, as in 1.3, but the last address inverter
(INVx8) was placed 48 um west of it, in bank channel 1's mouth, and drives
eight macros from there over about 100 um of wire (110 ps). Placement decides
that buffer's place, and it varies between layouts: cycle A keeps +202.5 ps
at placement in run 37 and +166.6 ps in run 38. The loop's registers (the walker's ``entry`` and
``req_index``) stand in the tag channel, so cycle M, which stays inside the
tag channel, sets the loop's slack once the clock tree is built. Every cycle
keeps more than 90 ps at placement, so no RTL or floorplan change is needed
for timing. The Result below gives the routed figures.

Pins
~~~~

Each edge keeps 1.x's pin order. The pins are mapped from 1.0's floorplan
(``FLOW_PIN_MAP``): a west pin keeps its share of the die's height, a north
pin its share of the cache row's width, and each then takes the nearest free
track at least two tracks past the pin before it, within its third. West pins
are on M4 and north pins on M5, as in 1.x.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 14 26

   * - Edge and third
     - Pins
     - Count
     - Tracks
     - Used
   * - West, lower
     - ``ld_*``
     - 259
     - 746
     - 35% (1.x 32%)
   * - West, middle
     - clocks, reset, ``cmd_*``, ``rsp_*``, scan, ``int_req``
     - 154
     - 746
     - 21% (1.x 19%)
   * - West, upper
     - ``st_*``
     - 290
     - 746
     - 39% (1.x 36%)
   * - North
     - ``l2_*``, over x = 85.8 to 116.4 um
     - 305
     - 636
     - 48% (1.x 43%)

Power grid
~~~~~~~~~~

The bumps stay on the 50 um checkerboard from (25, 25), VDD first. A pad
(16 um, as in 1.x) counts if it lies wholly on the die: on 161.19 x 107.46 um
the columns at x = 25, 75 and 125 um and the rows at y = 25 and 75 um count,
since a pad at x = 175 would end at 183 um and one at y = 125 at 133 um. That
leaves the same three bumps of each rail as 1.x, VDD at (25, 25), (125, 25)
and (75, 75) and VSS at (75, 25), (25, 75) and (125, 75). The grid script is
1.x's, and ``make compact-power-sources`` writes the sources along the M9
straps under each pad into ``signoff/cmp_unit_compact.power.toml`` (96 VDD
and 80 VSS points).

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Straps in the channel
     - Bank channel 1 or 2
     - Tag channel
     - 1.x bank channel
   * - M7, 0.544 um
     - 4 (38 of 151 tracks)
     - 7 (66 of 256)
     - 6 (57 of 256)
   * - M5, 0.12 um
     - 8 (28 of 202 tracks)
     - 16 (56 of 341)
     - 15 (52 of 342)
   * - M6 across the column
     - 40
     - 40
     - 40

The east edge of the cache, where banks 2 and 3 draw most of the macro
current, now lies 34 um east of the bump column at x = 125 um (48 um in 1.x).
On VSS the farthest peak load is bank 2 of way 1 at the south-east corner,
61.5 um from the pad at (125, 75) (75.3 um in 1.4): its current runs north on
the M9 VSS straps over the bank (x = 145.3 and 151.6 um), then west on M8 to
the pad's straps (x = 120.3 and 126.6 um). On VDD the worst node is where the
macro clock buffers stand at the west strip's east edge. The current is 1.4's
(about 30.1 mW), over a mesh 8% narrower and 8% lower, so the drop at peak is
expected at 0.9 to 1.2% on each rail against 1.02% and 1.17% in 1.4.

Clock entry and root gate
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``scan_clk`` enter in the middle third of the west edge (``clk``
at y = 67.3 um), and the clock mux stands at the pin. The root gate and the
always-on gate stand about 15 um east of it, in the west strip, so that the
root gate closes the tree near where the clock enters and the idle power stays
low, as in 1.x. The compression and expansion gates follow 7 um further east.

Spare cells
~~~~~~~~~~~

The clusters follow 1.3's rules (1 to 3% of the synthesized cells, every
control register within 30 um of each kind) and their recipe, and 2.0 adds
three things that 1.3 lists against itself. The walker's registers stand on
both sides of the cache (108 in the west strip, 140 in the tag channel), so
their centre falls in bank channel 1, where no cluster may stand, and the
unpacker's centre beside it. The recipe's clusters near a unit's centre are
therefore none for the walker and one for the unpacker (three each in 1.3),
while each of their registers still has every kind within reach.

* A spare flop on the always-on branch. The cluster nearest the registers of
  ``u_free_gate``'s branch gets a fourth flop on that branch, and only that
  cluster, since a flop there is clocked at idle.
* The registers in the bank channels and their mouths. Clusters may not stand
  in a bank channel, on a macro or within 5 um of a channel's end. At the
  banks' height the allowed places lie at x <= 31.7 um in the west strip and
  x >= 97.3 um in the tag channel, 23.5 to 33.2 um from bank channel 1 and
  32.2 to 41.9 um from bank channel 2, so a register that the placer leaves in
  the east half of channel 1 or anywhere in channel 2 below its mouth is out
  of reach (run 37 left two walker registers in channel 1, 34.3 and 36.9 um
  from the farthest kind). The bank channels are therefore hard blockages
  while the cells are legalized after global placement
  (``FLOW_SPARES_CHANNEL_CLEAR``), and soft again for the repairs and the
  hold buffers. The registers left in the channels' mouths get clusters in
  the band, as the others do (``FLOW_SPARES_CHANNEL_REACH``).
* The rings kept clear of the ECO stage's buffers. The ECO stage puts the
  rings' blockages back while it legalizes its new cells, and removes them
  before the fill.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - 1.4 (run 31)
     - 2.0 expected
     - Limit
   * - Die area (um2)
     - 20,407.3
     - 17,321.6
     - 17,347
   * - Utilization at the start of placement
     - 54.79%
     - 64 +- 1%
     -
   * - Setup at SS (ps)
     - +63.2
     - +30 to +70
     - 0
   * - Hold at SS and FF (ps)
     - +27.9, +9.0
     - +20 to +30, +5 to +12
     - 0
   * - Port register spread at SS (ps)
     - 13.3
     - 8 to 20
     - 55.5
   * - Hold buffers
     - 1,435
     - 1,150 to 1,450
     -
   * - Cell area (um2)
     - 3,851.1
     - 3,780 to 3,880
     -
   * - Peak power (mW)
     - 30.09
     - 29.8 to 30.2
     -
   * - IR at peak, VDD and VSS
     - 1.02%, 1.17%
     - 0.9 to 1.2%
     - 2.4%
   * - SLVT share
     - 0%
     - 0 to 1%
     - 35%
   * - Idle ratio
     - 5.41%
     - 5.0 to 6.0%
     - 15%
   * - Spare cells, share of synthesized cells
     - 651, 2.90%
     - 500 to 650, 2.2 to 2.9%
     - 1 to 3%
   * - Coverage and mutants
     - 99.4%, 98.9%, 27 of 30, 17 of 20
     - the same bench and RTL, the same
     -

Result
~~~~~~

The trial floorplan (run 36) routed globally with no overflow and kept
+75.6 ps at placement, and its first layout passed every sign-off check but
the record. The release layout (run 38) adds the spare settings and keeps the
bank channels clear while the cells are legalized. It passed every sign-off
check but the record, which had no row yet, with +134.4 ps of setup at SS,
+27.4 ps of hold at SS and +7.7 ps at FF, 1,560 hold buffers, 3,830.7 um2 of
cells, 29.93 mW at peak and a static drop of 1.08% on VDD and 1.02% on VSS.
Its 568 spares (2.53%) reach every control register within 26.5 um, the 52
registers in the channels' mouths within 13.2 um, and the always-on branch
has its own spare flop. The expected figures held except three: SLVT (3.61%
against 0 to 1%), the idle ratio (6.87% against 5.0 to 6.0%) and the hold
buffers (1,560 against 1,150 to 1,450), all far inside their limits. The views
check passed once the views' sessions timed a gate's tied inputs as sign-off
does. The utilization is 64.81%, which misses the requirements'
54% as stated above. Runs 36 to 38 give the details.

Power recovery
--------------

Release 2.1 is release 2.0's function in 2.0's slot, with 2.0's pins, supply
pins, bumps, grid and abstract, so it drops into the same place in the core.
The specification's goal for it is a peak power of at most 29.1 mW at SS, a
tenth of 2.0's standard-cell share off 2.0's 29.93 mW. The RTL and testbench
are 1.4's, patched as for 2.0, and no locked file changes. Synthesis and the
layout are new: synthesis gates the register groups that the RTL loads under
an enable, and placement, clock tree, spares, routing and fill are built
again. It has its own build folder (``build/compact_lp``), make targets
(``make lp-*``), settings (``flow/compact_lp.mk``) and sign-off configuration
(``signoff/cmp_unit_compact_lp.toml``). Every setting added for it defaults to
the behaviour of the other releases, whose layouts stay byte for byte.

Beyond the specification's goal, 2.1 holds itself to the following, in its
own checks or as goals of its configuration:

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Value
     - Checked by
   * - Idle standard-cell power at SS
     - at most 0.466 mW (1.4's)
     - idle-power check
   * - Standard-cell leakage at SS
     - at most 0.077 mW (1.4's)
     - idle-power check
   * - Setup at SS, kept as margin
     - at least +30 ps
     - sign-off goal
   * - Hold at FF
     - at least +7.7 ps (2.0's)
     - sign-off goal
   * - SLVT
     - only on paths that need it
     - SLVT check, with its list

Every other 1.x target, 2.0's spare rules and the IR map hold as for 2.0.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` sums each instance's power at SS in the workload's
peak and idle windows, with sign-off's extraction, and sorts it into the
clock tree, the registers, logic by unit, hold buffers by place, port
buffers, spares and taps (run 42). Register clock pins are the registers'
internal power with every data pin held still. Logic cells take the unit of
the nearest register or SRAM that they feed. In release 2.0 (run 38's
layout) the standard cells draw 8.16 mW at peak and 0.57 mW at idle:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group (mW)
     - Peak
     - Idle
     - Share of peak
   * - Register clock pins
     - 3.33
     - 0.00
     - 41%
   * - Clock buffers, wire and the sink pins that they charge
     - 1.83
     - 0.03
     - 22%
   * - Logic (cache 0.93, dispatch 0.69, target 0.20)
     - 1.91
     - 0.12
     - 23%
   * - Register data, hold buffers, port buffers, spares
     - 1.09
     - 0.42
     - 13%

The clock network, the tree and the registers' clock pins, draws 5.17 mW,
63% of the standard cells' power. 2,532 of the 4,640 registers load under an
enable, through a hold multiplexer (an ``AO32``) in front of a register that
is clocked on every cycle. Idle power comes from the inputs: the testbench
drives new data on ``l2_rsp_data`` and ``ld_data`` on every other cycle while
the unit idles, which the port buffers (0.22 mW) and the port-input hold
buffers (0.12 mW) pass on. Leakage is 0.123 mW, 0.067 of it in 2.0's SLVT
cells.

The SLVT cells come from the setup repair on global routes. Before detailed
routing the layout tool sizes every cell together for slack and area once
asked for setup, whatever the worst slack: in 2.0 it began at +17.6 ps
against a 5 ps margin and resized 1,380 cells, 1,170 of them to SLVT, which
left +134 ps at sign-off. 1.4's layout never reached that repair with SLVT
freed. In 2.1 both setup repairs, after the tree and on global routes, change
only the paths under their margin (a tool option, set in its make include),
so SLVT stays where a path needs it.

Measures
~~~~~~~~

Each measure was judged at the clock tree or on a full trial layout (runs 43
to 48), with the breakdown of that stage against 2.0's at the same stage.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Measure
     - Peak (mW)
     - Idle (mW)
     - Cost
   * - Register clock gates from synthesis, groups of 8 to 64 bits
     - -1.72
     - +0.05
     - 615 tree buffers against 323, 50 ps more latency, four times the
       scan-hop hold buffers; 13.6% fewer synthesized cells
   * - Setup repair only under the margin
     - -0.01
     - -0.06
     - setup at sign-off about +50 ps rather than 2.0's +134 ps
   * - RVT tree buffers
     - 0
     - -0.03
     - 55 ps more latency, 400 more hold buffers
   * - Slack above 35 ps given back, SLVT barred
     - -0.01
     - -0.03
     - LVT leakage 0.057 to 0.025 mW; setup near the margin
   * - Port buffers as ``HB1xp67`` delay cells
     - -0.06
     - -0.06
     - the port paths a few ps slower at SS, within their budgets
   * - SLVT taken back to LVT in the ECO stage where 35 ps holds
     - 0
     - -0.001
     - setup about 6 ps lower

Register clock gates
  Synthesis puts an ``ICGx1`` RVT gate in front of each group of 8 to 64
  registers that share an enable, with its enable in place of the hold
  multiplexers: 104 gates for 2,394 registers. Left to itself it put 3 to 6
  registers behind each of 485 gates (run 43). Sized up to ``ICGx4`` LVT by
  the tree step, as the RTL's four gates are, those gates leaked 0.022 mW.
  Left as ``ICGx1``, the tree gave each of them a ``BUFx12f`` root buffer of
  its own, and the tree drew more than it saved on the groups. With larger
  groups the tree builds a short tree behind each gate. The RTL's four gates
  stay ``ICGx4`` LVT, and the added gates stay as synthesized. Every gate's
  test enable is on ``scan_en``, so each register shifts, and sign-off times
  ``scan_en`` to every gate in shift mode.

Setup repair only under the margin
  See above. The repair after the tree keeps its 10 ps margin, and the repair
  on global routes keeps 35 ps at SS, the block's 30 ps and 5 ps for the
  detailed wires.

RVT tree buffers
  A stopped tree only leaks. With the register gates the tree has twice the
  buffers, and in LVT they leaked 0.047 mW at idle. In RVT they leak
  0.005 mW. The rest of what the clock buffers draw at idle, 0.016 mW, is the
  always-on path that keeps switching: the clock's input buffer, the mux
  and nine balancing buffers ahead of ``u_free_gate``. The tree's latency at
  SS goes from about 340 to 370 ps at sign-off.

Slack given back
  Synthesis chose LVT for 2,370 logic cells and 424 registers in the gated
  netlist. Before detailed routing, the setup slack above 35 ps is given back
  for power, which takes most of them to RVT. SLVT is barred while this runs,
  since the recovery otherwise took 263 cells to SLVT (run 45).

Port buffers as delay cells
  The inputs toggle while the unit idles, so each port buffer draws at idle
  as at peak. The smallest delay cell, ``HB1xp67``, draws about a third less
  on each edge than ``BUFx2``. At FF it is no slower than ``BUFx2``, so it
  gives port-input hold nothing. Setup repair sizes up any port buffer that
  a port budget cannot afford.

SLVT back to LVT
  The repair on global routes chose 6 SLVT cells in run 48, when the enable
  of ``clockgate$_60`` read -5.5 ps on the routes' estimate. On extracted
  wires each keeps its path above the margin as LVT, so the ECO stage takes
  each SLVT cell back to LVT where the block keeps 35 ps of setup, one at a
  time.

A measure dropped: the ``ICGx4`` LVT gates of run 43 (0.022 mW of leakage
for 485 gates, against 0.0004 mW for 104 ``ICGx1`` RVT gates).

Tree depth, latency and port-input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register whose clock arrives nearest the
mean. A port-input path must cover the port register's hold time at FF, the
8 ps of uncertainty, and the gap between the reference register's early
clock arrival, from which the input delay counts, and the port register's
late arrival, which captures. No common path is credited, so the 5% derates
on the whole tree widen that gap as the tree deepens: for ``in_data[5]`` at
FF it is 32.5 ps in run 48 against 23.2 ps in 2.0. The latency therefore
counts, through the derates, where the spread of the port registers barely
moved (11.6 ps at FF against 10.6 ps). No port register is gated:
``in_data`` keeps its multiplexer, since its enable comes late,
``arrive_line`` has no enable, and ``cmd_word`` stands on the root branch.

2.0's port inputs took 653 hold buffers, and run 48's take 767. Every port
input keeps at least +15.9 ps at FF, and 177 of the 767 buffers are the
padding that the route stage adds to ends that meet hold narrowly. That
padding is kept: it is what holds the block's hold at FF above 2.0's
+7.7 ps, and idle power meets its target with it. The 767 draw 0.137 mW at
idle, a third of it. The scan hops took 1,538 hold buffers against 2.0's
319, because the chains, stitched by place, run between gated and ungated
registers whose clocks now lie further apart. They draw 0.026 mW at peak,
since each hangs on a register output, and nothing at idle.

Where the rest goes
~~~~~~~~~~~~~~~~~~~

The cache draws most: 2.38 mW at peak in run 48, 37% of the standard
cells. 1.51 mW of it is ``arrive_line`` and ``refill_line``, which the RTL
loads on every cycle (0.78 mW), and ``refill_line``'s drivers to the banks'
write data (0.73 mW). Synthesis cannot gate registers without an enable,
and they draw because the workload drives ``l2_rsp_data`` on every other
cycle whether or not it is valid. They are the floor that this release
leaves, and the peak figure depends on the workload's input data.

Spare cells
~~~~~~~~~~~

2.1 keeps 2.0's recipe and 27 clusters, 568 spares. With 13.6% fewer
synthesized cells they are 2.93% of them, 13 cells under the limit of 3%, so
no cluster can be added, and the spare report holds the share to 1 to 3%. A
branch is the tree behind one of the RTL's four gates, as in 2.0, and each
has a spare flop within reach. The synthesis gates stand inside those
branches. A fix to a gated register takes a spare flop of its branch with
its clock pin moved onto the gate's output, or keeps it on the branch and
holds its value through a spare ``AO22`` on the gate's enable.

Equivalence
~~~~~~~~~~~

The proof from the RTL to the gated netlist ended undecided in three forms,
since the synthesis stages end before the gates are added. The project's
proof therefore runs in three steps: the RTL against 2.0's ungated netlist
(1.4's first step, the same file), that netlist against the gated one
register by register, with each gate read as the enable of its registers,
and the gated netlist against the layout's, without the spares. Sign-off's
``rtl`` and ``equiv`` checks prove the gated netlist on their own. Every
proof holds ``scan_en`` at 0, so none shows that a gate's test enable
reaches ``scan_en``. The scan shift simulation (every register shifts
through every chain) and the floorplan check's ``scan_enable`` item, which
counts each gate's test enable on ``scan_en``'s tree, cover that.

Expected figures
~~~~~~~~~~~~~~~~

The ranges are those of run 48 and its sign-off (run 49), with the ECO
stage's SLVT step added. The utilization at the start of placement is
63 +- 1%: the smaller netlist in 2.0's slot, which misses the requirements'
54% as 2.0 does.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - 2.0 (run 38)
     - 2.1 expected
     - Limit or target
   * - Peak power (mW)
     - 29.93
     - 27.9 to 28.2
     - 29.1
   * - Standard cells at peak, at idle (mW)
     - 8.16, 0.57
     - 6.2 to 6.4, 0.38 to 0.42
     - idle 0.466
   * - Standard-cell leakage (mW)
     - 0.123
     - 0.060 to 0.070
     - 0.077
   * - Idle ratio
     - 6.87%
     - 6.0 to 6.6%
     - 15%
   * - Setup at SS (ps)
     - +134.4
     - +45 to +55
     - +30
   * - Hold at SS and FF (ps)
     - +27.4, +7.7
     - +25 to +30, +7.7 to +10
     - 0, +7.7
   * - SLVT cells
     - 980 (3.61%)
     - 0 to 6
     - on needed paths
   * - Hold buffers
     - 1,560
     - 2,700 to 2,900
     -
   * - Clock latency, skew at SS (ps)
     - 263, 19.1
     - 360 to 380, 25 to 35
     -
   * - Port register spread at SS (ps)
     - 13.0
     - 12 to 20
     - 55.5
   * - IR at peak, VDD and VSS
     - 1.08%, 1.02%
     - 0.8 to 1.1%
     - 2.4%
   * - Spare cells
     - 568, 2.53%
     - 568, 2.93%
     - 1 to 3%
   * - Utilization at the start of placement
     - 64.81%
     - 63 +- 1%
     -

Result
~~~~~~

Release 2.1 (run 50) draws 28.06 mW at peak, against the goal of 29.1 mW
and 2.0's 29.93 mW: its standard cells draw 6.30 mW, 23% less than 2.0's
8.18 mW. By its own checks it draws 0.400 mW at idle (at most 0.466) and
leaks 0.066 mW (at most 0.077), with no SLVT cell. It keeps +45.8 ps of
setup at SS and +8.75 ps of hold at FF, and its abstract is byte-identical
to 2.0's. Every figure fell in its expected range. Setup lies at the low
end, since taking the SLVT cells back cost 9 ps.
Runs 43 to 48 give the trials, and runs 49 and 50 the sign-off.

Clock-matched release
---------------------

Release 2.2 is release 2.1's function and power with release 2.0's clock
timing, so that the core takes it in 2.0's place without a change to its own
clock tree. The core's tree is balanced to 2.0's views: the clock reaches the
port registers 263 ps after ``clk`` at SS, and the views' input hold and
clock to output follow from that. 2.1's clock arrives 105 ps later. The
netlist is 2.1's gated one, and the slot, pins, supply pins, bumps, grid and
macros are 2.0's, so the abstract stays byte-identical to 2.0's. Placement,
scan order, clock tree, spares, routing and fill are new. The specification's
limit on peak power is 28.4 mW: 2.1's 28.06 mW and a twentieth of its
standard cells' 6.30 mW for a faster tree. It has its own build folder
(``build/compact_dropin``), make targets (``make dropin-*``), settings
(``flow/compact_dropin.mk``) and sign-off configuration
(``signoff/cmp_unit_compact_dropin.toml``).

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Value
     - Checked by
   * - Clock latency at SS (sign-off's, at the port registers)
     - 253 to 273 ps (2.0's 263 +- 10)
     - sign-off goal
   * - Clock skew
     - at most 25 ps
     - sign-off goal
   * - Views' input setup and hold, at SS and FF
     - at most 10 ps above 2.0's
     - views check, ``timing_same``
   * - Views' clock to output
     - at most 10 ps above 2.0's at SS, 10 ps below at FF
     - views check, ``timing_same``
   * - Hold buffers, and on scan hops
     - at most 1,560 and 319 (2.0's)
     - hold census
   * - Idle standard-cell power, leakage at SS
     - at most 0.440 and 0.073 mW
     - idle-power check
   * - Setup at SS, hold at FF
     - at least +30 ps, +7.7 ps
     - sign-off goals

Every other 1.x target, 2.0's spare rules and the IR map hold as for 2.1.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Run 53 traces the clock to four registers in 2.0's and 2.1's layouts. Below
the root gate 2.0's registers sit behind 4 LVT buffers. 2.1's ungated
registers sit behind 7 RVT buffers, and its gated ones behind 5 and an
``ICGx1``. The tree builder took each register gate as a sink among the
leaves of its branch and built a subtree behind it, then delayed every other
register by as much. About 75 ps of the 105 ps is the extra levels and 50 ps
the RVT buffers, less 10 ps that the root gate gains and 5 ps of derate on
the deeper tree. The scan hops took 1,538 hold buffers, 877 of them between
two register gates: the chains, stitched by place, ran through many gates'
groups, and every change of group is a hop between leaves up to 34 ps apart.

Measures
~~~~~~~~

Each measure was judged after the clock tree, on placement wires, by the
mean register arrival, the skew among registers and the hold buffers that
the tree's repair adds (run 54). On that measure 2.0's tree reads 301.1 ps
at SS, 141.9 ps at FF and 13.5 ps of skew, with 884 hold buffers, and 2.1's
414.3 ps, 29.5 ps and 1,653.

Register gates as leaves
  Each register gate is copied so that every copy drives one cluster of at
  most 12 of its registers within 40 um (half perimeter), cut in two along
  the longer side until it fits. A copy takes the gate's enable and test
  enable, stands at its cluster's centroid and drives the registers
  directly, and the tree takes the copies as leaves, in the place of leaf
  buffers. The 104 gates become 283. Expected: the gated path loses its
  subtree and the ungated registers two balancing levels, about 110 ps.
LVT tree buffers, as in 2.0
  With the gates as leaves the tree has about 250 buffers, against 2.0's 323
  and 2.1's 615. In LVT they still leak more than 2.1's RVT tree (6.5 uW
  against 3.8 uW, since an LVT ``BUFx4`` leaks 12.0 nW against 1.8 nW), and
  the copied gates 2.1 uW against 0.6 uW. Fewer hold buffers pay for it.
  Expected: about 7 ps a level, 30 ps.
Copies sized by load
  With one size a copy with 2 registers clocked 20 ps before one with 10.
  Copies of up to 4, 7, 9 and 12 registers are ``ICGx2`` to ``ICGx5``, in
  RVT: an LVT gate leaks seven times as much. Expected: 5 ps less skew.
The LVT clock mux
  The ``AO22x2`` mux stands in front of every register. In LVT it takes
  28 ps at SS against 45 to 47 ps in RVT, for 0.01 uW more leakage.
Scan chains by gate
  Within each chain's band, the flops behind one register gate are stitched
  one after the other, and each group enters the band's walk at its
  centroid. The chains are stitched at placement, before the gates are
  copied, so a hop inside a group can still join two copies of its gate;
  most hops join registers behind one copy. Expected: the scan-hop hold
  buffers fall to 2.0's 319 or fewer.

Measures dropped, with their runs (all in run 54):

* A trunk of buffers that feeds the gates ahead of the registers (runs t3 and
  t4): the tree built its own levels on the trunk's nets as well, and the
  latency fell by 12 ps.
* The gates as leaves without copies (t1, t2): an ``ICGx1`` or ``ICGx2``
  driving up to 64 registers left slews of 500 to 860 ps. The tree builder's
  own copying of gates needs its sign-off aim, which changes every step (t5).
* Copies of up to 16 or 24 registers (t6, t7): 358 to 363 ps with RVT
  buffers. Up to 8 (r1_split8): the tree grew a level, +16 ps.
* LVT gates (t9): 309.5 ps, but +7 uW of leakage in the gates alone, which
  the limit of 0.073 mW cannot take.
* RVT leaf buffers under an LVT trunk (t12, t13): 47 and 36 ps of skew.
* A tighter skew limit for the tree builder, a tree built without timing, its
  repair of standing trees, a pass that sized leaves towards the mean, and
  leaf clusters of 12, 16 or 24 registers: none brought the skew under
  22 ps, and some raised the latency.

Expected figures
~~~~~~~~~~~~~~~~

Sign-off's latency is the larger of the two modes' mean clock arrivals at
SS, without derates. It has run 38 to 46 ps under the tree-stage mean of run
54's reading (2.0: 301.1 against 262.8 ps, 2.1: 414.3 against 367.9 ps), so
2.0's 263 ps corresponds to about 295 to 301 ps at the tree stage. Its skew
has run 2 to 6 ps over the tree-stage skew, once routed. The tree of run 54
(r2) reads 294.9 ps at SS, 141.3 ps at FF and 24.1 ps of skew, with 887 hold
buffers after the tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 (run 38)
     - 2.1 (run 50)
     - 2.2 expected
   * - Clock latency at SS (ps)
     - 263
     - 368
     - 255 to 270
   * - Clock skew (ps)
     - 19.1
     - 31.8
     - 24 to 29
   * - Peak power (mW)
     - 29.93
     - 28.06
     - 28.0 to 28.4
   * - Idle standard cells, leakage (mW)
     - 0.578, 0.125
     - 0.400, 0.066
     - 0.39 to 0.43, 0.066 to 0.073
   * - Hold buffers, on scan hops
     - 1,560, 319
     - 2,815, 1,538
     - 1,300 to 1,560, 150 to 319
   * - Setup at SS, hold at FF (ps)
     - +134.4, +7.7
     - +45.8, +8.75
     - +35 to +60, +7.7 to +10
   * - Views' input hold and clock to output
     - 
     - about +100 ps on 2.0's
     - within 10 ps of 2.0's

The skew is the target most at risk: every tree of run 54 that met the
latency left 23 to 30 ps at the tree stage.

Spare cells and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are 2.1's recipe. A spare flop on a gated branch reaches a gated
group's clock by one wire to the output of the copy beside it. The proof
runs in 2.1's three steps, the last with each gate, copies included, read as
the enable of its registers. Sign-off's ``equiv`` check proves cloned clock
gates as enables too.

Result
~~~~~~

Release 2.2 (run 56) reaches its port registers with a latency of 263.5 ps
at SS (2.0: 263 ps) and 22.8 ps of skew, and its views stay within 10 ps of
2.0's in every port group at SS and FF. It draws 28.03 mW at peak against
the limit of 28.4 mW, 0.366 mW at idle and 0.0665 mW of leakage, with no
SLVT cell and 1,539 hold buffers, 232 of them on scan hops. It keeps
+47.5 ps of setup at SS and +8.54 ps of hold at FF. Every figure fell in its
expected range but two that came out better: the skew (expected 24 to 29 ps)
and the idle power (0.39 to 0.43 mW). Two things the plan did not foresee
needed the first layout to show them: the west inputs' setup in the views,
which rests on data paths as well as the clock (review row 63), and the hold
buffers on SRAM inputs, 84 against 2.0's 19 (review row 71). Runs 53 and 54
give the trace and the trials, runs 55 and 56 the layouts.

Wide-row derivative
-------------------

Release 3.0 is release 2.2's function, ports, budgets, clocks, modes and
power recovery for a core whose memory set offers the kit's 256x256
single-port macro (``fakeram7_256x256``, 33.25 x 84 um) in place of the
256x64. The dictionary data stands in two such row macros, one for each way,
and each row holds one whole 32-byte line. The tags (two ``fakeram7_256x34``)
and the staging buffers (two ``fakeregfile_128x64``) are unchanged. The
outline is new and is sized to the requirements' 54% starting utilization,
which 2.0 to 2.2 miss by construction of their slot. The RTL is 2.2's with a
third patch (``wide/rtl.patch``), and the build has its own folder
(``build/wide``), make targets (``make wide-*``), settings (``flow/wide.mk``)
and sign-off configuration (``signoff/cmp_unit_wide.toml``). The
specification's limit on peak power is 28.7 mW: 2.2's 28.03 mW and a tenth
of its standard cells' 6.27 mW for the longer wires of a larger outline.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Value
     - Checked by
   * - Outline
     - 3:2, at most 20,408 um2, 54% to 55% at the start of placement
     - sign-off goal ``die_area_um2``, floorplan and utilization checks
   * - Setup at SS, hold at FF, clock skew
     - at least +30 ps, +7.7 ps, at most 25 ps
     - sign-off goals
   * - Hold buffers: in all, on scan hops, on SRAM inputs
     - at most 1,560, 319 and 84
     - hold census
   * - Idle standard-cell power, leakage at SS
     - at most 0.440 and 0.073 mW
     - idle-power check
   * - Port register spread
     - within 5% of the period of the mean arrival
     - sign-off's clock report
   * - Spares
     - 1 to 3% of the cells, every control register within 30 um of each
       kind, a spare flop on each branch
     - spare report

Every other 1.x target and the IR maps hold as for 2.2.

Cache datapath
~~~~~~~~~~~~~~

A lookup still reads both ways of one set in cycle R, as it read all eight
banks before. Each way's row returns all four 64-bit entries of the line, and
a 4:1 word select by the index's low bits (address bits [4:3]) takes the
entry that the bank select took before. The way select after the tag compare
is unchanged. The row's bit order is fixed in ``cmp_sram_row``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro column
     - Holds
   * - ``4 * i + e``, for ``i`` 0 to 63 and ``e`` 0 to 3
     - bit ``i`` of entry ``e`` of the line (entry ``e`` is
       ``refill_line[64 * e +: 64]``)
   * - ``rd_out[4 * i + 3 : 4 * i]``
     - the four inputs of the word select for bit ``i``, on four adjacent
       pins 0.58 um apart
   * - ``wd_in[4 * i + e]``
     - ``refill_line[64 * e + i]``

The macros' pins lie on one edge at a pitch of 0.144 um, ``rd_out`` on the
lower 36.8 um and ``wd_in`` on the next 36.8 um. With the entries
interleaved, a word select reaches across 0.58 um of the edge, where four
blocks of 64 columns would spread its inputs 9.2 um apart, and bit ``i`` of
every entry of both ways stands at one height on the two macros' facing
edges.

A refill writes the whole row of one way and its tag in one cycle, in which no
lookup is granted, so the other way's row macro stays off in that cycle. Its
output keeps the last row read, which no lookup uses, since the next lookup
is granted no earlier than the cycle after. The rules of the refill cycle (a
lookup of the same line in the cycle before, the waiter broadcast, errors)
are the architecture's and do not change.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pin of way ``w``'s row
     - Driven by
   * - ``ce_in``
     - ``grant || row_write[w]``, with ``row_write[w]`` the refill's write
       of way ``w`` (``refill_valid && !refill_error`` and the refill's way)
   * - ``we_in``
     - ``row_write[w]``
   * - ``addr_in``
     - the set shared with the tags: the clear counter, the refill's set or
       the granted index's set
   * - ``wd_in``
     - ``refill_line`` in the column order above, the same for both ways

The tags keep 2.2's enable (``grant``, the refill's write or the clear). With
the clock running and no lookup or refill, both rows' ``ce_in`` stay low.

The arrival line register (``arrive_line``, 256 bits) loads ``l2_rsp_data``
only with a valid response. In 2.1 it loaded on every cycle, and run 48 put
1.51 mW of 2.1's peak into it and ``refill_line`` from the testbench's data
while ``l2_rsp_valid`` is low. Synthesis does not gate ``arrive_line``'s
clock: its enable is the port ``l2_rsp_valid``, which the budget lets arrive
600 ps into the cycle, and synthesis gates no enable that is late or comes
from a port. Its flops keep a hold multiplexer, so their data stops
toggling but their clock pins do not (0.221 mW at peak in run 60).
``refill_line`` therefore loads only when ``arrive_valid`` is set. That
enable comes from a register, so synthesis gates its 256 flops (108 gates for
2,651 bits, against 104 for 2,395), and the line is read only while
``refill_valid`` is set, in the cycle after. ``arrive_tag`` and
``arrive_error`` keep loading on every cycle, since a stale value is never
used without ``arrive_valid``.

Cycle R
~~~~~~~

Cycle R carries the SRAM read, the tag compare, the word select and the way
select into the requesters' entry registers, as before. The table splits the
worst path of the cycle at placement, with ideal clocks, at SS with OCV and
35 ps of uncertainty, from the tree step report (``make wide-tree-step``, and
``make dropin-tree-step`` on 2.2's placement). In both the path starts at
tag 1's read. In 3.0 the select stands nearer the row macros and further from
the walker, so its output wire is longer and the way hit's fan-out shorter.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part (ps at SS)
     - 2.2 (run 59)
     - 3.0 (run 60)
   * - SRAM clock to ``rd_out`` (tag)
     - 239.8
     - 239.8
   * - Tag compare to ``way_hit``
     - 187.3
     - 180.1
   * - ``way_hit`` fan-out to the selects
     - 228.9
     - 196.7
   * - Word and way select into the entry register
     - 228.1
     - 301.3
   * - Setup slack
     - +158.9
     - +112.8

Cycle R keeps 112.8 ps, 46 ps less than 2.2's, and is not the worst path of
either release at placement: the worst setup there is +72.1 ps in 3.0 and
+56.3 ps in 2.2, whose layout then signed off at +47.5 ps. Cycle R is therefore not expected to limit setup at sign-off, and
no change to the RTL or the floorplan was made for it.

Floorplan
~~~~~~~~~

The outline follows from the 54% starting utilization. The synthesized
netlist holds 19,669 cells, 4,640 of them registers. At the start of
placement, counted as the utilization check counts (cells with scan flops,
taps, tie cells and the spares), the cells take 3,330 um2 and the six macros
6,897.9 um2. At 54.5% the core needs 18,766 um2. Rows are 0.27 um and sites
0.054 um, and the core margin is 2.16 um on each side, so 411 rows of 3,122
sites give a core of 168.588 x 110.97 um (18,708 um2) and a die of 172.908 x
115.29 um (19,935 um2, 97.7% of the 1.x slot, width to height 1.4998). The
start then lies at 54.6%.

The cache stands on the south edge from the east edge westwards:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - x (um)
     - Orientation
     - Pins face
   * - Way 1's row macro
     - 137.50
     - R0
     - west, into the data channel
   * - Data channel
     - 118.06 to 137.50
     -
     - 19.44 um
   * - Way 0's row macro
     - 84.81
     - MY
     - east, into the data channel
   * - Tag 1, staging odd on it
     - 75.88
     - R0
     - west, into the tag channel
   * - Tag channel
     - 59.46 to 75.88
     -
     - 16.42 um
   * - Tag 0, staging even on it
     - 50.53
     - MY
     - east, into the tag channel

The two row macros face each other, so that the word and way selects of bit
``i`` sit between pins at one height, and tag 1 stands back to back with way
0's row macro. The staging pair stands on the tags, facing each other across
the tag channel, as in 2.0; the odd one keeps one M5 track pitch clear of way
0's obstruction. West of the cache, 48.4 um of rows hold the requesters,
walker, lanes and command logic, and a band of 26.97 um runs over the row
macros under the L2 port. The pins keep 1.x's order on each edge (core
channels west, L2 port north over the cache), mapped from 1.0's floorplan
onto the new edges.

The data channel faces 1,024 data pins on 73.5 um of height and 22 control
and clock pins, twice the pin density of each of 2.2's bank channels (512
data pins on 84 um in 9.72 um). It is a soft blockage, as the bank channels
were: it holds the pins' escapes, the hold buffers on the macros' inputs and
its taps. The word and way selects do not stand in it: the placer puts them
beside the tag compare in the tag channel and in the band (in run 60, 336 of
way 0's 426 read-data loads and 233 of way 1's 393 stand in the tag
channel), so every read net leaves the channel over way 0 on M6, 512 of them
at its pin edge in the global route. On M4 every pin track of one side meets
the same track of the other, so the escapes turn onto M5 within the channel,
and 19.44 um gives each side about 65 M5 tracks for its 256 pins of each
group. Over way 0 the crossings run on M6 between the supply straps: each
4.32 um holds 67.5 tracks and a VDD and a VSS strap, and about 56 tracks are
free, some 1,070 over the macro's height; M4 is blocked there. With the channel open, the placer left it almost empty
anyway, and the spare grid put six clusters into it, 32 in all (3.4% of the
cells) and still left a control register 33.2 um from a spare (run 59); the
blockage keeps the clusters out. 2.2's routed crossings were not rebuilt in
this work; the reference is the global route of each placement, by region.

The straps are the 1.x grid: M1 and M2 rails, M5 every 2.16 um, M6 every
4.32 um, M7 every 5.4 um and an M8 and M9 mesh of pairs on the bumps' lines.
The bumps are the requirements' checkerboard at 50 um from 25 um in: on this
die, VDD at (25, 25), (75, 75) and (125, 25), and VSS at (25, 75), (75, 25)
and (125, 75). The pads at x = 125 span 117 to 133 um: they cover the data
channel's west part and 1.06 um of way 0, and no part of way 1.

IR drop
~~~~~~~

Each row macro draws 8.0 mW at one site, 12.7 mA at SS's 0.63 V (15.9 mA at
1.25 times peak), where 2.2 drew the same current from four banks. The M8 and
M9 mesh carries it sideways from the bumps at x = 125 (VDD at y = 25, VSS at
y = 75) to way 1's east edge, 45.8 um away; way 0's west edge lies 9.8 um
from the bumps at x = 75. The worst drop is expected at way 1's row, furthest
from a bump of each rail, at 0.9 to 1.4% of the supply at peak, against
2.2's 0.83% and 1.01% and the specification's 2.4%. Static drop scales with
the current, so at 1.25 times peak it is 1.1 to 1.75%, against 3%. Run 60's
sign-off put way 1's row at 1.13% on VDD and 1.20% on VSS at peak (1.41% and
1.50% at 1.25 times peak) and way 0's row at 0.78% and 0.83%. The IR maps of
the release layout give the figure at each macro.

Clock
~~~~~

The tree is 2.2's recipe: the register gates copied by cluster as the tree's
leaves, an LVT tree and clock mux, and scan chains stitched by gate. The
macros' clock pins are set aside while the tree is built, and each is then
hung on a tap of its branch through a buffer of its own, 27 ps before the
registers that drive it, since at FF a scan flop's clock to output of about
40 ps falls short of the SRAMs' 50 ps hold. The row macros' clock pins lie at
the top of the data channel, 30 to 50 um from the earliest taps of their
branch (about 105 ps at FF against the registers' mean of 140 ps). With the
buffer beside the tap, as in 2.2, the long wire made them 2.8 ps early and
11.1 ps late (run 59). The buffer therefore stands at the macro's clock pin
(``FLOW_CTS_MACRO_BUFFER_AT_PIN``), the tap's stronger buffer drives the long
wire, and the rows come 24.1 and 23.7 ps early, the tags 29.9 and 26.4 ps
(run 59). The first release layout (run 60) showed the cost: with the long
wires on the tap's net, every flop below that tap clocked later, and the
flops' skew read 31.7 ps at sign-off against the goal of 25 ps. A feed buffer
beside the tap now drives the long wire, for the row macros only, since a
feed buffer on every macro's tap added 3.6 ps of skew at the tree step. The
tags and staging macros keep 2.2's buffer beside the tap.

Even so, the flops' skew read 26.7 ps at sign-off, and the scan hops took 326
hold buffers against 319: spare and walker flops on the compress branch
clocked early, and the source unit's and the free branch's flops late. The
tree step, before its hold repair, and the ECO stage, on extracted wires,
therefore trim the clock leaves (``flow/skew_trim.tcl``): the clock buffer or
register gate in front of the earliest flops goes one step slower, or the
one in front of the latest one step faster, a step being the next threshold
flavour or size, and a step stays where the skew at SS does not grow and its
sum with the skew at FF does not either. The RTL's four gates keep their
size. In run 61 the tree step sized 17 leaves (22.2 to 16.2 ps on placement
wires) and the ECO stage 7 (24.2 to 19.3 ps on extracted wires), and hold
repair put 317 buffers on scan hops and none on an SRAM input.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.2 (run 56)
     - 3.0 expected
   * - Die area (um2), start utilization
     - 17,322, 63.20%
     - 19,935, 54.5 to 55%
   * - Setup at SS, hold at FF (ps)
     - +47.5, +8.54
     - +35 to +60, +7.7 to +10
   * - Clock latency at SS (ps), skew (ps)
     - 263.5, 22.8
     - 250 to 280, 17 to 25
   * - Peak power (mW)
     - 28.03
     - 26.8 to 28.2
   * - Idle standard cells, leakage (mW)
     - 0.366, 0.0665
     - 0.30 to 0.40, 0.060 to 0.072
   * - Hold buffers: in all, scan hops, SRAM inputs
     - 1,539, 232, 84
     - 1,100 to 1,500, 150 to 300, 0 to 40
   * - IR drop at peak, VDD and VSS
     - 0.83%, 1.01%
     - 0.9 to 1.4%
   * - Spares, share of the synthesized cells
     - 568, 2.93%
     - 589, 2.99%

Peak power falls with the line registers' enables and rises a little with
the wires of the larger outline. The spares sit at the top of their range,
since the smaller netlist in a larger outline needs as many clusters for the
reach; one more cluster would pass 3%.

Result
~~~~~~

Release 3.0 signed off in run 61 with 28 checks passed and every goal met:
26.50 mW at peak, +66.6 ps of setup at SS and +9.24 ps of hold at FF, a
clock latency of 274.3 ps and 23.8 ps of skew, 1.12% and 1.19% of static
drop, 54.61% at the start of placement, and 1,515 hold buffers, 317 of them
on scan hops and none on SRAM inputs. Peak power, setup and idle power came
out better than expected (26.8 to 28.2 mW, +35 to +60 ps, 0.30 to 0.40 mW),
and the scan hops' hold buffers at the top of their range. Three things the
plan did not foresee needed a layout to show them: the SRAM derates named
the bank macro (run 60), synthesis does not gate an enable that comes from a
port (review row 72), and the macros' clock buffers at their pins cost skew
until a feed buffer and the leaf trim were added (review row 76). Run 59
gives the trial, runs 60 and 61 the layouts.

Mends of releases 2.3 and 3.1
-----------------------------

Releases 3.1 and 2.3 mend two faults in RTL that releases 1.0 to 2.2 and 3.0
share. The mends are one patch, ``mend/rtl.patch``: 3.1 applies it after
3.0's three, and 2.3 after ECO 2's two (the cache and the walker are the same
RTL in both lines). The testbench patch ``mend/tb.patch`` adds a test of
each to both lines' testbenches. The function, ports, budgets, clocks and
modes are otherwise 3.0's in 3.1 and 2.2's in 2.3.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - Fault in 1.0 to 2.2 and 3.0
     - Mend
   * - Cache
     - ``send`` takes a credit while the cache's reset register is high,
       where ``l2_req_valid`` stays low. With ``rst_n`` low for one edge, a
       miss register allocated in the three edges before the reset reaches
       the cache spends the first credit returned, so the count settles at
       three until the next reset and ``credits_away`` holds the root clock
       gate open
     - ``send`` is qualified with ``!reset_q``, as ``l2_req_valid`` is
   * - Walker
     - The FINISH state flushes the partial byte of a DONE with ``more``
       clear without the target-room check, so a carried partial byte and a
       ``tgt_len`` of 0 write one byte past the target and end DONE
     - The flush needs ``bits_out mod 8 = 0`` or ``bits_out / 8 <
       tgt_len``. Otherwise the status becomes TARGET_FULL and the partial
       byte stays in the record

A review of every unit's reset pipeline found no other count, handshake or
state that a one-edge reset leaves inconsistent: every unit's own reset acts
at the same edge, three edges after the low one, and every port handshake
takes ``rst_n`` directly. The credit count was the only state that ``rst_n``
alone resets and that the units change in between. Of the target writes, only
the flush lacked the room check: the walker checks each symbol, and the
dispatch unit checks each string before its lane writes. The flush can lack
room only with a ``tgt_len`` of 0, a nonzero ``bit_offset`` and no symbol
written, so no other result changes.

The tests go into two of the top testbench's runs, since its configuration
allows no more. The ``reset`` run puts ``rst_n`` low for one edge at 169
offsets into an expansion whose every symbol misses, every edge of the first
requests and of the first response and credit rounds among them, and after
each reset checks that an expansion over eight lines sends four requests
with the responses held back. The ``limits`` run checks the flush without
room for ``bit_offset`` 1 to 7, and the cases beside it that must not change.
The root gate and the credit count are read inside the RTL only when the
testbench is compiled with ``CMP_TB_PROBES``, since sign-off also runs it on
netlists whose names are flattened.

Layout of 3.1
~~~~~~~~~~~~~

The flush check adds a 21-bit compare, and synthesis puts the ``send`` term
into the enable of ``l2_req_addr``'s register gate, which 3.0's layout copies
into several leaves. A metal-only fix can't build the compare from a
cluster's 16 spare gates. For 3.1, a new slot that no core had yet taken, an
all-layer ECO that reworks the gate enable and its copies was not tried.
3.1 is laid out anew by 3.0's recipe and
settings, in 3.0's outline with 3.0's floorplan, pins and grid, so that its
abstract equals 3.0's and it fits 3.0's slot. A new placement moves the
clock tree, the port timing and the hold buffers, so each of 3.0's targets
and goals is checked again rather than carried over.

The targets, goals and limits are 3.0's, and so are the settings but one:
the ECO stage gives setup slack above 35 ps back as leakage, footprint for
footprint and with SLVT barred (``flow/mend.mk``), because the first layout
leaked 0.0736 mW against the limit of 0.073 mW. The repair at placement, which
sizes every cell together, had taken 2,411 cells to LVT against 3.0's 1,496.

Result of 3.1
~~~~~~~~~~~~~

Release 3.1 signed off in run 66 with 28 checks passed and every goal met:
26.68 mW at peak, +50.6 ps of setup at SS and +8.61 ps of hold at FF, a
clock latency of 275.1 ps and 22.5 ps of skew, 1.12% and 1.19% of static
drop, 54.71% at the start of placement, 0.229 mW at idle and 0.0688 mW of
leakage with no SLVT cell, and 1,473 hold buffers, 293 of them on scan hops
and none on SRAM inputs. Its abstract equals 3.0's. The recovery cost port
timing: the inputs' stated setup at SS grew by up to 65 ps against 3.0's,
within the budgets (integration notes, *Release 3.1*). Runs 65 and 66 give the
layouts.

Layout of 2.3: an ECO on 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

2.2 is the release that the core takes, so 2.3 keeps 2.2's layout and adds
the mends to it as an all-layer ECO. A first try laid 2.3 out anew by 2.2's
recipe and settings (run 69). It met timing, but the new placement missed
three of 2.2's own goals: 22 of the 41 ``l2_req_addr`` registers stood about
70 um south of the L2 port (2.2: 45 um at most), pulled towards the miss
registers, so the L2
outputs clocked out 49.3 ps later than 2.0's at SS against 2.2's bound of
10 ps; the scan hops took 329 hold buffers against 2.0's 319; and the spare
recipe set a 28th cluster, 589 spares or 3.04% of the cells. Each would need
a setting of its own, and every other figure of 2.2 would move with the new
placement. The ECO keeps them all.

The ECO changes no register and adds none, so it works on register inputs
only, and the nets that it reads and the pins that it moves are named in
``mend/eco23.txt``:

* ``send`` is 2.2's enable of ``clockgate$_1``, the register gate in front
  of ``l2_req_addr``, which its three copies share. An AND with the cache's
  ``reset_q`` (its flop's inverted output) gives the mended ``send``, which
  drives the enable of the gate and its copies. The credit count's next
  value is a chain of three full adders, whose inputs take ``send`` or its
  inverse at three pins: those move to the mended ``send`` and its inverse.
  ``miss_sent``, ``l2_req_tag`` and ``l2_req_valid`` also read ``send``, but
  the cache's reset register clears each of them, so they keep 2.2's nets.
* The walker's ``pack_flush`` takes, in FINISH, a term that is
  ``walk_status == DONE && !op_more`` out of reset. That term now passes an
  AND with the room compare. ``walk_status[1]``'s next value gets an OR of
  FINISH (``pack_end``'s next value), that term and no room: TARGET_FULL is
  2, and in that case the other two bits stay 0. The compare reads the
  ``bits_out`` flops and the command unit's ``op_tgt_len`` flops.

The logic is ``mend/eco23.sv``, synthesized alone from the RVT cells into 46
cells (``tools/synth_eco23.tcl``). The ECO stage (``flow/mend23_eco.tcl``)
takes the fill out, creates the cells, wires them, pulls each to the centre
of what it connects and legalizes them with every 2.2 cell locked and each
spare cluster's ring blocked; it then puts the fill back around them and
routes the nets that gained or lost a pin. The cells came within 2 um of
their targets, and the router left no violation. The proofs run from the
patched RTL through its two netlists to the ECO's netlist, and fail on 2.2's
netlist and on 2.3's with the walker's pins put back.

Result of 2.3
~~~~~~~~~~~~~

Release 2.3 signed off in run 70 with 29 checks passed, the frozen check
among them, and every goal met: 46 cells added, none moved, removed or
resized, 105 nets rerouted. Its setup (+47.5 ps at SS), hold (+8.54 ps at
FF), power (28.03 mW), latency (263.5 ps), skew (22.8 ps), drop, idle power,
leakage, hold buffers, spares, abstract and port timing by group are 2.2's.
The new paths keep +61.7 ps of setup and +67.7 ps of hold or more in the ECO
stage's report.
