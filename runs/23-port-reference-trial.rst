Run 23: the port reference read again, a trial at the top's global route
=========================================================================

Design review row 17 found that the top's balance and global-route stages
time the ports against a reference register chosen before any parasitics
are loaded, 35 to 48 ps earlier than the register at the mean (run 22's
record, "Port reference of the early stages"). This trial judges the fix at
global route before it goes through a full run.

Set-up: a scratch worktree at f6adc04 with two lines added, a ``read_sdc``
of the top's functional constraints after the placement estimate in the
balance stage (before its setup and hold repair) and after the first
global-route estimate in the global-route stage (before its report and
repair); the tree stage's output of run 22 (``7_cts.odb``) and run 22's bank
views as inputs; both stages run by hand with ``openroad -threads 4``, where
the flow pins 8, so the figures are indicative and not what ``make`` gives.
The change was written into the flow as 12d1328, with the same read in the
route, bank post-route clock and ECO bank stages (2 ps or a report only
there), and taken out again (6fb9774) so that the committed flow stays the
signed-off one of run 22 until the change has had a full run; it is kept as
``runs/23-port-reference.diff``.

Results
-------

Each stage's own report, and the worst paths of the global-route database
timed afterwards by ``scripts/probe_worst_paths.tcl`` (the constraints read
after the global-route estimate, the same for both databases):

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (reference chosen without parasitics)
     - trial (reference read again)
   * - balance stage: hold endpoints found by the repair
     - 183 (worst -26.7 ps, the margin not met: RSZ-0064)
     - 2 (2 hold buffers)
   * - global route, first route
     - no overflow, 414,139 um
     - no overflow, 413,254 um
   * - global route, before repair, SS setup / FF hold (stage report)
     - -7.6 / -82.7 ps
     - +4.6 / -77.3 ps
   * - global route, after repair, SS setup / FF hold (stage report)
     - -73.7 / +7.3 ps
     - -24.8 / +7.0 ps
   * - hold buffers at global route
     - 8 (RSZ-0064: margin not met)
     - 7 (RSZ-0064: margin not met)
   * - worst SS setup paths after repair, timed on the mean
     - -73.7 ps ``u_context.dead_mask[1]`` into ``u_bank2/upd_valid``; eleven
       ``upd_valid`` input paths at -17.3 to -20.6 ps
     - -24.8 ps ``u_context.current_tag[1]`` into ``u_bank2/upd_valid``;
       -11.5 and -10.0 ps ``u_reset_sync.core_reset`` into ``u_bank0/rst_n``
       and ``u_bank2/rst_n``; next +1.1 ps
   * - worst FF hold after repair, timed on the mean
     - +7.3 ps (``u_bank1/upd_credit[1]`` into ``u_update_in.credit[6]``)
     - +7.0 ps (a scan input in the register block, ``u_regs``)

With the reference on the mean the global-route stage saw and repaired the
update inputs' setup, which run 22's stage had taken as 47 ps better than it
was and left to the post-route stage, and its worst path after repair is
49 ps better. The two reset paths into the banks at -11.5 and -10.0 ps are
new among the worst; run 22's post-route and SLVT stages mended paths of the
same depth. Hold at FF is as before.

Detailed route
--------------

With the spare cores of the next hours the trial's global-route database was
also routed, by hand on 4 threads with the patch applied (the route stage's
report then reads the constraints again after the SPEF), in 5,953 s beside
the release run::

   trial   func slow: setup wns -19.4 ps tns -34.1 ps, hold wns 14.4 ps
           func fast: hold wns -5.9 ps tns -7.4 ps
   run 22  func slow: setup wns -27.2 ps tns -52.3 ps, hold wns -4.5 ps
           func fast: hold wns -5.1 ps tns -10.2 ps

Run 22's line is its route stage's report, which timed the ports on the
early reference; its post-route stage, timing them on the mean, started from
the same -27.2 ps and -5.1 ps. The trial starts the post-route stage 7.8 ps
better in setup and 0.8 ps worse in hold at FF.

What was not done
-----------------

The trial stopped after detailed route. The post-route stages and sign-off
with the change need a full run (about eight hours with the bank rebuilt,
since the shared route and post-route clock files change), which this
session did not have beside the release run of run 22's flow (run 24).
