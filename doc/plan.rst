Design plan
===========

Dschang-BTB is the branch target buffer of the server core's fetch unit.
Fetch presents two 32-byte fetch blocks per cycle on the west edge, and six
cycles later the block returns on the east edge, for each of them, the first
taken branch at or after the fetch offset with its type and target.
Every entry carries a 5-bit context tag, so 32 pairs of VMID and ASID share
the structure without a flush on a context switch.
A tag that is recycled for a new pair is cleared from every bank set and
every indirect set by the invalidation walker while lookups continue.
What is seen at the ports and registers is defined cycle by cycle in the
Interface specification, and this plan does not repeat it.

The block is built in ASAP7 at 850 MHz (period 1,176 ps) as two levels.
The bank partition is hardened once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 12 16 48 12 12

   * - level
     - instances
     - contents
     - cells (estimate)
     - cell ceiling
   * - ``btb_bank``
     - ``u_bank0`` to ``u_bank3``
     - 256 sets of ``WAYS`` ways in four ``fakeram_256x128``, pseudo-LRU
       state, the 8-entry update buffer, the update engine and the walker
       engine
     - 22,000
     - 44,000
   * - ``btb_top``
     - one
     - input registers and steering, context table, dead mask, walker
       control, update credits, indirect target table in two
       ``fakeram_256x128``, merge, register port
     - 15,000
     - 30,000

``WAYS`` sets the size and may be 4 to 8 without changing throughput.
It is planned at 8, which gives 2,048 entries in a bank and 8,192 in the
block.
A tag macro holds four ways, so a bank has ``2 * ceil(WAYS / 4)`` tag and
target macros.
The cell count is taken at the first synthesis, and ``WAYS`` is then set
within its range to come nearest 22,000 cells per bank.
Where the count stays off at the end of the range, the estimate is corrected
in this plan, and the design is neither padded nor cut.
The ceilings are twice the estimates, because synthesis settings alone move
the count by half.
The floorplan below assumes 8 ways.

Pipeline
--------

The lookup latency is six cycles, because that is the latency of the fetch
loop, and no stage can be added.
A block presented in cycle 0 is captured at edge 1 and its prediction is
launched at edge 6.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - place
     - registered there
   * - 1
     - top, west column
     - both slots' valid and address, the current context tag and its dead
       bit
   * - 2
     - bank, west edge
     - the block steered to this bank (set, partial tag, offset, context tag,
       dead bit)
   * - 3
     - bank macros
     - the slot grant among lookup, update engine and walker, with the
       macros' address, ``ce_in`` and ``we_in``
   * - 4
     - bank, east edge
     - way compare, dead suppression, first branch at or after the offset,
       target mux, ``rsp_*``
   * - 5
     - top, east column
     - the four responses reordered to slots, and the indirect table's
       address at its macros
   * - 6
     - top, east column
     - indirect compare, target assembly, replay flags, ``pred_*``

Edges 2 and 5 cross the die.
They carry no logic beyond steering and reordering, and a bank registers
every input and output at its pins, so each crossing is one whole cycle
between a register of the top and a register of the bank.

Macro timing
~~~~~~~~~~~~

The Liberty view of ``fakeram_256x128`` is characterized at the typical
corner only, with 218 ps clock-to-output and 50 ps setup and hold.
The kit's standard cells slow by a factor of 1.3 to 1.4 from TT to SS.
The SDC therefore derates the macro's arcs by 40% late and 10% early, which
covers the 10% margin that sign-off requires of a typical-only view.
At SS the budgets use 305 ps clock-to-output (218 ps x 1.4) and 70 ps setup.
Every figure derived from these two values is an estimate.

Stage budgets
~~~~~~~~~~~~~

Each stage has 1,141 ps at SS, which is the 1,176 ps period less 35 ps of
setup uncertainty.
Stage 4 is the bank's critical stage, because it starts at the macro outputs.
Its budget is derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage 4 at SS
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - minus 35
   * - macro clock-to-output, derated (estimate)
     - minus 305
   * - late OCV of 5% on the logic
     - minus 37
   * - response register setup and skew to the macro clock pins (allowance)
     - minus 59
   * - way compare, dead suppression, offset select and 8:1 target mux
     - about 740

