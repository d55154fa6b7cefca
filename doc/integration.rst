Integration notes
=================

Dschang-BTB is delivered as one hard block, ``btb_top``, which contains four
copies of the bank partition ``btb_bank``.
One block is placed beside each core's fetch unit, with fetch to the west and
the target queue to the east.
It is delivered in two revisions.
The base revision gives the invalidation walker only idle bank slots, and the
ECO revision forces a walker slot after 16 denied cycles, which adds replays
under saturation.
Both are signed off against the same limits, and the chip uses one of them.
The ports and registers are defined in the Interface specification, and the
sizes, budgets and clocking are derived in the Design plan.
Figures below are from the sign-off of the base revision's run 16d (top) and
run 10 (bank) unless stated otherwise.

Views
-----

``make handoff`` builds every view below for both revisions and both levels.
The base revision's files are under ``build/btb_bank/handoff`` and
``build/btb_top/handoff``, the ECO revision's under ``build/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - layout of the level with every macro merged (``btb_top.gds`` holds the
       four banks)
   * - LEF
     - abstract of the level: outline, pins with their layers, supply pins
       and routing obstructions
   * - Liberty
     - timing model at SS (0.63 V, 100 C), TT and FF, each written in an
       OpenROAD session of its own from the routed database and extracted
       parasitics
   * - netlist
     - Verilog after scan stitching and layout, fill and tap cells left out
   * - SPEF
     - extracted parasitics for SS, TT and FF (the kit has one rule set, so the
       three files are equal)
   * - SDC
     - the ``func`` and ``shift`` constraints of the level
   * - database
     - the routed OpenROAD database of the level

Every Liberty view is timed from the level's ``func`` constraints without
``set_driving_cell`` and ``set_load``, because ``write_timing_model`` would
count both into every arc.

The top
-------

The outline is 548.64 by 276.48 um (151,688 um2).
The block is placed R0 or MX, so that lookups face fetch and predictions face
the target queue.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``lookup_valid_0/1``, ``lookup_addr_0/1`` (48 bits each)
   * - east
     - M4
     - ``pred_*`` of both slots
   * - south
     - M5
     - ``upd_*``, ``ctx_*``, ``clk``, ``rst_n``
   * - north
     - M5
     - ``cfg_*``, ``cfg_clk``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``

Signals are routed on M2 to M7 inside the block.
``VDD`` and ``VSS`` are M9 straps across the whole block, and the chip's grid
lands on them.
Chip signals are routed around the block or above M7.

The bank partition
------------------

The bank is 168.048 by 106.38 um and is placed four times inside the top.
It is delivered because the top's views and GDS are built from it, and it is
never placed by the chip.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``req_*``, ``upd_*`` inputs, ``sweep_start``, ``sweep_clear``,
       ``sweep_mask``, ``sweep_dead``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[3:0]``
   * - east
     - M4
     - ``rsp_*``, ``upd_credit``, ``sweep_done``, ``scan_out[3:0]``
   * - north
     - M5
     - ``clk``
   * - top
     - M6
     - ``VDD``, ``VSS`` straps, joined from the top's M7

Every bank input is captured by a register beside its pin and every output is
driven by one.
The bank's Liberty assumes that the top takes 764 ps (65% of the period) of
each crossing for its own register, its logic and the wire, so each input
and output of the bank is constrained at 764 ps from the mean clock arrival
at the bank's registers in ``func``, and at 6.5 ns in ``shift``.
The views hold checks at input transitions from 0 to 320 ps, and each input
is limited to 320 ps.

.. list-table::
   :header-rows: 1

   * - mean clock arrival at the bank's registers, from its ``clk`` pin (ps)
     - SS
     - TT
     - FF
   * - run 10
     - 229.9
     - 174.4
     - 142.6

The top's constraints give back what the view leaves out (the bank's own OCV
as uncertainty on each bank's clock pin, and derates on the bank instances
for the spread of its clock-to-output arcs), as the Design plan derives in
section "Bank timing views".

Clocks
------

``clk`` runs at 850 MHz (1,176 ps) and ``cfg_clk`` at 100 MHz, with no phase
relation between them.
The block synchronizes every crossing between them itself.
The chip's tree is balanced against the block's insertion delay, the mean
clock arrival at the top's registers from the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - insertion of ``clk`` (ps), run 16d
     - SS
     - TT
     - FF
   * - mean at the top's registers
     - 403.7
     - 309.3
     - 256.9

