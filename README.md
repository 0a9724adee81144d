# Mehsana-CMP: `cmp_unit`

`cmp_unit` is the dictionary compression and expansion unit that sits in each core
of the processor. It takes operation descriptors from the core, streams the source
operand in over a 256-bit load channel, walks a compression dictionary tree or reads
an expansion dictionary through a private two-way cache of 16 KB, and streams the
9- to 13-bit symbols or the expanded bytes out over a 256-bit store channel. The
block is built flat in ASAP7 for 900 MHz at SS (0.63 V, 100 C) with 5% OCV: about
23,000 standard cells around 12 SRAM macros (6 in releases 3.0 and 3.1), with four expansion lanes.

The current releases are **2.3** and **3.1**, one for each memory set: 2.3
for a core that takes the requirements' eight 256x64 data banks, in 2.2's
slot, and 3.1 for one whose memory set offers the 256x256 row macro, in 3.0's
slot. Both are their line's last release with **two faults mended** that
releases 1.0 to 2.2 and 3.0 carry. In those releases a reset with `rst_n` low
for a single edge, while misses are being allocated, can spend one of the
four L2 credits on a request that never leaves, so the unit keeps at most
three requests in flight and holds its root clock gate open until the next
reset; in 2.3 and 3.1 the cache sends, and spends a credit, only while its
own reset register is low. In those releases a compression that carries a
partial byte into a target with no room for it writes the padded byte past
the target; in 2.3 and 3.1 the flush needs room, or the operation ends
TARGET_FULL with the byte kept. The mends are one RTL patch, and a testbench
patch adds a test of each to the top testbench's `reset` and `limits` runs
([mend/](mend/)).

**Release 2.3** is release 2.2 with the mends, made as an **ECO on 2.2's
final layout**, so that it **replaces 2.2 in the core with nothing else
changed**: 46 cells are added and no 2.2 cell moves, so the outline, pins,
abstract (byte-identical), clock tree, scan chains, spares, hold buffers and
port timing by group are 2.2's; only the handed-over constraints count the
same budgets from another reference register
([doc/integration.rst](doc/integration.rst), *Release 2.3*). The RTL is 2.2's with `mend/rtl.patch` after ECO 2's patches. The ECO
logic is `mend/eco23.sv`, synthesized as a module of its own, and
`mend/eco23.txt` says where its ports meet the 2.2 layout: the mended `send`
drives the credit count's three adder inputs and the enable of
`l2_req_addr`'s register gate and its three copies, and the flush's room
compare drives `pack_flush` and `walk_status[1]`. A scripted stage
(`flow/mend23_eco.tcl`, `make mend23-*` in `flow/mend23.mk`, folder
`build/mend23`) places the cells with every 2.2 cell locked and clear of the
spares' rings, and routes the 105 nets whose pins changed (the plan's
section *Mends of releases 2.3 and 3.1*). The proofs run from the patched RTL
through its two netlists to the layout, and fail on 2.2's layout and on 2.3's
without the flush mend (`make mend23-equiv`, `mend23-equiv-fails`); the
tests fail on 2.2's RTL (`make mend23-tests-fails`), and the reset run with
the RTL probes on a copy that holds `credits_away` high (`make
mend23-probes-fails`). It draws **28.03 mW at peak** (limit 28.4 mW), keeps
**+47.5 ps of setup at SS and +8.54 ps of hold at FF**, and its clock
reaches the flops with 2.2's latency of 263.5 ps and 22.8 ps of skew; by its
own checks it draws 0.366 mW at idle and leaks 0.0665 mW, with 1,539 hold
buffers, 232 on scan hops. Its sign-off configuration,
`signoff/cmp_unit_mend23.toml`, holds it to 2.2's final layout with a
`[frozen]` table (ports, pins, pin order, outline, placement, clock tree),
goals of 46 cells added, none moved, removed or resized and at most 105 nets
rerouted, and 2.2's goals. Run 70 gives the layout and the record;
`signoff run signoff/cmp_unit_mend23.toml --release` passes on dda9504
(run 71). A first try laid 2.3 out anew by 2.2's recipe (run 69)
and missed three of 2.2's goals.

