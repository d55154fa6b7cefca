Run 24: release run of run 22's flow from an empty build folder
================================================================

A clean worktree at ab30a84 (the flow of run 22: bank of 2320b68, top's SLVT
stage of cbc748e), ``build/`` a link to a new empty scratch folder, and
``make -k -j3 signoff SIGNOFF_FLAGS=--release`` at 22:48 UTC, so that every
sign-off target ran ``signoff run --release`` and its ``record`` item compared
each figure with ``runs/signoff.csv``. At 00:12 UTC, while the bank's
post-route clock stage ran, the worktree was moved to f27c343, which holds
run 22's csv rows of the ECO top (9c90c93) and the SLVT stage's planted-fault
check in ``own-checks`` (ba44e9e); no flow or constraint file differs between
the two commits (``git diff ab30a84 f27c343 -- flow constraints`` is empty),
and make was not started again, so it ran the recipes it had read at
ab30a84: ``own-checks`` ran its list of ab30a84, without the SLVT stage's
planted-fault check, which was run on this build by hand after the sign-offs
(below).

The worktree has no lock folder beside it, so every configuration reports
``lock`` as not applicable; the lock was compared in run 22's sign-offs.

Stages
------

Stage times from each stage's own timer, with the release's other jobs
running beside it:

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - against run 22
   * - ``btb_bank``
     - route 3,762 s, post-route clock stage 2,214 s
     - the bank's final report and sign-off figures as run 22's
   * - ECO bank
     - incremental route 2,636 s, last hold stage 2,709 s (4 threads)
     - one scan input buffered in the last hold stage
       (``u_plru.g_group[9].g_row[10].row[4]``, 0.2 ps), as run 22
   * - ``btb_top``
     - global placement 421 s, tree 459 s, balance 55 s, global route 849 s
     - global route after repair: setup -73.7 ps, hold +7.3 ps at FF; route
       4,086 s, setup -27.2 ps, hold -5.1 ps at FF; post-route stage 7,246 s
       (two DRT-1231 retries, as run 22); SLVT stage 53 cells, -7.6 to
       +7.9 ps; all as run 22's

SHA-256 prefixes against run 22's build: ``btb_bank/final.def``
085758efdc812c79 and ECO ``btb_bank/final.def`` ce3f80f0b519d751 in both;
``btb_top/9_route.odb`` 67f52a41d2d79eb2, ``btb_top/final.def``
7c13907e8369da49 and ``btb_top/final.v`` 5e27625588f81ca0 in both. The stages repeat run 22
exactly at the pinned thread counts.

Sign-off with the release bars
------------------------------

``btb_bank``::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  record       16 of 16 items passed
   figures: ... power_mw=28.584 period_ns=1.176 setup_slack_ns=0.073738 hold_slack_ns=0.011532 ...
   SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

setup +73.7 ps, hold +11.5 ps at FF, clock-pin slew 47.986 ps at TT, port
skew 23.8 ps at SS, all as run 22's.

ECO bank::

   PASS  record       19 of 19 items passed
   figures: ... bench_sweep_cycles=8707 ... power_mw=28.599 setup_slack_ns=0.03386 hold_slack_ns=0.011026 ... eco_cells_added_moved=67
   SIGNOFF PASS btb_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

as run 22's (setup +33.9 ps, hold +11.0 ps, 67 cells, 8,707 cycles).

ECO top (ended 05:50)::

   PASS  frozen       9 of 9 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=133.14 ... setup_slack_ns=0.006692 hold_slack_ns=0.008804 ...
   SIGNOFF PASS btb_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

as run 22's.

``btb_top``: **no verdict.** Its sign-off ran beside the ECO top's and the
own checks, and at about 2,100 s, after ``lvs`` had passed, the kernel's
out-of-memory killer stopped one of its processes (``Out of memory: Killed
process 13283 (python3) ... anon-rss:19538160kB``)::

   make: *** [Makefile:331: signoff-top] Killed
   make: Target 'signoff' not remade because of errors.

Every class that had ended before it passed (design to LVS). Run 20 ran the
same two sign-offs side by side with 5.2 GB to spare; here the two top-size
sign-offs with the own checks beside them did not fit in 47 GB. The top's
database is bit for bit run 22's, whose sign-off passed (``--record``), but
the release verdict of ``btb_top`` has to come from ``signoff run
signoff/btb_top.toml --release`` on this build, alone or with no other
top-size job; that was not possible before the session's end. The
Makefile's ``signoff`` target still lets the two top sign-offs run together;
making the ECO top's wait for the top's is the next change to it.

Own checks
----------

All passed (``make own-checks`` of ab30a84's list)::

   PASS flat timing slow: setup wns 14.8 ps, hold wns 8.8 ps   (base and ECO alike)
   PASS flat timing fast: setup wns 213.1 ps, hold wns 8.9 ps
   PASS port clock btb_bank slow / fast, btb_top slow / fast
   XCHECK PASS: 1220 cycles with every control output known
   SCAN PASS 4 chains (bank), 20 chains (top), 4 chains (ECO bank)

and, by hand afterwards in the same worktree, ``make check-vt-guard``::

   round 0: 5 paths within 5 ps, 61 cells made SLVT, setup wns 7.9 ps
   Error: vt_eco.tcl, 64 hold went from 1.0 to -9.5 ps
   check-vt-guard: PASS, the SLVT stage stopped on the planted hold path

Make ended at 06:03 UTC, 7 h 15 min after the start, with the one failed
target above.
