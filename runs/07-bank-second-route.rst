Run 07: the bank routed with the repaired flow
==============================================

The bank was rebuilt from placement with the scripts of commit 84a691f: the
scan-enable and test-mode nets buffered by ``repair_design`` with their case
analysis lifted, smaller leaf clusters in the clock tree, clock gates held
only while setup is repaired, and fill cells of both Vt flavours.
``signoff run signoff/btb_bank.toml --record`` then ran every check.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - note
   * - placement
     - +153.2
     - +4.9
     - 25,371 cells, utilization 54.07%, SLVT 12.2%
   * - clock tree, after repair
     - +118.2
     - -5.3
     - two endpoints left for global route
   * - global route, after repair
     - +66.5
     - +12.0
     - no overflow (total usage 17.95%)
   * - detailed route, extracted
     - +63.4
     - +3.6
     - 0 router violations, 39 minutes on 8 threads
   * - sign-off
     - +63.4
     - +2.2
     - every mode and corner

Sign-off passed 26 checks, among them electrical (the 3,260 scan-enable
slew misses of run 06 are gone), slack, drc, lvs, routing, gatesim, power
(28.6 mW) and ir (0.47% against 1%), and mutants once the bank's draw ran
every bench run. One check failed::

   FAIL  clocks   slew/func/TT: 93.279 ps (at most 60), u_plru.g_group[0].g_row[0].row[0]$_SDFF_PP0_/CLK; 55 of 3250 pins over

The smaller clusters did not help. The tree builder drives the registers of
a gated pseudo-LRU group from its branch buffers, and a group's 112 registers
are spread over the array, so 61 leaf nets had their driver 10 to 53 um from
their registers' centre (up to 16.6 fF of wire for 16 sinks). The scripted
ECO stage ``flow/clock_eco.tcl`` puts a buffer at the centre of each such
net on the routed database, repairs the hold that the later clock costs, and
routes the changed nets again. A trial without the hold repair gave setup
+62.5 ps and hold -13.1 ps at FF, so the hold repair was added before the
stage went into ``make``.
