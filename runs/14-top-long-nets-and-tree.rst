Run 14: the top with long nets buffered by length and its trees built to the slew target
=====================================================================================

Run 13's worst path after detailed routing was an electrical fault rather than
a placement one. The dead mask into ``u_bank0`` and ``u_bank2`` ran 420 um
round the west banks from one ``BUFx3``, and the wire alone took 465 ps::

   2   94.5  369.1   62.0 1096.2 ^ place4851/Y (BUFx3_ASAP7_75t_L)
             1391.8  465.1 1561.4 ^ u_bank0/sweep_dead[9] (btb_bank)
   -14.7   slack (VIOLATED)

The resizer had no wire-length limit, and the bank view's input pins carry no
slew limit of their own. Run 14 rebuilt the top from global placement with
these changes, all in the top's own scripts, so the bank is unchanged:

- ``repair_design -max_wire_length 120`` at placement and on the global
  routes (``flow/btb_top/repair.tcl``), derived in the plan ("Eastward nets").
- The lookup inputs' hold repaired once at placement with 60 ps of margin, the
  routed spread of their captures' clock.
- Leaf buffers at the tree stage for gated register groups more than 10 um
  from their driver (59 nets), which the post-route stage had done before.
- The register tree delayed only while it is earlier than the banks'
  registers by more than half the last step. At the tree stage it stood
  30.0 ps early (451.9 against 481.9 ps), so no delay was added, and the
  balance stage found the two within its window (460.5 against 477.8 ps) and
  delayed no bank branch. Run 13 had added 80 ps to the top and 125 ps to
  every bank branch.
- The east SRAM's clock tap stops climbing the tree where its buffer's input
  slew passes 75 ps at SS. A first trial without that rule took the register
  tree's root net and got 431 ps of slew at global route. With it the SRAM
  is clocked at 610.6 ps, 150 ps after the registers, which costs only the
  stage from its read data (+171.9 ps left at global route).
- A post-route stage of the top's own (``flow/btb_top/eco.tcl``) that repairs
  setup and hold on the routed parasitics together with the far clock nets,
  and reroutes only the changed nets.

Where the context table and walker control go was judged at global routing on
the same scripts (trials at 4 threads, otherwise identical up to the tree):

.. list-table::
   :header-rows: 1

   * - context table and walker control
     - overflow
     - wire length (um)
     - setup at SS after repair (ps)
   * - east column, placed freely
     - 0
     - 414,880
     - -5.6
   * - south band region, with the update input
     - in extra iterations at 25 of 50, stopped
     - --
     - --
   * - west column region (run 12)
     - 228,712
     - 769,363
     - --

.. list-table::
   :header-rows: 1

   * - top, SS setup / FF hold (ps)
     - run 13
     - run 14
   * - placement, ideal clocks
     - +93.1 / +6.0
     - +120.6 / +6.0
   * - clock tree, after repair
     - -1.5 / +6.0
     - +0.7 / +6.0
   * - global route, before repair
     - -78.0 / -12.6
     - -71.2 / -6.3
   * - global route, after repair
     - -17.0 / +7.3
     - -16.3 / +7.4
   * - detailed route, extracted
     - -14.7 / -4.5
     - -3.8 / -10.7
   * - far clock nets after routing
     - 63
     - 4

Global routing converged with no overflow (5.71%, 423,893 um). Detailed
routing took 59 minutes on 8 threads and ended with no violation. The one
setup miss after routing is an event counter in the north band fed by a
lookup capture clocked 113 ps later than the counter::

   Startpoint: u_lookup_in.captured_valid[1]$_SDFF_PP0_
   Endpoint: u_regs.g_counter[0].u_counter.count[31]$_SDFF_PP0_
   -3.8   slack (VIOLATED)

The hold misses at FF are the context-switch captures, which the port budget
counts from the mean arrival at the context port registers::

   Startpoint: ctx_asid[4] (input port clocked by clk)
   Endpoint: u_context.switch_pair[4]$_SDFFE_PP0P_
   -10.7   slack (VIOLATED)

The post-route stage found four far clock nets, one setup endpoint (mended by
one threshold-voltage swap) and 281 hold endpoints at its 10 ps margin, and
inserted 302 hold buffers; 304 nets were routed again.