The compare and select sit against the tag macros' pins, and the target mux
against the target macros' pins, so that little of the 740 ps goes into
wire.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - stage
     - path
     - budget at SS (estimate)
   * - 1
     - input pin to the top's input register
     - 611 ps for lookups, 671 ps for the context switch, 501 ps for updates
       (see "Port budgets")
   * - 2
     - top register, steering, crossing, bank input register
     - 764 ps on the top's side and 377 ps in the bank
   * - 3
     - bank input register, grant, three-way address mux, macro pins
     - 1,071 ps to the macro pins after the 70 ps macro setup
   * - 4
     - macro outputs to the bank's response register
     - about 740 ps of logic, derived above
   * - 5
     - bank response register, crossing, reorder, indirect macro pins
     - 377 ps in the bank and 764 ps on the top's side, which includes the
       indirect macros' 70 ps setup
   * - 6
     - indirect macro outputs to the ``pred_*`` registers
     - about 740 ps, as in stage 4, for a four-way compare and the target
       select
   * - out
     - ``pred_*`` register to output pin
     - 551 ps

Stage 3 has a large margin because the grant is decided from registered
requests only, so the path is a three-way address mux and the wire along the
bank's north band to the address pins.
That margin pays for the hold buffers on the same macro inputs.
Stage 6 uses the same derivation as stage 4 with half the ways, so it is not
critical.

Port budgets
------------

The top's budgets are the customer's targets and are held in the top's
sign-off limits.
Every budget counts from the mean clock arrival at the port registers, with
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.
The last column is what the period leaves inside the block after the budget
and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 32 10 22 18

   * - interface
     - ports
     - edge
     - budget
     - left inside
   * - lookup
     - ``lookup_*``
     - west
     - input 530 ps
     - 611 ps
   * - context switch
     - ``ctx_*``
     - south
     - input 470 ps
     - 671 ps
   * - update
     - ``upd_valid``, ``upd_pc``, ``upd_target``, ``upd_type``
     - south
     - input 640 ps
     - 501 ps
   * - update ready
     - ``upd_ready``
     - south
     - output 640 ps
     - 501 ps
   * - prediction
     - ``pred_*``
     - east
     - output 590 ps
     - 551 ps
   * - register port
     - ``cfg_*``
     - north
     - 40% of 10 ns each way
     - 5,965 ps
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 40% of 10 ns in shift mode
     - 5,965 ps

Every input of the top is captured by a register beside its pin and every
output is driven by one, so the inside figures cover only a pin buffer, a
short wire and a register's setup or clock-to-output.
``upd_ready`` is registered because a ready that depended on the same
cycle's update would need 640 + 640 + 35 = 1,315 ps, which is more than the
period.

The bank's budgets are derived from the crossing rather than from the
customer.
A bank input comes from a register of the top and goes to a register at the
bank's pin, and a bank output goes the other way, so each port shares one
period of 1,176 ps between the two levels.
The top keeps 764 ps (65% of the period) for its own register, the steering
or reordering, the wire across the die and, at edge 5, the indirect macros'
setup.
The bank keeps the other 412 ps, which is 377 ps once the 35 ps setup
uncertainty is taken, for a pin buffer, a short wire and a register, and
that leaves room for hold buffers at the pins.
The clock terms of a crossing come out of the top's share: the OCV on the
clock path below the root that launch and capture do not share (about 30 ps
with each side near 290 ps), the difference between the two sides' mean
arrivals, and at edge 5 the indirect macros' clock, which is ahead of the
registers' by up to 60 ps.
The bank's SDC and sign-off configuration therefore set an input delay and an
output delay of 764 ps on every signal port in func mode, and 6.5 ns (65% of
10 ns) in shift mode.
The longest crossing, from the west column to the west edge of an east bank or
from the east edge of a west bank to the east column, is about 170 um plus the
width of the column itself at the estimated outline.
The flat timing check across the hierarchy confirms that the two shares add
up.

Bank timing views
~~~~~~~~~~~~~~~~~

The top is timed with each bank as a macro of its Liberty view, written by
``write_timing_model`` from the routed bank, one corner a session.
Compared path by path with flat timing of both netlists (run 14), such a view
is optimistic in four ways, and each has its correction.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - term
     - optimistic by
     - correction
   * - setup and hold checks taken at an ideal input edge
     - up to 35 ps into the banks at SS
     - views written at input transitions of 0 to 320 ps, their checks joined
       into one table, and every input limited to 320 ps
   * - the bank's own 5% OCV on its clock and data paths, left out of the checks
     - 14 to 28 ps into the banks
     - uncertainty on each bank's clock pin, the largest share of any input's
       check with the bank timed alone: 23 ps setup and 27 ps hold at SS and TT,
       14 and 16 ps at FF, on top of the clock's 35 and 8 ps
   * - ``set_load`` of the bank's SDC counted into every clock-to-output arc,
       and only the latest arc kept
     - 15 to 19 ps of hold out of the banks
     - views written without ``set_load``, and the banks' cells derated to 0.92
       on the early edge
   * - ``rsp_hit`` drives logic inside the bank as well as the pin, which the
       view leaves out
     - 24 to 27 ps of setup out of the banks
     - a ``BUFx4`` at the pin that drives the port alone, placed at the bank's
       placement stage (run 22); until then the banks' cells were derated to
       1.13 (SS, TT) or 1.18 (FF) on the late edge

