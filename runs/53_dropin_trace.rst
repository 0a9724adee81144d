Run 53: where 2.1's clock loses 105 ps against 2.0's
======================================================

``scripts/clock_trace.tcl`` (``make compact-clock-trace`` and ``make
lp-clock-trace``) walks the clock path from ``clk`` to a register and gives
each stage's delay at SS (late arrival) and FF (early arrival), on the final
layouts of 2.0 (run 38) and 2.1 (run 50) with sign-off's extraction, first
with the functional constraints' derates and then without them. Four registers were traced in both layouts: the port register whose
clock sign-off finds last (``u_command.reset_in``), an ungated port register
on the root branch (``u_cache.arrive_line[18]``), a register on the
always-on branch (``u_command.cmd_valid_seen``, behind ``u_free_gate``) and a
register that 2.1 puts behind a register gate (``u_cache.clear_set[0]``,
behind ``clockgate$_17``).

Stage delays by part of the tree, in ps at SS / FF with the derates. The
wire column sums the wire into every stage and into the register.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 12 11 11 8 10

   * - Register, release
     - Input buffer
     - Clock mux
     - Root gate
     - Unit gate
     - Trunk buffers
     - Register gate
     - Leaf buffers
     - Wire
     - Arrival
   * - ``arrive_line[18]``, 2.0
     - 19.9 / 9.6
     - 47.3 / 19.3
     - 44.8 / 18.6
     - 
     - 100.2 / 46.0
     - 
     - 47.5 / 22.0
     - 32.9 / 23.0
     - 292.6 / 138.5
   * - ``arrive_line[18]``, 2.1
     - 25.3 / 11.1
     - 45.2 / 18.5
     - 35.0 / 14.9
     - 
     - 144.3 / 63.8
     - 
     - 128.6 / 55.8
     - 30.1 / 20.8
     - 408.6 / 185.0
   * - ``clear_set[0]``, 2.0
     - 19.9 / 9.6
     - 47.3 / 19.3
     - 44.8 / 18.6
     - 
     - 99.5 / 44.9
     - 
     - 47.3 / 22.4
     - 34.7 / 24.5
     - 293.6 / 139.2
   * - ``clear_set[0]``, 2.1
     - 25.3 / 11.1
     - 45.2 / 18.5
     - 35.0 / 14.9
     - 
     - 158.2 / 68.9
     - 38.4 / 15.1
     - 71.0 / 30.3
     - 26.6 / 17.8
     - 399.8 / 176.7
   * - ``cmd_valid_seen``, 2.0
     - 19.9 / 9.6
     - 47.3 / 19.3
     - 
     - 24.9 / 11.8
     - 163.6 / 82.5
     - 
     - 28.3 / 14.2
     - 12.2 / 5.8
     - 296.4 / 143.2
   * - ``cmd_valid_seen``, 2.1
     - 25.3 / 11.1
     - 45.2 / 18.5
     - 
     - 25.8 / 12.0
     - 266.2 / 120.5
     - 
     - 36.9 / 16.5
     - 11.3 / 5.2
     - 410.8 / 183.8

``reset_in`` sits on the always-on branch beside ``cmd_valid_seen`` and
arrives within 0.3 ps of it in both layouts.

Where the 105 ps go
-------------------

* **Tree depth.** Below the root gate 2.0's registers sit behind 4 buffers
  (3 trunk levels and a leaf). In 2.1 the ungated registers sit behind 7 and
  a gated register behind 5 and its gate. The tree builder took each
  register gate as a sink at the leaves of its branch, with a subtree of its
  own behind it, and then delayed every other register by as much to
  balance them. On ``arrive_line[18]`` the trunk and leaf buffers take 273 ps
  at SS against 148 ps in 2.0, +125 ps.
* **Threshold.** 2.1's buffers are RVT. A BUFx4 stage takes 33 ps at SS
  against 26 ps in LVT, and the input buffer 25 ps against 20 ps. Over 7
  levels the threshold is about 50 of the 125 ps, the extra levels the rest.
* **Register gate.** ``clockgate$_17`` is an ``ICGx1`` in RVT: 38.4 ps at SS
  for one buffer of load.
* **Root gate and mux.** 2.1's root gate drives two loads where 2.0's
  drives four, and is 9.8 ps faster. The mux is the same RVT ``AO22x2``,
  45 to 47 ps, in front of every register.
* **The always-on branch** balances its 5 registers with a chain of
  buffers ahead of ``u_free_gate``: 7 in 2.0, 9 in 2.1.
* **Derates.** Without them the mean register arrival at SS is 272.9 ps in
  2.0 and 382.1 ps in 2.1. The 5% late derate adds 13.6 ps to 2.0's tree and
  19.1 ps to 2.1's, so 5.5 ps of the difference at SS is derate on the deeper
  tree. At FF the early derate takes 7.0 ps off 2.0's mean and 9.3 ps off
  2.1's.

Sign-off's latency (263 ps for 2.0, 368 ps for 2.1) is the mean arrival at the
port registers without derates, about 10 to 14 ps under this script's mean
over all registers.

Hold buffers on scan hops by the branches that each hop joins
-------------------------------------------------------------

``scripts/hold_buffers.tcl`` with ``HOLD_PAIRS=1`` names the clock branch of
the launching and the capturing flop of every scan hop that carries hold
buffers: the first gate above each in the tree (buffers / hops).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Kind of hop
     - 2.0 (run 38)
     - 2.1 (run 50)
   * - Same register gate
     - 0 / 0
     - 0 / 0
   * - Same unit branch, no register gate
     - 43 / 39
     - 84 / 75
   * - Register gate to its own unit branch
     - 0 / 0
     - 154 / 119
   * - Unit branch to a register gate in it
     - 0 / 0
     - 57 / 53
   * - Between two register gates
     - 0 / 0
     - 877 / 750
   * - Between unit branches
     - 276 / 243
     - 121 / 81
   * - Register gate to another unit's branch
     - 0 / 0
     - 151 / 81
   * - Unit branch to another unit's register gate
     - 0 / 0
     - 89 / 69
   * - Launched by no flop (a repair buffer)
     - 0 / 0
     - 5 / 5
   * - All scan hops
     - 319 / 282
     - 1,538 / 1,233

877 of 2.1's 1,538 scan-hop buffers sit between two register gates, and 362
more between a register gate and an ungated branch. No hop inside one gate's
group needed a buffer. The chains were stitched by place alone, so a chain
ran through many gates' groups, and every change of group is a hop between
leaves that the deeper tree placed up to 34 ps apart.

Port paths at FF
----------------

The port budgets count from the reference register, which moves with the
tree, so most of 2.1's later clock leaves the port paths' slack as it was and
moves the port timing that the views hand to the core instead: input hold
and clock to output rise by about the later clock. Some margin does go. By
the views checks of runs 38 and 50, at FF the inputs' worst setup slack fell
from +405.0 to +396.4 ps (west) and from +349.5 to +321.2 ps (L2), and the
west outputs' worst hold slack from +55.5 to +51.8 ps. Input hold at FF did
not lose (+15.4 to +15.9 ps west, +17.7 to +24.7 ps L2). At SS the L2 inputs'
setup slack fell from +201.3 to +142.4 ps. Every figure keeps wide margin.
