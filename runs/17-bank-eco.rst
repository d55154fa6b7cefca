Run 17: the ECO on the routed bank
==================================

The denied count and forced walker slot of ``eco/rtl.patch`` were put into a
copy of run 10's signed-off bank by ``make eco-bank`` (``flow/eco.mk`` and
``flow/eco/``). The patched RTL is synthesised with the base settings, and
``flow/eco/patch.py`` compares the two netlists by simulation from the same
register, macro and port values. Of 3,870 endpoints, 392 differ (the four
macros' address, enable and write inputs, the compare stage's valid, the
update engine, the walker and the update buffer). Most of them are mended by
moving 204 base pins from the old grant signals to the new ones and by
rewiring 188 base gates in place, so that only 36 gates and the five count
flops are added.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 17
   * - cells added (patch, hold repair)
     - --
     - 41, 4
   * - cells moved, resized, removed
     - --
     - 0, 0, 4
   * - nets routed again
     - --
     - 271
   * - chain 0 length
     - 813
     - 818
   * - setup WNS, func SS (sign-off)
     - +68.8 ps
     - +34.3 ps
   * - hold WNS, func FF (sign-off)
     - +11.6 ps
     - +12.2 ps
   * - detailed route on 4 threads
     - --
     - 42 minutes

The new flops hang on ``clknet_leaf_59_clk_regs``, the nearest leaf of the
ungated tree, whose nearest flop stands 37 um from them, and follow
``u_plru.g_group[14].g_row[9].row[4]`` in chain 0. Setup now ends at the tag
macro's write data through the count (``u_grant.denied[0]`` to
``g_upper.u_tag1.u_macro/wd_in[21]``).

Sign-off, with a stand-in for the ECO's design file and the base testbench,
passed equiv, rtl, frozen (cells added plus moved 45), slack, clocks,
electrical, sdc, constrained and crossings. It failed routing, LVS and
parasitics: 45 of the new nets had no wires::

   fail opens: 45 of 32009 signal nets open: eco_net_56 (_26267_/A1 on M1 at 40.959 64.413 um does not reach _26260_/A) ...

The global router's incremental mode guides only nets that are made inside
its window, and the patch had made these in earlier sessions, so the
detailed router skipped them. Joining their pins again inside the window did
not help. The route step now rebuilds every changed net inside the window
under its own name, which gave guides in a trial on the repaired database.
The step has not been run to the end with that change, so the figures above
rest on the layout with the 45 open nets, and their slack leaves out those
nets' wires. The base testbench fails on the ECO RTL, as expected before the
ECO testbench lands (forced slots raise replays that its model does not
predict). DRC, IR drop, gatesim, coverage, mutants and the sweep goal were
not run.

Second run (17b): complete routing
----------------------------------

With the route step rebuilding each changed net inside the router's window,
every net was routed (sign-off ``routing``, ``lvs`` and ``parasitics`` pass),
and the ECO testbench and design files were in place. Sign-off of
``signoff/btb_bank_eco.toml`` passed 28 items (equiv, rtl, frozen, bench,
gatesim, coverage, mutants, electrical, clocks, DRC, LVS, IR drop 0.48%,
goals) and failed two::

   FAIL  slack  fail setup/func/SS: -0.1045 ns (at least 0), u_grant.denied[0]$_SDFFE_PP0P_/QN
                to g_upper.u_tag1.u_macro/wd_in[21]; 81 of 6888 endpoints miss, by 5.25 ns in all
   FAIL  record (no btb_bank_eco rows in runs/signoff.csv yet)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 10
     - run 17b
   * - setup, func SS
     - +68.8 ps
     - -104.5 ps
   * - hold, func FF
     - +11.6 ps
     - +12.2 ps
   * - cells added, moved, removed, resized
     - --
     - 45, 0, 4, 0
   * - nets rerouted (sign-off)
     - --
     - 159
   * - sweep_cycles (bench, one bank loaded in every cycle)
     - --
     - 8,707
   * - power at TT
     - 28.58 mW
     - 28.59 mW