With these, the hierarchical timing of run 14's global-route database was
pessimistic against flat timing by 0 to 10 ps on every crossing path timed.
The corrections apply only where the bank is read as a macro, so flat timing
reads the same constraints without them.

Bank partition
--------------

T0 and D0 hold ways 0 to 3, and T1 and D1 hold ways 4 to 7.
The tag macros T0 and T1 hold the valid bit, context tag, partial tag, type
and offset of each way, and the target macros D0 and D1 hold target bits
[32:1].
The pseudo-LRU state (7 bits for each of 256 sets) and the 8-entry update
buffer are flops, clock-gated by row group.

The four macros share one access slot per cycle, because a lookup reads all
of them.
The grant is decided from registered requests, so the SRAM setup path holds
only the three-way address mux.
The priority is lookup, update engine, walker, and in the base revision a
lookup is never refused and the walker gets only idle slots.

The macros have no write mask, so every write is a read-modify-write of whole
128-bit words.
The update engine and the walker each take a read slot and a later write slot.
Two rules keep a stale copy from bringing back a dead entry and let the
engines wait on slots without waiting on each other.

1. An engine collects every sweep mask that is active between taking its
   entry and its write, and its write clears the ways whose context tag is
   in that collection or dead at that moment.
   An update read before a pass therefore cannot restore swept ways after
   the pass ends.
2. When an update writes a set that the walker has read and not yet written,
   the walker's step for that set is complete, because that write has already
   cleared the swept ways.
   The walker never reads a set twice, so a stream of updates cannot hold it
   back.

The indirect table's engines follow the same rules.

Hits on a recycled tag are suppressed by one dead bit on each request, taken
from the top's dead mask at the current tag.
Every way is compared against the request's context tag, so that one bit
covers all of them, and the 32-bit mask does not fan out to the way compares
of four banks.
The mask reaches a bank only as the walker's sweep mask and as the bank's
copy of the dead mask, which the buffer uses to drop updates.

Top
---

Steering
~~~~~~~~

Each valid block goes to the bank that its address bits [6:5] name.
When both blocks name one bank, slot 0 is sent and slot 1 is replayed.
A bank answers every request that it served with ``rsp_valid``, and the top
raises ``pred_replay_N`` for a slot that was sent and not served, which in the
base revision never happens.

Context table and passes
~~~~~~~~~~~~~~~~~~~~~~~~

A context switch looks up its VMID and ASID pair in 32 entries, and the
index of the entry is the context tag.
On a miss the victim's tag is recycled for the new pair and marked dead.
With no pass running, a pass starts as soon as any tag is dead, and a tag
that dies during a pass waits for the next one.
A pass clears, in every bank set and every indirect set, the ways whose tag
was dead when it started, and those tags are live again when the last of the
five units has finished.
The buffered updates of a dying tag are dropped at once rather than written,
so a bank saturated by lookups cannot hold back the start of a pass.

After a core reset every tag is dead and the macro contents are unknown.
The first pass therefore writes zeros to every bank set and every indirect
set without reading them, which takes 256 write slots in each unit.
With no lookups, the top sees every unit done 259 cycles after the pass
starts, and lookups miss until then.

Indirect target table
~~~~~~~~~~~~~~~~~~~~~

The table holds 1,024 entries of 64 bits in two macros, read together as 256
sets of four ways.
It is read at edge 5 for the first slot whose selected branch is indirect,
and a hit replaces that slot's target at edge 6.
Its own arbiter forces a walker slot after 16 consecutive denied cycles in
both revisions, and a lookup that loses that slot keeps the bank's target.

Update credits
~~~~~~~~~~~~~~

Updates are sent to a bank or to the indirect table against credits.
The top counts the free buffer entries of each of the five destinations, and
every update that reaches a destination returns exactly one credit, whether
it is written, merged or dropped.
A bank returns ``upd_credit`` as a registered 4-bit count, so several credits
of one cycle are never lost.

