Run 13: the top with its update input and register port held in the bands
=========================================================================

Run 13 rebuilt the top from its floorplan on the bank of run 10, with the new
grid of run 12 and two placement regions: the south band for the update input
(119 registers) and the north band for the register port and configuration
registers (381). The west column was left free.

.. list-table::
   :header-rows: 1

   * - top, slow corner setup / fast corner hold (ps)
     - run 11
     - run 13
   * - placement, ideal clocks
     - +51.9 / +6.0
     - +93.1 / +6.0
   * - clock tree, after repair
     - -9.2 / -24.3
     - -1.5 / +6.0
   * - balance stage, after repair
     - +11.5 / +6.0
     - +33.4 / -0.9
   * - global route, before repair
     - -191.9 / -0.5
     - -78.0 / -12.6
   * - global route, after repair
     - -68.7 / +11.9
     - -17.0 / +7.3
   * - detailed route, extracted
     - --
     - -14.7 / -4.5 (slow corner hold -6.9)

Global routing converged with no overflow (usage 5.65%). The balance stage
delayed each bank's branch five steps, to 598.8 ps against the top's
605.1 ps. The worst path after detailed routing runs from the context
table's dead mask, placed in the west column by the placer itself, into
``u_bank0``::

   Startpoint: u_context.dead_mask[9]$_SDFF_PP1_
   Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
   -14.7   slack (VIOLATED)

Detailed routing took 51 minutes on 8 threads and ended with no violation.
The clock ECO stage then stopped in its detailed route::

   [ERROR DRT-1231] Pin u_context.g_entry\[13\].pair\[27\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_indirect.u_walker.write_data\[187\]$_SDFF_PP0_/D does not have access point

Both pins sit next to hold buffers that the stage had just placed, on nets
that it had not changed. The top's stage now clears the wires of the named
cells' nets and routes again (``flow/btb_top/clock_eco.tcl``).

The first run of that wrapper read the two pins from the stage's log but
stopped again, after the same 35 minutes, with ``no cell for
u_context.g_entry\[13\].pair\[27\]$_DFF_P_/SI``: the database keeps the
escapes that the router prints. The cell is now looked up by the printed name
first (213a82b), and the stage was started again. It stopped on the same two
pins after the same time, cleared the six signal nets of their cells and
began a second route. That route stopped on a third pin
(``u_indirect.u_walker.write_data\[128\]$_SDFF_PP0_/D``) after its second
attempt, and the stage was stopped there: it had rerouted 3,314 nets, most of
them for 269 hold buffers repaired on placement parasitics.

Run 13 was finished instead with the top's new post-route stage
(``flow/btb_top/eco.tcl``, run by hand on run 13's routed database at 4
threads, then fill and GDS as in the flow). It buffered the same 63 far
clock nets, swapped three cells for setup and placed 269 hold buffers on the
routed parasitics, and rerouted 335 nets with no violation left. The flow's
report after fill read -8.7 ps setup at SS (TNS -173.6 ps) and +4.6 ps hold
at FF.

Sign-off was run on the classes that run 09 had failed (``--only
slack,electrical,clocks,ir,levels``), so its verdict is no sign-off:

.. list-table::
   :header-rows: 1

   * - class
     - run 09 sign-off
     - run 13 sign-off
   * - slack
     - setup -81.2 ps, hold -29.8 ps (SS), -11.4 ps (FF)
     - passes (setup +4.5 ps, hold +4.8 ps)
   * - electrical
     - 93 slew and 9 capacitance misses
     - 122 slew misses at SS (worst 478.8 ps on ``place4905/A``), 9
       capacitance misses (worst 102.5 fF)
   * - clocks
     - clock-pin slew 96.7 ps at TT on 8 registers
     - clock-pin slew 74.9 ps at TT on 2 pins, port skew 72.7 ps at SS
       (limit 58.8 ps)
   * - ir
     - 3.58% VDD, 3.16% VSS
     - passes, 0.97% VDD and 0.96% VSS
   * - levels
     - read the bank's failing report of run 07
     - passes on the bank's run 10

Run 14 is the answer to the electrical misses, which run 13 shares with run
09.

The top's views were written by ``flow/handoff.tcl`` by hand from run 09's
final database, one session for the fast corner and one for the slow corner
(35 s each), to try the new ``make handoff-top`` rule: the slow session wrote
``btb_top.lef`` (548.64 by 276.48 um) and each wrote its Liberty view and
insertion delay (502.0 ps at the slow corner). Run 13's views and its
sign-off were not reached in this session.
