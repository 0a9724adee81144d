Dictionary cache
================

The cache ``cmp_cache`` holds dictionary entries for the walker and the
expansion lanes. It is two-way set associative with 256 sets of 32-byte lines.
Each way stores its lines in four 64-bit banks, so that bank *b* of a way holds
the entries whose address bits [4:3] equal *b*. Each way has one tag macro. A
lookup reads both tag macros and all eight banks at one set address, so the
cache serves one lookup per cycle. Misses are refilled in whole lines over the
L2 port, and a refill writes four banks and the tag of one way in a single
cycle.

Organization
------------

============================  =========================================
Item                          Value
============================  =========================================
Ways                          2
Sets                          256
Line                          32 bytes, four 64-bit entries
Banks                         4 per way, ``fakeram_256x64``
Tags                          1 per way, ``fakeram7_256x34``
Capacity                      16 KB, 2,048 entries
Miss registers                4
L2 credits                    4
Requesters                    ``REQS`` (default 5): 0 is the walker, 1 + *k* is lane *k*
============================  =========================================

An entry index *i* addresses byte ``{cfg_dict_base, 16'b0} + 8*i``. Because the
dictionary base is 64 KB aligned and an index has 13 bits, the address is a
concatenation and needs no adder.

============  ======================  =====================================
Bits          Field                   Source
============  ======================  =====================================
[45:13]       tag                     ``cfg_dict_base`` and index bits [12:10]
[12:5]        set                     index bits [9:2]
[4:3]         bank                    index bits [1:0]
[2:0]         byte in entry           always 0
============  ======================  =====================================

A tag entry is 34 bits wide:

========  ==========================
Bits      Meaning
========  ==========================
33        valid
32:0      address bits [45:13]
========  ==========================

Each set also has a way bit in a flop that names its most recently used way.
A refill writes the other way.

Ports
-----

All signals are synchronous to the gated core clock. Requester vectors are
flattened, with requester *r* at bit *r* or at ``[r*W +: W]``.

=====================  =====  ============  ================================================
Port                   Dir    Width         Meaning
=====================  =====  ============  ================================================
``clk``                in     1             gated core clock
``reset``              in     1             active-high unit reset, registered once inside
``rst_n``              in     1             raw reset port, clears the L2 request valid flop
``req_valid``          in     REQS          lookup request, held until granted
``req_index``          in     13 x REQS     entry index
``req_ready``          out    REQS          granted in this cycle (cycle A)
``rsp_valid``          out    REQS          entry returned in this cycle
``rsp_entry``          out    64 x REQS     the entry, valid with ``rsp_valid``
``rsp_error``          out    REQS          the line came back with an L2 error
``cache_clear``        in     1             pulse, starts the tag clear
``cache_clearing``     out    1             the tag clear is running
``cache_idle``         out    1             no lookup in cycle R and no miss register valid
``credits_away``       out    1             fewer than 4 credits held
``cfg_dict_base``      in     [45:16]       dictionary base address
``l2_req_valid``       out    1             line request, from a flop
``l2_req_addr``        out    [45:5]        line address, from flops
``l2_req_tag``         out    2             miss register number, from flops
``l2_req_credit``      in     1             one credit returned in each cycle it is high
``l2_rsp_valid``       in     1             refill data
``l2_rsp_tag``         in     2             miss register number of the request
``l2_rsp_data``        in     256           the line, entry *b* in bits ``[64*b +: 64]``
``l2_rsp_error``       in     1             the line could not be read
=====================  =====  ============  ================================================

Every L2 input goes into a flop before any logic. ``rsp_valid``, ``rsp_entry``
and ``rsp_error`` are combinational, and the requester registers them.
``cfg_dict_base`` must not change while ``cache_idle`` is low, because the miss
registers compare index bits only. The ordering of records and configuration
packets guarantees this.

Lookup pipeline
---------------

A requester raises ``req_valid`` with ``req_index`` and holds both until
``req_ready`` is high. It has at most one lookup outstanding, and it gets
exactly one ``rsp_valid`` for each grant.

=======  ===================================================================
Cycle    Action
=======  ===================================================================
A        The round-robin arbiter grants one requester and drives its set to
         all ten macros. The grant, the index and the requester number are
         registered.
R        The macros return both tags and all eight entries. Each way selects
         its bank by index bits [1:0], and the tag compare selects the way.
         On a hit ``rsp_valid`` and ``rsp_entry`` go to the requester. On a
         miss the lookup joins or allocates a miss register at the end of
         the cycle.
M        The walker compares source bytes with the entry and registers its
         next index. A lane decodes its entry instead.
=======  ===================================================================

The walker's tree step is therefore three cycles on a hit. Arbitration is round
robin: the requester after the last one granted has the highest priority, so
four lanes that always request are each granted once in four cycles.

No requester is granted in these cycles:

* a refill cycle, because the macros are written in it;
* a cycle of the tag clear, or while the unit reset is asserted;
* a cycle in which fewer miss registers are free than lookups could claim.
  With a lookup in cycle R, at least two registers must be free at the start
  of the cycle, and otherwise one. The count uses only flops, so the SRAM read
  stays out of the grant path.

Misses
------

Each miss register holds one line that has been requested, or is about to be,
from the L2.

=============  ===========  ==============================================
Field          Width        Meaning
=============  ===========  ==============================================
valid          1            the register holds a line
sent           1            the request has left on the L2 port
line           41           address bits [45:5]
waiters        REQS         requesters waiting for the line
banks          2 x REQS     bank of each waiter's entry
=============  ===========  ==============================================

A lookup that misses in cycle R joins the register that holds its line and
records its bank. If no register holds the line, it allocates the
lowest-numbered free one. The line compare is made in cycle A, and the register
that the lookup ahead joins or allocates at the end of that cycle is forwarded
to it. Only registers that are valid at the start of the cycle count, so a
register freed by a refill is reused at the earliest in the next cycle.
Registers with ``sent`` clear are sent to the L2 lowest-numbered first, one per
cycle, while a credit is held and the cache's reset register is low. The L2
request tag is the register number.

Refill cycle
------------

A response that arrives with ``l2_rsp_valid`` in cycle *t* is registered at the
end of that cycle. Cycle *t* + 1 prepares it. Its set and way are chosen, and
the waiters and their banks are copied from the miss register into the refill
line register, together with a lookup that joins the register in that same
cycle. Cycle *t* + 2 is the refill cycle, in which the cache:

* writes the line into the way that is not most recently used in its set
  (four banks and the tag at one address) and marks that way most recently
  used;
* raises ``rsp_valid`` for every waiter, with ``rsp_entry`` taken from the
  waiter's own bank of the line;
* frees the miss register;
* grants no lookup.

The way is chosen in the preparation cycle. If a refill of the same set is in
its refill cycle then, its way is taken as most recently used, so that two
refills of one set in consecutive cycles fill both ways. A hit marks its way
most recently used one cycle after its cycle R. When a hit and a refill mark
one set at the same edge, the refill wins.

A response with ``l2_rsp_error`` writes neither tag nor banks. Its waiters get
``rsp_valid`` with ``rsp_error`` set in the refill cycle, and ``rsp_entry`` is
undefined. The next lookup of the line misses and requests it again.

A lookup that is in cycle R during the refill cycle and misses on the line
being refilled takes its entry from the refill line register, with the same
error flag. It neither joins nor allocates a register.

L2 port
-------

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Rule
     - Checked by
   * - The L2 grants exactly 4 credits after each reset.
     - testbench
   * - A request is sent only while a credit is held, and it takes one.
     - both models, testbench
   * - At most one request is outstanding for any line.
     - both models, testbench
   * - A tag is reused only after its response has arrived.
     - both models, testbench
   * - There is exactly one response for each request, in any order, and the
       unit accepts every response at once.
     - both models, testbench
   * - A credit may return before or after the response of its request.
     - both models, testbench

The credits come as pulses of ``l2_req_credit`` from the first cycle with
``rst_n`` high. The unit holds them in a 3-bit count that only ``rst_n``
resets, so credits that return while the unit reset is still asserted are
counted. A miss register that a lookup allocated in the reset pipeline is
cleared without being sent, and no credit is spent on it.

``rst_n`` also resets the L2 side's queue for this unit, so no response or
credit from before a reset arrives after it.

Tag clear
---------

The clear writes an invalid entry into both tag macros at each of the 256
sets, one set per cycle, and resets the way bits. It starts when the unit
reset ends and when ``cache_clear`` is pulsed, which happens before an
operation whose descriptor has keep = 0. A pulse during a clear restarts it.
``cache_clearing`` is high for the whole clear, and no lookup is granted. A
clear must only be started while ``cache_idle`` is high. The completion record
of the previous operation waits for ``cache_idle``, so this holds for every
operation start.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requesters miss on one line
     - The first lookup to reach cycle R allocates a register. The second, at
       least one cycle later, joins it. One request goes to the L2, and both
       requesters are woken in one refill cycle. Which requester allocates
       follows the round-robin order.
   * - A lookup in cycle A one cycle before the refill of its line
     - Its cycle R is the refill cycle. It misses in the tags, which still hold
       the old contents, and takes its entry from the refill line register. No
       second request is made.
   * - A lookup in cycle R one cycle before the refill of its line
     - It joins the register in the preparation cycle, is copied into the refill
       line register, and the refill wakes it.
   * - A lookup that requests in the refill cycle
     - It is granted in the next cycle and hits two cycles after the refill
       cycle.
   * - A refill and a lookup on one set
     - The lookup in cycle R reads the set as it was before the write. A hit on
       the way being replaced returns the correct entry of the old line. The
       refill's way becomes most recently used.
   * - Several waiters woken by one refill
     - All are woken in the refill cycle, each with its own bank. A hit or a
       refill-register entry for another requester can come in the same cycle.
   * - An L2 error on a line that two lanes wait on
     - Both lanes get ``rsp_error`` in the refill cycle. The line is not
       written. The dispatcher sets the status from the earliest symbol in
       order, so the order of the two lanes is free.
   * - An L2 error after a target-full stop
     - The cancelled lane still waits and is woken with ``rsp_error``. It drops
       the entry, and the status stays target full. The record waits for
       ``cache_idle``, so the response never reaches the next operation.
   * - Refill responses in any order
     - Free. Each response is matched to its register by tag.

Protocol models
---------------

Two Murphi models check the protocol. Run them with ``make -C model``, which
needs the ``rumur`` package. The make file generates each verifier, compiles it
with ``cc -O2 -mcx16``, runs it with four threads and fails when a verifier
reports an error. Deadlock is checked as a state with no enabled rule, because
an idle clock cycle leaves the pipeline model in the same state. Each model
also has a liveness property that every reachable state can reach a state in
which no requester waits and no miss register is valid.

L2 port messages
~~~~~~~~~~~~~~~~

``model/l2_port.m`` models the messages of one operation after another: the
lookups of two requesters on three lines, two miss registers, the requests, the
credits and the responses, which come in any order and with or without an
error. A refill may evict any present line, and an operation may end, cancel
its requesters and start again with or without the tag clear. A message that
no rule expects fails an assertion.

It checks that:

* no line is requested while a miss register holds it;
* every waiter is woken exactly once, with the data of its own line;
* the credit count never exceeds its limit, and credits are conserved;
* every response matches an outstanding request of the current operation;
* an error wakes every waiter with the error flag, and the line stays absent;
* the response of a cancelled waiter is dropped without changing the status;
* a record waits until every miss of its operation has returned;
* a tag clear starts only with no miss outstanding.

Cache pipeline
~~~~~~~~~~~~~~

``model/cache_pipeline.m`` fires one rule per clock edge. Its state is the
registers: tags and banks of the two ways of one set, the way bit, the miss
registers with waiter masks and banks, the lookup in cycle R, the arrival and
refill line registers with the copied waiters, the L2 request and credit flops,
and two lanes with their symbol numbers. Three lines share the set, so refills
evict. A lane reads its symbol's entry and, if chosen, one parent entry,
decodes it for a cycle, waits for its output offset (placed one per cycle in
symbol order) and holds until the staging write arbiter grants it, oldest
symbol first and one write per cycle.

It checks that no line is valid in both ways, no miss register holds a line
that is in the tags or in another register, every waiting lane is in cycle R
or in exactly one valid register, the refill line register holds exactly the
waiters and banks of its miss register, every waiter is woken once with the
entry of its own line and bank, every bank of a valid way holds the tag's
line, the credits are conserved and offsets are placed in symbol order.

Sizes and results
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Model
     - Size
     - States
     - Run time
   * - ``l2_port``
     - 2 requesters, 2 registers, 3 lines, 2 credits
     - 54,168
     - under 1 s
   * - ``l2_port_one_credit``
     - as above, 1 credit
     - 36,112
     - under 1 s
   * - ``cache_pipeline``
     - 2 lanes, 2 registers, 3 lines, 2 of 4 banks, 1 credit, 3 symbol
       numbers
     - 2,190,309
     - about 2 min
   * - ``cache_pipeline_one_miss``
     - as above, 1 register
     - 439,941
     - about 25 s

Run times were taken on a shared machine with four verifier threads.

The pipeline model leaves out:

* L2 errors, which take the same wakeup path as data and are checked in the
  message model;
* the tag clear and operation boundaries, also checked in the message model;
* two of the four banks, because a refill writes all four alike;
* a second set, the walker as a third requester, and the drain of the staging
  memory;
* the choice of way. The model writes the way that is not most recently used
  at the refill cycle, where the RTL chooses it one cycle earlier. Either is
  correct, because a line being refilled is in neither way.
* the single port of the macros. A grant in the refill cycle passes the model,
  so the grant stall in that cycle exists for the port alone and not for
  ordering.

The one-register configuration exists because two lanes can never exhaust two
registers, so the grant stall for a full set of registers is reachable only
with one.

Decisions
~~~~~~~~~

These rules were not fixed by the plan and were decided while the models were
written:

* A miss joins or allocates at the end of cycle R. The tag hit only gates the
  register write.
* The grant stall when miss registers run out uses the free count at the start
  of the cycle and reserves one register for the lookup in cycle R, which
  keeps the SRAM read out of the grant path.
* A lookup in cycle R that misses on the line of the refill in the same cycle
  takes the refill's data and error flag. Registers freed by that refill are
  not joined or reused until the next cycle.
* The waiters are copied into the refill line register one cycle before the
  refill cycle, with a lookup that joins in that cycle.
* An error response frees its register without writing the tag.
* The cache has no cancel input. It delivers one response for every grant, and
  a cancelled requester must keep waiting for it and then drop it.
* The staging write order is free for ownership and data. Any order of grants
  passed the model, and oldest first is kept so that the drain advances.

Counterexamples
~~~~~~~~~~~~~~~

Each rule above was broken once on purpose, and the checks found these
counterexamples. The testbench repeats each scenario against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 66

   * - No.
     - Broken rule
     - Scenario and failed check
   * - 1
     - No refill-register bypass in cycle R
     - Lane 0 misses line 0 and its request leaves. Lane 1 looks up line 0 and
       is granted in the cycle before the refill. In the refill cycle it joins
       the register that the refill frees at the same edge, and it is never
       woken ("waiting lane is in the lookup stage or in exactly one miss
       register").
   * - 2
     - As 1, skipping the register being freed
     - Lane 1 allocates a new register for line 0 while the refill writes line 0
       into the tags, which sends a second request ("no miss for a line in the
       tags").
   * - 3
     - Grant while any register is free
     - With one register, lanes 0 and 1 look up lines 0 and 1 in consecutive
       cycles. Lane 1 is granted while lane 0 takes the last register, and its
       miss has nowhere to go ("miss with no free miss register").
   * - 4
     - Refill writes only one bank
     - The other banks of the way keep stale data, and a later hit on them would
       return it ("banks hold the line of their tag").
   * - 5
     - Waiters copied without the lookup that joins in the same cycle
     - Lane 1 joins line 0's register in the cycle in which the response is
       prepared. The refill wakes only lane 0 ("refill register holds the
       waiters of its miss register").
   * - 6
     - Lookup allocates without looking for a register that holds the line
     - Requesters 0 and 1 both miss on line 0 and each allocates a register
       ("second request for a line").
   * - 7
     - A cancelled requester stops waiting
     - Requester 0 misses, the operation ends and cancels it, and the refill
       then wakes a requester that no longer waits ("wakeup for a requester that
       is not waiting").
   * - 8
     - As 7, and the record does not wait for the miss registers
     - The record is sent with requester 0's miss outstanding, and the next
       operation starts a tag clear under it ("tag clear while a miss is
       outstanding").

Testbench
---------

``tests/unit/cache_tb.sv`` drives ``cmp_cache`` with five requesters against an
L2 model with random latency (1 to 40 cycles), responses in any order, random
errors, and credits returned up to 30 cycles after their request. Run it with
``make -f tests/unit/cache.mk cache-test SEED=n``. It checks every entry
against the memory contents, every error against the response of its line,
exactly one response per grant, no second request for a line, no request
without a credit, no grant in a refill cycle or during the tag clear, and no
unknown control output after reset. It also compares the forwarded miss
register match with a direct address compare in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Covers
   * - Lookup against a refill of the same line
     - Counterexamples 1, 2 and 5, with cycle R from 7 cycles before to 2 cycles
       after the refill cycle
   * - Several waiters woken by one refill
     - Five requesters on the four banks of one line
   * - Back-to-back refills of one set
     - Both ways filled, then both lines hit
   * - Miss registers exhausted
     - Counterexample 3, with five lines and four registers
   * - L2 error on a shared line
     - Both waiters flagged in one cycle, and the line fetched again
   * - Random traffic
     - Few lines on two sets, the whole dictionary and one line, with 5% errors
   * - Tag clear
     - Every line fetched again with new contents
   * - Round robin
     - Four lanes that always request each get one grant in four cycles
   * - Reset in mid-traffic
     - Credits counted from the first cycle after reset, and a lookup right
       after the clear

Counterexamples 7 and 8 concern the requesters and the record, and are left to
the testbench of the whole unit. Every seed tried passes, with about 15,700
lookups and 4,900 L2 requests each. Each of the broken rules 1 to 6, put into
the RTL, makes the testbench fail.
