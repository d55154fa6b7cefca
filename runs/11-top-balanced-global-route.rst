Run 11: the top's clock balance stage, judged at global route
=============================================================

The top was rebuilt from its clock tree on the bank views of run 10 (slow
insertion 229.9 ps), with the balance stage of ``flow/btb_top/clock_balance.tcl``
between the tree and global routing, and stopped after global routing because
the session had no time left for detailed routing and sign-off.

The stage delayed each bank's branch by four ``BUFx4`` steps of about 25 ps::

   balance step 0: top registers 586.7 ps, bank registers 470.1 ps at the slow corner
   balance step 4: top registers 584.5 ps, bank registers 571.8 ps at the slow corner

.. list-table::
   :header-rows: 1

   * - top, slow corner setup / fast corner hold (ps)
     - run 09
     - run 11
   * - clock tree, after repair
     - +3.4 / -24.3
     - -9.2 / -24.3
   * - balance stage, after repair
     - --
     - +11.5 / +6.0
   * - global route, before repair
     - -277.6 / -35.0
     - -191.9 / -0.5
   * - global route, after repair
     - -115.2 / +11.2
     - -68.7 / +11.9

Global routing had no overflow (total usage 5.15%). The balance took 86 ps
off the worst path at global route, and the remaining misses are the same
family of paths: registers of the update input, placed in the east column,
into the west banks' ``upd_target`` pins, with up to six hold buffers left on
them from the earlier hold repair and 300 um of wire::

   u_update_in.indirect_target[31]$_SDFFE_PP0P_/CLK   clock network delay 670.7
   u_bank2/upd_target[30] (btb_bank)                  1630.6 data arrival
   u_bank2/clk                                        clock network delay 320.2
   slack (VIOLATED)                                   -68.7

The next fix is therefore the placement of the top's own logic: a region
that holds the input registers, update input, context table and walker
control in the west column, as the plan lays them out. Detailed routing,
the clock ECO and sign-off of this run were not done.