``upd_ready`` is registered, so it lags the counters.
Suppose ``upd_ready`` is high in cycle k.
It was loaded from the counters of cycle k-1.
An update accepted in cycle k-2 is checked in cycle k-1 and only then
decrements its counter, so the counters of cycle k-1 miss the updates
accepted in cycles k-2, k-1 and k.
All three can go to one bank, so ``upd_ready`` is loaded with 1 only while
every counter is 3 or more.
That is the in-flight depth of 3.
One full buffer therefore holds back updates to every bank, which is accepted
because retire updates are hints.

Register port
~~~~~~~~~~~~~

Configuration and status are reached through a request and acknowledge
handshake on ``cfg_clk``, which is asynchronous to ``clk``.
The registers live in the core domain, and the request and the acknowledge
each cross through a two-flop synchronizer behind the synchronizer wrapper,
while the handshake holds the data stable.

Floorplan
---------

Both levels are rectangles, long from west to east, because requests enter
west and predictions leave east.
Utilization is the placed area of standard cells, taps, macros and, at the
top, partitions, over the core area.
The outlines below are derived from the cell estimates, so they are estimates
too, and they are fixed from measured areas at RTL freeze.

Bank outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - bank area (estimate)
     - um2
   * - standard cells at 22,000 cells
     - 2,700
   * - four macros of 16.72 x 84 um (1,404.5 um2 each)
     - 5,618
   * - placed area
     - 8,318
   * - core area at 54% utilization
     - 15,404

At an aspect of 1.6:1 the core is about 157 um wide and 98 um tall
(15,404 um2 = 1.6 h x h).
The macros are 84 um tall and stand flush with the south edge, which leaves
a 14 um band of rows to the north.

Bank placement
~~~~~~~~~~~~~~

The bank follows its data from west to east.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - region
     - contents
   * - west band
     - input registers, grant, update buffer, pseudo-LRU array, walker engine
   * - T0 (MY)
     - ways 0 to 3 of the tags, pins facing east
   * - first channel
     - way compare, tag read-modify-write registers
   * - T1 (R0)
     - ways 4 to 7 of the tags, pins facing west
   * - D0 (MY)
     - ways 0 to 3 of the targets, pins facing east
   * - second channel
     - target mux, target read-modify-write registers
   * - D1 (R0)
     - ways 4 to 7 of the targets, pins facing west
   * - east edge
     - response and credit registers
   * - north band
     - address and enable drive to the macros, ``clk`` entry

The macro pins are on M4 along one long edge, with read data in the south half,
write data above it and the address, enables and clock at the north end.
Each channel therefore receives 512 data pins (128 read and 128 write pins
from each of two macros), and the address and enable pins are fed along the
north band.
A macro has 138 inputs, so a bank has 552, and each needs about 50 ps of hold
at the fast corner.
One or two hold buffers stand at most of them, inside the channels that
congest first.
The channels start at about 20 um with those buffers counted and are checked
at the first global route.
The four macros and two channels take about 107 um of the 157 um, and the
remaining 50 um hold the west band, the east edge and the macro halos.
The macros block M1 to M4, so the way hit vector crosses T1 and D0 on M5 and
M6.

Inputs enter on the west edge, outputs leave on the east edge, and ``clk``
enters at the middle of the north edge.

Top outline
~~~~~~~~~~~

The four banks form a 2 by 2 block with channels of 12 um, so the block is
2 x 157 + 12 = 326 um wide and 2 x 98 + 12 = 208 um tall.
The north row is mirrored (MX), so every bank's clock pin faces the middle
channel.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - top area (estimate)
     - um2
   * - four banks of 157 x 98 um
     - 61,544
   * - standard cells at 15,000 cells, at the bank's area per cell
     - 1,841
   * - two indirect macros
     - 2,809
   * - placed area
     - 66,194
   * - core area at 52% utilization
     - 127,296

At 2:1 the core is about 505 um wide and 252 um tall.
With the bank block in the middle, the west and east columns are each about
90 um wide and the north and south bands about 22 um tall.
The west column holds the lookup captures and steering.
The east column holds the response registers, merge, indirect macros and
output registers, with the context table, dead mask and walker control.

