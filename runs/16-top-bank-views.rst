Run 16: the top on the corrected bank views
===========================================

Run 16 carries the bank views' corrections of the Design plan (section "Bank
timing views", commit a9f8e61): views written at seven input transitions
without ``set_load``, and in the top's constraints the bank's own OCV as
uncertainty on each bank's clock pin and derates of 0.92 early and 1.13 (SS)
or 1.18 (FF) late on the bank instances. The bank's database is run 10's; only
its views were written again. The top was rebuilt from synthesis with run
15's scripts otherwise, so the hierarchical timing is pessimistic against flat
timing on the crossings where run 15's was optimistic.

.. list-table::
   :header-rows: 1

   * - stage, worst slack (ps)
     - run 15 SS setup
     - run 15 FF hold
     - run 16 SS setup
     - run 16 FF hold
   * - tree
     - +4.3
     - +5.9
     - +6.4
     - +5.4
   * - global route, before repair
     - -71.7
     - -71.7
     - -102.5
     - -87.6
   * - global route, after repair
     - +0.3
     - -1.5
     - -17.9
     - -5.4
   * - detailed route
     - +49.5
     - -4.2
     - -23.7
     - -15.9
   * - post-route stage
     - +35.5
     - -1.6
     - +0.4
     - +4.8

Global routing had no overflow (410,567 um). After detailed routing the
worst path was the dead mask into ``u_bank0`` (-23.7 ps), whose last buffer,
a ``BUFx3``, drove 22.6 fF and reached the bank pin with 172.9 ps of slew; the
multi-transition view charges that slew in the pin's setup check (46.0 ps).
The post-route stage repaired it.

Its sign-off was stopped once the timing had been read, because the stage had
read the constraints before the routed parasitics (run 15's record), which
left an input path unrepaired::

   -0.0266 slack  upd_valid -> u_update_in.indirect_target[46]$_SDFFE_PP0P_   (func SS)

SS hold was +15.3 ps there. The post-route stage was then run again on the
same routed database with the constraints read after the parasitics (6d99c02).
That second run stopped in ``check_placement`` (DPL-0033): two cells upsized by
setup repair had been locked in place and overlapped their neighbours. The
stage now locks only cells whose master is unchanged (its third run, from the
same routed database, was still running when this was written, and has no
figures here).

Not checked: FF timing, clocks, IR drop, DRC and LVS of run 16 at sign-off,
and its flat timing.
