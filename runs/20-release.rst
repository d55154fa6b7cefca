Run 20: the release run, again from an empty build folder
=========================================================

Run 19's build folder did not survive onto a new machine, so the release was
started again: a clean worktree at ede057e, ``build/`` a link to a new empty
scratch folder, ``make -k -j3 signoff`` at 02:41 UTC. Three commits were made
in the first eleven minutes and the worktree moved to each, with make started
again in the same folder (finished stages were kept by their content stamps;
the bank's global route, which was running, was repeated):

- 553006e changes only the count that two ECO scripts print (below); no stage
  that reads them had run.
- dc95a76 adds ``SIGNOFF_FLAGS`` to the Makefile, so that this run's sign-off
  targets ran ``signoff run --release`` in place of ``--record``: each
  configuration's release verdict comes from this run, and its ``record`` item
  compares every figure with ``runs/signoff.csv`` (runs 10, 16d, 17e and 18).
- 9c604ee adds a rule for the bank's insertion-delay file: from an empty
  folder, make found no rule for it at the top's clock stage and would have
  stopped the top after placement (run 19 had been restarted after the bank's
  views existed, which hid it).

From 02:52 the run went on unattended as ``make -k -j3 signoff
SIGNOFF_FLAGS=--release`` at 9c604ee.

Counting the rerouted nets
--------------------------

Run 18 printed ``nets routed again: 0`` for a repair that added and resized
cells. A probe (``scripts/probe_rsz_wires.tcl``) on the flow's stock gcd design,
routed with the asap7 platform, found the cause: under
``global_route -start_incremental``, ``repair_timing -hold`` added 39 buffers
and the number of nets with wires fell from 431 to 392; all 78 nets that the
repair changed were left without a wire, so a count of the wires that the
script itself removes is 0. A second probe found that ``insert_buffer`` keeps
the cut net's wire and makes the new net without one. Both ECO scripts now
count every changed signal net (and say how many had no wire left); which
wires are removed, and so the routing, is unchanged. In this run the ECO bank's
last hold stage printed ``nets routed again: 2 (1 of them without a wire after
the edits)`` for its one hold buffer, where the old count gave 1.

Stages
------

.. list-table::
   :header-rows: 1

   * - level
     - stage time, sum of the stages' own timers
     - result
   * - ``btb_bank``
     - 89.7 min (route 2,490 s, post-route clock stage 1,959 s)
     - final report as run 10's
   * - ECO bank
     - 97.8 min on 4 threads (incremental route 2,900 s, last hold stage 2,557 s)
     - 1 hold buffer in the last hold stage, as run 17e
   * - ``btb_top``
     - 191.6 min (route 3,723 s, post-route clock stage 5,125 s)
     - final report setup +0.3 ps, hold +16.0 ps at SS and +7.5 ps at FF, as run 16d's

SHA-256 prefixes of this run's results, for a later comparison:
``btb_bank/final.def`` 2038174d9e8a5531, ``btb_top/final.def``
c5d6d64d7a218a17, ``btb_top/final.v`` c23968046b0ea5b9, ECO
``btb_bank/final.def`` db7aa3ef4d7e5d16.

Sign-off with the release bars
------------------------------

``btb_bank`` (finished 04:30)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

setup +68.8 ps, hold +11.6 ps, clock-pin slew 53.4 ps, IR drop 0.48%,
28.58 mW: the figures of run 10.

``btb_bank_eco`` (finished 05:55)::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS btb_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

setup +22.2 ps, hold +12.0 ps, 67 cells added and 0 moved, sweep 8,707
cycles (clearing pass 4,355), 28.60 mW: the figures of run 17e.

ECO top
-------

The ECO top's stage started at 07:21, beside the top's sign-off. It made the
repair of run 18 (two setup endpoints; ``RSZ-0051`` 3 instances resized, 1 up
and 2 threshold voltage; ``RSZ-0032`` 5 hold buffers) and printed ``nets
routed again: 14 (14 of them without a wire after the edits)``, which run 18
had printed as 0.

The top's sign-off and the ECO top's route ran together: the sign-off's own
process held 18 GB and the route 18.8 GB, and the machine's available memory
fell to 5.2 GB at the least (sampled every 15 to 20 s); nothing was killed.

``btb_top`` (started 07:21, finished 08:26; its DRC took 2,135 s, IR 3,525 s
and routing 3,752 s of the run)::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS btb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

setup +0.3 ps, hold +8.7 ps (FF), clock-pin slew 34.8 ps, port skew 52.9 ps,
IR drop 0.97%, 133.05 mW, wire 377,476 um: the figures of run 16d.

State at landing (08:28): the ECO top's stage was in its detailed route
(331 violations at 40% of a pass, the pattern of run 18); ``btb_top_eco``'s
sign-off, the ECO top's hand-off views and the own checks had not started.

Own checks (``make own-checks``, 08:53 to 09:05)
------------------------------------------------

All passed; ``build/release.log`` of the run holds no FAIL line::

   PASS flat timing slow: setup wns 8.7 ps, hold wns 16.0 ps     (base: runs 10 and 16d)
   PASS flat timing fast: setup wns 204.4 ps, hold wns 8.7 ps
   PASS flat timing slow: setup wns 7.1 ps, hold wns 17.9 ps     (ECO: ECO bank and ECO top)
   PASS flat timing fast: setup wns 200.2 ps, hold wns 10.1 ps
   PASS port clock btb_bank slow / fast, btb_top slow / fast
        (largest distance from the mean: bank 11.3 and 16.9 ps, top 46.4 and 50.3 ps)
   XCHECK PASS: 1220 cycles with every control output known
   PASS all checks                (floorplan and scan check, bank and top)
   SCAN PASS 4 chains             (bank, routed)
   SCAN PASS 20 chains            (top, routed)
   SCAN PASS 4 chains             (ECO bank, routed; chain 0 819 flops)

The ECO top's stage took 4,735 s on 4 threads and its GDS 33 s; its final
report equals run 18's (setup +2.6 ps, hold +17.9 ps at SS and +10.1 ps at
FF). Its hand-off views were built. ``btb_top_eco``'s release sign-off started
at 08:53 and had passed ``frozen`` (10 of 10), LVS, crossings, placement and
grid by 09:21.

