Interface of cmp_unit
=====================

``cmp_unit`` compresses or expands one operand for each operation descriptor
that it takes on its command channel. It reads the source operand as 32-byte
beats on the load channel, looks up dictionary entries through a private cache
of the dictionary in memory, writes the target operand as 32-byte beats with
byte strobes on the store channel, and returns one completion record for each
operation. Configuration packets on the same command channel set the symbol
size and the dictionary address. This chapter gives everything that you can
see at the ports, so that you can build a testbench or a reference model from
it. The cache itself is described in the cache chapter.

All ports are registered at the boundary. Outputs come from flops, inputs go
into flops before any logic of consequence, and no path runs combinationally
from an input to an output. ``LANES`` (default 4, legal 2 to
4) sets the number of expansion lanes and has no effect on any result other
than the ``lines`` count of an expansion.

Ports
-----

All ports are synchronous to ``clk`` except ``scan_clk`` and the ports that
scan shift uses. The reset value of an output is its value from the first edge
of ``clk`` at which ``rst_n`` is low. For an input, the column gives what the
unit needs during reset.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 44 16

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``clk``
     - west
     - in
     - 1
     - Core clock, 900 MHz (1.111 ns)
     - running
   * - ``scan_clk``
     - west
     - in
     - 1
     - Scan shift clock, 100 MHz, asynchronous to ``clk``
     - any
   * - ``rst_n``
     - west
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
     - 0
   * - ``test_mode``
     - west
     - in
     - 1
     - Selects ``scan_clk`` in the clock mux when high
     - 0
   * - ``scan_en``
     - west
     - in
     - 1
     - Scan shift enable, also the test enable of the clock gates
     - 0
   * - ``scan_in[7:0]``
     - west
     - in
     - 8
     - Scan chain inputs, one for each chain
     - any
   * - ``scan_out[7:0]``
     - west
     - out
     - 8
     - Scan chain outputs (tied low in the RTL, the last flop of each chain
       in the netlist)
     - 0 in the RTL

Command and response
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 44 16

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``cmd_valid``
     - west
     - in
     - 1
     - A command word is offered
     - any
   * - ``cmd_ready``
     - west
     - out
     - 1
     - The unit can take a command word
     - 0
   * - ``cmd_data[63:0]``
     - west
     - in
     - 64
     - Operation descriptor or configuration packet
     - any
   * - ``rsp_valid``
     - west
     - out
     - 1
     - A completion record is offered
     - 0
   * - ``rsp_ready``
     - west
     - in
     - 1
     - The core can take the record
     - any
   * - ``rsp_data[63:0]``
     - west
     - out
     - 64
     - Completion record
     - undefined
   * - ``int_req``
     - west
     - in
     - 1
     - Interrupt request: a level up to release 1.3, a pulse of one cycle or
       more from release 1.4 (`Interrupt`_)
     - any

Source and target
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 44 16

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``ld_valid``
     - west
     - in
     - 1
     - A source beat is offered
     - any
   * - ``ld_ready``
     - west
     - out
     - 1
     - The unit can take a source beat
     - 0
   * - ``ld_data[255:0]``
     - west
     - in
     - 256
     - One aligned 32-byte block of the source, byte 0 in bits [7:0]
     - any
   * - ``ld_first``
     - west
     - in
     - 1
     - Marks the first beat of an operation
     - any
   * - ``st_valid``
     - west
     - out
     - 1
     - A target beat is offered
     - 0
   * - ``st_ready``
     - west
     - in
     - 1
     - The core can take a target beat
     - any
   * - ``st_data[255:0]``
     - west
     - out
     - 256
     - One aligned 32-byte block of the target, byte 0 in bits [7:0]
     - undefined
   * - ``st_strb[31:0]``
     - west
     - out
     - 32
     - Bit i set when byte i of the beat is written
     - 0

L2 port
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 44 16

   * - Port
     - Edge
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``l2_req_valid``
     - north
     - out
     - 1
     - A line request is sent in this cycle
     - 0
   * - ``l2_req_addr[45:5]``
     - north
     - out
     - 41
     - Physical address of the 32-byte line
     - undefined
   * - ``l2_req_tag[1:0]``
     - north
     - out
     - 2
     - Miss register number, returned with the response
     - 0
   * - ``l2_req_credit``
     - north
     - in
     - 1
     - One request credit is returned in each cycle that it is high
     - any
   * - ``l2_rsp_valid``
     - north
     - in
     - 1
     - A line response arrives in this cycle
     - any
   * - ``l2_rsp_tag[1:0]``
     - north
     - in
     - 2
     - Tag of the request that this response answers
     - any
   * - ``l2_rsp_data[255:0]``
     - north
     - in
     - 256
     - The line, byte 0 in bits [7:0]
     - any
   * - ``l2_rsp_error``
     - north
     - in
     - 1
     - The line could not be read, its data is meaningless
     - any

