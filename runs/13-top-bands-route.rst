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
began a second route, which was still running when this record was written.

The top's views were written by ``flow/handoff.tcl`` by hand from run 09's
final database, one session for the fast corner and one for the slow corner
(35 s each), to try the new ``make handoff-top`` rule: the slow session wrote
``btb_top.lef`` (548.64 by 276.48 um) and each wrote its Liberty view and
insertion delay (502.0 ps at the slow corner). Run 13's views and its
sign-off were not reached in this session.
