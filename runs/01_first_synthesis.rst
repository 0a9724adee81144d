First synthesis
===============

The first synthesis of the complete RTL (commit 5ceafd1, ``LANES`` = 4) gave
22,647 cells, 4,628 of them registers, at the slow corner with RVT and LVT
cells. Synthesis estimated the layout to miss the 1,111 ps clock by 1 ps, on
the L2 request address output. The area of 9,869 um2 includes the 12 macros
by their Liberty area (6,930 um2 by their LEF outlines), so the standard cells
take about 2,940 um2.

A second run with every unit kept apart (``make synth-units``) gave the count
by unit.

=================== ======= ===========
Unit                Cells   Area (um2)
=================== ======= ===========
``cmp_cache``       6,220   861
``cmp_target``      4,078   556
``cmp_source``      3,878   544
``cmp_dispatch``    3,173   432
``cmp_lane`` x 4    1,718   240
``cmp_walker``      1,373   181
``cmp_command``     1,358   193
``cmp_packer``        418    57
``cmp_unpacker``      363    46
``cmp_unit`` glue     153    14
Total              22,749   3,123
=================== ======= ===========

The block is far below the 50,000 cells that the requirements estimated. Each
lane costs about 430 cells, so no legal ``LANES`` (2 to 4) comes near 50,000.
``LANES`` stays at 4, the count that is nearest and that keeps the lookup port
fully used, and the planned size in the plan was corrected to about 23,000
cells. No logic was added or removed to move the count.