Channel rules
-------------

The command, response, load and store channels are valid and ready
handshakes. A transfer takes place at a rising edge of ``clk`` at which valid,
ready and ``rst_n`` are all high, and at no other edge. The sender must hold
valid high and its data stable from the cycle in which it raises valid until
the transfer. The unit keeps this rule on ``rsp`` and ``st``, and the core must
keep it on ``cmd`` and ``ld``. Reset is the only exception, and it is
described under `Reset`_.

The unit may wait for valid before it raises ready, so the sender must never
wait for ready before raising valid. A ready may fall in a cycle without a
transfer. The core may hold ``rsp_ready`` and ``st_ready`` low for as long as
it likes, and the unit stalls without losing data.

The L2 port has no ready. A request is sent in each cycle in which
``l2_req_valid`` and ``rst_n`` are high, and a response or a credit is taken in
each cycle in which ``l2_rsp_valid`` or ``l2_req_credit`` is high together with
``rst_n``.

Command words
-------------

Bit 63 of a command word tells a configuration packet (1) from an operation
descriptor (0). Reserved bits are ignored.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 63
     - 1
     - Configuration packet
   * - 62:59
     - ``symbol_size``
     - Symbol width in bits, legal 9 to 13
   * - 58:29
     - ``dict_base``
     - Address bits [45:16] of the dictionary, which is 64 KB aligned
   * - 28:0
     - reserved
     - Ignored

A packet produces no record. A ``symbol_size`` outside 9 to 13 is stored as
given, and any operation that starts while it is in place ends with
BAD_CONFIG.

Operation descriptor
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 63
     - 0
     - Operation descriptor
   * - 62
     - ``expand``
     - 0 compresses, 1 expands
   * - 61
     - ``keep``
     - 1 keeps the cached dictionary entries, 0 clears all tags before the
       operation starts
   * - 60
     - ``more``
     - 1 when more of the same operand follows in a later piece
   * - 59:40
     - ``src_len``
     - Source bytes, 0 to 1,048,575
   * - 39:20
     - ``tgt_len``
     - Target bytes, 0 to 1,048,575
   * - 19:17
     - ``bit_offset``
     - Compression: valid bits in the carried partial target byte.
       Expansion: bits already used of the first source byte
   * - 16:10
     - ``partial``
     - Compression: the carried partial target byte, its low ``bit_offset``
       bits valid. Ignored in expansion
   * - 9:5
     - ``src_offset``
     - Position of the first source byte in the first (marked) load beat
   * - 4:0
     - ``tgt_offset``
     - Position of the first target byte in the first store beat

The source and target offsets are the low five bits of the operand addresses,
since each beat is an aligned 32-byte block.

Command order
~~~~~~~~~~~~~

Commands execute strictly in the order in which they are accepted. Behind the
running operation the unit holds at most one more command, in its command
register, and it accepts the next word only when that register is free. A
descriptor has been executed when its record has been accepted. A
configuration packet is applied when it reaches the head of the order, which
is after the records of all earlier operations have been accepted. An
operation therefore runs with the configuration set by the last packet
accepted before its descriptor, or with the reset values if there is none.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Register
     - Width
     - Reset value
     - Use
   * - ``symbol_size``
     - 4
     - 9
     - Symbol width of the next operations, and the number of valid
       dictionary entries, 2\ :sup:`symbol_size`
   * - ``dict_base``
     - 30
     - 0
     - Dictionary address bits [45:16]

The registers are written only by configuration packets and can't be read
back. Compression and expansion use separate tables, and you point
``dict_base`` at the right one with a packet before the operation.

Operation
---------

An operation runs as follows:

#. The descriptor reaches the head of the order. If ``keep`` is 0, all tags
   of the cache are cleared, which takes 256 cycles, and the operation starts
   after that.
#. The unit accepts the source beats of the operation, starting with the beat
   marked by ``ld_first``, and consumes the source from byte ``src_offset`` of
   that beat.
#. It compresses or expands symbol by symbol, as described below, and sends
   the target beats in order.
