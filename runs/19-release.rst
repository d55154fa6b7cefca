Run 19: the release run from a clean checkout
=============================================

``make signoff`` was started at 575e063 in a fresh worktree with an empty
build folder (a link to a new scratch folder) at 18:52 UTC. The first
invocation was ``make -k -j2 signoff``. At 20:10, while the bank's
post-route clock stage had just begun, it was stopped, because the top's
sign-off (20 GB) and the ECO top's route (18 GB) of runs 16d and 18 ran on the
same 48 GB machine and the parallel sign-off jobs of the release could not
also fit; it was restarted as ``make -k -j1 handoff-bank handoff-top`` in the
same build folder, which kept every finished stage and repeated the clock
stage. Both levels reached their hand-off views at 00:07 UTC, 5 h 15 min
after the start.

.. list-table::
   :header-rows: 1

   * - level
     - stage time, sum of the stages' own timers
     - result against the runs signed off
   * - ``btb_bank``
     - 120 min (the repeated clock stage counted once)
     - ``final.def`` byte for byte equal to run 10's
   * - ``btb_top``
     - 189 min
     - ``final.def`` and ``final.v`` byte for byte equal to run 16d's; final
       report setup +0.3 ps, hold +16.0 ps at SS and +7.5 ps at FF, as 16d's

So at a fixed thread count (8) the committed files rebuild exactly the
databases that gave SIGNOFF PASS in runs 10 and 16d. Not done in this run at
this commit: its sign-off of the four configurations with ``--record``, the
ECO revision's stages (``eco-bank``, ``eco-top``), the project's own checks
(``own-checks``), and ``signoff run --release`` on each configuration. Its
build folder was kept, so that a later ``make -k -j2 signoff`` in the same
worktree continues from the finished stages.

End of the run
--------------

Later in the same build folder, ``make signoff-bank`` gave SIGNOFF PASS at
``btb_bank`` with ``--record``, and ``runs/signoff.csv`` was unchanged by it
(the same figures as run 10). ``make -k eco-bank`` had finished the ECO bank's
patch, repair and incremental route stages when the session ended and stopped
it. The build folder did not survive onto the next machine, so the run was not
continued; run 20 repeats the release from an empty build folder.