After fill and extraction the flow's own report read +1.6 ps setup and
+16.4 ps hold at SS and +5.9 ps hold at FF.

Clock at the port registers
---------------------------

``make port-clock`` on run 14's final databases (SS, then FF):

.. list-table::
   :header-rows: 1

   * - top port registers
     - run 09
     - run 14
   * - mean insertion, SS / FF (ps)
     - 556.1 / 359.8
     - 462.8 / 291.7
   * - widest interface spread, SS / FF (ps)
     - 59.9 / 40.6 (update input)
     - 62.5 / 32.1 (lookup input)
   * - interfaces at SS (insertion / spread, ps)
     - --
     - lookup 417.7 / 62.5, prediction 494.7 / 31.2, update 466.2 / 20.3,
       context 512.5 / 4.0

The mean insertion fell by 93 ps at SS, most of it the 80 ps delay step
that the earlier trees took and run 14's did not. The lookup captures are the earliest port registers, and
the context captures the latest, 95 ps apart at SS.

Flat timing against the bank's views
------------------------------------

``make flat-timing`` links both final netlists with each bank copy's
parasitics, one corner a session. It now counts the port budgets from the
top's own registers, as the hierarchical sign-off does; on run 09 the flat
reference had been a bank register 67 ps earlier.

.. list-table::
   :header-rows: 1

   * - flat, worst slack (ps)
     - runs 07 and 09
     - run 14 (banks of run 10)
   * - SS setup
     - -220.3
     - +1.6 (top to top; top to ``u_bank0`` +27.8)
   * - SS hold
     - -95.4
     - +16.4
   * - FF setup
     - +93.4
     - +204.1
   * - FF hold
     - -68.5
     - -4.3 (``u_bank1`` to the merge)

The FF miss runs from a bank's response register into the merge::

   Startpoint: u_bank1/u_compare.rsp_target[31]$_SDFF_PP0_
   Endpoint: u_merge.bank_target[32]$_SDFF_PP0_
   -4.3   slack (VIOLATED)

At SS the west banks' registers are clocked 31 ps after the top's mean and
the east banks' within 2 ps of it; at FF 22 ps and 6 ps.

``scripts/flat_compare.tcl`` times the worst crossing paths flat and then
through the bank's view, and splits the difference into its terms. On run
09's databases the view was optimistic by 88 to 226 ps on the paths into the
banks, almost all of it from the view's ideal input edge against the 1.3 to
1.9 ns slews that run 09 delivered at the bank pins, and 14 to 28 ps from the
bank's own 5% OCV, which ``write_timing_model`` leaves out. The clock
insertion, CRPR, pin capacitance and the view's corner contributed nothing.
Out of the banks the view was optimistic for hold by 15 to 40 ps, because the
views' SDC keeps ``set_load 5``, which ``write_timing_model`` adds into every
clock-to-output arc, and the view has only the latest arc. That is the cause
of run 14's FF miss.

A fix was built and measured on run 14's global-route database (parasitics
estimated, not extracted): views written at seven input transitions from 0 to
320 ps with their checks joined into one table and a 320 ps limit on each
input, no ``set_load`` in the views' SDC, and, in the top's SDC, the bank's
own OCV as extra uncertainty on ``u_bank*/clk`` (SS 23 ps setup and 27 ps
hold, FF 14 and 16 ps) and derates of 0.92 early and 1.13 (SS) or 1.18 (FF)
late on the bank instances. The hierarchical timing then came out pessimistic
on every crossing path timed, by 9.3 to 10.3 ps on the worst setup paths into
the banks at SS and by less than 5 ps elsewhere:

.. list-table::
   :header-rows: 1

   * - view optimistic by (ps), 5 worst paths
     - into the banks, before / with the fix
     - out of the banks, before / with the fix
   * - SS setup
     - +25.4 to +34.6 / -10.3 to -9.3
     - +25.0 / -2.7
   * - SS hold
     - -0.2 to +5.3 / -3.0 to -2.7
     - +27.8 to +28.5 / -4.4 to -3.3
   * - FF setup
     - +16.5 to +23.6 / -4.5 to -3.9
     - +24.8 / -1.2
   * - FF hold
     - +0.3 to +2.1 / -4.2 to -4.1
     - +15.8 to +19.3 / -2.2 to -1.1

