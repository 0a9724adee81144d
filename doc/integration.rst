Integration notes
=================

``cmp_unit`` is a hard block of 174.96 x 116.64 um (run 03) that sits in each
core beside the core's load and store paths, with its core channels on the
west edge and its L2 port on the north edge. It is fed by VDD and VSS bumps
placed over it and runs on the core clock. These notes give what you need to
place it in the core, connect it and drive it. The interface chapter specifies
the ports, formats and rules in full, and the plan gives the floorplan and
budgets.

Hand-off views
--------------

``make handoff`` builds the views from the routed block into
``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - The merged layout of the block. The macros have no layout in the kit
       and stay empty cells of their own names
   * - LEF abstract
     - Outline, pins and blockages
   * - Liberty
     - Timing models of the block at SS, TT and FF
   * - Netlist
     - The routed Verilog netlist with scan chains and macros, without taps,
       fill and decaps
   * - SPEF
     - Extracted parasitics at SS, TT and FF
   * - SDC
     - One constraint file for each mode, ``func`` and ``shift``
   * - Peak-load IR map
     - Static drop on each rail over the peak window of the workload run, as
       a table of points and a picture

Figures that rest on the macro abstracts, which have typical timing only and
no characterized power, are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Source and use
   * - ``clk``
     - 900 MHz
     - The core clock, from the core's clock tree. It clocks all
       functional flops and the macros
   * - ``scan_clk``
     - 100 MHz
     - The scan shift clock from the test controller, asynchronous to
       ``clk``. It reaches the flops only when ``test_mode`` is high
   * - ``test_mode``
     - static
     - Selects ``scan_clk`` in the block's clock mux

Keep ``clk`` running. The block stops its tree at the root gate while it is
idle. ``test_mode`` may change only while both clocks are
stopped, because the mux has no glitch protection between asynchronous
clocks. In functional use tie ``test_mode`` and ``scan_en`` low.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and is timed like any
other west input. Hold it low for at least one edge. ``rst_n`` opens the
block's root clock gate at the first edge at which it is low, so a reset
reaches the block even while it is idle with its tree stopped. A reset stops
all transfers at once, abandons the running operation and any held command
without a record, and sets ``symbol_size`` to 9 and ``dict_base`` to 0. The
unit then clears its tags in 256 cycles, during which all readies are low and
nothing is requested. ``cmd_ready`` rises within 300 cycles after ``rst_n``
rises.

``rst_n`` also resets the L2 port's queue for this unit on the core side.
While ``rst_n`` is low, the L2 side drops the requests of this unit that it
holds and the responses and credits it still owes, so no response or credit
from before a reset arrives after it. After ``rst_n`` rises, the L2 side
grants exactly four credits, as four cycles of ``l2_req_credit``. The block's
credit count is cleared by ``rst_n`` itself, so the credits may come from the
first cycle after ``rst_n`` rises, while the block is still clearing its
tags. The core must likewise drop any source or target beats that it holds
for the abandoned operation.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - 1 selects ``scan_clk``
   * - ``scan_en``
     - 1 shifts the chains and holds all clock gates open
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain k runs from ``scan_in[k]`` to ``scan_out[k]``
   * - ``scan_clk``
     - Shift clock, 100 MHz

Each of the 4,628 flops is on one of eight chains of 578 or 579 flops,
stitched by location. The kit's scan flop has only an inverted output, so each
chain inverts once at each flop. The netlist holds the chain order, and the
layout flow also lists it in ``scan_chains.txt``. The block needs no lockup
latches. Only the functional and shift modes are signed off.

Rules for the core
------------------

The interface chapter gives each rule with its reasons. In short, the core
must:

* offer the source beats of an operation in address order as aligned 32-byte
  blocks, starting with the beat that holds the first byte, marked with
  ``ld_first``,
* offer no beat of an operation before its descriptor, though the first beat
  may come in the same cycle,
* hold valid high and the data stable on ``cmd`` and ``ld`` until the
  transfer,
