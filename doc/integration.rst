Integration notes
=================

Dschang-BTB is delivered as one hard block, ``btb_top``, which contains the
four bank partitions ``btb_bank``.
One block is placed beside each core's fetch unit, with fetch to the west and
the target queue to the east.
It is delivered in two revisions.
The base revision gives the invalidation walker only idle bank slots, and the
ECO revision forces a walker slot after 16 denied cycles, which adds replays
under saturation.
Both are signed off against the same limits, and the chip uses one of them.
The ports and registers are defined in the Interface specification, and the
sizes, budgets and clocking are derived in the Design plan.

Views
-----

Every view below is delivered for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - layout of ``btb_top`` with the four banks and all macros merged
   * - LEF
     - abstract of ``btb_top`` with its outline, pins on their edges and
       routing obstructions
   * - Liberty
     - timing model of ``btb_top`` at SS (0.63 V, 100 C) and at FF
   * - netlist
     - Verilog of ``btb_top`` and ``btb_bank`` after scan stitching
   * - SPEF
     - parasitics of each level, for each corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - routed databases
     - the OpenROAD databases of ``btb_bank`` and ``btb_top``

The ECO revision changes only the banks, so its ``btb_top`` differs from the
base revision in the bank views and in the scan chain lengths.

Placement
---------

The outline is about 505 by 252 um, derived from the cell estimates.
It is fixed from measured areas at RTL freeze, and the delivered LEF is the
reference.
The block is placed R0 or MX, so that lookups face fetch and predictions face
the target queue.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - west
     - ``lookup_*``
   * - east
     - ``pred_*``
   * - south
     - ``upd_*``, ``ctx_*``, ``clk``, ``rst_n``
   * - north
     - ``cfg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The block routes signals on M1 to M7 and carries power on M8 and M9, so chip
signals are routed around it.
Every output is driven by a register and every input is captured by one, and
the chip must meet the port budgets given in the Design plan (section "Port
budgets") from its side.
Those budgets count from the mean clock arrival at the block's port registers.

Clocks
------

``clk`` runs at 850 MHz and ``cfg_clk`` at 100 MHz, with no phase relation
between them.
Both clocks run at 100 MHz in shift mode.
The block synchronizes every crossing between them itself.
Its clock insertion delay is given in its Liberty view, and the chip's clock
tree is balanced against it.
The block assumes 35 ps of setup uncertainty and 8 ps of hold uncertainty.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins, and
they are synchronized inside, for assertion and release.
Every flop is reset synchronously, so each clock must run while its reset is
held.
``rst_n`` must be held low for at least 4 ``clk`` cycles and ``cfg_rst_n`` for
at least 2 ``cfg_clk`` cycles.
The two resets are independent and can be applied in either order.

Lookups and context switches are accepted in the first cycle after the core
reset, and ``upd_ready`` is first high in the second.
Every tag is dead after a core reset, and a clearing pass writes every bank
set and indirect set, so lookups miss until it ends.
That takes about 260 cycles when fetch leaves the banks idle, and longer
while it looks up.
A register request that arrives during a core reset is acknowledged after the
reset ends.

Port obligations
----------------

Fetch and retire must keep these rules.

* A prediction returns six cycles after its lookup.
  A slot returned with ``pred_replay_N`` high was not looked up and must be
  presented again.
  This happens to slot 1 when both slots name one bank.
* ``upd_valid`` and every ``upd_*`` field are held until the update is
  accepted, in a cycle in which ``upd_ready`` is high.
  ``upd_ready`` can stay low for a long time, because one full bank holds
  back updates to every bank.
* A context switch is presented only after the last update of the old
  context, which must be accepted no later than the cycle in which
  ``ctx_valid`` is high.
  Lookups presented from the second cycle after the switch use the new
  context, and those of the switch cycle and the next use the old one.
* ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are held until
  ``cfg_ack`` is high, and ``cfg_req`` is raised again only after
  ``cfg_ack`` has fallen.

Power
-----

The block has one supply, connected where the chip's grid lands on the top's
M9 straps, and those landing points must be at most 50 um apart along each
strap.
The block's 3% of static IR drop (2% at the top and 1% in a bank) is counted
from those points.
The chip's own drop up to them is outside the block's share.
The 18 macros are taken at 4 mW each, or 72 mW in all, and cell power will be
given from the workload run's activity once it has been measured.

Scan and test
-------------

The block has 20 full-scan chains, four in each bank and four at the top.
Chains 0 to 18 are clocked by ``clk`` and chain 19 by ``cfg_clk``.
Shift mode has ``scan_en`` and ``test_mode`` high and both clocks at
100 MHz, and ``test_mode`` holds every clock gate open.
The scan flops invert, so a chain's output is inverted when its length is
odd.
The chain lengths are given with each revision's netlist, and they differ
between revisions.
The macros are not in the chains.

Known limits
------------

* The macro's Liberty view is typical only.
  The block's SS timing uses that view derated by 40% late and 10% early, so
  the slow-corner margins around the macros are estimates.
* The outline and the power rest on the cell estimates, and the stage
  budgets on the macro's view, until measured figures replace them.
  They are marked as estimates in the Design plan.
* The top's IR-drop check with the banks' load has not been run yet.
* In the base revision a bank that receives a lookup or an update in every
  cycle gives the walker no slot, so a pass can stall, and a recycled
  context gets no hits until it ends.

ECO revision and fetch
----------------------

In the ECO revision, while a pass runs, a bank whose slot has been taken by
lookups and updates for 16 cycles grants the walker.
A lookup refused in this way returns with ``pred_replay_N`` high and
``pred_hit_N`` low, in either slot, so fetch sees replays on slot 0 as well.
A bank refuses at most 512 lookups in a pass (256 in a clearing pass), and at
most one in 17 cycles.
Outside a pass, and while the walker finds idle slots, nothing changes.
In return every bank finishes a pass within 8,707 cycles under full load,
against the 9,000 cycles required.
