Run 21: first whole sign-off of the grade
=========================================

Run 21 is ``make signoff-1.2`` on the run 20 layout (commit 3704548, 18 min
18 s): the GDS and views of the grade, ``signoff run
signoff/cmp_unit_1ghz.toml``, the IR map, the own checks, the views check and
the two-step equivalence. Sign-off passed 27 checks and failed three:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 140 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   SIGNOFF FAIL cmp_unit_1ghz (not signed off): 27 passed; failed: electrical, record; ...
   views: FAIL  abstract_same: 8221 lines against 8217 in build/handoff-1.1/cmp_unit.lef,
          1069 differ, first at line 18: '        RECT  0 74.4 0.084 74.424 ;'
          against '        RECT  0 72.96 0.084 72.984 ;'

``record`` failed because ``runs/signoff.csv`` had no row for the grade yet.
The own checks passed (SLVT 1.42%, idle ratio 4.30%, utilization 54.41%, 8
chains shift) and the equivalence passed in both steps.

Scan enable port
----------------

The scan enable tree (``flow/scan.tcl``) hangs the clock gates' test enables
and its top buffers on the port net, and the port buffering leaves that net
alone. In 1.0 the repair after the tree had put ``rebuffer2701`` on the net,
so the port met a buffer by chance. In the grade no repair touched it. The
fix is ``scan_enable_root`` in ``flow/scan.tcl``, one ``BUFx12f`` between the
port and the tree, run at placement when ``FLOW_SCAN_EN_ROOT_BUFFER`` is set.

Pins
----

The views check compares the grade's abstract with 1.1's, since the grade
must fit the same slot. The pins had moved: the floorplan script places pins
with the pin placer, which weighs the netlist's connections, and the grade's
netlist differs from 1.0's. The fix is ``copy_pins`` in
``flow/floorplan.tcl``: when ``FLOW_PIN_SOURCE`` names a floorplan DEF, every
signal pin is placed at its layer, centre and size there. The grade copies
them from 1.0's floorplan, which 1.1 kept. 1.0 keeps the pin placer.

Both fixes went into run 22.
