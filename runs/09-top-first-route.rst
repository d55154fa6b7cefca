Run 09: the top's first routed pass and its first full sign-off
===============================================================

The top was built from synthesis to GDS on the views of the routed bank of
run 07 (slow insertion 222.9 ps), with the scripts of commit 84a691f, and
``signoff run signoff/btb_top.toml --record`` was started on the result.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - +51.9
     - 0
     - +6.0 (FF)
     - 15,917 cells, utilization 52.17%, SLVT 7.4%
   * - clock tree, after repair
     - +3.4
     - 0
     - -24.3 (FF)
     - register tree delayed one buffer: top 525 ps, banks 470 ps
   * - global route, before repair
     - -277.6
     - -9,009
     - -35.0 (FF)
     - no overflow (total usage 5.15%)
   * - global route, after repair
     - -115.2
     - -660.3
     - +11.2 (FF)
     -
   * - detailed route, extracted
     - -81.2
     - -355.1
     - -22.7 (SS)
     - 0 router violations, 41 minutes on 8 threads

The worst paths run from the top's registers into the banks' inputs, for
example::

   u_update_in.indirect_target[24]$_SDFFE_PP0P_/CLK   clock network delay 673.0
   u_bank2/upd_target[23] (btb_bank)                  1601.4 data arrival
   u_bank2/clk                                        clock network delay 228.5
   slack (VIOLATED)                                   -115.2

A register of the top is clocked 673 ps after the edge and the bank's pin
229 ps after it, so with the bank's own 223 ps tree the bank's registers see
the edge about 220 ps before the register that launches into them. Measured
on the legalised tree, the top's registers averaged about 620 ps against the
banks' 460 ps, although the balance loop inside the clock-tree stage, run
before legalisation, had seen 525 against 470. The stage
``flow/btb_top/clock_balance.tcl`` now measures after legalisation and delays
each bank's branch with small buffers next to its pin buffer; on this run's
clock-tree database it reached 584.5 against 590.4 ps in five steps and gave
+9.5 ps setup and +6.0 ps hold after repair. It is in ``make`` for the next
run.

The picture of the routed top shows the top's own logic almost entirely in
the east column. The plan puts the input registers, context table, dead mask
and walker control in the west column, so the lookup inputs now cross the
die along the middle channel before their capture registers. No region holds
those cells west yet.

Sign-off (``signoff run signoff/btb_top.toml --record``, 47 minutes to the
timing results)::

   PASS  lock, size, equiv, design, rtl, bench (16 of 16), coverage, mutants,
         placement, grid, drc, parasitics, corners, lvs, constrained,
         exceptions, sdc
   FAIL  structure   unread_input: lookup_addr_0[0], lookup_addr_1[0], upd_pc[0]
   FAIL  crossings   unlisted/func: 3284 crossings with no [[crossing]] entry
   FAIL  gatesim     pending/*: nothing fails under the pending row btb_top:gatesim
   FAIL  slack       setup/func/SS: -0.081229 ns, u_update_in.indirect_target[24]$_SDFFE_PP0P_/QN
                     to u_bank2/upd_target[23]; 13 of 8478 endpoints miss
                     hold/func/SS: -0.029798 ns, lookup_addr_0[1] to
                     u_lookup_in.g_capture[0].offset[0]$_SDFFE_PP0P_/D; 65 endpoints miss
                     hold/func/FF: -0.011428 ns; 28 endpoints miss
   FAIL  electrical  slew/func/SS: 93 pins over; worst rebuffer8697/A 0.6434 ns (at most 0.32)
                     capacitance/func/SS: 9 pins over; worst place4859/Y 104.4 fF (at most 92.16)
   FAIL  clocks      slew/func/TT: 96.678 ps (at most 60), u_regs.core_read_data[24]$_DFF_P_/CLK;
                     8 of 3707 pins over

Port skew passed. The unread inputs are address bit 0, which the
specification ignores, and are now allowed with that reason; the register
port's request, acknowledge and held data are now listed as crossings; the
stale pending row is removed. The slew and capacitance misses are on the long
nets that cross the die from the east column to the banks and the west pins,
a consequence of the logic placed in the east column. The hold misses are at
the lookup capture registers, which stand in the east column at the end of
a long input wire while the port's minimum delay counts from the mean
arrival.
