Trial placement
===============

The first placement of the complete netlist on the designed floorplan (commit
bf41608) sized the die at 174.96 x 116.64 um, 3:2, from 54.0% utilization of
the scan-replaced standard cells and the macros at the start of placement.
The bank channels are 16.4 um wide, so every row in them is longer than 14 um
after the halos and holds a tap. Timing is at SS with ideal clocks and
placement parasitics, after repair at placement.

======== ================ ================ ===============
Mode     Setup WNS (ps)   Setup TNS (ps)   Hold WNS (ps)
======== ================ ================ ===============
func     +84.5            0                +3.2 (FF)
shift    +8,973.5         0                +3.2 (FF)
======== ================ ================ ===============

The worst path of each cycle of the tree step (``make tree-step``):

======= ================================================ ==============
Cycle   Path                                             Slack (ps)
======= ================================================ ==============
A       walker request flop to the bank and tag inputs   +256.0
R       tag read, compare and way select to the walker   +166.5
M       child compare to the next request                +119.6
======= ================================================ ==============

Cycle R runs from the tag macro (240 ps with the 10% derate) through the
tag compare, the hit and the way select into the walker's entry register, as
the plan expected. The worst path of the block at this stage was the walker's
target-room check, from the symbol size register through the bit count, at
+84.5 ps. Every cycle of the loop has margin, so the RTL needed no change for
timing before the freeze. Placement without timing repair had read -203.6 ps,
so repair at placement is part of the flow.

The early sign-off run (``make flow-early``) passed its lock, placement (taps),
exceptions, constrained and sdc checks, and the floorplan check passed all 15
items.
