Run 26: the top's port-skew stage
================================

Run 25's top failed one sign-off item, ``clocks/port_skew/func/SS/clk``:
``u_lookup_in.req_dead`` was clocked 84.2 ps after the mean clock arrival of
the registers, against 58.8 ps (5% of the period). Every other item of the
top passed. This run adds a stage on the routed top that moves such a
register onto a leaf of the tree, and finishes and signs off the top of both
revisions again from run 25's routed database.

Cause
-----

A probe (not kept) on run 25's ``9_slew_eco.odb`` (the top after its
last slew stage, extracted parasitics, both corners loaded)::

   u_lookup_in.req_dead$_SDFF_PP0_ SDFHx1_ASAP7_75t_L at (276.2, 238.7)
   CLK  net clknet_slew_213474, driven by clkslew_213480 (BUFx8) beside it
   QN   scan_out_buffer_18/A, _13416_/A        (scan_out[18] on the north edge)
   D    from wire7063 (BUFx10) at (357.2, 252.3), setup slack 518.1 ps at SS
   CLK arrival 526.7 ps at SS (late), mean of the registers 410.8 ps

The register ends scan chain 18, and in the functional mode its ``QN`` is a
port path to ``scan_out[18]``, so sign-off counts it as a port register.
Placement pulled it north toward that pin, 99 um from the nearest leaf of
the register trunk and 100 um from the driver of its trunk-level net. The
post-route stage gave its clock pin a slew buffer, which takes the long
wire's slow edge.

The nearest leaves of the trunk (``clknet_leaf_N_clknet_trunk_18651_regs``),
all about 100 um south along the middle channel, have their registers'
mean arrival at SS (late) from 381.6 to 507.2 ps.

Stage
-----

``flow/skew_eco.tcl`` (``9_skew_eco``, between the slew stage and finish)
loads the routed top, takes every register joined to a port by a path that
starts and ends on ``clk``, and measures each clock pin's latency as the
SDC's port budgets do (the helper that the constraints source: midway
between early and late at the slow corner, against the mean of all of the
clock's registers). A register further than the limit from the mean is
moved beside the nearest register of a leaf whose registers are clocked
within half of the limit of the mean, and its clock pin is connected to
that leaf. A buffer left without a load is removed. On wires estimated from
the placement, the driver of each of the moved register's nets is made
stronger until its pins' slew is within 60% of the Liberty limit. The moved
and resized cells are legalised with every other cell locked, their nets
are routed again, and the stage stops on a port register still beyond the
limit at SS or FF, on any pin over the slew or capacitance limit, or on a
negative slack.

Attempts on run 25's routed top:

.. list-table::
   :header-rows: 1

   * - commit
     - what the stage did
     - result
   * - (probe, not committed)
     - moved every port register more than 60% of the limit from the mean
     - stopped by hand: 161 cells in the legalisation; 172 port registers
       are more than 35 ps from the mean, 15 more than 50 ps, 2 more than
       58.8 ps (``u_reset_sync.u_port_sync.stage1`` at 125.4 ps, whose path
       starts on ``cfg_clk`` and which sign-off does not count, and
       ``req_dead``). The stage now moves only registers beyond the limit,
       on paths of ``clk`` alone
   * - f9d09a0
     - leaves whose sinks are all registers, within a quarter of the limit
     - moved ``req_dead`` 262.4 um to leaf 0 (the nearest leaves hold clock
       gates, and the midway latency of leaf 7 is more than 14.7 ps from
       the mean); farthest port register 52.8 ps at SS, 40.6 ps at FF; but
       6 pins over the slew or capacitance limit after routing, and the
       stage stopped
   * - 8ccbeff
     - clock gates allowed on a leaf, leaves within half of the limit,
       drivers sized on estimated wires
     - moved ``req_dead`` 99.1 um beside
       ``u_lookup_in.edge3_indirect_set[6]``, clocked from leaf 6 (its
       registers at 426.2 ps, 15.4 ps from the mean), ``SDFHx1`` to
       ``SDFHx2`` for its 100 um ``QN`` net (169.3 ps estimated), one
       buffer removed, 6 nets routed again; 2,776 s. Farthest port register
       ``u_lookup_in.captured_valid[0]`` at 52.8 ps at SS and 40.6 ps at
       FF, no pin over a limit, setup +4.6 ps and hold +16.9 ps at SS, hold
       +6.8 ps at FF. The finish stage then crashed in filler placement
   * - 33974e2
     - the removed buffer dropped from the saved placement states before it
       is destroyed
     - see below

The crash at 8ccbeff: the stage saved every cell's placement status before
the move, locked all placed cells around the legalisation and then restored
them, the removed buffer included. Those writes went to the destroyed cell's
slot, which holds the instance table's free list, and were saved with the
database. A probe on that database crashed at the second new instance; one
on the slew stage's database created 60,000.

