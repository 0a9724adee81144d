Closure: scan enable timing, balanced tree, supply pins at the bumps
====================================================================

The block was rebuilt from the floorplan on with five changes, and the whole
sign-off run (``signoff run signoff/cmp_unit.toml --record -j 8``) gave
SIGNOFF PASS with the new limits (a planned size of 46,000 cells and a die
area goal of at most 20,408 um2). It renewed ``runs/signoff.csv``. The RTL is
unchanged since the freeze. The run took 21 min 19 s on the working tree of
commit 1c5c666 with the documents of this record uncommitted, and ``make
own-checks`` passed on the same layout::

   SIGNOFF PASS cmp_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=22459 die_area_um2=20407 core_area_um2=19166 cell_area_um2=3744.3 power_mw=29.744
            period_ns=1.111 setup_slack_ns=0.086254 hold_slack_ns=0.009349 timed_endpoints=25892
   own checks: all pass

Causes and fixes
----------------

``scan_en`` was held at 1 by case analysis in ``shift``, so no mode timed its
buffer tree to the 4,628 scan enables and the four gates' test enables. The
``shift`` constraints now hold only ``test_mode``, and ``scan_en`` is a west
input with the 400 ps budget against ``scan_clk``. The same layout would have
passed (+9,001.1 ps setup at SS and +33.8 ps hold at FF on the run 07 block,
flow extraction). ``make scan-enable-paths`` reports the worst paths on the
new block with sign-off's parasitics::

   scan_en: SS setup worst slack 9094.4 ps at u_root_gate.u_gate/SE
   scan_en: FF hold worst slack 39.2 ps at u_dispatch.fifo_bytes[0][20]$_DFFE_PP_/SE

The setup path runs ``scan_en``, two inverters, ``scan_en_buffer_1_3``
(``BUFx12f``) and ``scan_en_buffer_0_63`` (``BUFx4``, 24 loads, 104.6 ps
slew) to the root gate's test enable, arriving 873.2 ps after the ``scan_clk``
edge against 9,967.6 ps required. The sign-off ``constrained`` check passes
(19 of 19), and in ``shift`` all 4,628 registers now count as port
registers, within 8.8 ps of their mean arrival against 500 ps.

The clock tree report (``make clock-tree-report``, new) gave the register
arrivals by branch. On the run 07 block at SS the compression branch arrived
at 337.5 ps on average, the root branch at 372.4 ps and the expansion branch
at 442.4 ps. The expansion gate, an ``ICGx1``, drove its branch's root buffer
and also the four staging macro buffers about 80 um east, which the macro tap
search had hung on the gate's output. Its output slew was 282.8 ps and its
delay 135 ps. The tree builder had balanced the branches to 13.9 ps before
those taps were added. Now the four gates are sized up to ``ICGx4`` in LVT
before the tree is built, a macro's buffer may hang only on a tree buffer's
net, and it stands beside its tap so that it, not the tree net, drives the
long wire to the macro. The branches then arrive within 5 ps of each other.

The floorplan set the die from the netlist's area. It now sets the freeze
figures (174.96 x 116.64 um, 2.16 um margin), and the floorplan check holds
the placed block to them. The rebuilt floorplan database was byte for byte
the one before, so placement was not redone. The check failed, as it must, on
a placed DEF with a die 1.08 um wider::

   check: FAIL  outline: die 176.04 x 116.64 um at (0.00, 0.00), core margins 2.16 2.16 3.24 2.16 um (frozen: 174.96 x 116.64, margin 2.16)

The supply pins were thin shapes where the M8 and M9 straps meet the die
edge. They are now the 11 M9 strap pieces under the six bump pads, and the
abstract's M9 obstruction is the rest of the straps. The sign-off ``grid``
and ``lvs`` checks pass with them.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 07
     - Run 11
   * - Setup WNS, func SS / FF (ps)
     - +100.4 / +332.6
     - +86.3 / +354.0
   * - Hold WNS, func SS / FF (ps)
     - +28.3 / +10.3
     - +30.5 / +9.3
   * - Setup WNS, shift SS / FF (ps)
     - +8,989 / +9,222
     - +8,975.3 / +9,243.7
   * - Hold WNS, shift SS / FF (ps)
     - +28.3 / +10.3
     - +30.5 / +9.3
   * - TNS, every mode and corner
     - 0
     - 0
   * - Worst ``scan_en`` setup at SS / hold at FF (ps)
     - untimed
     - +9,094.4 / +39.2
   * - Clock skew, sign-off (ps)
     - 103.2
     - 16.4
   * - Register skew at SS / FF, routed, flow extraction (ps)
     - 116.1 / 41.9
     - 16.3 / 10.0
   * - Clock latency, mean port register at SS / FF (ps)
     - 355 / 186
     - 267 / 149
   * - Port register spread at SS (ps, limit 55.5)
     - 42.7
     - 8.8
   * - Clock slew at TT (ps)
     - 23.4
     - 25.0
   * - Hold buffers
     - 2,034
     - 1,310
   * - IR drop VDD / VSS
     - 1.03% / 1.19%
     - 1.02% (6.4 mV) / 1.18% (7.4 mV)
   * - Power at the peak window (mW)
     - 29.9
     - 29.7
   * - Die area (um2, goal at most 20,408)
     - 20,407.3
     - 20,407.3
   * - Standard cell area (um2)
     - 3,766.4
     - 3,744.3
   * - SLVT share, idle ratio (own checks)
     - 3.61%, 5.23%
     - 0%, 5.08%
   * - Mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20

The register skew and latency in the flow's report (run 07 above at 447.0 ps
latest arrival, run 11 at 301.6 ps) count registers alone. Sign-off's figures
count clock pins of registers, and its latency is the mean arrival at the
port registers. The macros sit about 10 to 95 ps ahead of the registers at SS on
purpose, and are left out of both skew figures.

Hold buffers by place (``make hold-census``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Where
     - Run 07
     - Run 11
   * - Port inputs
     - 600
     - 318
   * - Scan hops
     - 409
     - 305
   * - SRAM inputs
     - 438
     - 128
   * - Other internal paths
     - 587
     - 559

The port inputs need them because the specification allows an outside
minimum delay of 0 ps from the mean clock arrival, which the integration
notes now state. The census checks that every hold buffer belongs to a chain
it has followed, and stops with an error if one does not.

What was not run or stays thin
------------------------------

Hold at FF keeps only +9.3 ps, on a scan hop in the cache. The flow repairs
hold with a 5 ps margin at the tree and 2 ps after routing. The setup slack
at SS fell by 14 ps, to +86.3 ps on a path from the unpacker into the source
unit; its cause was not traced. The sign-off mutant
count still shows 105 and 108 as survivors (run 10 gives why). The census
sorts a chain by its start and its sinks only, so a chain that feeds both a
scan input and a data pin counts as a scan hop.
