Interface specification
=======================

Dschang-BTB is the branch target buffer of the server core's fetch unit.
Each cycle fetch presents up to two 32-byte fetch blocks, and six cycles
later the block returns for each of them the first predicted-taken branch at
or after the fetch offset, with its type and target.
This document defines every port and register of ``btb_top`` and of the bank
partition ``btb_bank`` cycle by cycle, fully enough to build a reference model
and a testbench from it.

Conventions
-----------

All core logic is clocked by the rising edge of ``clk``.
A value *presented in cycle t* is sampled at the edge that ends cycle t, and a
register loaded at that edge holds the new value during cycle t+1.
"Edge n" of a lookup is the n-th edge after the cycle in which the lookup was
presented, so a lookup presented in cycle t is captured at edge 1 (the end of
cycle t) and its prediction is visible during cycle t+6.

Bit numbers of addresses are byte-address bits.
A fetch block address is ``addr[47:5]``; ``addr[4:1]`` is the fetch offset in
2-byte units and ``addr[0]`` is ignored.

Derived address fields
~~~~~~~~~~~~~~~~~~~~~~

These fields are computed identically for lookups and updates.
For an update the address is ``upd_pc`` and the offset is the branch's own
offset ``upd_pc[4:1]``.

================  =====================================================
field             definition
================  =====================================================
bank              ``addr[6:5]``
set               ``addr[14:7]``
partial tag       ``addr[34:15] ^ {7'b0, addr[47:35]}`` (20 bits)
offset            ``addr[4:1]``
indirect set      ``addr[12:5] ^ addr[20:13]``
indirect tag      ``{offset, addr[26:21] ^ addr[32:27]}`` (10 bits)
================  =====================================================

For a lookup the indirect tag uses the offset of the selected branch
(``pred_offset``), not the fetch offset.

Branch types
~~~~~~~~~~~~

=====  ======================================
type   meaning
=====  ======================================
0      conditional direct
1      unconditional direct (jump or call)
2      return
3      indirect (the indirect table is consulted)
=====  ======================================

Every entry in the structure is a branch that was taken when it retired.
The block predicts every stored branch as taken.

Ports of btb_top
----------------

=====================  =====  ===  =============================================
port                   dir    bits meaning
=====================  =====  ===  =============================================
``clk``                in     1    core clock, 850 MHz
``rst_n``              in     1    core reset, active low, asynchronous at the pin
``cfg_clk``            in     1    register-port clock, 100 MHz, asynchronous
``cfg_rst_n``          in     1    register-port reset, active low, asynchronous
``lookup_valid_0``     in     1    slot 0 fetch block valid
``lookup_addr_0``      in     48   slot 0 fetch address
``lookup_valid_1``     in     1    slot 1 fetch block valid
``lookup_addr_1``      in     48   slot 1 fetch address
``pred_valid_N``       out    1    slot N prediction valid (N = 0, 1)
``pred_hit_N``         out    1    slot N found a branch
``pred_replay_N``      out    1    slot N was not looked up and must be presented again
``pred_type_N``        out    2    type of the predicted branch
``pred_offset_N``      out    4    offset of the predicted branch
``pred_target_N``      out    48   predicted target address
``upd_valid``          in     1    retire update valid
``upd_ready``          out    1    update accepted when high with ``upd_valid``
``upd_pc``             in     48   address of the taken branch
``upd_target``         in     48   its target
``upd_type``           in     2    its type
``ctx_valid``          in     1    context switch
``ctx_vmid``           in     16   virtual machine identifier
``ctx_asid``           in     16   address space identifier
``cfg_req``            in     1    register request, held until ``cfg_ack``
``cfg_write``          in     1    1 for a write
``cfg_addr``           in     8    register word address
``cfg_wdata``          in     32   write data
``cfg_ack``            out    1    register acknowledge
``cfg_rdata``          out    32   read data, valid while ``cfg_ack`` is high
``scan_en``            in     1    scan shift enable
``test_mode``          in     1    test mode (clock gates open)
``scan_in``            in     20   scan chain inputs
``scan_out``           out    20   scan chain outputs
=====================  =====  ===  =============================================

Every output is driven by a register.
``pred_*`` and ``upd_ready`` are registered on ``clk``, ``cfg_ack`` and
``cfg_rdata`` on ``cfg_clk``.

Lookup
------

Normal operation
~~~~~~~~~~~~~~~~

A lookup presented in cycle t with ``lookup_valid_N`` high is captured at edge
1 together with the current context tag and its dead bit (the values held in
cycle t).
At edge 2 it reaches the bank that its bank field names, at edge 3 that
bank's macros are read, at edge 4 the bank's response is registered, at edge 5
the responses are ordered by slot and the indirect table is addressed, and at
edge 6 the outputs are registered.
In cycle t+6:

* ``pred_valid_N`` equals ``lookup_valid_N`` of cycle t.
* ``pred_replay_N`` is high when the slot was valid and was not served.
* ``pred_hit_N`` is high when the slot was served and the bank found a branch.
* ``pred_type_N``, ``pred_offset_N`` and ``pred_target_N`` describe that
  branch when ``pred_hit_N`` is high and are zero otherwise.
* All ``pred_*`` outputs of a slot are zero when ``pred_valid_N`` is low.

The bank selects, among its ways, the entries for which all of these hold:
valid bit set, context tag equal to the lookup's, partial tag equal, stored
offset greater than or equal to the fetch offset, and the lookup's dead bit
low.
Of those it returns the one with the smallest stored offset, and among equal
offsets the lowest way number.

The target is ``{addr[47:33], stored target[32:1], 1'b0}`` of the slot's fetch
address, unless the indirect table supplies all 48 bits (see below).

When ``CTRL.enable`` is 0 the dead bit captured at edge 1 is forced to 1, so
every lookup misses.

Steering and replay
~~~~~~~~~~~~~~~~~~~

The two slots of one cycle are steered to their banks at edge 2.
When both are valid and name the same bank, slot 0 is sent and slot 1 is not,
and slot 1 returns with ``pred_replay_1`` high and ``pred_hit_1`` low.
This holds also when both blocks are in the same set, or are the same block.
A single valid block in either slot is always sent.

A bank answers every request it served with ``rsp_valid``.
A valid slot that was sent and came back without ``rsp_valid`` is also
returned with ``pred_replay_N`` high.
In the base revision every sent request is served.

The prediction of slot 1 is never suppressed by a hit in slot 0.
Fetch decides how to use the second prediction.

Indirect table
~~~~~~~~~~~~~~

The indirect table holds 1,024 entries as 256 sets of 4 ways.
At edge 5 it is read for the first slot (0 before 1) whose bank response is a
hit of type 3, at the indirect set of that slot's fetch address.
At edge 6 a way hits when it is valid, its context tag equals the lookup's
context tag, and its indirect tag equals the one computed from the slot's
fetch address and the selected branch's offset.
The lowest hitting way supplies ``pred_target_N[47:0]`` unchanged.
If no way hits, or the table's slot at edge 5 was given to the walker (see
"Indirect table engines"), the slot keeps the bank's target.
The other slot never reads the table in that cycle and keeps the bank's
target.

Bank partition
--------------

Storage
~~~~~~~

Each bank holds 256 sets of ``WAYS`` ways in four 256 x 128 macros (two when
``WAYS`` is 4).
This implementation sets ``WAYS`` to 5, the value whose first synthesis came
nearest the planned cell count (see the plan), so a bank holds 1,280 entries
and the block 5,120.
The tag macros T0 (ways 0 to 3) and T1 (ways 4 to 7) hold a 32-bit tag word
for each way, and the target macros D0 and D1 hold the target bits [32:1] of
the same ways.
Way w sits in macro half ``w / 4`` at bits ``[32*(w%4)+31 : 32*(w%4)]``.

=======  =========================
bits     tag word field
=======  =========================
31       valid
30:26    context tag
25:6     partial tag
5:4      type
3:0      offset
=======  =========================

The macros read before they write in one access, and a word written at one
edge is read back by an access at any later edge.
Writes always write whole 128-bit words.

Pseudo-LRU state is 7 bits for each set, held in flops and reset to zero.
Bit 0 selects the half, bits 1 and 2 the pair within the lower and upper
half, and bits 3 to 6 the way within pairs 0 to 3.

* The victim is way ``{b0, p, l}`` where ``p = b0 ? b2 : b1`` and ``l`` is bit
  ``3 + 2*b0 + p``.
* Touching way w sets ``b0 = ~w[2]``, then bit ``1 + w[2]`` to ``~w[1]``, then
  bit ``3 + w[2:1]`` to ``~w[0]``.

With ``WAYS`` from 5 to 7 a victim number of ``WAYS`` or more is reduced by 4.
With ``WAYS`` equal to 4 bit 0 stays 0, so victims and touches use only bits
1, 3 and 4.

Slot grant
~~~~~~~~~~

The bank's macros share one access slot per cycle.
The slot of cycle k is granted from requests that are registered in cycle k,
in this priority:

1. a lookup request (its edge-2 register is valid),
2. the update engine (a read or a write),
3. the walker (a read or a write).

The granted access drives the macros' address, enable and write data in cycle
k, so the macros sample it at the edge that ends cycle k.
In the base revision a lookup is never refused and the walker gets only slots
that nobody else requests.
A lookup reads all macros, the update engine reads and writes all macros, the
walker reads and writes only the tag macros, and the clearing pass writes all
macros.

A lookup that hits touches its way's pseudo-LRU bits at the edge that
registers its response (edge 4).

Update buffer and engine
~~~~~~~~~~~~~~~~~~~~~~~~

An update reaches the bank's input registers at the end of the top's
checking cycle (see "Updates").
In the next cycle (the arrival cycle) it is handled as follows, in this
order:

1. If its context tag is dead in the bank's copy of the dead mask, it is
   dropped.
2. Else, if it equals an entry of the buffer that the engine has not taken
   (same set, partial tag, offset and context tag), that entry takes the
   update's type and target.  This is a merge.
3. Else it is stored in a free entry.

The buffer holds 8 entries and keeps them in arrival order.
In every cycle each entry not taken by the engine whose context tag is dead in
the bank's copy of the dead mask is dropped.

The engine works on one entry at a time.

1. When the engine is idle in cycle c and the buffer holds an entry that is
   neither taken nor dropped in cycle c, the engine takes the oldest such
   entry at the end of cycle c and requests a read slot from cycle c+1.
2. When its read is granted in cycle k, the read data is available in cycle
   k+1.  In cycle k+1 the engine looks for a matching way (valid, same
   context tag, partial tag and offset).  If none matches it chooses the
   lowest-numbered way whose valid bit is clear, else the pseudo-LRU victim of
   the set as it stands in cycle k+1.
   The chosen way is filled with the entry (valid set), and the other ways
   keep their read data.  The engine requests its write slot from cycle k+2.
3. When its write is granted in cycle w, all macros are written.  The valid
   bit of every way whose context tag is in the engine's collected mask or in
   the bank's copy of the dead mask (both as they stand in cycle w) is
   cleared in the written data.  The set's pseudo-LRU bits are touched for the
   chosen way at the end of cycle w, after any lookup touch of the same edge.
   The entry leaves the buffer at the end of cycle w and the engine is idle in
   cycle w+1.

The collected mask is cleared when the engine takes an entry and, in every
cycle from the cycle after the take to the write grant inclusive, accumulates
the walker's pass mask if the bank's walker is busy in that cycle.
This is rule 1 of the plan: an update whose read came before a pass cannot
restore swept ways after the pass has ended.
The mask is collected from the take rather than from the read, so that an
entry whose read is held back by lookups for a whole pass (possible when the
walker is forced over the engine) is cleared as well, including the way that
it writes itself.

Credits
~~~~~~~

Every update that reaches the bank returns exactly one credit: when it is
dropped on arrival, when it is merged, when its entry is dropped in the
buffer, or when its entry is written.
``upd_credit`` is the number of credits returned, registered at the end of the
cycle in which the events happened, so several returns of one cycle are never
lost.

Walker engine
~~~~~~~~~~~~~

A pass starts in the bank when ``sweep_start`` is seen high in its input
register (cycle c).
The walker is busy from cycle c+1, latches ``sweep_mask`` and ``sweep_clear``,
and works through sets 0 to 255 in order.

Normal pass, for each set:

1. It requests a read slot.  When the read is granted in cycle k, in cycle
   k+1 it clears the valid bit of every way whose context tag is in the pass
   mask, and requests a write slot from cycle k+2.
2. When the write is granted, the two tag words are written and the walker
   moves to the next set in the following cycle.
3. If, after its read was granted and before its write is granted, the update
   engine's write is granted to the same set, the step is complete: the walker
   moves to the next set in the cycle after that write, and does not write.
   This is rule 2 of the plan.

Clearing pass (``sweep_clear`` high), for each set: it requests a write slot
and writes zero to all macros, without a read.

After the write (or the completed step) of set 255 the walker is idle and
``sweep_done`` is high for one cycle, registered at the end of the cycle of
that last grant.

Hazards in the bank
~~~~~~~~~~~~~~~~~~~

These outcomes follow from the rules above and are stated here for
verification.

* A lookup and an update of the same set.  A lookup whose slot precedes the
  update's write slot sees the old words.  A lookup whose slot follows it sees
  the new ones.  Because lookups have priority, an update accepted at the
  port is visible to lookups only from the first slot after its write.
* Two updates of the same branch in consecutive cycles.  The second merges
  into the first if the engine has not taken it, else it is stored and its
  write finds the matching way and overwrites it.  The final content is the
  second update in both cases.
* An update and the walker on the same set: every order of read and write is
  covered by rules 1 and 2, and no way whose context tag was in the pass mask
  is valid in the set when the pass ends.
* A lookup-hit touch and an update touch of the same set at the same edge:
  the lookup touch is applied first and the update touch second.

Updates
-------

An update is accepted in a cycle in which ``upd_valid`` and ``upd_ready`` are
both high.
In the next cycle the top checks it:

* If ``CTRL.enable`` is 0, or the current context tag is dead, it is dropped
  and counted in ``UPD_DROPPED``.
* Else it is forwarded to its bank with the current context tag, and if its
  type is 3 also to the indirect table.  Each destination's credit counter
  is decreased by one at the end of that cycle.

The context tag of an update is the current tag in the cycle after its
acceptance.
Because the core presents a context switch only after the last update of the
old context, every update belongs to the context that is current for it.

Update credits and ready
~~~~~~~~~~~~~~~~~~~~~~~~

The top holds a credit counter for each bank and for the indirect table,
set to 8 by reset.
Each counter increases by the credits returned and decreases by the updates
forwarded, at the same edge.
``upd_ready`` is registered: at the end of every cycle it is loaded with 1
when every counter is 3 or more in that cycle, and with 0 otherwise or
during reset.

The in-flight depth is 3, because the counters seen in cycle k-1 do not yet
include updates accepted in cycles k-2, k-1 and k, and all three can target
one bank.
One full bank holds back updates to every bank.
``upd_valid`` may be held high while ``upd_ready`` is low; nothing is
accepted then, and the update is accepted in the first cycle in which
``upd_ready`` is high.

Contexts
--------

Context table
~~~~~~~~~~~~~

The context table has 32 entries of a valid bit, a VMID and an ASID.
The entry's index is its context tag.
Reset clears every valid bit, sets the current tag to 0, and marks every tag
dead.

A switch presented in cycle c is captured at the end of cycle c.
In cycle c+1 the pair is compared with every valid entry, and at the end of
cycle c+1:

* on a hit, the current tag becomes the hitting entry's index;
* on a miss, the victim entry is written with the pair and made valid, its
  index becomes the current tag, and that tag is marked dead.  The victim is
  the lowest-numbered invalid entry, else the entry that the 5-bit
  replacement pointer names, and the pointer then advances by one.

So lookups presented from cycle c+2 on use the new tag, and an update is
tagged with the new context if the top checks it in cycle c+2 or later.
A switch in cycle c+1 compares against the table as written at the end of
cycle c+1, so two switches to one new pair in consecutive cycles allocate one
entry.
A switch presented while every tag is dead is handled the same way, and its
lookups miss until a pass ends.

Dead mask and passes
~~~~~~~~~~~~~~~~~~~~

A tag is dead from the edge at which it is recycled (or written to ``DEAD``)
until the end of the pass that sweeps it.
That is the first pass that starts after that edge, or the active pass when
the tag is already in its mask, because no entry of a dead tag can be written
while it is dead.
While the current tag is dead, every lookup misses and every update is
dropped.

With no pass active in cycle c and any dead tag in cycle c, a pass starts at
the end of cycle c.
Its mask is the dead mask of cycle c.
The start is sent to the four banks and to the indirect walker, which see it in
cycle c+2 (their input register), so their walkers are busy from cycle c+3.
A tag that dies during a pass waits for the next one.

A bank's ``sweep_done`` is seen by the top in the cycle after the bank's last
grant.
The pass ends at the end of the cycle in which the last of the five units has
been seen done.
At that edge the pass's tags leave the dead mask, except a tag that is marked
dead at the same edge.
A new pass can then start at the end of the next cycle.

``SWEEP_LEN_b`` is loaded with the number of cycles from the start edge to
the cycle in which bank b is seen done: if the pass started at the end of cycle
c and bank b is seen done in cycle d, the value is ``d - c``.

The banks' copy of the dead mask is ``sweep_dead`` in the bank's input
register, driven by the top's dead-mask register, so it lags the top by one
cycle.
The indirect table uses the top's dead mask of the same cycle.

Clearing pass after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset every tag is dead and the macro contents are unknown.
The first pass after reset is a clearing pass: every bank writes zero to all
four macros of every set, and the indirect table to both of its macros,
without reading.
That is 256 write slots in each unit.
Lookups presented during it miss and updates are dropped, because every tag
is dead until it ends.
A tag that is recycled during the clearing pass is already dead and becomes
live at its end.

Indirect table engines
~~~~~~~~~~~~~~~~~~~~~~

The indirect table has its own 8-entry update buffer, update engine and
walker, with the same rules as a bank's, and these differences:

* An entry is 64 bits: valid (63), context tag (62:58), indirect tag (57:48)
  and target (47:0).  Macro I0 holds ways 0 and 1, I1 ways 2 and 3, each way
  at ``[64*(w%2)+63 : 64*(w%2)]``.
* Updates reach the buffer's input register at the end of the top's checking
  cycle, and its credits are registered before they reach the counter, as at
  a bank.  A merge needs the same indirect set, indirect tag and
  context tag.
* The update engine chooses the matching way, else the lowest invalid way,
  else the way that a 2-bit replacement counter names, and the counter then
  advances by one.  There is one counter for the whole table, reset to 0,
  and it advances only when it names the victim.
* The engines use the top's dead mask, without delay.
* The slot of cycle k (which the macros sample at the edge that ends cycle k)
  is requested by the lookup of edge 5 combinationally in cycle k, and by the
  engines from registers.  The priority is a forced walker, then the lookup,
  then the update engine, then the walker.
* While a pass is active in the indirect walker, every cycle that does not
  grant the walker counts as denied, and the count restarts at zero at the
  pass start and at every walker grant.  In a cycle in which the walker
  requests a slot and the count is 16, the walker is forced.
  A set therefore costs at most two forced slots, and a pass at most
  256 x 2 x 17 = 8,704 cycles plus its start and end latency, whatever the
  lookups do.

The indirect table behaves the same way in both revisions.

ECO revision
------------

The ECO revision changes only each bank's slot grant.
While the bank's walker is busy, every cycle that does not grant the walker
counts as denied, and the count restarts at zero when the walker becomes busy
and at every walker grant.
In a cycle in which the walker requests a slot and the count is 16, the walker
is granted over a lookup and the update engine.
The refused lookup is answered without ``rsp_valid``, so the top returns its
slot with ``pred_replay_N`` high and ``pred_hit_N`` low.
A set then costs at most two forced slots, 17 cycles each, so the walker's
sweep of a bank takes at most 256 x 2 x 17 = 8,704 cycles from the cycle in
which it becomes busy.
With the three cycles from the start edge to that cycle, ``SWEEP_LEN_b`` is
at most 8,707, whatever lookups and updates do.
In the base revision the walker of a bank that receives a lookup or an
update-engine request in every cycle gets no slot, and its pass does not end
until the load stops.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``.
The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds them until ``cfg_ack`` is high.
It then lowers ``cfg_req`` and may raise it again only after ``cfg_ack`` has
fallen.
``cfg_rdata`` is valid while ``cfg_ack`` is high and is zero for a write.

The registers live in the core domain.
The request is registered on ``cfg_clk`` and synchronized into ``clk`` by two
flops.
The access is performed once in the core domain, when the synchronized request
is high, the core's acknowledge is low, the core is not in reset, and the
synchronized request has been low in some cycle since the register-port reset
as the core sees it (``cfg_rst_n`` synchronized into ``clk``).
The core then raises its acknowledge, with the read data held in a core
register.
The core's acknowledge is cleared at the end of every cycle in which the
synchronized request is low.
The acknowledge is synchronized into ``cfg_clk`` by two flops, and
``cfg_ack`` and ``cfg_rdata`` are loaded together by the following register:
``cfg_ack`` takes the synchronized acknowledge, and ``cfg_rdata`` takes the
core's read data at the edge at which ``cfg_ack`` rises, holds it while
``cfg_ack`` stays high, and is 0 while ``cfg_ack`` is low.
The read data of an access is the register's value in the cycle in which it
is performed, and a write takes effect at the end of that cycle.

A request to an address not in the table is acknowledged, reads 0 and writes
nothing.

==========  ====================  ======  =======  ===================================================
address     name                  access  reset    contents
==========  ====================  ======  =======  ===================================================
0x00        ``CTRL``              RW      0x1      bit 0 ``enable``
0x01        ``STATUS``            RO      --       bit 0 pass active, bit 1 clearing pass active,
                                                   bits 12:8 current tag, bit 16 current tag dead
0x02        ``DEAD``              RW1S    all 1s   dead mask; writing 1 to a bit marks that tag dead
0x03        ``PASS_MASK``         RO      0        mask of the active pass, 0 when none
0x04..0x07  ``SWEEP_LEN_0..3``    RO      0        length of the last pass of bank 0 to 3, in cycles
0x08        ``SWEEP_LEN_IND``     RO      0        length of the last pass of the indirect table
0x10        ``LOOKUPS``           RW      0        valid slots presented
0x11        ``HITS``              RW      0        ``pred_hit`` outputs raised
0x12        ``REPLAYS``           RW      0        ``pred_replay`` outputs raised
0x13        ``UPDATES``           RW      0        updates accepted
0x14        ``UPD_DROPPED``       RW      0        updates dropped by the top
0x15        ``CTX_SWITCHES``      RW      0        context switches
0x16        ``CTX_MISSES``        RW      0        context switches that recycled a tag
0x17        ``PASSES``            RW      0        passes completed
==========  ====================  ======  =======  ===================================================

Bits that the table does not name read as 0, and writes to them are ignored.
Counters are 32 bits and wrap.
Writing a counter loads the written value.
A counter counts an event at the edge at which the event is registered:
``LOOKUPS`` at edge 2 (from the capture registers), ``HITS`` and ``REPLAYS``
at edge 6, ``UPDATES`` and ``UPD_DROPPED`` at the end of the checking cycle,
``CTX_*`` at the end of cycle c+1 and ``PASSES`` at the pass-end edge.
A register write in the same cycle as an event loads the written value and
the event is lost.
``STATUS`` shows the values of the cycle in which the access is performed.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and are each
synchronized by two flops of their own domain, for both assertion and
release.
``cfg_rst_n`` is also synchronized into ``clk`` by two flops, so that the
register port's core side knows of that reset before ``cfg_clk`` has run.
The core reset passes one more register after its synchronizer, so that
``upd_ready`` can fall one cycle before the reset acts.
When ``rst_n`` is sampled low at edge E, the synchronized reset is low from the
cycle after edge E+1, and ``upd_ready`` is cleared at edge E+2.
The internal core reset is active from the cycle after edge E+2, and every
register of the top is cleared at edge E+3 and at each later edge while it
stays active.
So ``upd_ready`` is low in every cycle in which the internal reset is active,
and an update accepted in the cycle before is discarded with the other
transfers in flight.
When ``rst_n`` is sampled high at edge E, the internal reset is inactive from
the cycle after edge E+2, and that cycle is the first cycle after reset.
``cfg_rst_n`` acts with two edges only: when it is sampled low at a
``cfg_clk`` edge E, the register-port reset is active from the cycle after edge
E+1, and when it is sampled high at E, the cycle after edge E+1 is the first
cycle after that reset.
Every flop has a synchronous reset, apart from the synchronizers' data
stages, which follow their input within two edges.
The core reset must be held low for at least 4 ``clk`` cycles and the
register-port reset for at least 2 ``cfg_clk`` cycles.

Core reset (``rst_n``) alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the internal core reset is active:

* the lookup, update and context ports accept nothing, ``upd_ready`` is 0,
  every ``pred_*`` output is 0 from the second cycle of the reset on (the
  first still shows the last registered values), and lookups and updates in
  flight are discarded;
* the banks are reset one cycle after the top, since they register the
  reset at their pins;
* the register port's core side performs no access, and its acknowledge is
  cleared only while the synchronized request is low.  An acknowledge that was
  raised before the reset stays high with its read data until the request
  falls, and a request that arrives during the reset is performed and
  acknowledged after the reset ends.

In the first cycle after the internal reset ends, lookups and context switches
are accepted.
``upd_ready`` is first high in the second cycle.
Every tag is dead and the clearing pass starts at the end of the first cycle,
so lookups miss until it ends.

Register-port reset (``cfg_rst_n``) alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request register, the acknowledge synchronizer, ``cfg_ack`` and
``cfg_rdata`` are cleared, so no request is seen during the reset and
``cfg_ack`` is low.
The core side sees the request fall and drops its acknowledge.
When ``cfg_rst_n`` is sampled low at a ``clk`` edge E, the core side performs
no access from the cycle after edge E+2 until it has seen the request low
after the reset, so the power-up contents of the request register are never
acted on.
An access already performed in the core stays performed.
A request held through the reset is seen again after it, performed (a second
time if it was performed before) and acknowledged.
A request raised in the first ``cfg_clk`` cycle after the reset ends is
handled normally.
The core's lookups, updates and registers are unaffected.

Scan and test
-------------

``scan_en`` and ``test_mode`` are low in functional mode and both high in
shift mode.
``test_mode`` holds every clock gate open.
``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]`` are the four chains of bank b.
``scan_in[18:16]`` and ``scan_out[18:16]`` are the top's chains on ``clk`` and
``scan_in[19]`` and ``scan_out[19]`` its chain on ``cfg_clk``.
A chain inverts at each flop (the scan flop's output is inverted), so its
output is the input delayed by the chain length and inverted when the length
is odd.
In the RTL the scan outputs are 0; chains are stitched after synthesis.

Ports of btb_bank
-----------------

Every input is registered at the bank's pins, and every output comes from a
register, so each crossing between the top and a bank has a whole cycle.

=================  ===  ====  ===========================================
port               dir  bits  meaning
=================  ===  ====  ===========================================
``clk``            in   1     core clock
``rst_n``          in   1     synchronized core reset from the top, active low
``scan_en``        in   1     scan shift enable
``test_mode``      in   1     test mode
``scan_in``        in   4     scan chain inputs
``scan_out``       out  4     scan chain outputs
``req_valid``      in   1     lookup request
``req_set``        in   8     set
``req_tag``        in   20    partial tag
``req_offset``     in   4     fetch offset
``req_ctx``        in   5     context tag
``req_dead``       in   1     suppress every hit
``rsp_valid``      out  1     the request was served
``rsp_hit``        out  1     a branch was found
``rsp_type``       out  2     its type
``rsp_offset``     out  4     its offset
``rsp_target``     out  32    its target bits [32:1]
``upd_valid``      in   1     update
``upd_set``        in   8
``upd_tag``        in   20
``upd_offset``     in   4
``upd_ctx``        in   5
``upd_type``       in   2
``upd_target``     in   32    target bits [32:1]
``upd_credit``     out  4     credits returned
``sweep_start``    in   1     start a pass (one cycle)
``sweep_clear``    in   1     the pass is a clearing pass
``sweep_mask``     in   32    the pass's dead tags
``sweep_dead``     in   32    the dead mask
``sweep_done``     out  1     the pass has ended in this bank (one cycle)
=================  ===  ====  ===========================================

``rsp_type``, ``rsp_offset`` and ``rsp_target`` are zero when ``rsp_hit`` is
low, and ``rsp_hit`` is low when ``rsp_valid`` is low.