Run
---

``build/`` is run 25's build folder, so every stage before the new one
resumed from run 25's databases (stamps by content). ``make -k -j3 signoff``
in a worktree at 33974e2 from 03:41 UTC; the pending list was emptied at
a68b790 (no flow input changed) before the top's sign-offs started. The
banks' sign-offs ran again first, and gave run 25's figures.

The stage, 2,776 s on 8 threads (its detailed route runs over the whole top:
939 violations after the first pass, none after the fifth)::

   registers moved: 1, drivers resized: 1, buffers removed: 1, nets routed again: 6
   after routing, slow: mean 410.4 ps, farthest port register u_lookup_in.captured_valid\[0\]$_SDFF_PP0_/CLK at 52.8 ps
   after routing, fast: mean 254.8 ps, farthest port register u_lookup_in.captured_valid\[0\]$_SDFF_PP0_/CLK at 40.6 ps
   pins over the slew or capacitance limit after routing: 0
   func slow: setup wns 4.6 ps tns 0.0 ps, hold wns 16.9 ps tns 0.0 ps
   func fast: setup wns 226.1 ps tns 0.0 ps, hold wns 6.8 ps tns 0.0 ps

Finish 106 s, GDS 35 s, views 66, 57 and 64 s. The ECO top's retime on the
ECO bank's views repaired nothing (setup +5.0 ps, hold +16.9 ps SS and
+7.7 ps FF in the flow), 137 s.

Sign-off (``--record``), both tops side by side from 04:42 UTC::

   SIGNOFF PASS btb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS btb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS btb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS btb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   port_skew/func/SS/clk pass 0.052841 ns (at most 0.0588), u_lookup_in.captured_valid[0]$_SDFF_PP0_/CLK at 0.3576, mean 0.4104; 0 of 372 port registers over
   port_skew/func/TT/clk pass 0.046623 ns (at most 0.0588)
   port_skew/func/FF/clk pass 0.043066 ns (at most 0.0588)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top, run 25
     - top, run 26
     - ECO top, run 26
   * - setup, func SS
     - +6.1 ps
     - +4.6 ps
     - +5.0 ps
   * - hold, func SS / FF
     - +16.6 / +7.7 ps
     - +16.9 / +7.7 ps
     - +16.9 / +7.7 ps
   * - setup, shift SS
     - +121.9 ps
     - +122.3 ps
     - +122.3 ps
   * - port skew at SS
     - 84.2 ps
     - 52.8 ps
     - 52.8 ps
   * - clock-pin slew at TT
     - 38.7 ps
     - 38.7 ps
     - 38.7 ps
   * - IR drop
     - 0.97%
     - 0.97%
     - 0.97%
   * - power
     - 133.16 mW
     - 133.14 mW
     - 133.21 mW
   * - wire length
     - --
     - 376,647 um
     - 376,647 um

The worst setup path at SS is ``u_context.dead_mask[0]`` to
``u_bank0/sweep_dead[0]`` in both tops. Whether run 25's worst path was the
same one was not looked up; the stage's detailed route ran over the whole
top, so wires away from the six nets may have moved too.

Own checks
----------

``make own-checks`` (part of the same make, at a68b790), then ``make
check-skew-guard`` at 2bb2b66 on the same build folder:

- flat timing, base: SS setup +13.3 ps, hold +16.9 ps; FF setup +215.0 ps,
  hold +7.7 ps. ECO: SS setup +12.6 ps, hold +16.9 ps; FF hold +7.7 ps.
- port clock: pass at both levels and corners; at the top 48.1 ps at SS and
  43.3 ps at FF from the port registers' own mean (the script leaves out
  ``scan_out``, so the moved register is not among its registers).
- four-state check: ``XCHECK PASS: 1220 cycles with every control output
  known``.
- floorplan and scan check: ``PASS all checks`` at both levels.
- ``check-vt-guard``: the SLVT stage stopped on the planted hold path.
- scan shift simulation of the routed databases: bank 4 chains, top 20
  chains, ECO bank 4 chains, all pass.
- ``check-skew-guard``: with its move step made to move nothing, the stage
  reported ``registers moved: 0`` and stopped with ``a port register is
  still 84.2 ps from the mean`` (94 s).

Not done
--------

- The cause is not mended before the tree: placement still pulls the end
  of scan chain 18 toward its scan-out pin, and the stage moves it after
  routing. A change of the scan stitching or placement would rebuild the
  top from placement (about 5 h), and was not tried.
- The next port registers stand 52.8 ps from the mean at SS against 58.8 ps.
- No release run of this design.