The context table and walker control were planned in the west column, where
the lookup captures read the current tag and the west banks take the sweep
and dead masks.
Their registers are 1,363 of the top's 3,707 flops (1,131 and 232), and they
feed the merge, the indirect table's walker and the east banks as well.
Every candidate that held them away from the east column crowded a channel
that the eastward nets already use.
The candidates were judged at global routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - context table and walker control
     - overflow
     - wire length (um)
     - setup at SS after repair
   * - west column, with the lookup captures (run 12)
     - 228,712 after two extra iterations
     - 769,363
     - not reached
   * - south band, with the update input (run 14 trial)
     - still in extra iterations at 25 of 50, stopped
     - not reached
     - not reached
   * - east column, placed freely (run 14 trial)
     - none
     - 414,880
     - -5.6 ps

The east column is therefore kept.
The nets that it costs, the dead and sweep masks to the west banks' pins
about 420 um away, are quasi-static for a cycle and are buffered by length
(see "Eastward nets").
With a repeater every 120 um, each adding its own 40 to 50 ps, 420 um of
wire takes about 350 ps, and the far pins of a west bank, routed round the
bank block, up to about 650 um and 600 ps with the launching register,
inside the top's 764 ps share.
The north band holds the register port and the test ports, and the south band
the update and context inputs with ``clk`` and ``rst_n``.

The timing-driven placer does not keep this order by itself: left free, it
drew the update input and the configuration registers towards the indirect
table in the east column (run 11).
Their registers are therefore held in placement regions through global
placement only.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - region
     - box
     - registers
   * - north
     - the north band above the bank block
     - register port and configuration registers
   * - south
     - the south band below the bank block
     - update input and credits

The regions are removed before legalisation, because the legaliser keeps
every other cell out of a region and the rest of the core cannot take them.
The west column is not held.
A west region for the lookup captures, context table and walker control
drew every eastward net into the mouth of the middle channel, and global
routing then overflowed over the west banks (run 12).
A south region for the context table and walker control with the update
input overflowed the south band in the same way (run 14's trial).
The top's copies of the lookup slots (valid, offset and same-bank flags),
registered at edge 4 to meet the banks' responses in the merge, are held east
of the bank block in the
same way.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 5a791ff, and the outlines are derived again from
that netlist's measured areas, as the floorplan stages compute them.
Each flop is counted at the size of its scan twin, because scan replaces it
before placement, and the tap cells are counted once the rows exist.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - placed area (um2)
     - ``btb_bank``
     - ``btb_top``
   * - standard cells at scan size
     - 3,328.6
     - 2,476.7
   * - macros (four SRAMs; four banks and two SRAMs)
     - 5,617.9
     - 74,316.7
   * - tap cells
     - 87.9
     - 285.7
   * - placed area
     - 9,034.4
     - 77,079.1
   * - core area at 54% and 52%
     - 16,730
     - 148,229
   * - core at 1.6:1 and 2:1, on the row and site grid
     - 163.73 x 102.06 um
     - 544.32 x 272.16 um
   * - die, with the 2.16 um core margin
     - 168.05 x 106.38 um
     - 548.64 x 276.48 um

The bank's core is 4% wider and taller than the estimate of 157 by 98 um,
because its cells take 3,329 um2 against the estimated 2,700.
The top's core is 8% larger than the estimate in each direction, because it
is built around the measured banks (a bank block of 346.90 by 223.56 um with
10.8 um channels) and its columns come out 98.93 um wide, (544.32 - 346.90) / 2
rounded to the 0.432 um site.

Eastward nets
~~~~~~~~~~~~~

The banks take their inputs on the west edge and drive their outputs on the
east edge.
The nets that cross the block eastward are counted from the bank's ports.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - eastward nets
     - count
   * - lookup requests to the two east banks (39 each)
     - 78
   * - updates to the east banks (71 fields common to both, one valid each)
     - 73
   * - sweep start, clear flag, sweep mask and dead mask
     - 66
   * - responses of the two west banks (40 each)
     - 80
   * - total
     - about 300

No top layer can cross a bank from west to east, because the banks own M1 to
M6, M7 is vertical and M8 carries power.
These nets therefore run on M4 and M6 in the middle channel and in the north
and south bands, and they are buffered there.
M4 and M6 give about 36 horizontal tracks per micrometre (48 nm and 64 nm
pitch), so 300 nets need about 8 um of track width in all, while the middle
channel and the two bands offer 56 um.
The bands are set by the outline rather than by this count, and the margin
leaves room for the repeaters and for the bands' own logic.

Every port of the top meets a buffer first, placed at its pin before any
repair, so that the hold buffers of one branch do not leave the port's other
loads on the bare port.
Nets of the top are buffered by length as well as by slew and capacitance,
at placement and again on the global routes, whose detours round the banks
are longer than placement's estimate.
On the platform's default signal wire (32.3 ohm/um and 0.173 fF/um, which
is above M4's 20 ohm/um and M6's 12 ohm/um, so the limit errs short) a ``BUFx4`` at SS into 120 um has an Elmore delay of about 58 ps and a
slew of about 150 ps, half the 320 ps limit, so 120 um is the longest
unbuffered wire.
Without that limit the dead mask into ``u_bank0`` and ``u_bank2`` ran 420 um
from one ``BUFx3`` and reached the pins with 1,392 ps of slew (run 13).

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - level
     - signals
     - power
   * - ``btb_bank``
     - M1 to M6
     - rails and straps up to M6, supply pins on M6
   * - ``btb_top``
     - M1 to M7, M7 vertical
     - M8 and M9 mesh, with M7 straps over the banks joining M8 to the banks'
       M6 supply pins

