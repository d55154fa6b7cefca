Run 24: release run of run 22's flow from an empty build folder
================================================================

A clean worktree at ab30a84 (the flow of run 22: bank of 2320b68, top's SLVT
stage of cbc748e), ``build/`` a link to a new empty scratch folder, and
``make -k -j3 signoff SIGNOFF_FLAGS=--release`` at 22:52 UTC, so that every
sign-off target ran ``signoff run --release`` and its ``record`` item compared
each figure with ``runs/signoff.csv``. At 00:12 UTC, while the bank's
post-route clock stage ran, the worktree was moved to f27c343, which holds
run 22's csv rows of the ECO top (9c90c93) and the SLVT stage's planted-fault
check in ``own-checks`` (ba44e9e); no flow or constraint file differs between
the two commits (``git diff ab30a84 f27c343 -- flow constraints`` is empty),
and make was not started again, so the top-level make ran the recipes it had
read at ab30a84 while sub-makes (``own-checks``) read f27c343's Makefile.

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