* stop sending an ended operation's beats once it holds the record, since the
  unit drops the rest up to the next marked beat,
* hold ``int_req`` high until it has taken the record of the interrupted
  operation, and lower it in the cycle after if the next operation is to run,
* make a dictionary that it has written visible at the L2 before it issues the
  descriptor, because the unit's reads are not coherent with the core's
  stores,
* place each dictionary at a 64 KB aligned address (``dict_base`` holds
  address bits [45:16]),
* give a ``tgt_len`` of at least 1 whenever it carries a nonzero
  ``bit_offset`` in compression.

Setting keep
~~~~~~~~~~~~

``keep`` lets an operation use the dictionary entries that the cache holds
from earlier operations, which saves the 256-cycle tag clear and the refills.
The core may set it only when no dictionary line that this unit has read
since its last clear has changed, and when no page holding such a line has
been given to another program since. The tags hold full physical addresses,
so switching ``dict_base`` between two unchanged tables is safe. Setting it on
the first operation after a reset is safe, since reset clears the tags. If in
doubt, clear ``keep``.

Reissue and large operands
~~~~~~~~~~~~~~~~~~~~~~~~~~

After PIECE_END, TARGET_FULL or INTERRUPTED, reissue the operation with both
addresses advanced by ``src_done`` and ``tgt_done``, both lengths reduced by
them, ``bit_offset`` and ``partial`` copied from the record, and the offsets
taken from the new addresses. The output is then identical to an
uninterrupted run, and ``keep`` may be set if the rule above allows.

Lengths are 20 bits, so an operand of 1 MB or more goes in pieces of at most
1,048,575 bytes. Set ``more`` on all pieces but the last, and reissue from
``src_done`` after each PIECE_END or DONE record, carrying ``bit_offset`` and
``partial``.

L2 side
~~~~~~~

The L2 side answers each request once, in any order, with the 32-byte line
or with ``l2_rsp_error``. It does not hold a response back, since the unit
has no ready on this port. It returns one credit for each request.
The unit sends at most four requests at a time and never two for one line.

Port timing
-----------

The budgets count from the mean clock arrival at the port registers, which
sits within 5% of the period (55 ps) of each port register's clock at each
corner, the free-running branch included.

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 16 26

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Minimum delay
   * - Core channels, control, scan
     - west
     - 400 ps
     - 400 ps
     - 0 ps
   * - L2 port
     - north
     - 600 ps
     - 550 ps
     - 0 ps

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF, in
both modes. Inputs go into flops and outputs come from flops, with no path
through the block from an input to an output. The west edge carries the load
beats on its lower third, the store beats on its upper third, and clock,
reset, command, response, interrupt and scan in the middle, all on M4. The L2
port pins are on M5 along the north edge over the cache, from 38.8 um to
172.8 um.

Power
-----

The VDD and VSS bumps stand on a 50 um checkerboard from (25, 25), VDD first,
and a bump counts only if its 16 um pad lies wholly on the block. Three bumps
of each rail land on it:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps (x, y in um from the block's lower-left corner)
   * - VDD
     - (25, 25), (125, 25), (75, 75)
   * - VSS
     - (75, 25), (25, 75), (125, 75)

Peak power, with every lane busy on multi-entry strings, is about 29.7 mW:
8.3 mW of standard cells measured on the first routed block (run 06) and
21.4 mW of macros at the specification's figures. That is about 15.7 mA for
each bump at 0.63 V. The total is an estimate, since the macros have no
characterized power.

The static drop on each rail may be 15.1 mV at peak power (3% at 1.25 times
peak). The block takes 12 mV of it, from its bump pads to its cells, so the
chip above must keep its drop to each bump pad of this block within 3.0 mV at
about 15.7 mA per bump. The peak-load IR map shows the block's part.

While idle the block stops its clock tree at the root gate, and its
standard-cell power falls to at most 15% of its full-load figure, most of it
leakage.
