Run 19: first layout of the grade
=================================

The first run of the grade used 1.0's stage scripts unchanged, with the
grade's 1.0 ns constraints and no setting of its own (commit 4d299c0, ``make
grade-final``, 1 min 52 s on 4 threads after a 7 s synthesis).

Synthesis of the patched RTL against the 1.0 ns constraints gave 22,360
cells (1.1: 22,472) and 9,851.5 um2 with the macros (1.1: 9,838.1), with the
estimate of the layout meeting 1.0 ns by 1 ps. Utilization at the start of
placement was 53.9%, inside the target. Placement with ideal clocks kept
+44.4 ps. After the tree, repair took the block to +30.9 ps and hold to
+6.6 ps, resizing 7,488 cells (5,102 of them by Vt) and inserting 826 hold
buffers. Routing and the ECO stage ended at +96.6 ps and +9.6 ps in the
flow's own extraction.

With sign-off's extraction (``make grade-paths``):

.. code-block:: text

   paths: cycle_A            setup   188.6  hold   76.3
   paths: cycle_R            setup   188.9  hold  202.5
   paths: cycle_M            setup   184.8  hold   23.7
   paths: unpacker_to_source setup   125.1  hold   22.7
   paths: west_in            setup   137.1  hold   15.0
   paths: west_out           setup   287.8  hold   43.2
   paths: l2_in              setup    98.9  hold   19.2
   paths: l2_out             setup   145.0  hold   48.7
   paths: all                setup    98.9  hold    9.3

The clock was met by far, but the SLVT share check read 1,280 SLVT cells
(4.85%) and 26 of them were scan flops (20 ``SDFHx1``), which the plan bars.
The cause is in ``flow/cts.tcl``: ``unset_dont_use *_ASAP7_75t_SL`` frees every
SLVT cell, the SLVT scan flops and barred sizes among them, and the repair's
Vt swaps took them. 1.0 and 1.1 never took an SLVT cell, so the bug did not
show there. Most of the SLVT cells lie on paths that then met with 100 ps
to spare: the repair after the tree sizes all cells together, for slack and
area, and the paths that the router's estimate had near the margin gained
60 ps once routed.

Fixes for run 20, both grade settings whose defaults leave 1.0 as it was:

- ``FLOW_CTS_KEEP_BARS``: after freeing SLVT, the tree stage bars the other
  patterns (scan flops, ``*xp*`` sizes and the rest) again.
- ``FLOW_ECO_RECOVER_POWER``: the ECO stage on routed wires gives the slack
  over 25 ps back as leakage (``repair_timing -recover_power 100`` with
  footprints kept), then repairs hold again.
