Run 06: first routed bank and its first full sign-off
=====================================================

The bank was taken from placement through the clock tree, global and detailed
routing, fill and GDS with the scripts of commit 1b5e850 (fill cells of both Vt
flavours added by hand for this run, since the stage stopped on
``DPL-0050 No fillers found for SLVTN``). ``signoff run
signoff/btb_bank.toml`` then ran every check on the result.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - note
   * - placement
     - +153.2
     - +4.9
     - ideal clocks
   * - clock tree, after repair
     - +96.8
     - +5.9
     - 1,682 hold buffers, mostly on scan links
   * - global route, after repair
     - +0.6
     - +12.0
     - no overflow (M2 28.5%, M3 27.2%)
   * - detailed route, extracted
     - +4.3
     - +4.9
     - 0 router violations, 54 minutes on 8 threads
   * - sign-off
     - +4.3
     - +5.7
     - ``slack`` passes in both modes at every corner

The sign-off passed 24 checks, among them slack, drc (0 violations, 13,804
markers in the 14 rules that stock blocks break too), lvs, routing, power
(28.7 mW) and ir (0.53% against the bank's 1%). Clock latency was 268 ps, skew
68 ps and port skew 36 ps. Four checks failed::

   FAIL  electrical   slew/func/SS: 3260 pins over; worst u_walker.tag_wdata[129]$_SDFF_PP0_/SE 54.97 ns
   FAIL  clocks       slew/func/TT: 85.689 ps (at most 60), u_plru.g_group[0].g_row[0].row[0]$_SDFF_PP0_/CLK; 55 of 3250 pins over
   FAIL  mutants      all: 46.667 % (at least 85), 14 of 30 caught
   ERROR record       runs/signoff.csv has no row for btb_bank

Causes and fixes, all in commit 5a791ff and later:

- ``scan_en`` and ``test_mode`` drove 3,250 scan-enable pins unbuffered. The
  functional constraints hold both at 0 by case analysis, and the resizer
  leaves a constant net alone, so ``repair_design`` now runs with the case
  analysis lifted.
- The clock-slew misses were in the pseudo-LRU groups, where a leaf buffer had
  been legalised about 30 um from its 16 sinks (16.6 fF of wire). The tree's
  leaf clusters are now 12 sinks within 20 um.
- The mutants of the bank's own draw need more directed tests at the bank's
  interface; the top's draw is caught 30 of 30.
- The record row is written by the last run with ``--record``.

The same scripts at the top showed a cloned clock gate whose clock pin was left
unconnected, found by the scan shift simulation (chain 16, 655 of 1,273 bits
wrong). Clock gates are now ``dont_touch`` outside the tree builder.
