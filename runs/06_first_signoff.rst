First whole sign-off
====================

The first routed block (floorplan to ECO on commit 37b19e3, then the final
stage, the GDS merge and the views) went through the whole sign-off run. It
passed 26 checks and failed three: ``ir``, ``rtl`` and ``record``.

============================ ==================== ====================
Figure                       func                 shift
============================ ==================== ====================
Setup WNS at SS (ps)         +48.9                +8,937.9
Hold WNS at SS (ps)          +24.8                +25.1
Hold WNS at FF (ps)          +5.3                 +5.4
============================ ==================== ====================

Setup TNS was 0 in both modes at every corner. The clock tree reached 4,640
clock pins with 104.6 ps of skew and 347 ps of latency at SS, and the port
registers lay within 24.9 ps of the mean arrival (limit 55.5 ps). The router
left no violation, the deck found no marker outside the rules that stock
blocks break, and LVS found no open, short or missing label.

Static IR drop
--------------

::

   fail drop/VDD: 5.2059 % (at most 2.4), 32.8 mV at u_cache.g_way[1].g_bank[3].u_bank.u_macro (164.44, 65.808)
   fail drop/VSS: 6.2638 % (at most 2.4), 39.5 mV at u_cache.g_way[1].g_bank[2].u_bank.u_macro (164.44, 22.944)

The run drew 65.5 mW, of which 57.2 mW in the macros. Sign-off adds the
specification's figure for each macro (21.4 mW in all) to the power that the
kit's SRAM views state (35.7 mW), and those views carry placeholder power.
The drop rises steadily from the west to the east third of the die, which
holds the way 1 bank columns and has no bump, since a bump column at
x = 175 um would put its pad off the die. Cells next to a bump already read
9 to 10 mV, so the M8 and M9 mesh (one 2 um strap of each rail every
12.5 um) was too thin for the current that it carries sideways.

Register names against the RTL
------------------------------

::

   fail registers: 188 of 4647 registers' next states differ from the RTL: u_cache.l2_req_addr[10], ...
   note: 20 registers of the final netlist have no partner: u_cache.miss_line[0][41], ...

The miss line registers and the L2 request address are declared ``[45:5]``.
Synthesis keeps those bit numbers, while the RTL reader of the check numbers
the words of the ``miss_line`` array from 0, so the check paired bit ``n``
with bit ``n + 5``. The equivalence checker had proved the synthesized
netlist equal to the RTL. The two register groups are listed under
``[[retimed]]``, and the ``rtl`` check then passed (6 of 6).

``record`` failed because ``runs/signoff.csv`` did not exist yet.