Over the banks, M7 carries only north to south nets and those straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 1,176 ps
     - 10 ns
     - everything but the register port
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - register port

The SDC clock names are the port names.
Setup uncertainty is 35 ps and hold uncertainty 8 ps in every mode, and the
timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and for hold also at
FF.

The root of the top's clock tree is at the middle of the bank block.
``clk`` enters at the middle of the south edge and runs up the middle channel
on a trunk of four buffers to that root, because a root placed by the tree
builder at the sinks' centre hung on one unbuffered wire of about 140 um from
the pin and added some 200 ps before the first branch.
The clock pins of the four banks sit on the middle channel about 85 um east
and west of the root, and each is driven by a buffer of its own from the
root, so the four branches are equal by construction.
A bank's registers are clocked later than its pin by the insertion delay of
the bank's own tree, which is read from the bank's slow timing view (about
300 ps).
The top's register tree is built from the same root and is then delayed a
buffer at a time while its mean arrival is earlier than the banks' registers'
by more than half the last step, so that the registers on the two sides of
every crossing see nearly the same mean arrival, which the port budgets
assume.
Only the trunk is common to the launch and capture clocks of a crossing, so
every picosecond added below the root on either side is clock path that the
5% OCV counts twice without a reconvergence credit.
In run 13 a delay of 80 ps was taken for a gap of 30 ps and then matched by
125 ps of delay on each bank's branch, which left about 450 ps uncommon on
each side (about 45 ps of OCV on a top-to-bank path).
The half-step rule keeps each side near its own tree's depth, about 290 ps
from the root (the bank's pin buffer and its 263 ps insertion against the
register tree's depth).

The trees are built to the 60 ps clock-pin slew at the tree stage.
Where the builder's branch buffer drives a group of registers behind a clock
gate directly and stands more than 10 um from the group's centre, a leaf
buffer (``BUFx8``) is placed at that centre before legalisation.
At 10 um of M5 the leaf's wire adds under 2 fF, so the leaf's slew is its
own, about 20 ps for a dozen registers at SS.
In the bank the limit is 8 um, under the post-route stage's 10 um, because
legalisation moved leaf buffers by up to 2.5 um and left three nets at 10.1
to 10.5 um in run 21; and a builder's ``BUFx8`` that drives more than 16
registers is made a ``BUFx12``, because one with 23 registers gave 61.1 ps at
TT in run 21 while those with 16 or fewer stayed under 60 ps.
That left the bank's post-route stage one net in run 22, against 61 in run
10: a group of 12 registers on both sides of T0, whose centre lies inside the
macro, so that its leaf was legalised 10.3 um away (Design review, row 15).
The stage after detailed routing that buffers such nets stays for what
routing leaves, and its count is recorded with each run.
That stage also gives a register whose clock pin is over 60 ps at SS on the
routed parasitics a ``BUFx8`` beside it, shared with the same net's registers
within 20 um.
SS is read because the stage loads only SS and FF, and SS bounds the typical
slew at which the target is set.
In run 14 three registers on last-level nets that the builder had loaded with
up to 46 fF were over (111.8 ps at SS for ``u_merge.bank_target[68]``).

The port budgets count from the mean arrival of all the top's registers, and
sign-off holds every port register within 5% of the period (58.8 ps) of it.
The tree builder balances its sinks only roughly: in run 14 the
context-switch captures and the prediction registers in the east column,
at the ends of the tree's longest last-level wires, came out up to 96 ps
late at SS.
The tree builder feeds the east column's context captures from its west
half, over about 230 um of branch wire, while the lookup captures in the
middle channel sit by the root. Taking a late leaf one level up the tree
(run 15's tree stage, 18 leaves) and moving the register tree's root 120 um
east (a trial on run 14's placement) both left the port registers up to
113 to 121 ps after the mean.
At the tree stage, therefore, a leaf buffer that drives a port register more
than 35 ps after the mean is fed from just below the tree's root buffer
through repeaters of its own (``BUFx12``, 60 um apart, shared by leaves
within 30 um), and a port leaf that is then more than 35 ps early gets delay
buffers in front of it.
On run 14's placement this gave port leaves from 431.2 to 502.0 ps against a
mean of 456.4 ps at the tree stage (42 leaves fed, 25 repeaters, 41 delay
buffers), where the other trials left the latest at 568 to 614 ps; it has
not yet been routed.
The 35 ps leave the routed tree 24 ps of the limit.
In both levels the SRAMs' clock pins are leaves of the register tree, so the
skew between a macro and the grant and response registers is that of one
tree, and each SRAM is clocked about 60 ps ahead of the registers' mean where
the tree allows it, because its read data starts the longest stage.
The tree builder is given the root and every gated net by name, since with
named roots it builds no tree for a net that is left out.
In a bank the clock enters on the north edge, close to the macros' clock pins
at the north end of their pin edges.
Clock gates are instantiated through the clock-gate wrapper on an ASAP7
``ICG`` cell, with its ``SE`` pin on ``test_mode``.
The lookup captures' hold counts from the mean arrival at those captures with
a minimum input delay of 0 ps, so a capture clocked later than that mean needs
as much delay in front of it.
Placement sees ideal clocks, so the lookup inputs are repaired there once
with the routed spread of their captures' clock as margin (60 ps, from the
59.9 ps measured at SS on run 09), and the later stages repair hold with
the propagated tree.

Registers that load on a port's valid (the lookup, update and context-switch
captures) use a load enable rather than a clock gate, because a gate is
clocked about 265 ps ahead of the registers that the port budgets count from,
so its enable would have to arrive that much earlier than the register's data.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins, and each is
synchronized by two flops of its own domain, for assertion and release.
Every flop has a synchronous reset, because ASAP7's scan flops have no
asynchronous one, so both clocks must run while a reset is held.
The banks receive the synchronized core reset as a registered input, so they
are reset one cycle after the top, and that reset is timed as an ordinary
crossing.
The two resets are independent, and their effects are defined in the
Interface specification.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` at 1,176 ps, ``cfg_clk`` at 10 ns
   * - shift
     - 1
     - 1
     - both at 10 ns

The design has full scan.
Every flop is a muxed-D ``SDFH`` flop, whose output inverts, and the chains
are stitched after synthesis.
A chain stays in one clock domain and never ends on the first stage of a
synchronizer.
``test_mode`` holds every clock gate open through the gate's ``SE`` pin.

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 44

   * - chains
     - ``scan_in`` bits
     - clock
     - flops (estimate)
   * - four in each bank
     - ``4b+3`` to ``4b``
     - ``clk``
     - about 3,500 per bank, under 900 per chain
   * - three at the top
     - 18 to 16
     - ``clk``
     - about 3,300, about 1,100 per chain
   * - one at the top
     - 19
     - ``cfg_clk``
     - under 100

A bank's flops are mostly the pseudo-LRU array (1,792), the update buffer
(576), the engines' read-modify-write words (768) and the port registers
(223).
The top's are mostly the context table (1,056), the indirect update buffer
(576) and the slot addresses carried from edge 1 to edge 6.
Every chain is therefore under about 1,200 flops, which is 12 us per load at
100 MHz.

Power and IR drop
-----------------

The static IR-drop limit is 3% per rail.
The drops of the two levels add along the path from the top's M9 straps to a
bank's cells, so the limit is divided between them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 38 36

   * - level
     - share
     - load
     - measured from
   * - ``btb_top``
     - 2%
     - its cells, the two indirect macros and the four banks
     - source points every 50 um along each M9 strap
   * - ``btb_bank``
     - 1%
     - its cells and four macros
     - its M6 supply pins
   * - block
     - 3%
     -
     -

Every macro is taken at 4 mW, so a bank's macros draw 16 mW and the block's
18 macros 72 mW.
The source points model the places where the chip's grid lands on the top's
M9 straps.
The top takes the larger share because its grid carries the current of the
four banks as well as its own, down through M9, M8 and M7 to the banks' pins,
while a bank's grid carries only its own.
A timing abstract carries no current, so each ``btb_bank`` instance at the
top draws the power of the bank's own sign-off run at its M6 supply pins,
which is the sign-off command's default for a hardened block.
That run counts the bank's four macros at 4 mW each and its cells at the
activity of the workload run.
The top's supply is fed at 110 points a rail, 50 um apart along each M9
strap, and ``scripts/ir_sources.tcl`` writes them from the top's grid.

The banks draw 114 of the top's 132 mW through their M6 pins, so the top's
grid is sized for them rather than for its own cells.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M7
     - 0.544
     - 2.7 over the banks, 10.8 elsewhere
     - joins M8 to the banks' M6 pins
   * - M8
     - 2.0
     - 8.0
     - spreads the current of each M9 strap, and carries no signal
   * - M9
     - 2.0
     - 25
     - carries the bumps, 50 um apart along each strap

Note that the solver lets a hardened block's current enter at the middle of
each of its supply pin shapes, so a bank's 41 mA enters along the bank's
vertical centre line rather than across its area.
With the first grid (M7 every 10.8 um, M8 and M9 1.6 um wide every 25 um)
the drop at a bank came out 14 mV larger than at the worst standard cell
(3.58% in all, run 09).
The dense M7 straps over the banks carry that current to the pins in more
places, and the dense M8 straps spread it from the bumps.
M7 keeps its 10.8 um pitch in the columns and bands, where it routes signals.
The grid was chosen on the power-grid database with only the macros drawing
current, where the drop fell from 3.58% to 1.22% (run 12).

ECO revision
------------

The ECO changes each bank's arbitration and nothing at the top.
While a pass is active in the bank, every cycle that does not grant the
walker counts as denied, and the count restarts at zero when the pass starts
and at every walker grant.
In a cycle in which the walker requests a slot and the count is 16, the walker
is granted over lookup and update engine.
The refused lookup returns without ``rsp_valid``, so the top raises the
existing replay output for its slot.
The count is held in five flops, and a sixth holds the count's arrival at
the limit, loaded from the count's next value, so that the forced slot comes
from a register: it steers the macros' address, enables and write data, and
a compare of the count in front of them missed setup by 104 ps (run 17b).
The patch adds 61 cells to a bank and its repair five more (run 17d), against
the 200 cells that may be added or moved, and the flops join an existing
clock leaf and scan chain 0.
The base placement and clock tree stay frozen, and the ECO is a script on the
routed base database, proved equivalent to the changed RTL.

Sweep time
~~~~~~~~~~

With lookups and updates to one bank in every cycle, its walker gets only
forced slots.
After a grant the count rises in each of the next 16 cycles, including the
cycle after a read in which the walker does not yet request its write, so the
next forced slot comes 17 cycles after the last.
A set needs a read and a write, and rule 2 can only remove the write, so it
costs at most two forced slots.
A pass therefore takes at most 256 x 2 x 17 = 8,704 cycles once the walker is
busy.
The start reaches the bank's input register two cycles after the pass starts,
the walker is busy from the next cycle, and the top sees ``sweep_done`` in the
cycle after the last grant.
``SWEEP_LEN_b`` is therefore at most 8,707 cycles, 293 under the 9,000-cycle
requirement.
With an idle bank a set takes 3 cycles, and a pass about 771.

The count must not restart at the read-to-write turnaround.
A count of consecutive denied requests would restart in the cycle after each
read, in which the walker does not request, so its write would wait 18 cycles
and a set would cost 35 cycles, 8,960 in all, leaving under 40 cycles for the
start and end latency.
If the walker also waited one cycle after each write before requesting its
next read, a set would cost 36 cycles and a pass 9,216, over the
requirement.

A forced slot refuses a lookup only when one is requested in that cycle, and
a pass has at most 512 forced slots in a bank (256 in a clearing pass).
A walker that finds an idle slot is granted it and restarts the count, so
forced slots appear only while lookups and updates take nearly every slot of
the bank.

Sign-off
--------

``btb_bank`` and ``btb_top`` are each signed off against the limits of their
level, in the base and the ECO revision.
The limits hold the kit, the clocks by mode, the top's port budgets, the cell
ceilings, the routing layers, the IR-drop share, the macro power, and goals of
at least 2.0 lookups per cycle over a sustained stream of pairs to distinct
banks and at most 6 cycles of lookup latency.
The outlines join them at RTL freeze.
Utilization, channel widths, pin sides, macro orientation, the SLVT share (at
most 35% of cells, LVT unrestricted), clock skew and insertion delay, flat
timing across the hierarchy, scan shift, the four-state reset check and the
sweep time are measured by the project's own scripts.