``btb_top_eco`` (started 08:53, finished 09:49)::

   PASS  frozen       10 of 10 items passed, 370 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS btb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

setup +2.6 ps, hold +17.9 ps at SS and +10.1 ps at FF, clock-pin slew 34.8 ps,
port skew 54.6 ps, IR drop 0.97%, 133.11 mW, 5 cells added, 2 resized and 1
moved against run 16d: the figures of run 18.

Result
------

``make -k -j3 signoff SIGNOFF_FLAGS=--release`` ended at 09:49 UTC, 7 h 08 min
after the start at 02:41 (the first eleven minutes at the earlier commits
above), with no failed target. The release verdict of each configuration:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - ``record`` items equal to ``runs/signoff.csv``
   * - ``signoff/btb_bank.toml``
     - SIGNOFF PASS
     - 16 of 16 (run 10)
   * - ``signoff/btb_bank_eco.toml``
     - SIGNOFF PASS
     - 19 of 19 (run 17e)
   * - ``signoff/btb_top.toml``
     - SIGNOFF PASS
     - 17 of 17 (run 16d)
   * - ``signoff/btb_top_eco.toml``
     - SIGNOFF PASS
     - 19 of 19 (run 18)

Every figure of the README was compared with this run's reports: the
sign-off figures through the ``record`` items and the lines quoted above, the
own checks' figures through the lines quoted above. ``runs/signoff.csv`` was
not rewritten by this run (no ``--record``).
