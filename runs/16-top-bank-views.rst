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
stage now locks only cells whose master is unchanged (78cdaf1).

Third post-route run (16c) and the last hold stage (16d)
--------------------------------------------------------

16c ran the post-route stage a third time on the same routed database
(5,860 s on 8 threads), then the last hold stage, fill, GDS and views::

   before repair   func slow: setup wns -26.7 ps tns -529.7 ps, hold wns -4.9 ps
                   func fast: hold wns -15.9 ps tns -45.2 ps
   clock pins over the slew target: 2, buffers: 2
     (u_update_in.upd_ready 95.5 ps, u_update_in.update_pc[47] 108.3 ps at SS)
   cells new, moved or resized: 311, nets routed again: 306
   func slow: setup wns 0.3 ps tns 0.0 ps, hold wns 16.0 ps tns 0.0 ps
   func fast: setup wns 212.1 ps tns 0.0 ps, hold wns 7.5 ps tns 0.0 ps

The hold stage found no endpoint within 2 ps of a miss and changed nothing.
The finish stage's own report then read hold -5.5 ps at FF (``scan_in[12]``
into ``u_bank3/scan_in[0]``), because it read the constraints before the
extracted parasitics, so that their port reference register was picked from
estimated arrivals. The finish stage now reads them again after extraction
(28aaa94); 16d is 16c's database through that finish, and its report equals
the hold stage's (setup +0.3 ps, hold +16.0 ps at SS and +7.5 ps at FF). The
flow's report times FF with the SS bank margins of the constraints' bank
views section, so its FF hold is a little pessimistic against sign-off's.

Sign-off of 16d (``signoff run signoff/btb_top.toml --record``) is given in
the next section. Flat timing (``make flat-timing``, run 10's banks) passes::

   PASS flat timing slow: setup wns 8.7 ps, hold wns 16.0 ps
   PASS flat timing fast: setup wns 204.4 ps, hold wns 8.7 ps

Flat against hierarchical timing
--------------------------------

``scripts/flat_compare.tcl`` (``STEP=flat`` then ``STEP=hier``,
``REFERENCE=top``, ``SIGNOFF_ROLE`` set to the corner) timed the 20 worst
paths of each class flat and again through the bank's views with the top's
constraints. The gap is the view's slack less the flat slack, so a negative
gap means that the hierarchical timing is pessimistic:

.. list-table::
   :header-rows: 1

   * - corner, check, direction
     - paths
     - gap (ps)
     - worst flat slack (ps)
     - worst slack on the views (ps)
   * - SS setup, into the banks
     - 20
     - -9.8 to -8.0
     - +8.7
     - +0.3
   * - SS setup, out of the banks
     - 20
     - -10.7 to -3.6
     - +110.5
     - +106.9
   * - SS hold, into the banks
     - 20
     - -4.4 to -2.5
     - +123.3
     - +120.3
   * - SS hold, out of the banks
     - 20
     - -12.5 to -2.6
     - +80.4
     - +72.4
   * - FF setup, into the banks
     - 20
     - -4.3 to -3.1
     - +394.1
     - +389.8
   * - FF setup, out of the banks
     - 20
     - -3.1
     - +510.1
     - +507.0
   * - FF hold, into the banks
     - 20
     - -4.6 to -3.6
     - +42.3
     - +38.1
   * - FF hold, out of the banks
     - 20
     - -11.8 to -0.9
     - +25.1
     - +22.0

On every path compared the views are pessimistic, by 0.9 to 12.5 ps (run 09's
views were optimistic by 88 to 226 ps, run 14's measured fix pessimistic by
up to 10.3 ps). On the worst setup path into the banks (the dead mask bit 25
into ``u_bank0``) the script splits the 8.3 ps into 23.0 ps of pin
uncertainty that the view adds for the bank's own OCV, against 18.2 ps that
the flat path loses inside the bank to that OCV, and 3.7 ps of capture clock
that the view's ideal edge gives early; the top's data differs by 0.2 ps. The two largest gaps, 12.5 and
11.8 ps, are hold paths out of the banks, where the view's single, latest
clock-to-output arc is derated early by 0.92 to reach the earliest.
The tables are ``build/flat_compare_r16d/func_slow.csv`` and ``func_fast.csv``
(not committed; the script remakes them).

Sign-off of 16d
---------------

``signoff run signoff/btb_top.toml --record`` on 16d (run 10's bank, its views
written again with the corrections) gave::

   SIGNOFF PASS btb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 15a
     - run 16d
   * - setup, func SS
     - +48.8 ps
     - +0.3 ps (``u_context.current_tag[1]`` to ``u_bank2/upd_valid``)
   * - hold, func SS / FF
     - -- / -0.4 ps
     - +16.0 ps / +8.7 ps
   * - clock-pin slew at TT
     - 42.0 ps
     - 34.8 ps
   * - port skew, clk at SS (58.8 allowed)
     - 55.7 ps
     - 52.9 ps
   * - static IR drop, VDD
     - 0.97%
     - 0.97%
   * - power at TT (banks at 28.58 mW each)
     - 132.9 mW
     - 133.05 mW
   * - wire length
     - 387,032 um
     - 377,476 um

The setup margin is thin because the corrected views charge the bank's own
OCV on every path into a bank (the comparison above), which run 15 did not;
run 15's +48.8 ps rested on views that flat timing showed optimistic. The
first signoff run of 16d was stopped by the machine's memory limit (its
process was killed while an ECO route and a release build ran beside it) and
was run again alone; the result above is the second run's.
``make port-clock`` on 16d passes at both levels and corners; at the top's SS
the port registers' mean is 373.0 ps with no port register more than 50.3 ps
from the mean of all registers.
The scan shift simulation (``scripts/scan_shift.sh`` on 16d's and run 10's
final databases) passes all 20 chains of the top (``SCAN PASS 20 chains``;
the banks' 813, 812, 813, 812, the top's 1,209, 1,209, 1,209 and 80 flops).
