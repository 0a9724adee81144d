Own checks on the signed-off layout
===================================

The project's own checks (``make own-checks``) ran on the layout of run 07
(commit 08b2572), each writing its figure to ``build/checks-own/figures.txt``.
Each check was also run on a bad input (``make own-checks-fails``) and failed
there, as it must.

=========================== ============= ============== ==========================
Figure                      Result        Bound          Bad input gave
=========================== ============= ============== ==========================
``scan_shift_chains``       8             8              6 (one flop moved)
``xprop_unknown_outputs``   0             0              3 (a flop's reset cut)
``utilization_start_pct``   54.33         54 +- 1        70.66 (rows removed)
``slvt_share_pct``          3.61          at most 35     50.00 (half the cells SLVT)
``idle_ratio_pct``          5.23          at most 15     100.00 (peak as idle)
=========================== ============= ============== ==========================

The scan shift ran the eight chains of 578 and 579 flops at 10 ns with ``clk``
held, and every pattern came out after exactly the chain length, inverted
where the length is odd. The four-state run found no unknown value on
``cmd_ready``, ``rsp_valid``, ``ld_ready``, ``st_valid``, ``st_strb``,
``l2_req_valid`` or ``l2_req_tag`` after the first reset edge, on the RTL and on
the synthesized netlist, both at power-up and for a reset with the root gate
closed (it closed after 243 idle cycles). An earlier run had found
``l2_req_tag`` and ``st_strb`` unknown after reset, which commit c578927 fixed.

Standard-cell power at SS was 8.393 mW over the peak window and 0.439 mW over
the idle window, from the workload run on the routed netlist with its SPEF,
macros excluded (1.547 mW of macro power in the idle window).

The scan check tests each chain's length and shift, not the order of the flops
within a chain, so a chain listed in a wrong order with the right length would
pass.
