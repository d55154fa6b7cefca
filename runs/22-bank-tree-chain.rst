Run 22: the bank's tree built at the tree stage, through the whole chain
========================================================================

Run 22 takes the bank of run 21's second attempt into the flow (2320b68) and
rebuilds what depends on it: the ECO bank, the top on the new bank views
without the late derate of the bank cells, the ECO top, and every sign-off
and own check, by ``make -k -j3 signoff`` at 2320b68. The bank's stages were
not run again: its database had been built at 719b198, whose flow and
constraint files are those of 2320b68, and every stamp of the bank matched
their content, so ``make`` reused them.

The bank's changes against release 1.0 are three (Design plan, Clocks):

- a ``BUFx4`` at ``rsp_hit``'s pin, placed at the placement stage, drives the
  port alone, since that output's net also loads logic inside the bank;
- at the tree stage, a clock net whose registers' centre stands more than
  8 um from its driver gets a ``BUFx8`` leaf at that centre, and a builder's
  ``BUFx8`` with more than 16 registers is made a ``BUFx12``;
- setup is repaired with 20 ps of margin at global route.

Bank
----

.. list-table::
   :header-rows: 1

   * - stage
     - run 10 (release 1.0): setup SS / hold FF (ps)
     - run 22: setup SS / hold FF (ps)
     - note on run 22
   * - clock tree, after repair
     - +118.2 / -5.3
     - +81.5 / -8.8
     - 72 leaf buffers, 17 leaves made ``BUFx12``
   * - global route, after repair
     - +66.5 / +12.0
     - +61.6 / +11.7
     - no setup repair needed
   * - detailed route, extracted
     - +63.4 / +3.6
     - +63.3 / +4.1
     - 2,816 s on 8 threads
   * - post-route clock stage
     - +68.8 / +9.5 (61 nets buffered)
     - +73.7 / +10.4 (1 net buffered)
     - its hold repair at 22 ps of margin removed 2,698 wires for routing
       again; 2,441 s

The one net left for the post-route stage is ``clknet_leaf_83318``: its 12
``u_update`` registers stand at x = 37 to 42 um and 65 to 70 um, on both sides
of T0 (x = 46.0 to 62.8 um), so their centre lies inside the macro and the
leaf buffer was legalised to the west side, 10.3 um from it, already at the
tree stage (Design review, row 15).