#. It ends at the first symbol boundary at which one of the end conditions of
   the status table holds, and offers the record once the rules of
   `Order of records and beats`_ allow.

Completion record
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``status``
     - Why the operation ended, from the table below
   * - 60:41
     - ``src_done``
     - Source bytes consumed
   * - 40:21
     - ``tgt_done``
     - Target bytes written, counting complete bytes stored
   * - 20:18
     - ``bit_offset``
     - Compression: valid bits of the partial target byte. Expansion: bits
       used of the next source byte
   * - 17:11
     - ``partial``
     - Compression: the partial target byte, low ``bit_offset`` bits valid
       and the others 0. Expansion: 0
   * - 10:0
     - ``lines``
     - L2 line requests that the operation sent, as given under
       `Line request count`_. Release 1.0 returns 0 here

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Status
     - Meaning
   * - 0
     - DONE
     - The source is exhausted. In expansion, fewer than ``symbol_size``
       bits are left
   * - 1
     - PIECE_END
     - In compression with ``more`` set, the next symbol might continue
       beyond the end of this piece. Expansion never returns it
   * - 2
     - TARGET_FULL
     - The next symbol does not fit in the target
   * - 3
     - INTERRUPTED
     - ``int_req`` stopped the operation at a symbol boundary
   * - 4
     - L2_ERROR
     - A line that the next symbol needs came back with ``l2_rsp_error``
   * - 5
     - DICT_ERROR
     - The dictionary is malformed for the next symbol (bad entry, index
       out of range, step limit or span rule)
   * - 6
     - BAD_CONFIG
     - ``symbol_size`` is outside 9 to 13. Nothing is consumed or written,
       ``src_done`` and ``tgt_done`` are 0, the descriptor's
       ``bit_offset`` is returned, and ``partial`` as the record field
       gives it
   * - 7
     - reserved
     - Never returned

PIECE_END, TARGET_FULL and INTERRUPTED leave the operation ready to be
reissued, as described under `Reissue and pieces`_. After an error the record
still tells you how far the operation got, and nothing of the failing symbol
or of any later one has been stored.

Line request count
------------------

``lines`` counts the cycles in which a request was sent on the L2 port, that
is, cycles with ``l2_req_valid`` and ``rst_n`` high. The cycles counted are
those after the later of two edges, the edge at which the previous record was
transferred and the last edge at which ``rst_n`` was low, and before the first
cycle in which this record is offered. The count stops at 2,047, and further
requests leave it there.

The unit sends no request while no operation runs: not while it is idle, in
reset or in the tag clear, and not from the first cycle in which a record is
offered until the next operation has started. When the engine ends, the lanes
drop their waiting lookups, and a lookup that the cache has already taken
keeps ``cache_idle`` low until its line has been answered, so the record
waits for it. The next operation starts only after the record has been
taken. The window above therefore holds exactly the requests of one
operation. In particular:

* A descriptor held in the command register while an operation runs does not
  start, so the requests sent meanwhile count for the running operation.
* An operation that ends BAD_CONFIG sends no request and returns 0. So does an
  operation that an interrupt stops at its first symbol boundary, and one
  with a ``src_len`` of 0.
* A request whose response carries ``l2_rsp_error`` counts. A lookup of that
  line granted after the refill cycle sends a new request, which counts again.
  Lookups that joined the failed request, or read the refill register, send
  none.
* Requests sent after a dictionary error, for the symbols already in lanes,
  count.
* Each piece of a reissued operation is an operation of its own and counts
  its own requests. With ``keep`` 1, a line that is still cached from an
  earlier piece hits and is not requested, unless it has been replaced first.
* The tag clear sends no request. After a clear every line that the operation
  uses is requested at least once, and a line that is replaced in the cache can
  be requested again.
* An operation in which every lookup hits returns 0.
* An operation abandoned by reset produces no record, and its requests count
  for no operation.

In an expansion the count also holds the lookups of symbols taken after the
stop point, which were in lanes when the operation ended and lie within seven
places after it. It therefore
depends on ``LANES`` and on when the load beats and the L2 responses arrive,
while the other record fields do not. A testbench must count the requests at
the port in the window above, rather than predict them from a reference
model.

The count tells software how many lines an operation had to fetch, and so how
well its dictionary stayed in the cache. It is not a count of lookups or of
dictionary entries read.

Bit packing
-----------

