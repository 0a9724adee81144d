Clock gate checks and line requests after a dictionary error
=============================================================

The sign-off design check keeps the testbench from reaching inside the block,
so the clock gate checks were added to the control unit testbench
(``tests/unit/control_tb.sv``), which builds ``cmp_command`` with the four
``cmp_clock_gate`` wrappers itself. Its root gate now takes
``gate_enable || !rst_n`` as its enable, as in the block. The checks watch the
enable and the gated clock of the root, compression and expansion gates:

- Every gate is enabled from the first edge with ``rst_n`` low up to and
  including the third edge after ``rst_n`` rises. That is the two registers on
  the free branch and the register in each unit, and the enable holds one
  cycle beyond them.
- After the last record, with nothing else pending, the root gate gives at
  most three more edges and the unit gate of the operation at most one. The
  other unit gate gives none during the operation, and no gate gives an edge
  or holds its enable high over the next 300 idle cycles. Each test ran twice
  in each mode, and every operation measured 3 and 1.
- When the last refill or credit stand-in falls, the root gate gives at most
  one more edge.
- A reset of a single edge arrives while every gate is closed.

The bounds come from the rule that the enable is a level registered once. The
plan (Clocks and modes) now gives them. The control unit testbench now ends
with a fatal error when a check has failed, so ``make unit`` stops on it. It
used to print FAIL and return success.

The interface chapter (L2 requests and responses) now gives the line requests
that may follow a dictionary error. From the failing parent entry on, the unit
takes no new symbol, so lines are requested only for the symbols already in
lanes. These are at most ``LANES - 1`` besides the failing one, and they lie
within seven places of it. The testbench now logs every line request with the
cycle of its response. When an expansion ends DICT_ERROR on a parent entry
whose line is read from L2 once in the operation and by no other symbol of
the operation, the check takes each request sent after that response. It finds
the symbols within seven places that read the requested line, and it fails if
that takes more than three symbols besides the failing one. A new step at the
end of the ``review`` run ("line requests after a parent error") sets this up
on a cold cache, at L2 latencies of 40 and 90 cycles. First comes a chain of
20 entries, then the symbol whose parent breaks the span rule, then two
symbols with one parent each and ten single-entry symbols, each on lines of
its own. On the RTL, 18 requests followed the failing entry in each case, all
for the chain in front.

The step stands last in the ``review`` run, so that the steps before it keep
their random draws. Placed in the middle, it moved the draws of the later
steps, and on the second simulator (``make bench-sim``) the existing step
"target full with beats left and the next descriptor queued" then drew a
600-byte text that fits in 20 target bytes. The reference model agreed with
the DONE record, but the step expects TARGET_FULL. A first version of the
check also asked only the symbols within reach whether they read the failing
line. On seed 17 of the ``review`` run that line had been fetched for symbol 0
and the failing symbol, at place 9, later hit it, so the check took a point
too early and failed on the RTL. It now requires that no other symbol of the
operation reads the line.

Each new check was seen to fail on a bad input. The mutants were applied by
hand to copies of the RTL files in a build folder, and the benches were built
against those copies. ``rtl/`` was not changed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bad input
     - Bench
     - Result
   * - Mutant 105, ``cmp_command.sv:450``, ``state != STATE_IDLE`` stuck at 1
       in ``core_busy``
     - control unit
     - FAIL, 18 errors, among them "root gate gave 300 edges after the last
       record, at most 3 allowed" and "root gate gave 20 edges after the last
       refill ended"
   * - Mutant 108, ``cmp_command.sv:445``, ``reset_core`` stuck at 0 in
       ``compress_enable``
     - control unit
     - FAIL, 6 errors, "compression gate enable low 3 edges after rst_n
       rose" after each reset, the one-edge reset with closed gates included
   * - ``!record_accept`` removed from ``run_compress``
     - control unit
     - FAIL, "compression gate gave 2 edges after its record, at most 1
       allowed"
   * - ``run_compress`` added to ``expand_enable``
     - control unit
     - FAIL, "expansion gate gave 26 edges outside its own operation"
   * - Mutant 97, ``cmp_dispatch.sv:438``, ``lane_chain_fail != '0`` stuck
       at 0 in ``halt``
     - testbench, ``review``
     - FAIL, "line requests after the parent error of symbol 1 need 6 other
       symbols, at most 3 can be in lanes", and the same on seeds 10 to 21
   * - The testbench with the reach cut from seven places to none
     - testbench, ``review``
     - FAIL, "line 0x01ffff10051 requested after the parent error of symbol 1
       is read by no symbol within 0 places"

On the unchanged RTL, the control unit testbench passes on both simulators
(``make unit`` commands with another build folder, and ``make unit-sim``). The
ten runs pass on both (``make bench-sim`` gives 10 of 10). Of 20 more seeds of
the ``review`` run (10 to 29), 18 pass. Seeds 10 and 19 fail the step that
expects TARGET_FULL from a 20-byte target, exactly as the committed testbench
does, so that miss is older than this change. The sign-off command passed its
lock, design, bench and mutant checks with the same draw of mutants::

   PASS  mutants      2 of 2 items passed, 527 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

That is 27 of 30 and 17 of 20, against 27 and 16 in run 05. Mutant 97 is now
caught by ``+test=review +seed=8``. The other six still survive the sign-off
count, because it runs only the testbench:

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 52

   * - Mutant
     - Change
     - Now
     - Reason
   * - 3
     - ``cmp_cache.sv:127``, ``lookup_miss`` stuck at 1 in the join of an
       arriving line
     - survives
     - The join can't happen with a legal L2, because a miss register is
       freed at the edge at which its line is written and no lookup is
       granted in a refill cycle
   * - 5
     - ``cmp_packer.sv:164``, ``state[1]`` stuck at 1 at the flush
     - survives
     - The surrounding logic already forces the flush state bit
   * - 7
     - ``cmp_source.sv:217``, look-ahead bit 119 stuck at 0
     - survives
     - Byte 14 of the look-ahead reaches the window only when seven or
       more bytes are consumed at once, and no engine consumes more than
       five
   * - 90
     - ``cmp_dispatch.sv:379``, ``end_go`` match stuck at 1 for
       ``exp_status``
     - survives
     - ``exp_status`` is then loaded in every cycle of the run instead of
       once, and its last load is still the one at the end
   * - 97
     - ``cmp_dispatch.sv:438``, no halt after a failed parent chain
     - caught by the testbench
     - The lanes take more symbols, and their line requests break the rule
       on line requests after a dictionary error
   * - 105
     - ``cmp_command.sv:450``, busy term of the root gate stuck at 1
     - caught by the control unit testbench only
     - The root gate never closes, which costs power but changes nothing
       at the ports
   * - 108
     - ``cmp_command.sv:445``, ``reset_core`` term of the compression gate
       stuck at 0
     - caught by the control unit testbench only
     - The gate closes one edge earlier after reset. The units still see
       their reset, so nothing changes at the ports

The line request check applies only where the failing point shows at the L2
port. In the ten runs it counted the two operations of the new step, and on
the second simulator, whose draws differ, one slot trial as well. The other
parent errors of the slot trials fail on warm or shared lines, and
``e9_dicterr`` and the looping parent chain fail on an entry that the failing
symbol read before, so none of these was counted. Errors on a first entry are
not counted either, since the point where they stop the unit waits for the
symbols ahead of them.