The path runs from the count's first bit through its compare (``AND4``,
``AND3``), the forced-slot logic and the update write's 62-load buffer into
the tag macro's write data, whose clock is 1.03 ns earlier than the
count's. The repair step had timed it with the patch's nets unloaded, because
they have no wires in the base parasitics.

Two changes followed. The repair step repairs setup again on placement
estimates of every net (ada4a7d). The ECO RTL registers the count's limit on
its own flop, loaded from the count's next value (0bb3fc6), so the forced slot
comes from a register; the grant is the same in every cycle, and the ECO
bench passes on it with sweep_cycles 8,707.

Third and fourth runs (17c, 17d)
--------------------------------

17c (the repair change alone) was stopped in routing when the RTL change was
made. 17d, with both, added 55 gates and 6 flops by the patch and 5 cells by
repair, swept 6 gates, and moved none. Its sign-off passed 27 items and
failed three::

   FAIL  frozen  fail logic: 1 changes: u_plru.g_group[10].g_row[11].row[1] (its logic differs from
                 u_grant.denied_full$_SDFF_PP0_.QN on)
                 fail placement: 3 changes: _26260_ (removed), _26262_ (removed), _46661_ (removed)
   FAIL  slack   fail hold/func/FF: -0.000116 ns (at least 0), u_grant.denied[3]$_SDFF_PP0_/QN
                 to u_plru.g_group[9].g_row[10].row[4]$_SDFF_PP0_/SI; 1 of 6890 endpoints miss
   FAIL  record  (no btb_bank_eco rows in runs/signoff.csv)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 17b
     - run 17d
   * - setup, func SS
     - -104.5 ps
     - +20.5 ps
   * - hold, func and shift FF
     - +12.2 ps
     - -0.1 ps (one scan input)
   * - cells added plus moved
     - 45
     - 66
   * - scan chain 0 (simulation)
     - 818, pass
     - 819, pass
   * - sweep_cycles
     - 8,707
     - 8,707

The frozen failure was the configuration's: its exceptions named the swept
gates and chain successors of the earlier patch. With the new names listed,
``signoff run --only frozen`` passes on 17d. The hold miss is a scan input
fed by a new flop, 0.1 ps short after routing; the bank's ECO needs the same
last hold stage on the routed database as the top (run 15d), which was not
run. Coverage and mutants of the ECO bank passed in the same sign-off, on the registered limit.

Fifth run (17e): the last hold stage
------------------------------------

The ECO bank now runs the same last hold stage as the top
(``flow/hold_eco.tcl``, shared since 28aaa94) between the incremental route
and fill. On 17d's routed database it found the one endpoint::

   u_plru.g_group\[9\].g_row\[10\].row\[4\]$_SDFF_PP0_/SI: hold -0.3 ps with scan_en 0, buffer in front
   endpoints given a buffer: 1, nets routed again: 1
   func slow: setup wns 22.2 ps tns 0.0 ps, hold wns 38.1 ps tns 0.0 ps
   func fast: setup wns 259.9 ps tns 0.0 ps, hold wns 10.7 ps tns 0.0 ps

Its detailed route took 3,221 s on 4 threads for one buffer, since the router
runs its passes over the whole bank however small the change. Sign-off of
``signoff/btb_bank_eco.toml`` with ``--record``::

   SIGNOFF PASS btb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 10 (base)
     - run 17e (ECO)
   * - setup, func SS
     - +68.8 ps
     - +22.2 ps
   * - hold, func FF
     - +11.6 ps
     - +12.0 ps
   * - cells added plus moved (``frozen``)
     - --
     - 67 (55 gates and 6 flops of the patch, 5 of repair, 1 hold buffer; none moved)
   * - sweep_cycles, goal at most 9,000
     - --
     - 8,707
   * - power at TT
     - 28.58 mW
     - 28.60 mW
   * - wire length
     - 186,741 um
     - 188,728 um

Equivalence to the patched RTL, frozen, bench, coverage, mutants, gatesim,
DRC, LVS, IR drop and routing pass with the rest. The scan shift simulation
(``scripts/scan_shift.sh`` on 17e's final database) passes all four chains:
819, 812, 813 and 812 flops, against 813, 812, 813 and 812 in run 10, so
chain 0 grew by the six new flops only.
