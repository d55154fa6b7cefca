Run 10: clock ECO on the routed bank, and the bank's sign-off pass
===================================================================

The clock-pin slew of run 07 was mended on the routed database by the
scripted stage ``flow/clock_eco.tcl``, committed with this record, which
``make`` runs between detailed routing and fill. It buffers every clock net
with four or more registers whose driver stands more than 10 um from their
centre (61 nets, 10 to 53 um), repairs the hold that the later clock costs,
and routes the changed nets again.

A first trial repaired hold with 12 ps of margin on placement parasitics and
left one endpoint at -2.0 ps at FF once routed. The stage now repairs with
22 ps of margin, which left none.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 10
   * - setup WNS, func SS (sign-off)
     - +63.4 ps
     - +68.8 ps
   * - hold WNS, FF (sign-off)
     - +2.2 ps
     - +11.6 ps
   * - clock-pin slew at TT, worst
     - 93.3 ps (55 pins over 60)
     - 53.4 ps
   * - clock skew / port skew
     - 61 / 23 ps
     - 83 / 29 ps
   * - clock latency, mean
     - 255 ps
     - 263 ps
   * - IR drop
     - 0.47%
     - 0.48%
   * - power
     - 28.55 mW
     - 28.58 mW
   * - utilization
     - 55.57%
     - 56.93%
   * - stage time on 8 threads
     - --
     - 37 minutes, most of it in detailed routing

``signoff run signoff/btb_bank.toml --record`` then gave::

   SIGNOFF PASS btb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's slow-view insertion moved from 222.9 to 229.9 ps, so the top of
run 09, which was built on the views of run 07, is out of date with respect
to ``make`` and is rebuilt from its clock tree in the next run.