![Release 2.3: the ECO's cells on release 2.2](doc/images/eco_2.3.png)

The picture above shows 2.3: the 46 new cells in red, 44 of them beside the
walker in the west strip and two north of the banks beside the cache's
credit count, on 2.2's cells in grey and the macros in blue (`make
mend23-picture`, `flow/picture_eco1.py`, reduced to 64 colours).

**Release 3.1** is release 3.0 with the mends; both tests fail on 3.0's RTL
(`make mend-tests-fails`), and the probes on a bad copy (`make
mend-probes-fails`). **3.1 fits 3.0's slot**: it was
laid out anew by 3.0's recipe in 3.0's outline, floorplan and pins, and its
abstract is byte-identical to 3.0's, but its clock tree and port timing are
its own, so the core must time its paths to the block with 3.1's views
([doc/integration.rst](doc/integration.rst), *Release 3.1*, which also gives
what a core must do with releases 1.0 to 2.2 and 3.0). It draws **26.68 mW at peak**
(limit 28.7 mW), keeps **+50.6 ps of setup at SS and +8.61 ps of hold at
FF**, and its clock reaches the flops with a latency of 275.1 ps and 22.5 ps
of skew; the static drop at peak is 1.12% on VDD and 1.19% on VSS. By its own
checks it draws 0.229 mW at idle and leaks 0.0688 mW, with no SLVT cell and
1,473 hold buffers, 293 on scan hops and none on SRAM inputs. Beyond 3.0's
recipe, the ECO stage gives setup slack above 35 ps back as leakage with
SLVT barred (the plan's section *Mends of releases 2.3 and 3.1*). The release has its own build folder (`build/mend`),
make targets (`make mend-*`, in `flow/mend.mk`, which runs 3.0's rules) and
sign-off configuration, `signoff/cmp_unit_mend.toml`, with 3.0's goals and
the specification's limits for 3.0. Runs 65 and 66 give the layouts, run 66
the record; `signoff run signoff/cmp_unit_mend.toml --release` passes with
nothing open on b586eb2 (run 67), and `make signoff` from a clean checkout
signs off all ten releases (run 68).

![Release 3.1 placed](doc/images/placed_3.1.png)

The picture above shows 3.1 placed (`make mend-picture`, reduced to 64
colours), in 3.0's floorplan.

Release 3.0 is the **wide-row derivative**: release 2.2's function
for a core whose memory set offers the kit's 256x256 single-port macro. The
dictionary data stands in **two `fakeram7_256x256` row macros**, one for each
way with a whole 32-byte line in each row, in place of eight 256x64 banks,
and the block sits in **a new slot sized to the requirements' 54% starting
utilization: 172.908 x 115.29 um (19,935 um2), 54.61% at the start of
placement**, so it needs a new slot in the core
([doc/integration.rst](doc/integration.rst), *Release 3.0*). The row's four
entries are interleaved bit by bit, so that each bit's 4:1 word select reads
four adjacent pins, and each way's row is enabled only by a lookup or its
own refill; `refill_line` loads only with an arrival, so that synthesis
gates it (the plan's section *Wide-row derivative*). It draws **26.50 mW at
peak** (the specification's limit is 28.7 mW; 2.2: 28.03 mW), keeps **+66.6
ps of setup at SS and +9.24 ps of hold at FF**, and its clock reaches the
flops with a latency of 274.3 ps and **23.8 ps of skew** at SS. The static
drop at peak is 1.12% on VDD and 1.19% on VSS, at way 1's row macro. By its
own checks it draws 0.230 mW at idle and leaks 0.0679 mW (at most 0.440 and
0.073 mW), with no SLVT cell and **1,515 hold buffers: 317 on scan hops and
none on SRAM inputs** (at most 1,560, 319 and 84). The row macros' clock
buffers stand at their pins with feed buffers beside their taps, and the
tree step and the ECO stage trim the clock leaves in front of the earliest
and latest flops (`flow/skew_trim.tcl`). The release has its own RTL patch
([wide/](wide/)), build folder (`build/wide`), make targets (`make wide-*`,
in `flow/wide.mk`) and sign-off configuration, `signoff/cmp_unit_wide.toml`,
which includes the specification's limits for it and holds setup at SS to
+30 ps, hold at FF to +7.7 ps and skew to 25 ps as goals. Run 59 gives the
trial, runs 60 and 61 the layouts, run 61 the record; `signoff run
signoff/cmp_unit_wide.toml --release` passes with nothing open on 3e7adfa
(run 63), and `make signoff` from a clean checkout signed off all nine
releases of the time (run 64).

![Release 3.0 placed](doc/images/placed_3.0.png)

The picture above shows 3.0 placed (`make wide-picture`, reduced to 64
colours): the core channels' units in the west strip, the tags and the
staging pair on them facing each other across the tag channel, the two row
macros facing each other across the data channel at the east edge, kept
clear as a soft blockage, and the L2 port (pins in red at the top) over the
band north of the rows. [Its congestion map](doc/images/congestion_3.0.png)
(`make wide-congestion-map`) reads the data channel at 58.5% on average at
global route and the band over the rows at 58.6%; the busiest gcells lie
over way 0's row macro, where every read net crosses it on M6.

Release 2.2 is release 2.1's function and power with **release
2.0's clock timing**, which **replaces 2.0 in the core without a change to
the core's clock tree** ([doc/integration.rst](doc/integration.rst),
*Release 2.2*). It draws **28.03 mW at peak** (the specification's limit is
28.4 mW; 2.0: 29.93, 2.1: 28.06 mW). Its clock reaches the registers with a
**latency of 263.5 ps at SS** (2.0: 263 ps, 2.1: 368 ps) and **22.8 ps of
skew**, and its views ask no more of the core than 2.0's in every port group
at SS and FF: input setup and hold at most 10 ps later than 2.0's, clock to
output at most 10 ps later at SS and at most 10 ps earlier at FF. The bounds
are one-sided, and the L2 outputs clock out 13.7 ps later than 2.0's at FF. The outline, pins, supply
pins, bumps, grid and macros are 2.0's and the abstract is byte-identical to
2.0's. The netlist is 2.1's gated one; the layout copies each of its 104
register gates once per cluster of at most 12 registers, as leaves of an LVT
tree, stitches the scan chains gate by gate, and keeps 2.0's timing on the
west inputs (the plan's section *Clock-matched release*). By its own checks
it draws 0.366 mW at idle and leaks 0.0665 mW (at most 0.440 and 0.073 mW),
with no SLVT cell and 1,539 hold buffers, 232 of them on scan hops (at most
1,560 and 319, 2.0's counts). It keeps +47.5 ps of setup at SS and +8.54 ps
of hold at FF. The release has its own build folder (`build/compact_dropin`),
make targets (`make dropin-*`, in `flow/compact_dropin.mk`) and sign-off
configuration, `signoff/cmp_unit_compact_dropin.toml`, which includes the
specification's limits for it and holds the latency to 253 to 273 ps and the
skew to 25 ps as goals. Run 53 traces 2.0's and 2.1's clocks, run 54 gives
the trials, and runs 55 and 56 the layouts; `signoff run
signoff/cmp_unit_compact_dropin.toml --release` passes with nothing open on
7b21932, whose code is 8c2274c's (run 57), and `make signoff` from a clean checkout signs off all
eight releases (run 58).

![Release 2.2 placed](doc/images/placed_2.2.png)

The picture above shows 2.2 placed (`make dropin-picture`, reduced to 64
colours), in 2.0's floorplan; [its congestion map](doc/images/congestion_2.2.png)
is drawn by `make dropin-congestion-map`.

Release 2.1 is the **power recovery** of the compact derivative: release
2.0's function, drawing 28.06 mW at peak against 2.0's 29.93 mW, with the
standard cells at 6.30 mW against 8.18 mW. **Its outline, pins, grid and
abstract fit 2.0's slot, but its clock does not**: the clock arrives 105 ps
later than 2.0's, so a core whose tree is balanced to 2.0's views must
rebalance it to 2.1's, or take 2.2 ([doc/integration.rst](doc/integration.rst),
*Release 2.1*). The RTL is 2.0's; synthesis now puts a clock gate in front of
each of 104 groups of 8 to 64 registers that share an enable (2,394 of the
4,640 registers), and the layout is new from placement on, with a tree of RVT
buffers, delay cells as port buffers, setup repairs that change only failing
paths, and the slack above 35 ps given back for power (the plan's section
*Power recovery*). By its own checks it draws 0.400 mW at idle (2.0: 0.578)
and leaks 0.066 mW (2.0: 0.125), with no SLVT cell, and keeps +45.8 ps of
setup at SS and +8.75 ps of hold at FF. The release has its own build folder
(`build/compact_lp`), make targets (`make lp-*`, in `flow/compact_lp.mk`) and
sign-off configuration, `signoff/cmp_unit_compact_lp.toml`, which includes the
specification's limits for it. Run 42 gives the power breakdown of 1.4 and
2.0, runs 43 to 48 the trials, and runs 49 and 50 the layout; `signoff run
signoff/cmp_unit_compact_lp.toml --release` passes with nothing open on
d7800ee (run 51), and `make signoff` from a clean checkout signs off all
seven releases (run 52).

![Release 2.1 placed](doc/images/placed_2.1.png)

The picture above shows 2.1 placed (`make lp-picture`, reduced to 64
colours), in 2.0's floorplan. [Its congestion map](doc/images/congestion_2.1.png)
(`make lp-congestion-map`) reads the tag channel at 80.7% on average at global
route, against 81.7% in 2.0: the new placement did not move cells out of it
(678 against 668 um2 of cells), and the wire is 6.4% shorter because the
netlist is smaller ([runs/49_lp_signoff.rst](runs/49_lp_signoff.rst)).

Release 2.0 is the **compact derivative**: release 1.4's function at
900 MHz laid out anew in a slot 15% smaller, **161.19 x 107.46 um (17,321.5
um2, against 20,407.3 um2)**, for a core floorplan that has less room for the
unit. **2.0 needs a new slot in the core**: its outline, pin positions, supply
pins and abstract differ from 1.x's, while each edge keeps 1.x's pin order
and the ports, budgets and rules are 1.4's
([doc/integration.rst](doc/integration.rst), *Release 2.0*). The RTL is 1.4's
(both ECOs' patches), synthesized anew at 900 MHz, with 568 new spare cells.
The floorplan keeps 1.x's arrangement, designed anew from the data flow: the
bank channels are 9.72 um wide (16.42 um in 1.x), since their wires leave
sideways over the macros on M6, and the west strip keeps 36.27 um for the core
channels' units (the plan's section *Compact derivative*). Every target of
1.x holds but one: the requirements' 54% utilization at the start of
placement can't hold in a slot of at most 17,347 um2, and 2.0 starts at
64.81%. The release has its own build folder (`build/compact`), make targets
(`make compact-*`, in `flow/compact.mk`) and sign-off configuration,
`signoff/cmp_unit_compact.toml`, which includes the specification's compact
limits. Runs 36 to 38 give the trial and the layouts; `signoff run
signoff/cmp_unit_compact.toml --release` passes with nothing open on 1cccd27
(run 40), and `make signoff` from a clean checkout signs off all six releases
(run 41).

![Release 2.0 placed](doc/images/placed_2.0.png)

The picture above shows 2.0 placed (`make compact-picture`, reduced to 64
colours): the west strip with the core channels' units, the band above the
banks with the lanes and the L2 port (pins in red at the top), the tag
channel between the staging macros, and the two narrow bank channels
(hatched). [Its congestion map](doc/images/congestion_2.0.png) (`make
compact-congestion-map`, `flow/congestion_map.py`) shows each gcell's routing
use at global route, from blue through green and yellow to red at full, with
the macros outlined; the power straps show as red lines. The busiest part is
the tag channel's west side, where the M6 crossing from bank channel 1 meets
the tag's and staging macro's pins.

Release 1.4 is release 1.3 with **ECO 2**, the first fix made in the
metal and via layers alone, with five of 1.3's spare cells. From 1.4 on,
`int_req` high at a single edge stops the running operation at its next
symbol boundary, so that an interrupt controller may send a pulse rather than
hold a level until it has taken the record
([doc/interface.rst](doc/interface.rst), *Interrupt*); a level acts as in 1.3,
and no port, budget, record field or status code changes. The command unit
keeps the request in a new register, which is the spare flop
`spare_c16_flop_0`, fed by four spare gates of cluster c16 (the plan's
section *ECO 2*). The fix is a list of connections, `eco2/fix.txt`, that a
scripted stage (`flow/eco2.tcl`, `make eco2-*`, folder `build/eco2`) makes on
1.3's final database and routes without touching any other wire. Every cell,
its place and the fill are 1.3's, and so are the ports, pins, outline, power
grid and clock tree: **the masks that change are M1 to M6 and V1 to V5**
(`make eco2-masks`; M1 and V1 only where a new via lands on a cell pin). The
abstract is byte-identical to 1.3's. Its sign-off configuration,
`signoff/cmp_unit_eco2.toml`, holds it to 1.3's layout with a `[frozen]`
table (ports, pins, pin order, outline, placement, base layers, clock tree,
and V7 to M9) and goals of no cell added, removed, resized or moved and at
most 10 nets rerouted. Run 31 gives the layout and its checks.

Release 1.3 is the function of release 1.1 at 900 MHz, laid out anew
with **651 spare cells** in 31 clusters, so that a fix found late in chip
integration or on first silicon can be made in the metal and via layers alone.
Each cluster holds three scan flops, one on each gated branch of the clock
tree, sixteen gates (inverters, a buffer, NAND, NOR, AND, OR, AOI, OAI, AO and
XOR) and two tie cells, and every control unit register outside the bank
channels has a spare of each kind within 25.5 um. The release takes 1.1's
synthesized netlist and 1.0's floorplan and stage scripts, in its own build
folder (`build/spare`) with its own make targets (`make spare-*`, in
`flow/spare.mk`) and its own sign-off configuration,
`signoff/cmp_unit_spare.toml`, which includes the specification's limits for
1.0. It fits 1.1's slot in the core: its abstract is byte-identical to 1.1's.
The plan's section *Spare cells* gives the fixes that the spares serve, their
mix, places, connections and use, and runs 26 to 30 the layouts and the
release.

Release 1.2 is the block's first speed grade: the function of release 1.1
closed at **1.0 GHz** (a 1.0 ns core clock) for a faster bin of the processor,
with its own constraints (`constraints/func_1ghz.sdc`, `flow_1ghz.sdc`), build
folder (`build/1ghz`), make targets (`make grade-*`, in `flow/grade.mk`) and
sign-off configuration (`signoff/cmp_unit_1ghz.toml`). The time for the faster
clock came from synthesis at 1.0 ns and from SLVT cells on the paths that need
them (244 cells, 0.92%), as the plan's section on the speed grade and runs 18 to
25 describe.

| Release | What it is | Commit | Signed off by |
|---|---|---|---|
| 1.0 | the block at 900 MHz | 07da127 | run 12 (`--release`), run 13 (`make signoff` from a clean checkout) |
| 1.1 | 1.0 with ECO 1, the line request count in record bits 10:0 | dbc8893 | run 16 (`--release`), run 17 (clean `make signoff`) |
| 1.2 | the 1.0 GHz grade of 1.1 | 2c250f0 | run 24 (`--release`), run 25 (clean `make signoff`) |
| 1.3 | 1.1 laid out anew with spare cells for metal-only fixes | 740b1df | run 29 (`--release`), run 30 (clean `make signoff`) |
| 1.4 | 1.3 with ECO 2, a pulse on `int_req`, in the metal and via layers alone (masks M1 to M6, V1 to V5) | 423bc0a | run 33 (`--release`), run 34 (clean `make signoff`) |
| 2.0 | 1.4's function in a new slot 15% smaller, with new spare cells; needs a new slot in the core | 1cccd27 | run 40 (`--release`), run 41 (clean `make signoff`) |
| 2.1 | 2.0 with its power recovered: register groups gated by synthesis, 28.06 mW at peak; fits 2.0's slot, with a clock 105 ps later | d7800ee | run 51 (`--release`), run 52 (clean `make signoff`) |
| 2.2 | 2.1's power with 2.0's clock latency and port timing; replaces 2.0 in the core without a change to its tree | 8c2274c | run 57 (`--release`), run 58 (clean `make signoff`) |
| 3.0 | 2.2's function with the dictionary data in two 256x256 row macros, in a new slot at 54% starting utilization; needs a new slot in the core | 3e7adfa | run 63 (`--release`), run 64 (clean `make signoff`) |
| 3.1 | 3.0 with two mends: a one-edge reset spends no L2 credit, and a compression flush needs room for its byte; fits 3.0's slot, with port timing of its own | b586eb2 | run 67 (`--release`), run 68 (clean `make signoff`) |
| 2.3 | 2.2 with the same two mends, as an ECO of 46 cells on 2.2's final layout; replaces 2.2 in the core with the same abstract, clock tree, scan chains and port timing | dda9504 | run 71 (`--release`), run 72 (clean `make signoff`) |

Release 1.1 is release 1.0 with ECO 1, which puts `lines`, the number of L2 line
requests that an operation sent, in bits 10:0 of the completion record
([doc/interface.rst](doc/interface.rst), *Line request count*). ECO 1 is a scripted
stage on the routed database of 1.0 (`flow/eco1.tcl`): its RTL and testbench
changes are patches in [eco/](eco/) that make applies to a copy, and it has its own
sign-off configuration, `signoff/cmp_unit_eco1.toml`, with a `[frozen]` table that
holds it to the 1.0 layout. Releases 1.2 and 1.3 take their RTL and testbench
from the same patched copy and change neither. Release 1.4 applies ECO 2's
patches in [eco2/](eco2/) after ECO 1's, to a copy of its own
(`build/eco2/src`).

`rtl/`, the constraints and sign-off configurations of 1.0 and 1.1, and the
defaults of the layout scripts are as released, so make still rebuilds the
databases of 1.0 to 3.0 byte for byte, and `make signoff` signs off all
eleven releases (`make signoff-1.0`, `make signoff-eco1`, `make signoff-1.2`,
`make signoff-1.3`, `make signoff-1.4`, `make signoff-2.0`, `make
signoff-2.1`, `make signoff-2.2`, `make signoff-2.3`, `make signoff-3.0`,
`make signoff-3.1`). Release 3.1's settings beyond 3.0's, with their reasons,
are in `flow/mend.mk`; release 2.3's ECO stage starts from 2.2's final
database, which make rebuilds first. `flow/compact_dropin.mk` names the
release in its messages and the proofs' folder (`DROPIN_RELEASE`), so that
2.3 runs 2.2's proofs in a folder of its own, and `flow/picture_eco1.py`
takes the new cells' name prefix. The layout scripts that the grade, 1.3, 2.0,
2.1, 2.2 and 3.0 share with 1.0 gained settings whose defaults are 1.0's values
(`FLOW_SETTINGS` in `flow/flow.mk`); the settings of the grade, of 1.3, of 2.0,
of 2.1, of 2.2 and of 3.0, each with its reason, are in `flow/grade.mk`,
`flow/spare.mk`, `flow/compact.mk`, `flow/compact_lp.mk`,
`flow/compact_dropin.mk` and `flow/wide.mk`. The SRAM derates in
`constraints/derates.tcl` now take the macros by pattern, for 3.0's row
macros; the final DEFs of 1.0 to 2.2 rebuild at their recorded MD5 sums with
it. Of what 1.0 signs off, only the testbench's `review` step changed
after 07da127, so that it fills its target on every seed.

![ECO 2 on release 1.3: the used spares and the new wires](doc/images/eco2_c16.png)

The picture above shows ECO 2 in release 1.4: cluster c16 (box, lower left)
beside the command unit, its five used spares in red and the other spares in
light blue, the cells on the touched nets in green, and the wires of the ten
touched nets in orange, the long one running on M6 and M5 to the walker's and
the dispatch unit's gates (violet, upper right). The other cells are grey and
the macro is blue. [The whole block](doc/images/eco2.png) shows where it lies.
Both are drawn by `make eco2-picture` (`flow/picture_eco2.py`).

![Spare cells of release 1.3](doc/images/spares.png)

The picture above shows the 1.3 layout: the macros in blue, the other cells in
grey, the two bank channels with their mouths hatched, and each spare cluster in
its ring, coloured by kind (flops red, inverters and buffers blue, NAND and NOR
green, AND and OR orange, AOI, OAI and AO violet, XOR cyan, tie cells brown). It
is drawn by `make spare-cells-picture` (`flow/picture_spare.py`).

![SLVT cells of the 1.0 GHz grade](doc/images/grade_slvt.png)

The picture above shows the 1.2 layout: the macros in blue, the RVT and LVT cells
in grey and the 244 SLVT cells in red, on the walker and command unit at the west,
the L2 port and lanes along the top and the tag channel between the banks. It is
drawn by `make grade-slvt-picture` (`flow/picture_grade.py`) and reduced to 16
colours. [The routed grade](doc/images/routed_1ghz.png) is drawn by
`make grade-picture`.

[The placed block](doc/images/placed.png) of 1.0 shows the bank columns of the
cache flush with the south edge, the tags between the bank pairs with the staging
memories on them, the west edge with the core channels and the north edge with the
L2 port. It is generated by `make flow-picture` (`flow/picture.tcl`) and reduced to
64 colours; [the routed block](doc/images/routed.png) is drawn by the same script
(`make flow-picture-routed`), and [ECO 1's cells](doc/images/eco1.png) by
`make eco1-picture`.

The peak-load IR maps of release 2.3 on [VDD](doc/images/ir_VDD_2.3.png) and
[VSS](doc/images/ir_VSS_2.3.png) (worst 5.3 and 6.4 mV, 2.2's, run 70),
of release 3.1 on [VDD](doc/images/ir_VDD_3.1.png) and
[VSS](doc/images/ir_VSS_3.1.png) (worst 7.1 and 7.5 mV, at way 1's row macro, run 66),
of release 3.0 on [VDD](doc/images/ir_VDD_3.0.png) and
[VSS](doc/images/ir_VSS_3.0.png) (worst 7.1 and 7.5 mV, at way 1's row macro, run 61),
of release 2.2 on [VDD](doc/images/ir_VDD_2.2.png) and
[VSS](doc/images/ir_VSS_2.2.png) (worst 5.3 and 6.4 mV, run 56), of release 2.1 on [VDD](doc/images/ir_VDD_2.1.png) and
[VSS](doc/images/ir_VSS_2.1.png) (worst 5.3 and 6.3 mV, run 50), of release 2.0 on [VDD](doc/images/ir_VDD_2.0.png) and
[VSS](doc/images/ir_VSS_2.0.png) (worst 6.8 and 6.4 mV, run 38), of release 1.2 on [VDD](doc/images/ir_VDD_1ghz.png) and
[VSS](doc/images/ir_VSS_1ghz.png), and of release 1.0 on [VDD](doc/images/ir_VDD.png)
and [VSS](doc/images/ir_VSS.png), are generated by `flow/ir_map.py` from the sign-off
run's drop (`make handoff`, or `make signoff`) and reduced to 64 colours. Each
square is the worst drop within 2 um, from blue at none through green and yellow
to red at the rail's worst drop (8.3 mV in 1.2, 7.4 mV in 1.0), on one scale for
both rails. White squares hold no grid node, which is most of the area of each
macro. The maps of 1.1 (`build/handoff-1.1/`) show the same worst drops as 1.0.

![Peak-load IR map of VSS, release 1.2](doc/images/ir_VSS_1ghz.png)

## Targets and results

Every figure below comes from a recorded run in [runs/](runs/). Run 11 is the
whole sign-off run of the 1.0 layout, run 14 that of the 1.1 layout (`make
signoff-eco1`), run 22 that of the 1.2 layout (`make signoff-1.2`) and run 27
that of the 1.3 layout, run 31 that of the 1.4 layout (`make signoff-1.4`), run 38
that of the 2.0 layout (`make signoff-2.0`), run 50 that of the 2.1 layout
(`make signoff-2.1`), run 56 that of the 2.2 layout (`make signoff-2.2`), run 61 that of the 3.0 layout (`make signoff-3.0`), run 66 that of the 3.1 layout (`make signoff-3.1`), run 70 that of the 2.3 layout (`make signoff-2.3`), and the project's own checks passed on each. Later runs repeat their figures (runs 12
and 13 for 1.0, 15 to 17 for 1.1, 23 to 25 for 1.2, 28 to 30 for 1.3, 32 to 34
for 1.4, 39 to 41 for 2.0, 51 and 52 for 2.1, 57 and 58 for 2.2, 62 to 64 for 3.0, 67 and 68 for 3.1, 71 and 72 for 2.3). The grade's targets are the
1.0 targets at a 1.0 ns clock; where a target's figure differs, the grade's is
given in its column.

| Target (specification) | Release 1.0 (run 11) | Release 1.1 (run 14) | Release 1.2, 1.0 GHz grade (run 22) | Release 1.3, spare cells (run 27) | Release 1.4, ECO 2 (run 31) | Release 2.0, compact (run 38) | Release 2.1, power recovery (run 50) | Release 2.2, clock-matched (run 56) | Release 3.0, wide rows (run 61) | Release 3.1, mends (run 66) | Release 2.3, mends by ECO (run 70) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock at SS with OCV, setup (900 MHz; 1.0 GHz for the grade) | WNS +86.3 ps, TNS 0 (func, SS) | WNS +83.5 ps, TNS 0 | WNS +32.7 ps, TNS 0 at 1.0 ns | WNS +63.2 ps, TNS 0 | WNS +63.2 ps, TNS 0 | WNS +134.4 ps, TNS 0 | WNS +45.8 ps, TNS 0 (the release keeps at least +30 ps) | WNS +47.5 ps, TNS 0 (the release keeps at least +30 ps) | WNS +66.6 ps, TNS 0 (the release keeps at least +30 ps) | WNS +50.6 ps, TNS 0 (the release keeps at least +30 ps) | WNS +47.5 ps, TNS 0 (the release keeps at least +30 ps) |
| Hold at SS and FF | +30.5 ps at SS, +9.3 ps at FF, both modes, TNS 0 | +30.5 ps at SS, +9.3 ps at FF | +27.8 ps at SS, +8.9 ps at FF | +27.9 ps at SS, +9.0 ps at FF | +27.9 ps at SS, +9.0 ps at FF | +27.4 ps at SS, +7.7 ps at FF | +27.1 ps at SS, +8.75 ps at FF (the release keeps at least +7.7 ps at FF) | +25.7 ps at SS, +8.54 ps at FF (the release keeps at least +7.7 ps at FF) | +28.1 ps at SS, +9.24 ps at FF (the release keeps at least +7.7 ps at FF) | +28.3 ps at SS, +8.61 ps at FF (the release keeps at least +7.7 ps at FF) | +25.7 ps at SS, +8.54 ps at FF (the release keeps at least +7.7 ps at FF) |
| Scan shift clock 100 MHz | setup +8,975 ps at SS, hold +9.3 ps at FF; `scan_en` timed, worst +9,094 ps setup, +39.2 ps hold | setup +8,972 ps at SS, hold +9.3 ps at FF; `scan_en` +9,087 ps setup, +39.6 ps hold (router's extraction) | setup +9,033 ps at SS, hold +8.9 ps at FF; `scan_en` +9,112 ps setup, +19.8 ps hold (router's extraction) | setup +8,952 ps at SS, hold +9.0 ps at FF; `scan_en` +9,045 ps setup, +51.7 ps hold (router's extraction) | setup +8,952 ps at SS, hold +9.0 ps at FF; `scan_en`'s wires are 1.3's, its report was not rerun | setup +9,025 ps at SS, hold +7.7 ps at FF; `scan_en` +9,103 ps setup, +32.1 ps hold at SS, +19.0 ps at FF (router's extraction) | setup +8,935 ps at SS, hold +8.75 ps at FF; `scan_en` +9,012 ps setup, +55.0 ps hold at SS, +27.3 ps at FF (router's extraction), the 104 register gates among its loads | setup +8,936 ps at SS, hold +8.54 ps at FF; `scan_en` +9,017 ps setup, +46.4 ps hold at SS, +22.4 ps at FF (router's extraction), the 283 register gates and copies among its loads | setup +8,956 ps at SS, hold +9.24 ps at FF; `scan_en` +9,056 ps setup, +82.0 ps hold at SS, +35.4 ps at FF | setup +8,940 ps at SS, hold +8.61 ps at FF; `scan_en` +8,987 ps setup, +52.3 ps hold at SS, +27.2 ps at FF | setup +8,936 ps at SS, hold +8.54 ps at FF; `scan_en`'s nets are 2.2's, its report was not rerun |
| Uncertainty 35 ps setup, 8 ps hold; port budgets, drivers, loads, derates | sign-off `sdc` and `constrained` checks pass | pass | pass, with the same absolute budgets at 1.0 ns | pass | pass | pass | pass | pass | pass | pass | pass |
| Port registers near the mean clock arrival (5% of the period: 55.5 ps, 50 ps for the grade) | 8.8 ps at SS; clock skew 16.4 ps, latency 267 ps at SS | 8.1 ps; skew 16.4 ps, latency 268 ps | 8.4 ps; skew 15.6 ps, latency 294 ps | 13.4 ps; skew 25.4 ps, latency 286 ps | 13.3 ps; skew 25.1 ps, latency 286 ps | 13.0 ps; skew 19.1 ps, latency 263 ps | 16.8 ps; skew 31.8 ps, latency 368 ps | 12.2 ps; skew 22.8 ps, latency 263.5 ps (goals: 253 to 273 ps, skew at most 25 ps) | 15.7 ps; skew 23.8 ps (at most 25 ps, the release's goal), latency 274.3 ps | 13.0 ps; skew 22.5 ps (at most 25 ps, the release's goal), latency 275.1 ps | 12.2 ps; skew 22.8 ps, latency 263.5 ps (goals: 253 to 273 ps, skew at most 25 ps) |
| Modes: functional and scan shift | both timed at SS, TT and FF | both | both | both | both | both | both | both | both | both | both |
| Rectangle 3:2 at 54% starting utilization; die area at most 20,408 um2 | 174.96 x 116.64 um die (20,407.3 um2), 54.33% | the same outline and floorplan | the same outline, macros, pins and grid; 54.41% | the same outline, macros, pins and grid; 54.79% with the spares counted | 1.3's outline, cells and fill; 54.79% with the spares counted | 161.19 x 107.46 um die (17,321.5 um2, at most 17,347); **the 54% is not met: 64.81%** with the spares counted, since the slot can't hold 54% | 2.0's outline, pins, bumps and grid, abstract byte-identical to 2.0's; **the 54% is not met: 63.20%** with the spares counted | 2.0's outline, pins, bumps and grid, abstract byte-identical to 2.0's; **the 54% is not met: 63.20%** with the spares counted | 172.908 x 115.29 um die (19,935 um2, width to height 1.4998), 54.61% with the spares counted (held to 54% to 55%) | 3.0's outline, floorplan, pins, bumps and grid, abstract byte-identical to 3.0's; 54.71% with the spares counted | 2.2's outline, pins, bumps and grid, abstract byte-identical to 2.2's; **the 54% is not met: 63.20%** with the spares counted, 2.2's floorplan |
| Signals on M1 to M7 | signal wires on M2 to M7 only | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7; the fix's wires on M2 to M6 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7; the ECO's wires on M2 to M7 |
| SLVT at most 35% of cells | 0% | 0% | 0.92% (244 cells) | 0% | 0% | 3.61% | 0% (no SLVT cell) | 0% (no SLVT cell) | 0% (no SLVT cell) | 0% (no SLVT cell) | 0% (no SLVT cell) |
| Static IR drop at most 3% at 1.25 times peak (2.4% at peak) | 1.02% (6.4 mV) on VDD, 1.18% (7.4 mV) on VSS at 29.7 mW | 1.02% and 1.18% at 29.8 mW | 1.13% (7.1 mV) and 1.31% (8.3 mV) at 33.1 mW, with the macro power scaled by 1000/900 | 1.02% (6.4 mV) and 1.17% (7.4 mV) at 30.1 mW | 1.02% (6.4 mV) and 1.17% (7.4 mV) at 30.1 mW | 1.08% (6.8 mV) on VDD, 1.02% (6.4 mV) on VSS at 29.9 mW | 0.84% (5.3 mV) on VDD, 1.01% (6.3 mV) on VSS at 28.1 mW | 0.83% (5.3 mV) on VDD, 1.01% (6.4 mV) on VSS at 28.0 mW | 1.12% (7.1 mV) on VDD, 1.19% (7.5 mV) on VSS at 26.5 mW, at way 1's row macro; 1.40% and 1.49% at 1.25 times peak | 1.12% (7.1 mV) on VDD, 1.19% (7.5 mV) on VSS at 26.7 mW, at way 1's row macro | 0.83% (5.3 mV) on VDD, 1.01% (6.4 mV) on VSS at 28.0 mW, as 2.2 |
| Idle standard-cell power at most 15% of full load | 5.08% (0.417 of 8.222 mW) | 5.07% (0.418 of 8.244 mW) | 4.38% (0.401 of 9.160 mW) at 1.0 ns | 5.41% (0.466 of 8.614 mW) | 5.41% (0.466 of 8.614 mW) | 6.87% (0.578 of 8.423 mW) | 6.16% (0.400 of 6.485 mW); at most 0.466 mW and leakage at most 0.077 mW for 2.1: 0.400 and 0.066 mW | 5.70% (0.366 of 6.430 mW); at most 0.440 mW and leakage at most 0.073 mW for 2.2: 0.366 and 0.0665 mW | 4.68% (0.230 of 4.910 mW); at most 0.440 mW and leakage at most 0.073 mW for 3.0: 0.230 and 0.0679 mW | 4.49% (0.229 of 5.099 mW); at most 0.440 mW and leakage at most 0.073 mW for 3.1: 0.229 and 0.0688 mW | 5.70% (0.366 of 6.430 mW); at most 0.440 mW and leakage at most 0.073 mW for 2.3: 0.366 and 0.0665 mW |
| `walk_cycles_per_step` at most 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 |
| `expand_symbols_per_lane_cycle` at least 0.25 | 0.25 | 0.25 | 0.25 | 0.25 | 0.25 | 0.25 | 0.25 | 0.25 | 0.25 | 0.25 | 0.25 |
| Size: the planned size is about 23,000 cells ([doc/plan.rst](doc/plan.rst), *Size*); 46,000 is the ceiling that the specification's limits set, twice that figure (the requirements' estimate of about 50,000 was corrected) | 22,459 synthesized cells with `LANES` = 4 | 22,472 | 22,348 | 22,472 (1.1's netlist) and 651 spare cells | 22,423 (ECO 2's RTL resynthesized); the layout keeps 1.3's cells, 5 spares now in use | 22,423 (1.4's netlist) and 568 spare cells | 19,376 (2.0's RTL with 104 register gates from synthesis) and 568 spare cells | 19,376 (2.1's netlist; the layout copies its 104 register gates to 283) and 568 spare cells | 19,673 (the RTL with the third patch, 108 register gates from synthesis; the layout copies them) and 589 spare cells | 19,643 (the RTL with the fourth patch) and 589 spare cells | 19,394 (2.2's RTL with the mends, synthesized with the register gates for the proofs); the layout is 2.2's with 46 cells added, and 568 spare cells (2.93%) |
| Coverage 90% of lines and branches | 99.1% and 98.7% | 99.1% and 98.7% | 99.1% and 98.7%, bench at 1.0 ns | 99.1% and 98.7% | 99.4% and 98.9% | 99.4% and 98.9% | 99.4% and 98.9% | 99.4% and 98.9% | 99.4% and 98.9%; `cmp_cache` 100% of its lines and branches (run 59) | 99.4% and 98.9% | 99.4% and 98.9% |
| Mutants: 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 26 of 30, 17 of 20; the project's 8 mutants of the word select, row write, bit order and arrival enable all killed (`make wide-mutants`) | 26 of 30, 17 of 20; 3.0's seven survivors | 27 of 30, 17 of 20 |
| Routing, DRC, LVS | 0 router violations, no deck marker beyond the stock blocks' rules, LVS clean | the same | the same | the same | the same | the same | the same | the same | the same | the same | the same |
| ECO 1: no 1.0 cell moved; cells added and nets rerouted within what the patch needs | | 0 moved, 113 added (at most 113), 11 removed, 0 resized, 261 nets rerouted (at most 263) | |  |  |  |  |  |  | | |
| Grade: same slot as 1.1 | | | abstract equal to 1.1's apart from the SLVT implant obstructions; views check 18 of 18 |  |  |  |  |  |  | | |
| Release 1.3: same slot as 1.1; spare cells 1 to 3% of the cells, every control register within 30 um of each kind | | | | abstract byte-identical to 1.1's, views check 18 of 18; 651 spares (2.90% of the synthesized cells) in 31 clusters; reach at most 25.5 um, 24.1 um to a flop on the register's own branch | abstract byte-identical to 1.3's, views check 18 of 18; 5 spares used, 646 left | 568 spares (2.53%) in 27 clusters; reach at most 26.5 um, the 52 registers in the channels' mouths within 13.2 um; a spare flop on each branch with registers, the always-on one included; a new slot; views check 17 of 17 | 568 spares (2.93%, held to 1 to 3%) in 2.0's 27 clusters; reach at most 25.8 um, the 45 registers in the channels within 13.0 um; a spare flop on each branch, the always-on one included; 2.0's slot; views check 18 of 18 | 568 spares (2.93%, held to 1 to 3%) in 2.0's 27 clusters; reach at most 25.8 um, the 45 registers in the channels within 13.1 um; a spare flop on each branch, the always-on one included; 2.0's slot; views check 20 of 20 | 589 spares (2.99% of the synthesized cells) in 28 clusters; reach at most 25.7 um | | |
| ECO 2, metal-only: no cell added, removed, resized or moved; only the fix's nets rerouted; only metal and via masks | | | | | 0 added, 0 removed, 0 resized, 0 moved; 10 nets rerouted (at most 10); frozen ports, pins, placement, base layers, clock tree and V7 to M9 unchanged; masks M1 to M6 and V1 to V5 |  |  |  |  | | |
| Release 2.2: clock latency within 10 ps of 2.0's 263 ps, skew at most 25 ps; the views' port timing by group no more than 10 ps later than 2.0's (clock to output at FF no more than 10 ps earlier); at most 1,560 hold buffers, 319 on scan hops | | | | | | | | latency 263.5 ps, skew 22.8 ps; every group within bounds at SS and FF (views check `timing_same_SS`, `timing_same_FF`); 1,539 hold buffers, 232 on scan hops |  | | latency 263.5 ps, skew 22.8 ps; every group within bounds at SS and FF against 2.0's, and equal to 2.2's within 0.1 ps (views checks against both, 20 of 20 each); 1,539 hold buffers, 232 on scan hops |
| Release 3.0: 3:2 outline at 54% to 55% within 20,408 um2; at most 1,560 hold buffers, 319 on scan hops, 84 on SRAM inputs; peak power at most 28.7 mW | | | | | | | | | 19,935 um2 at 54.61%; 1,515 hold buffers, 317 on scan hops, none on SRAM inputs; 26.50 mW | 3.0's outline at 54.71%; 1,473 hold buffers, 293 on scan hops, none on SRAM inputs; 26.68 mW | |
| Release 2.3, ECO on 2.2's final layout: no 2.2 cell moved, removed or resized; cells added and nets rerouted within what the mends need; 2.2's clock tree, pins and outline |  |  |  |  |  |  |  |  |  |  | 46 added (at most 46), 0 removed, 0 resized, 0 moved; 105 nets rerouted (at most 105); sign-off's `frozen` check against 2.2's final DEF passes |

The SRAM views are abstracts with typical-only timing and no characterized
power, so every timing, power and IR figure that rests on them is an estimate;
sign-off reads the macros at the specification's power (2.0, 1.2 and 1.5 mW, and
2.222, 1.333 and 1.667 mW for the grade). The RTL was frozen at commit 51adcc5
and has not changed since; the RTL of releases 1.1, 1.2 and 1.3 is that RTL with
`eco/rtl.patch` applied, the RTL of release 1.4 is that RTL with
`eco/rtl.patch` and then `eco2/rtl.patch` applied, that of 2.0 to 2.2 is
1.4's, that of 3.0 adds `wide/rtl.patch`, that of 3.1 adds
`mend/rtl.patch` after it, and that of 2.3 is 1.4's with `mend/rtl.patch`
after ECO 2's patches.

## Closed and open

Closed for release 2.3, each with its run:

- Both faults were reproduced at the ports on 2.2's RTL with 3.1's tests,
  which fail there and pass on 2.3's RTL (`make mend23-tests-fails`, `make
  mend23-bench`, `make mend23-probes` and `mend23-probes-fails`, all in CI).
  `mend/rtl.patch` applies to that line's RTL after ECO 2's patches, and the
  review of 3.1's mends covers it: the cache and the walker are the same
  RTL in both lines.
- 2.3 is an ECO on 2.2's final database (`flow/mend23_eco.tcl`): the 46
  cells of `mend/eco23.sv`, wired as `mend/eco23.txt` says. No 2.2 cell
  moved, none was removed or resized, and 105 nets were rerouted (sign-off's
  `frozen` check against 2.2's final DEF, run 70). The clock tree, scan
  chains, spares and hold buffers are 2.2's, the abstract is byte-identical
  to 2.2's, and the views' port timing equals 2.2's by group within 0.1 ps
  at SS and FF (both views checks, 20 of 20 each).
- The proofs run from the patched RTL through its ungated and gated
  netlists to the ECO's layout netlist and end EQUIVALENT; the last step
  ends NOT-EQUIVALENT on 2.2's layout netlist (44 points, `l2_req_addr` and
  the credit count) and on 2.3's with the walker's two pins put back (the 2
  points `pack_flush` and `walk_status[1]`) (`make mend23-equiv`,
  `mend23-equiv-fails`, in CI). Sign-off's own `equiv` and `rtl` checks pass.
- Every sign-off goal and own check of 2.2 passes on 2.3 (run 70), with the
  spare report, the hold census and the floorplan check on the final layout.
  `signoff run signoff/cmp_unit_mend23.toml --release` gave SIGNOFF PASS
  on a clean clone of dda9504, 29 passed with goals 14 of 14 and the record
  21 of 21 (run 71). Its lock check was not applicable there, since the
  clone had no copy of the specification's lock beside it; the lock passes
  from the working checkout (run 70, and `--only lock` on dda9504's
  configuration). CI passes 75 of 75 in 16 min 15 s
  on dda9504, with that run beside it. `make signoff` from a clean clone
  of dda9504 signed off all eleven releases in 2 h 8 min 54 s, every final
  DEF at its recorded MD5 sum and 2.3's at run 70's (run 72; its load peaked
  at 18.5 for about three minutes when the lanes started). On 5e12dbd it failed 2 of 75 checks
  (the spare report ran before the netlist that it reads was built, and the
  proofs' bad-input check wrote into a folder that it had not made), which
  dda9504 mends.
- A first try laid 2.3 out anew by 2.2's recipe (run 69): the L2 outputs
  clocked out 49.3 ps later than 2.0's at SS, against 2.2's bound of 10 ps,
  the scan hops took 329 hold buffers against 2.0's 319, and the 589 spares
  came to 3.04% of the cells. The ECO keeps 2.2's figures instead; the try's
  rules were not kept.

Closed for release 3.1, each with its run:

- Both faults were reproduced at the ports on 3.0's RTL, and each is mended
  at its cause in `mend/rtl.patch`: the cache's `send` is qualified with its
  reset register, and the walker's flush with the target's room. A review of
  every unit's reset pipeline and of every target write found no third place
  with either cause (runs/65_mend_signoff.rst).
- The top testbench's `reset` run sweeps a one-edge reset over 169 offsets of
  a miss-bound expansion and checks four requests in flight after each, and
  its `limits` run checks the flush without room for `bit_offset` 1 to 7 and
  the cases beside it. Both runs fail on 3.0's RTL and pass on 3.1's (`make
  mend-tests-fails`, in CI). With the RTL probes the reset run also checks
  that the idle unit's root gate closes and that the unit counts four credits
  (`make mend-probes`, and `mend-probes-fails` on a copy that holds
  `credits_away` high, both in CI).
- 3.1 is laid out anew in 3.0's outline and floorplan, and its abstract is
  byte-identical to 3.0's (views check 18 of 18, run 66). The first layout
  missed the leakage limit (0.0736 mW, run 65); the ECO stage's recovery,
  with SLVT barred, brought it to 0.0688 mW with +50.6 ps of setup kept.
- Every sign-off goal and own check of 3.0 passes on 3.1 (run 66), with the
  three-step equivalence, the spare reports, the hold census and the
  floorplan check on the placed and final layouts. The record was renewed in
  a run of its own (run 66), and `signoff run signoff/cmp_unit_mend.toml
  --release` gave SIGNOFF PASS with nothing open on b586eb2 (run 67).
- `make signoff` from one clean clone of c95b3d6 rebuilt and signed off all
  ten releases in 2 h 24 min 54 s, every final DEF at its recorded MD5 sum and
  3.1's at run 66's (run 68).
- The interface chapter's rules hold as written for 2.3 and 3.1, and the
  integration notes give what a core must do with releases 1.0 to 2.2 and
  3.0, which keep both faults (*Faults of releases 1.0 to 2.2 and 3.0*).

Closed for release 3.0, each with its run:

- The third RTL patch ([wide/rtl.patch](wide/rtl.patch)) holds the row
  macros, their model with the kit's pin names, the word select and the
  enables. The locked testbench passes all 12 runs unchanged, at 3.0 walk
  cycles per step and 0.25 symbols per lane cycle, and covers every line and
  branch of `cmp_cache`; the project's mutant check kills all 8 of its
  mutants (`make wide-mutants`, in CI), and fails on a comment edit (run 59).
- The plan's section *Wide-row derivative* derives the outline, the macro
  places and channels, the bit order, IR and the clock taps, and its review
  found four faults in the plan's text ([doc/design_review.rst](doc/design_review.rst),
  rows 72 to 75), fixed in the plan or the RTL: synthesis does not gate
  `arrive_line`, whose enable is a port, so `refill_line` now loads only with
  an arrival and is gated.
- The trial read cycle R at +112.8 ps at placement (2.2: +158.9 ps), the global
  route with an overflow of 1 and the placed grid's static drop at 1.02% and
  1.07% (`make wide-placed-ir`); no change to the RTL or floorplan was needed
  (runs 59 and 61).
- The row macros' clock buffers stand at their pins, fed by buffers beside
  their taps, so that the rows clock 21 to 28 ps before the registers that
  drive them and no hold buffer sits on an SRAM input (run 59). The clock leaf
  trim took the skew from 26.7 to 23.8 ps at sign-off and the scan hops' hold
  buffers from 326 to 317 (run 61, review row 76).
- Sign-off passes with the record renewed in a run of its own (run 61) and
  with `--release` (runs 62 and 63, the second with the goal that holds the
  die to its outline); every own check passes and fails on its bad input,
  the views check passes 17 of 17, and the three-step equivalence proves each
  step (run 61).

Closed for release 2.2, each with its run:

- A trace of the clock to four registers in 2.0's and 2.1's layouts, stage
  by stage at SS and FF with and without the derates, puts 2.1's 105 ps in
  three more levels and RVT buffers below the root gate, and counts the
  scan-hop hold buffers by the branches that each hop joins: 877 of 2.1's
  1,538 sit between two register gates (`scripts/clock_trace.tcl`, the hold
  census's `HOLD_PAIRS`, run 53).
- The plan's section *Clock-matched release* chose the measures from it, and
  its review found ten faults ([doc/design_review.rst](doc/design_review.rst),
  rows 62 to 71), fixed in the plan, the flow or the checks, or listed below.
- The measures were judged after the tree (run 54): the register gates copied
  by cluster as leaves of an LVT tree with an LVT clock mux bring the tree to
  2.0's latency. Eight others were dropped, each with its figures.
- The views' west inputs' setup at SS was 28.6 ps above 2.0's on the first
  layout (run 55). Of three attempts, the kept one gives `rst_n` and
  `ld_valid` `BUFx2` port buffers and takes 11 cells of `rst_n`'s worst path
  to LVT in the ECO stage: 255.8 ps against 256.6 ps (run 54).
- 2.2 signs off with 28.03 mW at peak against the limit of 28.4 mW, a latency
  of 263.5 ps and a skew of 22.8 ps, +47.5 ps of setup at SS and +8.54 ps of
  hold at FF, each a goal of its configuration (run 56). Its own checks hold
  idle power (0.366 mW), leakage (0.0665 mW), hold buffers (1,539, 232 on
  scan hops) and the views' port timing against 2.0's, and each fails on its
  bad input; it has no SLVT cell.
- 2.2 is equal to the RTL in sign-off's `equiv` and `rtl` checks and in the
  three steps of `make dropin-equiv`, the last with the copied gates read as
  enables ([tools/README.rst](tools/README.rst)). The floorplan check runs on
  the final layout too, where it counts the copies' test enables on
  `scan_en`'s tree (`make dropin-gate-check`).
- The views check passes 20 of 20 with the abstract byte-identical to 2.0's
  (run 56). The record was renewed in a run of its own (run 56), and
  `signoff run signoff/cmp_unit_compact_dropin.toml --release` gave SIGNOFF
  PASS with nothing open on 7b21932, whose code is 8c2274c's (run 57).
- 2.1 now proves in a folder of its own, so that `make signoff` runs four
  lanes: 1.0 and 1.2, 1.1 and 1.3, 1.4 and 2.0, 2.1 and 2.2, each sign-off
  run on 3 cores. From one clean checkout of 8c2274c it rebuilt and signed
  off all eight releases in 2 h 54 min, every record 21 of 21, with the final
  DEFs of 1.0 to 2.1 at their recorded MD5 sums and 2.2's at run 56's (run
  58). CI passes 48 of 48 in 12 min 30 s timed alone, with 2.2's placement,
  floorplan check and bench.

Closed for release 2.1, each with its run:

- A scripted power breakdown (`make power-breakdown`, `scripts/power_breakdown.tcl`)
  sums each instance's power at SS in the workload's peak and idle windows
  into the clock tree, the registers' clock pins and data, logic by unit,
  hold buffers by place, port buffers, spares and taps, with leakage by
  threshold, and fails on a layout without activity (run 42). In 2.0 the
  clock network drew 63% of the standard cells' 8.16 mW, and the inputs,
  which toggle while the unit idles, most of the idle power.
- The plan's section *Power recovery* chose the measures from it, each with
  its saving and cost, and traced 2.0's SLVT to the repair before detailed
  routing, which sized every cell together on paths that met. Its review
  found eight faults ([doc/design_review.rst](doc/design_review.rst), rows
  54 to 61), fixed in the plan, the flow or the checks.
- The measures were judged at the tree and on full trial layouts, and two
  were dropped (the gates of 3 to 6 registers that synthesis chose alone,
  sized up or not), runs 43 to 48.
- 2.1 signs off with 28.06 mW at peak against the goal of 29.1 mW, +45.8 ps
  of setup kept at SS and +8.75 ps of hold at FF, which are goals of its
  configuration (run 50). Its own checks hold idle power (0.400 mW) and
  leakage (0.066 mW) to 1.4's figures and fail on bad inputs; it has no SLVT
  cell.
- 2.1 is equal to the RTL in sign-off's `equiv` and `rtl` checks and in the
  three steps of `make equiv-lp`, whose second step fails on a moved gate
  enable ([tools/README.rst](tools/README.rst)).
- The views check passes 18 of 18 with the abstract byte-identical to 2.0's,
  and the spare report, the floorplan check and both their bad inputs pass
  and fail as they must (run 50).
- The record was renewed in a run of its own (run 50), and `signoff run
  signoff/cmp_unit_compact_lp.toml --release` gave SIGNOFF PASS with nothing
  open on d7800ee (run 51). `make signoff` from one clean checkout rebuilt and
  signed off all seven releases (run 52).
- 2.0's 88 uncounted router findings are traced: the odd staging macro stood
  0.018 um from its bank, so its M4 supply stripes came 0.066 um from the
  bank's M4 obstruction, under the 0.072 um rule. The GDS does not carry
  them, since the macros are empty cells there. The floorplan can now step
  the macro one track pitch further (`FLOW_STAGING_BANK_GAP`), which 2.1 does
  and 2.0 keeps off, so 2.0's DEF is byte for byte (runs/49_lp_signoff.rst).
- `make signoff` now runs three lanes of sign-off runs on 5 cores each, which
  fit the machine's 15 cores (`nproc`), with the count pinned so that the
  runs repeat: the load stayed at 13 to 15 (run 52).

Closed for release 2.0, each with its run:

- The plan's section *Compact derivative* sizes the slot, the west strip, the
  band and the channels from 1.3's placement and routing, and its review found
  seven faults ([doc/design_review.rst](doc/design_review.rst), rows 47 to 53),
  fixed in the plan or the flow, or stated as open below.
- The trial floorplan routed globally with no overflow and kept +75.6 ps at
  placement, and its first layout passed every sign-off check but the record
  (run 36). The placed picture and the congestion map above are run 38's.
- The spares answer what 1.3 listed against itself: a spare flop on the
  always-on branch, every register in the bank channels' mouths within reach
  (the channels are kept clear while the cells are legalized), and no cell of
  the ECO stage in a ring. The spare-cell report checks each and fails on a
  bad copy of each (runs 37 and 38).
- 2.0 is equal to 1.4's RTL in sign-off's `equiv` and `rtl` checks and in the
  two-step proof of `make equiv-compact` (run 38).
- 2.0's views pass the views check, 17 of 17, once the views' sessions time a
  gate's inputs on one net one at a time, as sign-off does; before, the SS
  view of `rst_n` read 9.3 ps more pessimistic than the block (run 38). Every
  release's Liberty views are now written so.
- The record was renewed with 2.0's figures in a run of its own (run 39), and
  `signoff run signoff/cmp_unit_compact.toml --release` gave SIGNOFF PASS with
  nothing open on 1cccd27: 29 passed, record 21 of 21 (run 40).
- `make signoff` from one clean clone of 1cccd27 rebuilt and signed off all
  six releases, each with its own checks and views check (run 41, 111 min 54
  s). The final DEFs of 1.0 to 1.4 have the whole MD5 sums of run 32's record,
  and 2.0's equals run 38's ([runs/39_compact_release.rst](runs/39_compact_release.rst)).
- CI runs 2.0's placement, floorplan check, early sign-off run, placed
  equivalence and its configuration's lock, design and bench checks, and
  passes 37 of 37 in 10 min 54 s alone on the machine
  ([runs/39_compact_release.rst](runs/39_compact_release.rst)).
- The interface chapter now states at the ports how a marked load beat that
  arrives after an operation's beats are in is taken, as every release
  behaves, and the source unit bench checks it (see below).

Closed for release 1.4, each with its run:

- The pulse rule is specified at the ports (the window of each operation, its
  two ends, and which status wins), and the plan gives the gate-level change
  as a formula of 1.3's nets with its mapping onto c16's spares. An independent
  review with a scratch copy of the RTL found three faults, all fixed before
  the patches were written ([doc/design_review.rst](doc/design_review.rst), rows
  44 to 46); the serious one would have stopped a held descriptor that 1.3 runs
  to DONE.
- The testbench patch drives pulses at random points and 14 directed groups,
  reissues every stopped operation and compares its output; ten groups fail on
  1.3's RTL, and every run passes on 1.4's in both simulators (run 31).
- The fix is metal-only: no cell added, removed, resized or moved, 10 nets
  rerouted, base layers, clock tree and V7 to M9 unchanged, masks M1 to M6 and
  V1 to V5 (run 31).
- 1.4 is equal to the resynthesized patched RTL in sign-off's `equiv` and `rtl`
  checks and in the two-step proof of `make equiv-eco2`, which fails on a copy
  with one pin moved (run 31).
- The mask list, the spare-cell report with the list and the views check pass
  on 1.4 and fail on their bad copies; the abstract is byte-identical to 1.3's
  (run 31).
- The record was renewed with 1.4's figures in a run of its own (run 32), and
  `signoff run signoff/cmp_unit_eco2.toml --release` gave SIGNOFF PASS with
  nothing open on 423bc0a: 30 passed, record 21 of 21 (run 33).
- `make signoff` from one clean clone of 423bc0a rebuilt and signed off all
  five releases, each with its own checks and views check (run 34). The final
  DEFs of 1.0 to 1.3 match those of runs 11, 14, 22 and 27 by MD5 sum, and
  1.4's matches run 31's ([runs/32_eco2_release.rst](runs/32_eco2_release.rst)
  says how, since the earlier DEFs' copies were lost with the old machine).

Closed for release 1.3, each with its run:

- The spares are planned from the block's own control logic and ECO 1's cells,
  and the plan's review found twelve faults, all fixed in the plan and the
  cluster script before run 27 ([doc/design_review.rst](doc/design_review.rst),
  rows 32 to 43): one flop on each gated branch, two XOR2, clusters fixed with a
  ring of routing room, four clusters near each unit's centre where there is
  room, and the tag channel named as a departure from the job.
- The spare-cell report passes on the placed and the final layout, and fails on
  an untied input, a moved spare, swapped flop clocks and a cell moved into a
  cluster (`make spare-report-fails`, run 27).
- 1.3 is equal to the patched RTL in sign-off's `equiv` and `rtl` checks and in
  the two-step proof of `make equiv-spare`, and its views pass the views check,
  18 of 18, with an abstract byte-identical to 1.1's (run 27).

Closed for release 1.2, each with its run:

- The grade is planned from the 1.1 layout timed at 1.0 ns (run 18), and the
  plan's review found seven faults, all fixed in the plan
  ([doc/design_review.rst](doc/design_review.rst), rows 25 to 31).
- The first layout met 1.0 ns by far but took 26 scan flops into SLVT; the tree
  stage now keeps the barred cells out of SLVT, and the ECO stage gives spare
  slack back as leakage, which took SLVT from 1,280 cells to 244 (runs 19, 20, 22).
- The scan enable port meets a buffer, and the pins are copied from 1.0's
  floorplan, so the abstract matches 1.1's (runs 21, 22).
- The grade is equal to the patched RTL in sign-off's `equiv` and `rtl` checks and
  in the two-step proof of `make equiv-grade` (run 22), and its views pass the
  views check, 18 of 18, with the abstract compared to 1.1's (run 22).

Closed for release 1.1, each with its run:

- The line request count is specified at the ports, and its review's four cases
  are fixed in the text ([doc/design_review.rst](doc/design_review.rst), rows 21
  to 24).
- The testbench checks `lines` in every record of every run against the requests
  that it counts at the L2 port, and the `lines` run adds the directed cases; the
  control unit testbench checks the counter (run 14).
- ECO 1 is equal to its patched RTL, in sign-off's `equiv` and `rtl` checks and in
  the two-step proof of `make equiv-eco1` (run 14).
- The views of 1.1 pass the views check (17 of 17), and the abstract equals the
  1.0 abstract byte for byte (run 14).
- The `review` run passes seeds 10 to 29 in both simulators (`make review-seeds`,
  run 14).
- The 14 ps by which setup fell between runs 07 and 11 is traced in run 14's
  record: run 07's repair had resized the path, run 11 needed no repair.

Closed for release 1.0: the first full pass and the RTL freeze, the second review's
cases ([doc/design_review.rst](doc/design_review.rst)), and the closure review's
findings, each with its run:

- `scan_en` is timed in the `shift` mode against `scan_clk` (run 11).
- The testbench counts the line requests after a dictionary error, and the control
  unit testbench checks that the clock gates open in reset and close when idle
  (run 10).
- The abstract's supply pins are the M9 straps under the bumps (run 11).
- The outline is fixed at the freeze figures and the floorplan check holds the
  block to them (run 11).
- The clock tree's gated branches are balanced: register skew 16.3 ps against
  116.1 ps before (run 11, `make clock-tree-report`).
- Hold buffers are counted by where they sit, 1,310 against 2,034 before
  (run 11, `make hold-census`), and the integration notes give the 0 ps outside
  minimum delay that the block assumes.
- The tool notes say only what each tool is, and the unit and top testbenches also
  run on the second simulator (`make unit-sim`, `make bench-sim`).
- The hand-off views are checked as an integrator would read them
  (`make views-check`, 17 of 17 items pass on the release layout). The Liberty
  models agree with the block's own sign-off slack within 0.8 ps in every port
  group at SS and FF, after the views were written with the block's derates and
  from the sign-off extraction.

Open points and known weaknesses (nothing is on the pending list):

- Releases 1.0 to 2.2 and 3.0 keep both faults. A core that uses them must
  hold `rst_n` low for at least two edges and give a `tgt_len` of at least 1
  whenever a compression carries a nonzero `bit_offset`.
- 2.3's ECO logic is synthesized for area, with no clock: its paths keep
  +61.7 ps of setup or more in the ECO stage's report and the block's worst
  stays 2.2's, but no setup or hold repair ran on them. Its cells are RVT
  and sized by synthesis. The handed-over constraints of 2.3 count the
  budgets from `u_command.result_src_done[13]`, where 2.2's count from
  `u_unpacker.fifo_code[0][12]`: the views script picks the register
  nearest the mean arrival anew, and the reroute moved the arrivals by
  fractions of a picosecond. Pin by pin the Liberty values differ from 2.2's
  by at most 1.2 ps at SS and 0.8 ps at TT (`l2_req_addr[24]`); the FF view
  has six lines fewer than 2.2's and was compared by group only.
- The testbench runs with `LANES` 4. Built by hand with `LANES` 2, the
  `limits` run passes on 2.3's RTL and fails on 2.2's, but the `reset` run
  stops on both at an earlier check that needs four requesters to fill the
  four miss registers, so the one-edge reset case was not run with two
  lanes (runs/69_mend23.rst).
- 2.3's ECO connects to the names of 2.2's synthesized cells
  (`mend/eco23.txt`), so it holds only for 2.2's database as make rebuilds
  it at its recorded MD5 sum; the ECO stage stops on a name it does not find.
- 3.1's port timing is not 3.0's: its views state up to 65 ps more setup on
  the west inputs at SS and 33 ps more on the L2 inputs, since the new
  placement and the ECO stage's leakage recovery slowed the input paths.
  Every group keeps its slack against the budgets (+73.3 ps on the west
  inputs), but a core timed to 3.0's views must be timed again.
- 3.1's spares are 2.9985% of its 19,643 synthesized cells, against the
  limit of 3%: synthesis gave 30 cells fewer than 3.0's. Its leakage of
  0.0688 mW rests on the recovery, which the first layout needed.
- Sign-off's mutant check leaves 3.0's seven survivors on 3.1. Mutant 106,
  which holds the root gate open, is caught by the reset run with the RTL
  probes, which sign-off's bench can't compile (runs/65_mend_signoff.rst).
- The reset run sweeps every offset up to 63 edges, 120 to 159 and 240 to
  279, and only every 97th edge after that, to keep its time near the pulse
  run's. The root gate and credit probes run only on the RTL, outside
  sign-off's bench, since its netlist runs flatten the names.
- The command unit's interrupt register is not reset; a request during a
  reset stays pending through the tag clear and is dropped only by the idle
  cycle after it, one edge before the earliest acceptance. The walker unit
  testbench's model does not know the flush rule, and the cache protocol
  models do not model a one-edge reset.

- 3.0's scan hops take 317 hold buffers against the limit of 319, and its
  skew is 23.8 ps against 25 ps: both rest on the clock leaf trim, which sizes
  only the cell in front of the extreme flops, one step each, and was tuned on
  this one layout (run 61). The earliest flops were spare flops on the
  compress branch.
- `arrive_line`'s 256 flops keep a hold multiplexer and a running clock: its
  enable is the port `l2_rsp_valid`, which the budget lets arrive 600 ps into
  the cycle, and synthesis gates no enable from a port. They drew 0.221 mW at
  peak in run 60. A clock gate instantiated in the RTL with `scan_en` as its
  test enable was not tried (review row 72). The multiplexers also make
  `l2_rsp_valid` the L2 inputs' worst setup at SS, 89 ps later than 2.2's.
- The word and way selects stand beside the tag compare, not between the row
  macros' pins: every read net crosses way 0's row macro on M6, and the
  block's tightest global-route area lies there (105%, routed clean).
  Placing the selects in the data channel was tried only with the channel
  open (run 59), where the placer left it almost empty.
- Sign-off's mutant check leaves two survivors in the changed code (run 59),
  which the locked testbench does not see. One read bit of way 0's row (bit
  15 of entry 2) stuck at 0 is killed by the cache unit testbench, which now
  runs on 3.0's cache in CI (`make wide-unit-cache`, and
  `wide-unit-cache-fails` with that bit dropped). `lookup_miss` stuck at 1 in
  `arrive_join` changes no reachable behaviour: `line_match` holds only for a
  line with a miss outstanding, whose tag is not yet written, so such a lookup
  always misses. Sign-off's proof, which starts from zeros, leaves it
  undecided.
- `make signoff`'s load went above the 15 cores again in run 68: to 20.0
  for about three minutes when the lanes started, with 3.0's and 3.1's
  sign-off runs on two cores each, and to 15.9 once later. Staggering the
  lanes' starts was not tried. `make signoff`'s load went above the 15 cores
  in run 64. It peaked at
  18.1 for about 90 s when the five lanes started together, and reached 15.0
  to 15.5 twice for under two minutes. Four lanes alone stayed at 14.1 in
  run 58. Staggering the lanes' starts was not tried.
- 3.0's spares are 2.99% of the synthesized cells, 1 cell under the 3% limit.
  The own IR reading of the placed grid (`flow/placed_ir.tcl`) reads about a
  tenth under sign-off's on the same layout; it stands only for the trial,
  before routing.

- Only the port groups' figures are held to 2.0's. Pin by pin, 2.2's views
  differ from 2.0's by more than 10 ps on many pins, within their group's
  worst figure: 244 inputs need more setup at SS (worst `l2_rsp_data[251]`,
  +52.5 ps) and 11 outputs clock out up to 29.7 ps earlier at FF
  (`l2_req_addr[45]`), by `scripts/pin_timing.py` on run 56's views. The core
  keeps its tree but must time its paths to the block with 2.2's views
  (review row 62).
- 2.2's skew (22.8 ps against the goal of 25 ps, 24.4 ps on the same tree in
  run 55) is the tree builder's: the earliest registers sit behind copies of
  two registers, where a gate's group was cut by the 40 um span across a bank
  column, and the latest behind copies of ten in the cache. Wider spans and
  other copy sizes moved the latency by 10 to 23 ps (run 54, review rows 64
  and 66).
- 2.2's hold buffers are 1,539 against the limit of 1,560; 84 sit on SRAM
  inputs (2.0: 19), since the macro taps of banks 2 and 3 clock after their
  driving registers (review row 71). The L2 inputs' setup at SS is 9.5 ps
  above 2.0's, against a bound of 10 ps.
- 2.2's chains are stitched at placement, before the gates are copied, so
  767 hops join two copies of one gate; copying the gates before stitching
  was not tried (review row 67). 2.2 misses the requirements' 54%
  utilization as 2.0 and 2.1 do (63.20%).
- While run 57 shared the machine with `make signoff` (its first 17 minutes
  of lanes), the load reached 22.6 on 15 cores; `make signoff` alone stayed
  at or under 14.1 (run 58). Its lanes of two releases took 121 to 139
  minutes; a fourth core a lane would fit and shorten them.
- 2.2's own targets for latency and skew are goals of its sign-off
  configuration, so they are sign-off's checks and were not run on a bad
  input; the views' port timing, hold buffer, idle power and leakage targets
  are the project's checks, and each fails on its bad input.

- 2.1 misses the requirements' 54% utilization at the start of placement, as
  2.0 does: 63.20% with the spares counted, in 2.0's slot. Its floorplan and
  own utilization checks hold it to the plan's 63 +- 1%.
- 2.1's clock arrives later than 2.0's (368 against 263 ps at SS, skew 31.8
  against 19.1 ps): the tree put each register gate at a leaf with a subtree
  behind it and is RVT (run 53). A top that balanced its tree to 2.0's views
  must take 2.1's, whose input hold and clock-to-output times grow by about
  100 ps, or take 2.2 ([doc/integration.rst](doc/integration.rst)). The later
  clock also spends some port margin at FF: the inputs' worst setup slack
  falls by 8.6 ps (west) and 28.3 ps (L2), and the west outputs' worst hold
  slack by 3.7 ps, all with wide margin left.
- 2.1 has 2,815 hold buffers against 2.0's 1,560: the scan hops took 1,538,
  since the chains, stitched by place, run between gated and ungated registers
  whose clocks now lie further apart, and the port inputs 767, 177 of them the
  route stage's padding for coupling. Repairing the port inputs without the
  padding was not tried: it is what keeps hold at FF over 2.0's +7.7 ps, and
  idle power meets its target with it (review row 58). Ordering the chains by
  clock group was not tried for 2.1; 2.2 does it.
- 2.1's peak figure depends on the workload's input data: the cache's line
  registers, which the RTL loads on every cycle, and their drivers draw
  1.51 mW because the testbench drives `l2_rsp_data` on every other cycle
  whether or not it is valid (review row 57).
- The equivalence checker did not decide the proof from the RTL straight to 2.1's gated
  netlist (three forms, each undecided after 8 to 15 minutes), so the
  project's proof runs through 2.0's ungated netlist. Every proof holds
  `scan_en` at 0; the scan shift check and the floorplan check's
  `scan_enable` item cover the gates' test enables.
- 2.1's spares are 2.93% of the synthesized cells, 13 cells under the 3%
  limit, so no cluster can be added without taking one away.
- A fix to a register behind one of 2.1's register gates needs either a spare
  flop's clock pin moved to the gate's output or a spare AO22 on the gate's
  enable; neither was tried.

- 2.0 misses the requirements' 54% utilization at the start of placement:
  the macros and scan-replaced cells need a core of 18,766 um2 even at 55%,
  about a 20,000 um2 die, and the slot allows 17,347 um2. 2.0 starts at
  64.81% with the spares counted. Its floorplan and own utilization checks
  hold it to the plan's 64 +- 1%, which shows that the floorplan is as
  planned, not that the requirement is met. Sign-off has no utilization
  check, so the miss cannot stand in signoff/pending.
- 2.0 came out over three of the plan's expected ranges, all far inside their
  limits: SLVT 3.61% (expected 0 to 1%, limit 35%), the idle ratio 6.87% (5.0
  to 6.0%, limit 15%) and 1,560 hold buffers (1,150 to 1,450). Hold at FF is
  +7.7 ps. Giving the ECO stage's spare slack back as leakage, as the grade
  does, cost 90 ps of setup and moved a cell into a spare ring, so it was not
  kept (review row 53).
- The walker's and the unpacker's registers stand on both sides of 2.0's
  cache, so their centres fall in bank channel 1, and the recipe's clusters
  near a unit's centre are none and one (three each in 1.3). Every register
  of both still has each kind within reach (run 38).
- In 2.0 the router reports 88 violations among cells, supplies and
  blockages that it does not count: all are M4 spacing between the odd
  staging macro's supply stripes and the bank's obstruction beside it, 0.066
  um apart against the 0.072 um rule, at x = 115.8 um, y = 44.6 to 78.1 um.
  The GDS does not carry them (the macros are empty cells there), and
  sign-off's DRC passes; whether the real macros would break the rule rests
  on their layouts, which the kit lacks. 2.0 keeps them, so that its DEF
  stays byte for byte; 2.1 has none.
- The congestion map is drawn from the open router's global route of the
  placed DEF, with the routing stage's adjustments, since the layout tool
  draws no picture; the overflow figures are the layout tool's. Its figures by
  region count the gcells under the power straps, which read as full.

- ECO 2's testbench bounds the stop point by the source taken up to three edges
  after the request, which is loose when source is buffered ahead, so a stop
  one or two symbols late in the middle of an operation would pass; the cases
  with no progress (start, tag clear, waiting for the marked beat) are exact.
  Its mid-symbol and boundary cases are arranged by construction, since the
  ports don't show symbol boundaries, and its control unit bench reads
  `u_command.cmd_held` and `cmd_word` to see a held configuration packet.
- Sign-off's mutant draw has no mutant in the new register; five faults of it
  tried by hand in a scratch copy each fail the control unit bench (run 31).
- A marked load beat that arrives after an operation's beats are in is
  accepted and kept as the next operation's beat 0, with `ld_ready` low until
  that operation starts. The interface chapter said until release 2.0's work
  that such a beat was held, not taken; it now states the rule as every
  release behaves. A trace of `+test=pulse_mix +seed=13` on 1.4's RTL found
  163 such beats among 200 marked beats (52 while the engine ran, 30 after it
  ended, 81 in the edges just after the record was taken), each used exactly
  once as the next operation's beat 0: no beat is lost or repeated. The source
  unit bench (`make unit`) checks the handshake, and `make unit-source-fails`
  sees it fail on a copy that drops the kept beat.
- The report of the `scan_en` paths was not rerun for 1.4, whose scan wires are
  1.3's.
- The mask list counts V0, which only the cells draw, with the base layers, and
  its XOR area adds up the shapes that differ rather than a flat XOR of each
  layer.
- The project's equivalence of 1.4 names the used spare flop as the register
  that it implements in a copy of the layout netlist; sign-off's own checks
  pair it unaided.
- Test patterns for 1.3 fit 1.4's chains, but `spare_c16_flop_0` now captures
  the request register's value.
- The bench configuration allows twelve runs, so ECO 2's `pulse` run ends with
  the random mix rather than having a run of its own.
- Run 34 compared the final DEFs of 1.0 to 1.2 with the first eight digits of
  the MD5 sums of runs 11, 14 and 22's DEFs, which is all that was kept of them
  once the old machine's build folder was lost; the whole sums are now written
  in run 34's record.

- Hold at FF is thin in every release, each time on a scan hop: +9.3 ps in 1.0
  and 1.1 (in the cache), +8.9 ps in 1.2 (into `u_command.rsp_data[26]`) and
  +9.0 ps in 1.3 (runs 11, 14, 22 and 27).
- 1.3 puts spare clusters in the tag channel, which the job asked to keep free
  of spares; the plan gives the reason (488 control registers stand there). The
  62 control registers that placement put in the bank channels or their mouths
  are up to 46.2 um from a spare, over the plan's 30 um, and the four registers
  on the always-on branch have no spare flop (run 27). 2.0's layout answers
  both, and keeps its rings clear of the ECO stage's buffers (run 38).
- The walker's and the unpacker's register centres have three spare clusters
  within 30 um, not the four that the plan asked for, because no other allowed
  place is left near them (run 27).
- 1.3 took 1,435 hold buffers, against the plan's 1,200 to 1,350, and its clock
  skew is 25.4 ps against 1.1's 16.4 ps, a cost of the spare flops on every
  gated branch (run 27).
- Two hold buffers of 1.3's ECO stage stand in spare rings, which the route
  stage had opened to the fill (run 27); the plan says how a later all-layer
  layout would keep the rings until after its ECO stage.
- The project's equivalence of 1.3 compares a copy of the layout netlist without
  the spare cells, since the equivalence checker cannot pair the spare flops
  ([tools/README.rst](tools/README.rst)); sign-off's own `equiv` and `rtl`
  checks compare the whole netlist.
- One macro clock buffer in each release is fed from another macro buffer's net
  rather than from a tree buffer, as the tap search in `flow/cts.tcl` allows
  (for example `macro_clock_buffer_0` from `macro_clock_5` in 1.3).
- The grade's abstract is not byte-identical to 1.1's: it also obstructs the
  SLVT implant layers (4 lines), because the grade has SLVT cells. The views check
  sets implant-layer obstructions aside and names them; pins, outline, supply pins
  and routing-layer obstructions are equal line for line (run 22).
- The grade's four-state reset check (`xprop`) runs its testbench at the 1.111 ns
  period of 1.0, since that testbench sets its own clock; it checks values after
  reset with zero-delay models, so the period does not enter it.
- The floorplans of the grade and of 1.3 copy their pins from 1.0's floorplan
  database, so make builds 1.0's floorplan first.
- Mutants 105 and 108 (clock gates held open longer) survive the sign-off count,
  which runs only the top testbench; the control unit testbench catches both.
  Mutants 3, 5, 7 and 90 change nothing at the ports (run 10).
- The scan shift check tests each chain's length and shift, not the order of the
  flops within a chain; the views check compares the netlist's chains with the
  chain list.
- The top testbench's random stream differs between the two simulators (Verilator
  evaluates an unchosen operand of `?:`), so the two agree only in pass and fail
  and in the rate figures ([tools/README.rst](tools/README.rst)).
- Sign-off's fixed mutant draw has no mutant in the new counter. Counter faults
  tried by hand in a scratch copy fail the testbenches; a counter that reset
  does not clear fails only the control unit testbench, since every operation's
  start clears it too (run 14).
- `lines` of an expansion depends on `LANES`, and only `LANES` = 4 is simulated,
  because the testbench may not override parameters.

## Using it

You need the installed tools that the machine provides: the `signoff` command (the
project's sign-off), Verilator, Yosys, OpenROAD, KLayout and the tools named in
[tools/README.rst](tools/README.rst), which lists their versions and the step that
each runs, with ASAP7 from the OpenROAD flow scripts' platform folder (`$FLOW_HOME`).
`build/` holds every result and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command, as `ci-inputs` (the files that several checks read) and then four lanes side by side (top testbench and units; 1.0, 1.3, 2.2 and 3.0 to placement and 2.3's ECO; the grade, 2.0, 2.1 and 3.1; the ECOs and the tests of 3.1 and 2.3), 75 checks, which passed in 16 min 15 s on dda9504 (a clean clone with an empty HOME, with 2.3's sign-off run on 4 cores beside it for 15 of those minutes; the last lane, which ends with 2.3's tests and probes, took 968 s): the model's self-test, lint, unit testbenches in both simulators and the source bench on its bad copy, the testbench in the second simulator and with its mutants, synthesis, placement, equivalence, the early sign-off run, the floorplan check; for ECO 1 the lint of the patched RTL, its control unit testbench and the ECO configuration's lock, design and bench checks; for the grade its configuration's lock, design and bench checks, its synthesis and placement, the early sign-off run and the floorplan check on the placed grade, and its equivalence up to the placed netlist; for 1.3 its placement with the spares, the spare-cell report and the floorplan check on it, the early sign-off run and its equivalence up to the placed netlist; and for 1.4 ECO 2's patches, the lint of its RTL, its control unit testbench in both simulators, its top testbench in the second simulator and its configuration's lock, design and bench checks; and for 2.0 its placement with the spares, the floorplan check on it and on a bad input, the early sign-off run, its equivalence up to the placed netlist and its configuration's lock, design and bench checks; and for 2.1 its synthesis with the register gates and its placement, the floorplan check on it and on two bad inputs, the spare-cell report on it and on a netlist that leaves the spares over 3%, the early sign-off run, its equivalence up to the placed netlist and its configuration's lock, design and bench checks; and for 3.0 the lint of its RTL, its synthesis and placement, the floorplan check on it and on a bad input, its mutants and a comment edit that they must fail on, the cache unit testbench on its cache and on a macro model that drops a read bit, and its configuration's lock, design and bench checks; and for 3.1 the lint of its RTL, its placement and the floorplan check on it, its configuration's lock, design and bench checks, its tests on 3.0's RTL, where both must fail, and its reset run with the RTL probes on its RTL and on a copy that holds `credits_away` high, where it must fail; and for 2.3 its ECO on 2.2's final layout, the floorplan check, spare report and hold census on it, its three-step equivalence and the last step on two bad netlists, the lint of its RTL, its tests on 2.2's RTL, where both must fail, its configuration's lock, design and bench checks, and its reset run with the RTL probes on its RTL and on the bad copy |
| `make bench` | the testbench's ten runs under the sign-off command |
| `make synth`, `make place`, `make eco` | synthesis and the layout stages, each from the last database whose inputs changed |
| `make signoff` | every result of the eleven releases from a clean checkout to GDS and the hand-off views (`make signoff-inputs`), then in five lanes side by side, four of two or three releases (2.1, 2.2 and 2.3 share one) with each sign-off run on 3 cores (`SIGNOFF_JOBS`) and 3.0 and 3.1 in turn on two, for each release the whole sign-off run, the IR map, the project's own checks and the views check, for 1.3 to 3.1 the spare-cell report, for 1.4 the mask list, for 2.2 to 3.1 the hold census and the floorplan check on the final layout, and for 2.3 a second views check against 2.0's views (`make signoff-1.0`, `make signoff-eco1`, `make signoff-1.2`, `make signoff-1.3`, `make signoff-1.4`, `make signoff-2.0`, `make signoff-2.1`, `make signoff-2.2`, `make signoff-2.3`, `make signoff-3.0`, `make signoff-3.1`); with ten releases it took 2 h 24 min 54 s on the 15 cores of the build machine, 22 min 39 s for the inputs and 122 min for the lane of 3.0 and 3.1 (run 68), and with eleven 2 h 8 min 54 s, 19 min 37 s for the inputs and 109 min for the lane of 2.1, 2.2 and 2.3 (run 72); each release's log is in `build/checks/` |
| `make eco1-gds` | ECO 1 from the 1.0 database: the patched copy in `build/eco1/src`, its synthesis, the ECO stage, the final database and the GDS |
| `make equiv-eco1` | the patched RTL against its synthesized netlist, and that against the ECO's layout netlist |
| `make grade-gds` | the 1.0 GHz grade from the patched RTL: synthesis at 1.0 ns and every layout stage in `build/1ghz` (`make grade-synth`, `grade-place`, `grade-final` stop earlier) |
| `make spare-gds` | release 1.3 from 1.1's synthesized netlist: every layout stage with the spare clusters in `build/spare` (`make spare-place`, `spare-final` stop earlier) |
| `make spare-report-placed`, `make spare-report`, `make spare-report-fails`, `make equiv-spare` | the spare-cell report on the placed and on the final layout, the report on its bad copies, and 1.3's two-step equivalence |
| `make eco2-gds` | release 1.4 from 1.3's final database: ECO 2's patched copy in `build/eco2/src`, the connections of `eco2/fix.txt`, the touched nets routed alone, the final database and the GDS in `build/eco2/flow` |
| `make eco2-masks`, `make eco2-spare-report`, `make equiv-eco2`, `make eco2-picture` | the mask list of 1.4 against 1.3, the spare-cell report with the fix's list, 1.4's two-step equivalence and its picture (`-fails` after the first two runs them on bad copies) |
| `make compact-gds` | release 2.0 from 1.4's synthesized netlist: every layout stage in the compact slot with its spares, in `build/compact` (`make compact-place`, `compact-final` stop earlier) |
| `make compact-trial-route`, `make compact-congestion-map`, `make compact-tree-step` | 2.0's placement judged: its global route with overflow and timing, the congestion map with its figures by channel, and the tree step's cycles |
| `make compact-flow-check`, `make compact-spare-report-placed`, `make compact-spare-report`, `make equiv-compact` | 2.0's floorplan check against its own slot, the spare-cell report on the placed and final layouts, and its two-step equivalence (`-fails` after the first and the spare report runs them on bad copies) |
| `make lp-gds` | release 2.1 from its synthesis with the register gates (`make lp-synth`): every layout stage in 2.0's slot, in `build/compact_lp` (`make lp-place`, `lp-final` stop earlier) |
| `make lp-flow-check`, `make lp-spare-report-placed`, `make lp-spare-report`, `make equiv-lp`, `make lp-own-checks` | 2.1's floorplan check, spare-cell report, three-step equivalence and own checks (`-fails` after the first, the spare report and the own checks runs them on bad inputs) |
| `make dropin-gds` | release 2.2 from 2.1's gated netlist: every layout stage in 2.0's slot with the register gates copied at the tree, in `build/compact_dropin` (`make dropin-place`, `dropin-cts`, `dropin-final` stop earlier) |
| `make dropin-flow-check`, `make dropin-gate-check`, `make dropin-spare-report-placed`, `make dropin-spare-report`, `make dropin-equiv`, `make dropin-own-checks`, `make dropin-hold-census` | 2.2's floorplan check on the placed and on the final layout, spare-cell report, three-step equivalence, own checks and hold census against 2.0's counts (`-fails` after each but the equivalence runs it on a bad input; the census's is 2.1's layout) |
| `make mend-gds` | release 3.1 by 3.0's rules with the fourth patch (`make mend-sources`, `mend-synth`): every layout stage in 3.0's outline and floorplan, in `build/mend`; each of 3.0's `wide-` targets runs for 3.1 as `mend-` (`flow/mend.mk` lists them) |
| `make mend-tests-fails`, `make mend-probes`, `make mend-probes-fails` | 3.1's reset and limits runs on 3.0's RTL, where both must fail; the reset run with the RTL probes of the root gate and the credit count on 3.1's RTL, and on a copy that holds `credits_away` high, where it must fail |
| `make mend23-gds` | release 2.3 from 2.2's final database (`make dropin-final` first): the patched copy in `build/mend23/patched/src` (`make mend23-sources`), the ECO logic's synthesis, the ECO stage (`make mend23-eco`), the final database and the GDS in `build/mend23/eco` (`make mend23-final` stops earlier) |
| `make mend23-synth`, `make mend23-lp-synth` | the patched RTL of 2.3 synthesized without and with the register gates, by ECO 2's and 2.1's rules, for the proofs and the checks |
| `make mend23-equiv`, `make mend23-equiv-fails` | 2.3's three-step equivalence in `build/equiv-2.3`, and its last step on 2.2's layout netlist and on 2.3's without the flush mend, where both must end not equivalent |
| `make mend23-views`, `make mend23-views-check`, `make mend23-views-check-2.0`, `make mend23-own-checks`, `make mend23-spare-report`, `make mend23-hold-census`, `make mend23-gate-check`, `make mend23-picture` | 2.3's hand-off views, the views check against 2.2's views and against 2.0's, the own checks, the spare-cell report against 2.2's placed layout, the hold census, the floorplan check on the final layout and the picture of the ECO's cells |
| `make mend23-tests-fails`, `make mend23-probes`, `make mend23-probes-fails`, `make mend23-bench`, `make mend23-lint` | 2.3's reset and limits runs on 2.2's RTL, where both must fail; the reset run with the RTL probes on 2.3's RTL, and on a copy that holds `credits_away` high, where it must fail; the configuration's lock, design and bench checks; the lint of the patched RTL |
| `make wide-gds` | release 3.0 from its own RTL patch (`make wide-sources`, `wide-synth`): every layout stage in its own outline with the row macros, in `build/wide` (`make wide-place`, `wide-cts`, `wide-final` stop earlier) |
| `make wide-bench`, `make wide-lint`, `make wide-mutants` | 3.0's lock, design and bench checks, the lint of its RTL, and the project's mutants of the word select, row write, bit order and arrival enable (`wide-mutants-fails` runs a comment edit, which must fail) |
| `make wide-tree-step`, `make wide-trial-route`, `make wide-congestion-map`, `make wide-placed-ir` | 3.0's placement judged: the tree step's cycles, the global route, the congestion map by region and the placed grid's static IR |
| `make wide-flow-check`, `make wide-gate-check`, `make wide-spare-report-placed`, `make wide-spare-report`, `make wide-equiv`, `make wide-own-checks`, `make wide-hold-census`, `make wide-views-check` | 3.0's floorplan check on the placed and the final layout, spare-cell report, three-step equivalence, own checks, hold census with the SRAM-input limit and views check (`-fails` after each but the equivalence and the views check runs it on a bad input) |
| `make dropin-views-check`, `make dropin-views-timing-fails` | 2.2's views check with the abstract and the port timing compared to 2.0's; the port timing item on 2.1's views, which must fail |
| `python3 scripts/pin_timing.py` | two releases' views compared pin by pin, from the views checks' reports |
| `make compact-clock-trace`, `make lp-clock-trace`, `make dropin-clock-trace` | the clock path from `clk` to chosen registers, stage by stage at SS and FF, with and without the derates (run 53) |
| `make power-breakdown`, `make lp-power-breakdown`, `make power-breakdown-fails` | the power by group of 1.4 against 2.0, and of 2.1 against 2.0, at SS in the peak and idle windows; the breakdown on a layout without activity, which must fail |
| `make unit-source-fails` | the source unit bench on a copy of the source unit that drops a kept marked beat, which must fail |
| `make equiv-grade`, `make grade-paths` | the grade's two-step equivalence; its worst path by group with sign-off's extraction (`make grade-start-paths` for the 1.1 layout at 1.0 ns) |
| `make handoff` | the hand-off views and IR maps of 1.0 into `build/handoff/`, of 1.1 into `build/handoff-1.1/`, of 1.2 into `build/handoff-1.2/`, of 1.3 into `build/handoff-1.3/`, of 1.4 into `build/handoff-1.4/`, of 2.0 into `build/handoff-2.0/`, of 2.1 into `build/handoff-2.1/`, of 2.2 into `build/handoff-2.2/`, of 3.0 into `build/handoff-3.0/`, of 3.1 into `build/handoff-3.1/` and of 2.3 into `build/handoff-2.3/` |
| `make views-check`, `make eco1-views-check`, `make grade-views-check`, `make spare-views-check`, `make eco2-views-check`, `make compact-views-check`, `make lp-views-check`, `make dropin-views-check` | read the hand-off views of 1.0, 1.1, 1.2, 1.3, 1.4, 2.0, 2.1 and 2.2 in fresh sessions, as the integration notes describe; the checks of 1.2 and 1.3 also compare their abstracts with 1.1's, that of 1.4 with 1.3's and those of 2.1 and 2.2 with 2.0's |
| `make clock-tree-report`, `make hold-census`, `make scan-enable-paths` | the tree by branch, the hold buffers by place, the `scan_en` paths (with `grade-` in front for 1.2, `spare-` for 1.3, `compact-` for 2.0, `lp-` for 2.1, `dropin-` for 2.2, `wide-` for 3.0, `mend-` for 3.1) |
| `make model` | the Murphi models of the cache protocol (outside CI, needs the `rumur` package) |

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the cache and its protocol models in
[doc/cache.rst](doc/cache.rst), the review in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).