The block assumes 35 ps of setup and 8 ps of hold uncertainty at its pins.
The port registers sit within 58.8 ps (5% of the period) of the mean: the
farthest port register in run 16d was 52.9 ps from it at SS.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - mode
     - constraints
   * - ``func``
     - ``clk`` at 1,176 ps and ``cfg_clk`` at 10 ns, ``scan_en`` and
       ``test_mode`` held at 0. Input and output delays count from the mean
       clock arrival at the block's registers: lookup inputs 530 ps,
       context switch 470 ps, update inputs 640 ps, ``upd_ready`` 640 ps,
       predictions 590 ps, minimum 0 ps. The register port has 4 ns each way
       on ``cfg_clk``. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
       every output carries 5 fF.
   * - ``shift``
     - both clocks at 10 ns, ``scan_en`` held at 1, 4 ns each way on every
       port. ``test_mode`` is high in this mode but is left free in the
       constraints, because with the clock gates' ``SE`` held at 1 the timer
       passes no clock through them and the gated flops would go untimed. At
       the top it reaches clock gates of both clocks, so like the resets it
       has no port budget and is bounded to 1,176 ps from the pin.
   * - both
     - the two clocks are asynchronous; the register port's request, address
       and data into ``clk`` and the acknowledge and read data back are each
       bounded by ``set_max_delay`` of one ``clk`` period and have no hold
       check, because they are used only after a two-flop synchronizer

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
  This happens to slot 1 when both slots name one bank, and in the ECO
  revision to either slot when a bank forces a walker slot.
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
from those points; sign-off measured 0.97% at the top (run 16d) and 0.48% in
the bank (run 10).

.. list-table::
   :header-rows: 1

   * - power at TT, workload activity (mW)
     - total
     - macros
     - leakage
   * - ``btb_bank``, run 10
     - 28.6
     - 25.8
     - 0.59
   * - ``btb_top``, run 16d
     - 133.0
     - 127.3
     - 0.31

Both figures rest on the macro's typical-only Liberty view, so they are
estimates.
Leakage at SS is several times the TT figure.

Scan and test
-------------

The block has 20 full-scan chains.
``scan_in[4b+k]`` and ``scan_out[4b+k]`` are chain k of bank b, and chains 16
to 18 belong to the top's ``clk`` registers and chain 19 to its ``cfg_clk``
registers.
Shift mode has ``scan_en`` and ``test_mode`` high and both clocks at
100 MHz, and ``test_mode`` holds every clock gate open.
The scan flops invert, so a chain's output is inverted when its length is
odd.
The macros are not in the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - base revision
     - ECO revision
   * - 0 of each bank
     - 813
     - 819
   * - 1, 2, 3 of each bank
     - 812, 813, 812
     - 812, 813, 812
   * - 16, 17, 18
     - 1,209 each
     - 1,209 each
   * - 19
     - 80
     - 80

Estimates
---------

* The macro's Liberty view is typical only.
  The block's SS and FF timing uses that view derated by 40% late and 10%
  early, so every margin of a path that starts or ends at a macro is an
  estimate, and so is the macro power.
* The bank's timing views carry the corrections that the Design plan
  derives, which were measured against flat timing of run 14's global-route
  database.
  ``make flat-timing`` times both netlists together on the final databases
  and is the reference for the crossings: on run 16d with run 10's banks it
  passes (SS setup +8.7 ps, FF hold +8.7 ps), and the views were pessimistic
  by 0.9 to 12.5 ps on each of the 160 crossing paths compared.

ECO revision and fetch
----------------------

The ECO revision changes only the banks' slot grant, and the top's layout is
the base revision's.
While a pass runs, a bank whose slot has been taken by lookups and updates for
16 cycles grants the walker.
A lookup refused in this way returns with ``pred_replay_N`` high and
``pred_hit_N`` low, in either slot, so fetch sees replays on slot 0 as well.
A bank refuses at most 512 lookups in a pass (256 in a clearing pass), and at
most one in 17 cycles.
Outside a pass, and while the walker finds idle slots, nothing changes.
In return every bank finishes a pass within 8,707 cycles under full load,
against the 9,000 cycles required; the testbench measured 8,707 with a lookup
and a waiting update in every cycle.
The ECO bank adds six flops to chain 0 of each bank, and its views replace
the base bank's at the top.
In the base revision a bank that receives a lookup or an update-engine
request in every cycle gives the walker no slot, so a pass can stall, and a
recycled context gets no hits until it ends.