The bank's sign-off in run 22 (``--record``)::

   PASS  clocks       10 of 10 items passed
           slew/func/TT: 47.986 ps (at most 60), u_plru.g_group[11].g_row[2].row[3]$_SDFF_PP0_/CLK; 0 of 3250 pins over
           port_skew/func/SS/clk: 0.023751 ns (at most 0.0588); 0 of 226 port registers over
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst place1554/A 0.3132 ns (at most 0.32)
           port_buffers: 0 ports meet logic with no buffer or pad between
   SIGNOFF PASS btb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 10 (release 1.0)
     - run 22
   * - setup slack, func SS
     - +68.8 ps
     - +73.7 ps
   * - hold slack
     - +11.6 ps
     - +11.5 ps
   * - clock-pin slew, TT
     - 53.4 ps
     - 48.0 ps
   * - port skew, SS
     - 28.8 ps
     - 23.8 ps
   * - clock skew, SS (the command's ``clock_skew_ns``)
     - 83.1 ps
     - 105.4 ps
   * - clock insertion, SS / FF
     - 262.7 / 153.3 ps
     - 262.7 / 153.8 ps
   * - IR drop
     - 0.48 %
     - 0.48 %
   * - power
     - 28.58 mW
     - 28.58 mW

The whole tree's skew rose from 83.1 to 105.4 ps: the leaf buffers are put in
after the builder has balanced the tree, so their registers are clocked a
buffer later than their neighbours, and no step balances them again. No
sign-off limit applies to it, and setup and hold both kept their margins, but
it is a weakness of this tree and is listed in the README.

ECO bank
--------

``make eco-bank`` applied the patch to run 22's bank as to release 1.0's: 55
gates and 6 registers added, 206 pins of the base moved to a changed signal.
Routed, the ECO bank stood at setup +33.5 ps at SS and hold +0.2 ps at FF; the
last hold stage gave one scan input (``u_plru.g_group[9].g_row[10].row[4]``,
0.2 ps) a buffer and routed two nets again, which took the detailed router
34 minutes on 4 threads (2,374 s for the stage). Its sign-off (``--record``)::

   PASS  slack   setup/func/SS: 0.03386 ns (at least 0), u_walker.write_request$_SDFFE_PP0P_/QN to g_upper.u_tag1.u_macro/wd_in[17]
                 hold/func/FF: 0.011026 ns (at least 0)
   PASS  clocks  slew/func/TT: 47.995 ps (at most 60); 0 of 3256 pins over
   PASS  goals   eco_cells_added_moved 67 (at most 200); bench_max_sweep_cycles 8707 (at most 9000)
   SIGNOFF PASS btb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

against release 1.0's ECO bank (run 17e): setup +22.2 ps, hold +12.0 ps, 67
cells, 8,707 cycles, 28.60 mW (28.60 mW here).

Top
---

The top was rebuilt from global placement, since its timing-driven stages
read the bank's Liberty views, which changed; synthesis to the scan stage
was reused from run 21's top, whose inputs were the same.

.. list-table::
   :header-rows: 1

   * - stage, worst slack (ps)
     - run 16d (release 1.0) SS setup
     - run 16d FF hold
     - run 22 SS setup
     - run 22 FF hold
   * - tree, after balance
     - +6.4
     - +5.4
     - +6.6
     - +1.8
   * - global route, before repair
     - -102.5
     - -87.6
     - -7.6
     - -82.7
   * - global route, after repair
     - -17.9
     - -5.4
     - -73.7
     - +7.3
   * - detailed route
     - -23.7
     - -15.9
     - -27.2
     - -5.1
   * - post-route stage
     - +0.4
     - +4.8
     - -7.6
     - +7.9
   * - SLVT stage (new)
     - --
     - --
     - +7.9
     - +7.9

Global routing had no overflow (414,139 um). Without the late derate the
bank outputs' setup no longer binds: before repair at global route the
worst path was -7.6 ps against -102.5 ps in run 16. The hold repair at
global route then cost setup (-73.7 ps after it, RSZ-0064 left some hold
endpoints within margin), and the post-route stage, which repairs setup and
hold on the routed parasitics (5,125 s in run 20), took 7,307 s here: its
detailed route stopped twice on a pin without access point (DRT-1231) and
was run again each time with the nets at those pins cleared. It ended at
-7.6 ps on two paths into the banks' inputs, where its buffering had failed
(RSZ-0075, ``makeBufferedNet failed`` for ``u_context.current_tag[1]`` and
``u_context.dead_mask[15]``)::

   u_context.current_tag[1]$_SDFFE_PP0P_ -> u_bank2/upd_valid   -7.6 ps (func SS)
   u_context.dead_mask[1]$_SDFF_PP1_     -> u_bank0/sweep_dead[1]   -1.5 ps (func SS)

A new scripted stage on the routed database (``9_vt_eco``, after the last
hold stage) takes every path within 5 ps of a setup miss and makes the LVT
cells on it SLVT. The two flavours share their layout but for the threshold
implant, so nothing moves and nothing is routed again; the stage fails if
hold in either mode at either corner ends worse than before and under the
6 ps hold margin. On run 22's top it changed 53 cells on 4 paths in one
round, in 44 s::

   before  func slow: setup wns -7.6 ps tns -9.1 ps, hold wns 8.8 ps
   cells made SLVT: 53
           func slow: setup wns 7.9 ps tns 0.0 ps, hold wns 8.8 ps
           func fast: hold wns 7.9 ps
   hold, both modes and corners: 7.9 ps before, 7.9 ps after

The guard on hold was later seen to fail on a bad input (below, "The SLVT
stage's hold guard").

The ECO top (``make eco-top``) retimed run 22's top on the ECO bank's views
and found nothing to repair (setup +6.7 ps at SS, hold +8.8 ps at SS and
+8.9 ps at FF), so it is run 22's top with the ECO bank's views, in 132 s.

Sign-off of the top
-------------------

``make handoff-top`` with the SLVT stage (cbc748e), then ``signoff run
signoff/btb_top.toml --record`` (4,600 s, beside the ECO top's sign-off)::

   PASS  slack    setup/func/SS: 0.007898 ns (at least 0), u_context.dead_mask[9]$_SDFF_PP1_/QN to u_bank0/sweep_dead[9]
                  hold/func/SS: 0.008804 ns; hold/func/FF: 0.008927 ns
   PASS  clocks   slew/func/TT: 30.542 ps (at most 60); port_skew/func/SS/clk: 0.051885 ns (at most 0.0588)
   PASS  ir       drop/VDD 0.96686 % (at most 2); drop/VSS 0.96271 %
   SIGNOFF PASS btb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

against run 16d (release 1.0): setup +0.3 ps, hold +16.0 ps at SS and +8.7 ps
at FF, clock-pin slew 34.8 ps, port skew 52.9 ps, IR drop 0.97%, 133.05 mW
(133.08 mW here).

The first sign-off of the ECO top failed only ``frozen``: its table still
listed the cells that run 18's repair had changed, and here none changed. The
table was emptied (cbc748e) and its sign-off run again; the session
ended before it did, so it was run a third time in the next session
(``signoff run signoff/btb_top_eco.toml --record``, 4,475 s)::

   PASS  frozen   9 of 9 items passed (0 cells added, removed, resized or moved)
   PASS  slack    setup/func/SS: 0.006692 ns (at least 0), u_context.dead_mask[9]$_SDFF_PP1_/QN to u_bank0/sweep_dead[9]
                  hold/func/SS: 0.008804 ns; hold/func/FF: 0.008927 ns
   PASS  clocks   slew/func/TT: 30.542 ps (at most 60); port_skew/func/SS/clk: 0.051885 ns (at most 0.0588)
   PASS  ir       drop/VDD: 0.96729 % (at most 2)
   SIGNOFF PASS btb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

against run 18 (release 1.0): setup +2.6 ps, hold +17.9 ps at SS and +10.1 ps
at FF, 133.11 mW (133.14 mW here). Its csv rows are 9c90c93.

Own checks
----------

``make -k own-checks`` on run 22's databases (before the SLVT stage's check
below was added to it) passed every check::

   PASS flat timing slow: setup wns 14.8 ps, hold wns 8.8 ps      (base: run 22's bank and top)
   PASS flat timing fast: setup wns 213.1 ps, hold wns 8.9 ps
   PASS flat timing slow: setup wns 14.8 ps, hold wns 8.8 ps      (ECO: run 22's ECO bank and ECO top)
   PASS flat timing fast: setup wns 213.1 ps, hold wns 8.9 ps
   PASS port clock btb_bank slow / fast, PASS port clock btb_top slow / fast
   XCHECK PASS: 1220 cycles with every control output known
   floorplan and scan checks of both levels: every line PASS
   SCAN PASS 4 chains (bank), SCAN PASS 20 chains (top), SCAN PASS 4 chains (ECO bank, chain 0 819 flops)

The flat worst setup path of both revisions is the same top-level path
(``upd_valid`` into ``u_update_in.indirect_target[0]``, +14.8 ps); into the
banks the flat slack is +16.2 ps (base) and +15.1 ps (ECO). The port
registers' clock (``make port-clock``) at SS: the bank's 222 port registers
at 262.5 ps with a spread of 21.1 ps and none more than 11.4 ps from the mean
(run 10: 262.8 and 27.1 ps); the top's 370 within 61.2 ps of the mean, the
widest spread 76.4 ps among the lookup captures.

Flat against hierarchical timing
--------------------------------

``scripts/flat_compare.tcl`` (``STEP=flat`` then ``STEP=hier``,
``REFERENCE=top``, ``SIGNOFF_ROLE`` set to the corner), as in run 16, on the
20 worst paths of each class. The gap is the view's slack less the flat
slack; a negative gap means the views are pessimistic:

.. list-table::
   :header-rows: 1

   * - corner, check, direction
     - gap (ps), run 22
     - gap (ps), run 16d
     - worst flat / view slack (ps), run 22
   * - SS setup, into the banks
     - -9.2 to -6.2
     - -9.8 to -8.0
     - +16.2 / +7.9
   * - SS setup, out of the banks
     - +6.4
     - -10.7 to -3.6
     - +81.7 / +88.1
   * - SS hold, into the banks
     - -4.5 to -2.5
     - -4.4 to -2.5
     - +118.9 / +115.2
   * - SS hold, out of the banks
     - -6.4 to -1.9
     - -12.5 to -2.6
     - +64.5 / +59.5
   * - FF setup, into the banks
     - -4.1 to -2.4
     - -4.3 to -3.1
     - +428.9 / +425.4
   * - FF setup, out of the banks
     - +2.6
     - -3.1
     - +527.5 / +530.1
   * - FF hold, into the banks
     - -4.7 to -3.5
     - -4.6 to -3.6
     - +48.1 / +43.7
   * - FF hold, out of the banks
     - -2.9 to -0.6
     - -11.8 to -0.9
     - +30.0 / +28.0

Every gap is within 10 ps. One class turned optimistic: setup out of the
banks, where all 20 paths start at ``rsp_hit`` of ``u_bank2``. The script
puts 4.3 ps of the 6.4 ps in the launch clock and bank output (the view's
clock-to-output arc 4.1 ps shorter than the flat launch clock and output
path) and 2.4 ps in the top's data (crossing slew 131.9 ps on the view against
136.4 ps flat). Run 16d's views had the late derate of 1.13 on the bank
cells, which 2320b68 removed once ``rsp_hit`` had its own buffer; that class
has 81.7 ps of flat slack. The tables are ``build/flat_compare_r22/`` (not
committed; the script remakes them).

The SLVT stage's hold guard
---------------------------

``make check-vt-guard`` (ba44e9e, now in ``own-checks``) plants a bad input
for the SLVT stage on its own input database: ``scripts/plant_vt_hold.tcl``
picks the register-to-register path among the 5,000 shortest at FF with the
most LVT cells, and writes a ``set_max_delay`` that it misses by 2 ps at SS
and a ``set_min_delay`` that leaves it 1 ps of hold; these are appended to a
copy of the constraints, and ``flow/vt_eco.tcl`` is run unchanged in a scratch
folder. On run 22's ``9_hold_eco`` database::

   planted on u_lookup_in.edge2_indirect_set[4]$_SDFF_PP0_ to u_lookup_in.edge3_indirect_set[4]$_SDFF_PP0_/D
   setup -2.0 ps, hold 1.0 ps at FF on the planted path
   round 0: 5 paths within 5 ps, 61 cells made SLVT, setup wns 7.9 ps
   Error: vt_eco.tcl, 64 hold went from 1.0 to -9.5 ps
   check-vt-guard: PASS, the SLVT stage stopped on the planted hold path

No database was written. The check's own parse was seen to fail once: a
first version of the plant set its limits in the wrong unit, the stage
stopped with hold at -999,999,931 ps before and after, and the check, which
requires hold above zero before the swaps and lower after them, failed.

Port reference of the early stages
----------------------------------

While the plant was written, the routed top timed with its constraints read
before the SPEF showed the lookup inputs' hold at -0.9 ps at FF, and +24.6 ps
with them read again after it. The constraints' port delays count from the
register nearest the mean clock arrival (``at_mean_arrival`` of the sign-off's
``sdc.tcl``), which is chosen when the SDC is read, and ``load_stage`` reads
it before any parasitics. ``scripts/probe_port_reference.tcl`` on run 22's
databases (mean, then the reference register's arrival, SS / FF, ps):

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - mean with the parasitics
     - reference chosen without them
     - reference chosen with them
   * - top ``7_balance``, placement estimate
     - 451.4 / 287.3
     - 403.1 / 251.0
     - 449.5 / 289.4
   * - top ``8_global_route``, global-route estimate
     - 454.9 / 287.4
     - 407.8 / 252.0
     - 454.9 / 287.7
   * - top ``9_route``, extracted
     - 405.3 / 250.5
     - 364.6 / 220.0
     - 404.9 / 250.6
   * - bank ``9_route``, extracted
     - 261.1 / 148.5
     - 258.9 / 149.3
     - 260.9 / 148.5

The top's balance and global-route stages, which repair, and the route stage,
which reports, timed the ports 30 to 48 ps off the mean; the tree, post-route
clock, last hold and SLVT stages read the constraints again and were on it.
On run 22's global-route database timed on the mean, the worst setup paths
after the stage's repair were -73.7 ps (``u_context.dead_mask[1]`` into
``u_bank2/upd_valid``) and eleven ``upd_valid`` input paths at -17.3 to -20.6 ps,
which the stage had seen as passing. Design review row 17; the fix and its
trial are run 23.