The late derate stands in for ``rsp_hit``, the one bank output whose net also
loads logic inside the bank; the view drives the top from the bank's buffer
without that wire, so its setup paths stay 24 to 27 ps optimistic without it.
The lasting fix is a buffer at that pin in the bank. The fix is kept as
``runs/14-bank-views.diff`` and is not yet in the flow: it changes the top's
constraints, so every top stage is rebuilt with it, and neither that run nor
its sign-off has been made. The typical corner and shift mode were not
measured.

Sign-off
--------

The full sign-off of run 14 (``signoff run signoff/btb_top.toml -j 8
--record``) was started from a checkout that still held the earlier copy of
the locked limits, so its ``lock`` item failed; ``signoff run --only lock``
passes at the commit that copied the new lock, and the bank's full run on
the new limits gives SIGNOFF PASS (run 10's database, setup +68.8 ps, hold
+11.6 ps, die area 17,877 um2 against 17,880). The top's verdict was::

   SIGNOFF FAIL btb_top (not signed off): 23 passed; failed: lock, ir, slack, levels; open: clocks, electrical

``slack``, ``ir`` and ``levels`` failed only because their pending rows had
nothing left to fail under, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - class
     - run 09
     - run 13 (partial run)
     - run 14
   * - slack
     - setup -81.2 ps, hold -29.8 ps
     - setup +4.5 ps, hold +4.8 ps
     - setup +1.6 ps, hold +8.0 ps
   * - electrical, slew and capacitance
     - 93 and 9 misses
     - 122 and 9 misses
     - none
   * - electrical, port buffers
     - passes
     - not reached
     - 67 ports meet logic with no buffer between
   * - clocks, clock-pin slew at TT
     - 96.7 ps on 8 registers
     - 74.9 ps on 2 pins
     - 92.6 ps on 3 pins
   * - clocks, port skew at SS (limit 58.8 ps)
     - passes
     - 72.7 ps
     - 95.9 ps, 144 of 373 port registers over
   * - ir, VDD / VSS
     - 3.58% / 3.16%
     - 0.97% / 0.96%
     - 0.97% / 0.96%
   * - levels
     - fails (bank run 07)
     - passes
     - passes
   * - drc, lvs, routing
     - pass
     - not run
     - pass

The port-buffer miss is new: the lookup inputs' hold repair at placement put
hold buffers on the capture branch of 57 ports and left their other loads on
the bare port. The port skew comes from the east column, where the
context-switch captures (514.1 ps) and the prediction registers (up to
499 ps) sit at the ends of the tree's longest last-level wires, against a
mean of 418.2 ps over all the top's registers. One of those branch nets,
``clknet_3_5_0``, also carried the east SRAM's tap 100 um away, 20 leaf
buffers and one register directly, and that register has the worst
clock-pin slew. Run 15 buffers every port at placement, holds the port
registers within 35 ps of the mean at the tree stage, and keeps the SRAM's
tap off branches more than 40 um away.

Port-skew trials at the tree stage
----------------------------------

Each trial ran the top's tree stage alone on run 14's placement (or, for
the first, as run 15's tree stage), and read the latest port register of
each port leaf at SS with placement parasitics against the mean of all the
top's registers:

.. list-table::
   :header-rows: 1

   * - tree stage
     - port leaves, earliest to latest (ps)
     - mean (ps)
   * - late leaves taken one level up the tree (run 15's first tree stage)
     - 439.7 to 569.8, context captures 566 to 570
     - 457.3
   * - the same with a repeater halfway on the longer wire
     - 439.5 to 577.4
     - 456.4
   * - register tree's root moved 120 um east on two trunk buffers
     - up to 613.8
     - 500.0
   * - tree builder with ``-no_obstruction_aware``
     - 441.7 to 570.6
     - 457.1
   * - tree builder with ``-balance_levels``
     - 439.5 to 567.4
     - 456.4
   * - late port leaves fed from below the root through their own repeaters
     - 431.2 to 502.0
     - 456.4

The clock path of a context capture shows why the first five fail: the tree
builder's level-1 and level-2 buffers on its path stand at x 220 to 286 um,
its level-3 buffer at 304 um, a wire buffer at 337 um, and the leaf at
455 um. The last row is in the top's tree stage from 43278a7 and is run
15's; it has not yet been routed.