Symbols are packed LSB first. Bit k of the bit stream is bit (k mod 8) of
byte k/8 of the operand, counted from its first byte. A symbol takes
``symbol_size`` consecutive stream bits, its bit 0 first, and the first
symbol starts at stream bit ``bit_offset``. For example, with 9-bit symbols
and a ``bit_offset`` of 3, the first symbol takes bits 3 to 7 of byte 0 and
bits 0 to 3 of byte 1.

In compression the target is the bit stream and the carried partial byte
supplies its first ``bit_offset`` bits. The first target byte that the unit
writes is that byte completed with the new bits. In expansion the source is
the bit stream.

Dictionary
----------

Entry i of the table, for i from 0 to 2\ :sup:`symbol_size` - 1, is the
64-bit little-endian word at byte address ``{dict_base, 16'b0} + 8*i``. The
value of a symbol is the index of its entry. An index of
2\ :sup:`symbol_size` or more that the unit follows is a DICT_ERROR, and its
line is never requested. The line
that holds entry i is requested at address ``{dict_base, i[12:2]}`` on
``l2_req_addr``.

Compression entries
~~~~~~~~~~~~~~~~~~~

Entries 0 to 255 are the roots of the tree, one for each byte value. An entry
of the compression table is a character entry or a sibling descriptor, and
both have the same layout.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``kind``
     - 01 character entry, 10 sibling descriptor, 00 and 11 are a
       DICT_ERROR
   * - 61:57
     - ``ends``
     - Bit i set when character i is the last character of a child
   * - 56
     - ``more``
     - A sibling descriptor follows at index
       ``first_child + popcount(ends)``
   * - 55:53
     - reserved
     - Ignored
   * - 52:40
     - ``first_child``
     - Index of child 0. Child j is at ``first_child + j``
   * - 39:0
     - ``chars``
     - Character i in bits [8i+7:8i]

The children listed in one entry are consecutive runs of ``chars``, split by
the set bits of ``ends``. If e0 < e1 < ... are those bits, child 0 holds
characters 0 to e0, child 1 holds characters e0+1 to e1, and so on. Each
child's run holds its first character and its extension characters, and
characters after the last set bit are unused. One entry therefore lists up to
five children with up to five characters in total. The entry of child j is a
character entry at ``first_child + j``. An entry with ``ends`` equal to 0
lists no children.

For example, a root entry for ``t`` with ``chars`` = "hoe", ``ends`` =
00101b and ``first_child`` = 0x140 lists two children: "h" at 0x140 and "oe"
at 0x141. Source "toe" then matches the second child and the walk reads entry
0x141 next.

Compression walk
~~~~~~~~~~~~~~~~

The walker builds one symbol at a time. At each symbol boundary, including the
one before the first symbol, it checks first for an interrupt request and
then for the end of the source:

#. If the registered ``int_req`` is high, the operation ends INTERRUPTED.
#. If no source byte is left, the operation ends DONE.

Otherwise it walks one symbol. The walk starts at the root for the next
source byte c. The node is c, one byte is consumed, the step count is 1
and entry c is read. For each entry read, the unit goes through these steps
in order:

#. If the line came back with an error, the operation ends L2_ERROR before
   this symbol.
#. If ``kind`` is 00 or 11, it ends DICT_ERROR before this symbol.
#. Each listed child is compared with the source bytes that follow the bytes
   consumed so far. A child is a full match when all its characters lie
   within the source and are equal to it. It is a partial match when it
   extends past the end of the source and its characters that lie within the
   source are equal. The winner is the first full match in listed order.
#. If ``more`` of the descriptor is set and a partial match comes before the
   winner, or there is a partial match and no winner, the operation ends
   PIECE_END before this symbol. With ``more`` clear a partial match counts as
   no match.
#. If there is a winner, its characters are consumed, the node becomes its
   index and its entry is read next. If not, and the entry's ``more`` bit is
   set, the sibling descriptor is read next and the node stays. Either way
   the step count grows by one. If it would exceed 255, or the next index is
   2\ :sup:`symbol_size` or more, the operation ends DICT_ERROR before this
   symbol. Both checks come before the read, so that entry is never
   requested and an L2 error on it can't be reported.
#. With no winner and no sibling descriptor, the symbol is the node.

When the walk has found the symbol, the unit checks that it fits. If
``bits_out + symbol_size`` exceeds ``8*tgt_len``, the operation ends
TARGET_FULL before this symbol. Otherwise the symbol is emitted, its bytes
count in ``src_done`` and ``bits_out`` grows by ``symbol_size``. ``bits_out``
starts at the descriptor's ``bit_offset``.

The record of a compression gives ``tgt_done = bits_out / 8``, ``bit_offset =
bits_out mod 8`` and the pending bits in ``partial``. The exception is DONE
with ``more`` clear, where a pending partial byte is written padded with
zeros and counted. ``tgt_done`` is then ``bits_out / 8`` rounded up and
``bit_offset`` and ``partial`` are 0. A source of length 0 ends DONE at once
and still writes a carried partial byte when ``more`` is clear. The flush
needs room for one more target byte: where ``tgt_done`` already equals
``tgt_len`` (a carried partial byte and a ``tgt_len`` of 0, for example), the
operation ends TARGET_FULL instead, with the partial byte kept in the record.

Expansion entries
~~~~~~~~~~~~~~~~~

An entry of the expansion table gives up to seven characters of a symbol's
string. A preceded entry also names the entry that holds the characters in
front of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``count``
     - Characters in this entry. 0 is a DICT_ERROR, 1 to 7 are legal
       unpreceded, 1 to 5 preceded
   * - 60
     - ``preceded``
     - The entry has a parent
   * - 59:47 (preceded)
     - ``parent``
     - Index of the parent entry
   * - 46:40 (preceded)
     - ``offset``
     - Position of this entry's first character in the symbol's string
   * - 39:0 (preceded)
     - ``chars``
     - Character i in bits [8i+7:8i]
   * - 59:56 (unpreceded)
     - reserved
     - Ignored
   * - 55:0 (unpreceded)
     - ``chars``
     - Character i in bits [8i+7:8i]

The string of a symbol is ``offset + count`` characters long, with an
``offset`` of 0 for an unpreceded entry. It holds at most 127 + 5 = 132
characters. An entry's characters go at string positions ``offset`` to
``offset + count - 1``. The chain of parents ends at an unpreceded entry.

Under the span rule, a preceded entry's parent p must have a legal
``count`` and must satisfy ``(p.preceded ? p.offset : 0) + p.count == offset``. Otherwise
the symbol fails with DICT_ERROR. Because offsets fall strictly along a
chain, a chain ends within 127 lookups, and a parent that loops back fails
the span rule.

For example, entry 0x105 = {``count`` 3, preceded, ``parent`` 0x0A2,
``offset`` 4, "ing"} and entry 0x0A2 = {``count`` 4, unpreceded, "walk"}
expand symbol 0x105 to "walking", 7 characters.

Expansion procedure
~~~~~~~~~~~~~~~~~~~

Let n be the number of symbols taken so far and b0 the descriptor's
``bit_offset``. Before each symbol, including the first, the unit checks in
this order:

#. If the registered ``int_req`` is high, it stops taking symbols. The
   operation ends INTERRUPTED once the symbols already taken have finished.
   A symbol is taken when a lane receives it.
#. If ``b0 + (n+1)*symbol_size`` exceeds ``8*src_len``, it ends DONE.

Otherwise it takes the next ``symbol_size`` bits as the symbol s and reads
entry s. If ``tgt_done`` plus the string length exceeds ``tgt_len``, the
operation ends TARGET_FULL before this symbol. Otherwise the string is
written at the next target position, following the parents, and ``tgt_done``
grows by its length. An L2 error or a malformed first entry ends the
operation before the target check, since the length is then unknown. A first
entry is malformed when its count is not legal or, if it is preceded, its
parent index is 2\ :sup:`symbol_size` or more. The
``more`` bit has no effect in expansion, because
leftover bits are returned in ``bit_offset``.

Several symbols are expanded at once, but the result is as if they had
been expanded one after another. The earliest event in symbol order decides
the status (target full, an L2 error or a dictionary error on any entry of a
symbol's chain), and nothing of a later symbol is stored. The record gives
``src_done = (b0 + n*symbol_size) / 8`` and ``bit_offset = (b0 +
n*symbol_size) mod 8``, where n counts the symbols that completed before the
point where the operation ended, and ``tgt_done`` gives the bytes of their
strings.

Load channel
------------

The source of an operation arrives as beats 0 to ``ceil((src_offset +
src_len) / 32) - 1``, each an aligned 32-byte block in address order. Beat 0
is marked with ``ld_first``. An operation with ``src_len`` of 0 has no beats.
You must offer the beats in order and no beat before its descriptor, though
the first beat may come in the same cycle as the descriptor.

The unit accepts beats as follows:

* Before the operation's marked beat is accepted, unmarked beats are accepted
  and dropped.
* After the operation's engine has ended, or once all its beats are in,
  unmarked beats are accepted and dropped.
* A marked beat that arrives then is accepted (the handshake completes) and
  kept as the next operation's beat 0. ``ld_ready`` is low after it until the
  next operation starts, and you must not offer the beat again.

You can therefore stop sending an ended operation's beats as soon as you hold
its record, and start the next operation with its marked beat.

Store channel
-------------

Beat k of an operation covers the aligned 32-byte block k of the target,
where the first target byte is byte ``tgt_offset`` of block 0. ``st_strb``
marks the bytes written, and the bytes not marked carry no meaning. Each block
that receives at least one byte is sent as one beat, in block order, and the
target bytes written are the first ``tgt_done`` bytes.

L2 requests and responses
-------------------------

The L2 side grants exactly four request credits after each reset, as pulses of
``l2_req_credit``, and returns one credit for each request later. A credit
counts in any cycle in which ``l2_req_credit`` and ``rst_n`` are high, the
first cycle after reset included. The unit's credit count is cleared by
``rst_n`` itself, so credits that arrive while the unit is still in its reset
pipeline or tag clear are kept. The unit sends a request only while it
holds a credit, which keeps at most four requests outstanding. ``l2_req_tag`` is
the number (0 to 3) of the miss register that sent the request, and no tag is
reused before its response has arrived. The unit never has two outstanding
requests for the same line.

There is one response for each request, in any order, and the unit
takes each response in the cycle in which it arrives. A response with
``l2_rsp_error`` high carries no usable data. Its line is not written into
the cache, and a later lookup of that line sends a new request.

A dictionary error in expansion stops the unit from taking symbols. Once a
parent entry of a symbol has failed, or a symbol whose first entry fails is
the next to receive its output position, no further symbol is taken. Lines are
then requested only for the symbols already in lanes, which are at most
``LANES - 1`` besides the failing one and lie within seven places of it in
symbol order. These may go on reading their entries until the operation ends,
and the failing symbol requests nothing more. When the failing parent entry is
read from L2, this holds for every request sent after the response that
carries it.

Order of records and beats
--------------------------

A record is offered only after all of the following:

* the engine has ended,
* all store beats of the operation have been accepted,
* no L2 request is outstanding, so every request that the operation sent has
  been answered,
* the operation's marked load beat has been accepted, when ``src_len`` is
  not 0.

The last rule holds whatever the status, BAD_CONFIG and an immediate interrupt
included, so that the marked beat is not left to the next operation. No
store beat of the next operation is offered until the previous record has been
accepted. A record therefore always follows the last store beat of its
operation and comes before the first store beat of the next one.

Cached entries and keep
-----------------------

The cache holds dictionary entries across operations. When ``keep`` is 0,
all tags are cleared before the operation starts, and entries are read
again from memory. When ``keep`` is 1 the unit may use entries read by
earlier operations. If a dictionary line that the cache holds has changed in
the meantime, the output of that operation is undefined, though the operation still ends
(the step limit and the span rule see to that). The integration notes give
when the core may set ``keep``.

Interrupt
---------

``int_req`` asks the unit to stop the running operation early. The unit
registers it at each rising edge of ``clk``. A request stops the operation at
a symbol boundary: compression finishes the current symbol and stops;
expansion stops taking symbols and lets those already taken finish. The
record then has status INTERRUPTED, and the operation can be reissued as
described under `Reissue and pieces`_, with output identical to that of an
uninterrupted run. A request that is high when an operation starts stops it
at its first symbol boundary with no progress. No port, record field or
status code differs between the releases; only how long ``int_req`` must be
held does.

Releases 1.0 to 1.3: a level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request stops the operation at the next symbol boundary at which the
registered value is high. You must hold ``int_req`` high until you have taken
the record, since a request withdrawn earlier may or may not stop the
operation. ``int_req`` has no other effect while no operation runs.

An operation runs without interruption if ``int_req`` is low from the cycle
after the previous record was taken, or from the cycle in which its
descriptor was accepted if that is later, until its record is taken. An
operation starts no earlier than the second edge after the unit's clock has
started, so the registered value is always fresh.

Release 1.4: a pulse is enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 on, ``int_req`` high at a single edge is a request, and the
unit keeps it until it has stopped the operation or the operation's record
has been taken. A level held as the earlier releases ask stops the operation
exactly as it does in release 1.3.

Below, an edge is a rising edge of ``clk``; the *acceptance* edge of a
descriptor is the edge at which ``cmd_valid`` and ``cmd_ready`` are both
high, and the *take* edge of a record is the edge at which ``rsp_valid`` and
``rsp_ready`` are both high. A request at edge E (``int_req`` high at E)
belongs to operation X when E lies in X's window:

* The window opens at X's acceptance edge, or at the edge after the take edge
  of the previous operation's record if that is later (X's descriptor then
  waits in the command register while the previous operation ends).
* The window closes just before the take edge of X's own record. A request at
  a take edge belongs to no operation.

A request that belongs to X stops X no later than the first symbol boundary
that X reaches after the edge that follows E (the same delay as a level that
rises at E; expansion stops taking symbols one edge sooner). A request at
the edge at which X's window opens stops X at its first symbol boundary with
no progress. After X's last symbol boundary a request has nothing left to
stop: the record shows the status with which X ended, and a later request does not
carry over to the next operation. A request that belongs to no operation has
no effect. In particular:

* **Tag clear.** The clear that a ``keep`` 0 descriptor starts lies inside
  the window: a request during it stops the operation at its first symbol
  boundary with no progress, as a request at the start does.
* **BAD_CONFIG.** No engine runs, so a request has no effect and the status
  is BAD_CONFIG.
* **The record.** A request in a cycle in which the record is offered, or in
  any cycle after the last symbol boundary, leaves the record as it is. A
  request at the take edge has no effect, so a level held as the earlier
  releases allow, high up to the take edge and low from the edge after it,
  does not stop a descriptor that waits behind the operation. A
  configuration packet is no operation: a request while one is applied has
  no effect.
* **Held descriptor.** A request during the running operation belongs to it
  alone, even while the next descriptor waits in the command register: a
  pulse stops at most one operation.
* **Reset.** An operation abandoned by reset ends with no record, and its
  requests end with it. A request at an edge at which ``rst_n`` is low, or in
  the tag clear that follows reset, belongs to no operation, since no
  descriptor can be accepted until that clear ends.
* **Two pulses, or a pulse and then a level,** stop the operation once, at
  the first boundary after the first of them.
* **Another end at the same boundary.** In compression, an L2 error, a
  dictionary error, PIECE_END or TARGET_FULL met in the symbol in progress
  wins over INTERRUPTED, and INTERRUPTED wins over DONE at the boundary where
  the source runs out. In expansion, the failure of the oldest symbol taken
  (L2_ERROR, DICT_ERROR or TARGET_FULL) wins over INTERRUPTED, and
  INTERRUPTED wins over DONE.

An operation runs without interruption if ``int_req`` is low at every edge
of its window. A testbench can't see symbol boundaries at the ports, so near
the end of an operation a request may stop it or find no boundary left; in
both cases the reissue, if the status asks for one, gives output identical to
an uninterrupted run.

Reissue and pieces
------------------

You resume an operation that ended PIECE_END, TARGET_FULL or INTERRUPTED by
issuing a new descriptor with:

* source address advanced by ``src_done``, ``src_len`` reduced by it,
* target address advanced by ``tgt_done``, ``tgt_len`` reduced by it,
* ``bit_offset`` and ``partial`` copied from the record,
* ``src_offset`` and ``tgt_offset`` taken from the new addresses.

The output is then identical to that of an uninterrupted run. A TARGET_FULL
reissue must give more target space, or it ends again at once.

Lengths are 20 bits, and an operand of 1 MB or more is split into pieces. Set
``more`` on all pieces except the last. A compression piece with ``more``
set ends PIECE_END before any symbol that might continue past the piece, and
never flushes the partial byte. The symbols then come out as they would from an
unsplit operand. Issue the rest of the operand from ``src_done`` on, as for
any reissue. The longest string that the step limit allows is 1 + 254
x 5 = 1,271 bytes. A child listed in the last entry read reaches at most four
bytes further, so a piece with ``more`` set that is longer than 1,275 bytes
never ends PIECE_END before its first symbol. An expansion piece ends DONE
with the leftover bits in ``bit_offset``, and the next piece starts from the byte that holds them.

Reset
-----

``rst_n`` is the only reset. The block has one clock domain in each mode,
and ``rst_n`` resets all of it. The scan clock has no reset of its own, and
scan shift needs none. ``rst_n`` is synchronous to ``clk`` and must be low
for at least one edge. The unit's root clock gate opens at the first edge at
which ``rst_n`` is low, so a single low edge resets the unit even when it was
idle with its clock stopped. Its effect at each port is as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - During and after reset
   * - All channels
     - No transfer takes place at any edge at which ``rst_n`` is low, even
       with valid and ready high. The ready and valid flops (``cmd_ready``,
       ``rsp_valid``, ``ld_ready``, ``st_valid``, ``l2_req_valid``),
       ``st_strb`` and ``l2_req_tag`` are 0 from the first edge at which
       ``rst_n`` is low
   * - ``cmd``
     - No command is accepted during reset or during the tag clear of 256
       cycles that follows it. With ``cmd_valid`` held high, ``cmd_ready``
       rises within 300 cycles after ``rst_n`` rises. A command held in the
       command register is lost
   * - ``rsp``
     - A record that was offered and not taken is withdrawn. Reset is the
       only case in which a valid falls without a transfer. The operation
       is abandoned and produces no record
   * - ``ld``, ``st``
     - No beat is accepted or offered until an operation starts after the
       reset. Beats of an abandoned operation are not sent or taken after it,
       and the core must drop those it still holds
   * - ``int_req``
     - Belongs to no operation until a descriptor is accepted after the
       reset; from release 1.4 a request from that edge on counts
       (`Interrupt`_), up to release 1.3 it is ignored until an operation
       starts
   * - L2
     - No request is sent during reset or the tag clear. The L2 side drops
       its queue for this unit while ``rst_n`` is low, so no response or
       credit from before the reset arrives after it, and then grants four
       new credits, which may start in the first cycle after ``rst_n``
       rises
   * - Configuration
     - ``symbol_size`` returns to 9 and ``dict_base`` to 0. The cache is
       empty after the tag clear

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free. The cache chapter gives the cycle
detail of the first five rows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requesters miss on one line
     - The cache takes one lookup per cycle, and the second finds the first's
       miss register and joins it. One request is sent. Both receive their
       entries in the refill cycle, whether they want the same entry or two
       entries of the line
   * - A lookup one cycle before the refill of its line
     - The lookup reads the old tags and misses. It takes its entry from the
       refill in the next cycle and sends no second request
   * - A refill and a lookup on one set
     - No lookup reads the cache in the refill cycle. A lookup in the cycle
       before reads the old contents and is correct. The refill replaces the
       way that was not used most recently, and which way it replaces
       changes only the hit rate, not a result
   * - A staging write and a drain read of one word
     - They never fall in one cycle. The drain reads a staging word only
       after all symbols covering it have been written, and the bytes drained
       are the bytes written
   * - Several waiters woken by one refill
     - All take their entries in the refill cycle. The order in which their
       symbols are then written is free, since each symbol has a separate
       target position
   * - An L2 error on a line that two lanes wait on
     - Both lanes see the error in the same cycle and the line is not
       installed. The operation ends L2_ERROR before the earlier of the two
       symbols, unless an event on an even earlier symbol comes first
   * - An L2 error after a target-full stop
     - An error counts only for a symbol before the stop point. If all
       waiters on the line belong to cancelled symbols, the status stays
       TARGET_FULL. The record still waits for the response
   * - ``int_req`` at the boundary at which the source ends
     - The interrupt is checked first. The status is INTERRUPTED with all
       the source consumed and the partial byte not flushed. A reissue with
       ``src_len`` of 0 then ends DONE at once and flushes the partial byte
       when ``more`` is clear
   * - ``int_req`` while the next symbol does not fit
     - In compression the interrupt is checked before the walk and the
       target room after it. A request seen at the boundary gives
       INTERRUPTED, and one that arrives during the walk gives TARGET_FULL.
       In expansion a symbol already taken that does not fit gives
       TARGET_FULL, since it lies before the stop point
   * - A configuration packet behind a running operation
     - It may be accepted into the command register, but it is applied
       only after the running operation's record has been accepted. The
       running operation keeps the old settings
   * - A descriptor and its first beat in the same cycle on a stopped unit
     - While the unit's clock is stopped all readies are low, so neither is
       taken in that cycle. The unit starts its clock, takes the descriptor
       and then the beat, which you must hold. Nothing is lost
   * - A transfer in the cycle in which ``rst_n`` falls
     - No transfer takes place on any channel at that edge. Both sides must
       act as if nothing was sent
   * - The next operation's marked beat while an operation runs
     - It is accepted and kept as the next operation's beat 0, with
       ``ld_ready`` low after it until the next operation starts. You must
       not offer it again
   * - An operation that ends before its marked beat arrives
     - The record waits until the marked beat has been accepted. Unmarked
       beats up to the next marked one are dropped
