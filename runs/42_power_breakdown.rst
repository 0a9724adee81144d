Run 42: power breakdown of releases 1.4 and 2.0
================================================

Run 42 is ``make power-breakdown`` on commit 61c9987, on run 31's layout of
1.4 and run 38's layout of 2.0 (both final DEFs rebuilt with their recorded
MD5 sums, 01ea5e58 and 229ca4bf). For each release the workload runs on the
final netlist twice, writing the activity of the peak and of the idle window
(the same windows as the idle-power check), and each window's power is summed
by instance at SS with sign-off's extraction (``SS.spef``). The instances add
up to the design's total in both windows, and 99.5 to 99.6% of the pins have
activity. ``make power-breakdown-fails`` fed 2.0's layout an activity file that
holds no instance, and the script failed (``breakdown: FAIL, fewer than 95.0%
of the pins have activity``).

The table below is written by ``scripts/power_breakdown.py`` (generated,
copied here as it came). Register clock pins are the registers' internal
power with every data pin held still, and logic cells take the unit of the
nearest register or SRAM that they feed. Clock wire and the load of the sink
pins split the clock cells' switching power by their nets' capacitance.

.. code-block:: text

   ========================  ========  ========  ========  ========
   Group (mW at SS)          1.4 peak  1.4 idle  2.0 peak  2.0 idle
   ========================  ========  ========  ========  ========
   Clock gates and mux       0.005     0.003     0.005     0.003
   Clock buffers             0.777     0.034     0.573     0.027
   Clock wire                0.351     0.002     0.346     0.002
   Clock load of sink pins   0.967     0.004     0.911     0.004
   Registers, clock pins     3.343     0.003     3.330     0.003
   Registers, data           0.764     0.066     0.745     0.066
   Logic, cache              0.944     0.008     0.934     0.016
   Logic, dispatch           0.653     0.017     0.694     0.055
   Logic, target             0.202     0.007     0.199     0.012
   Logic, source             0.029     0.013     0.026     0.010
   Logic, command            0.010     0.003     0.014     0.009
   Logic, walker             0.019     0.007     0.032     0.018
   Logic, packer             0.000     0.000     0.000     0.000
   Logic, unpacker           0.008     0.001     0.008     0.001
   Logic, unassigned         0.000     0.000     0.000     0.000
   Hold buffers, port input  0.080     0.080     0.118     0.119
   Hold buffers, scan hop    0.006     0.001     0.004     0.001
   Hold buffers, SRAM        0.002     0.000     0.007     0.000
   Hold buffers, logic       0.001     0.001     0.003     0.002
   Port buffers              0.155     0.208     0.160     0.219
   Scan enable tree          0.001     0.001     0.001     0.001
   Spares                    0.055     0.001     0.048     0.002
   Taps and ties             0.000     0.000     0.000     0.000
   Standard cells            8.371     0.459     8.160     0.570
   ========================  ========  ========  ========  ========

   ==================  ======  ======
   Leakage (mW at SS)  1.4     2.0
   ==================  ======  ======
   RVT                 0.0392  0.0401
   LVT                 0.0364  0.0155
   SLVT                0.0000  0.0671
   All                 0.0756  0.1226
   ==================  ======  ======

   ==========  ============  =======
   1.4: unit   Group         Peak mW
   ==========  ============  =======
   clock tree  buffers       2.089
   u_cache     registers     1.410
   u_cache     logic         0.944
   u_dispatch  registers     0.924
   u_target    registers     0.714
   u_source    registers     0.694
   u_dispatch  logic         0.653
   u_command   registers     0.315
   u_target    logic         0.202
   u_cache     port buffers  0.097
   ==========  ============  =======

   ==========  ============  =======
   2.0: unit   Group         Peak mW
   ==========  ============  =======
   clock tree  buffers       1.820
   u_cache     registers     1.390
   u_cache     logic         0.934
   u_dispatch  registers     0.920
   u_target    registers     0.710
   u_dispatch  logic         0.694
   u_source    registers     0.690
   u_command   registers     0.313
   u_target    logic         0.199
   u_cache     hold buffers  0.126
   ==========  ============  =======

The standard cells draw 8.16 mW at peak in 2.0 (29.93 mW with the macros in
sign-off's power), and 63% of that is the clock network: 3.33 mW in the
registers' clock pins and 1.83 mW in the tree. 2,532 registers load under an
enable through a hold multiplexer, and every register is clocked on every
cycle behind the unit gates. The cache unit draws most, 2.46 mW in its
registers, logic and hold buffers. At idle the root gate stops the tree, and
0.34 of 2.0's 0.57 mW comes from the inputs, which the testbench changes on
every other cycle while the unit idles (``l2_rsp_data`` toggles 0.52 times a
cycle in the idle window): the port buffers draw 0.22 mW and the port-input
hold buffers 0.12 mW. Against 1.4, 2.0 gained 0.047 mW of leakage (SLVT 0.067,
LVT -0.021), 233 port-input hold buffers (0.039 mW) and 0.04 mW in the
dispatch logic, most of it leakage of SLVT cells.

Both layouts took 2 min 50 s a window on 4 threads, the two windows side by
side, after a minute of simulation each.
