Run 21: the bank's tree built to the slew target at the tree stage (failed)
===========================================================================

Release 1.0 (run 20, tag ``release-1.0`` at a8bfd99) still meets the bank's
clock-pin slew only through the post-route clock stage of run 10, which
buffered 61 far clock nets on the routed database, and times the bank's
``rsp_hit`` output through a late derate of the bank cells at the top, since
that output's net also loads logic inside the bank. Run 21 tried both lasting
fixes in one bank run, from the placed bank of the release build (stages up
to global placement unchanged), at 7522877:

- the bank's placement stage gives every output whose net also loads logic
  inside the level a ``BUFx4`` at its pin that drives the port alone (one
  port, ``rsp_hit``);
- the bank's tree stage gives each clock net whose registers' centre stands
  more than 10 um from its driver a ``BUFx8`` leaf at that centre before
  legalisation, as the top's tree stage does (Design plan, Clocks);
- the post-route clock stage passes the routed database on unchanged when it
  finds no such net;
- setup repaired with 20 ps of margin at global route (see below);
- the top's constraints without the late derate of the bank cells, and the
  top's timing-driven stages made to depend on the content of the bank's
  Liberty views (the abstract alone did not change, so without that the
  top's placement would have been reused on the old views).

The change is kept in ``runs/21-bank-tree.diff`` (``git show 7522877`` for the
flow and constraint files). At 2ef636c the bank's flow and the top's
constraints are back to release 1.0's; only the dependence of the top's
stages on the bank's Liberty views stays.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 10 (release 1.0): setup SS / hold FF (ps)
     - run 21: setup SS / hold FF (ps)
     - note on run 21
   * - clock tree, after repair
     - +118.2 / -5.3
     - +80.7 / +6.0
     - 58 leaf buffers, 4 to 24 registers each, 10.3 to 51.0 um from the
       builder's buffer
   * - global route, after repair
     - +66.5 / +12.0
     - +28.3 / +11.9
     - a first global route with the repair of release 1.0 gave +5.9 ps:
       ``u_update.set[1]`` clocked at 320.9 ps from the register tree's leaf
       against 286.0 ps at its capture behind the ``u_update`` clock gate, and
       a ``NAND3x1`` at 256.7 ps of slew. Setup was then repaired with 20 ps
       of margin, which is in the diff
   * - detailed route, extracted
     - +63.4 / +3.6
     - +0.4 / +3.3
     - 3,596 s on 8 threads; the worst path moved to ``u_update.set[0]``
       (launch 280.5 ps, capture 254.6 ps) with 25 ps of routed load on a
       ``BUFx2`` and an ``INVx2``
   * - post-route clock stage
     - +68.8 / +9.5 (61 nets buffered)
     - +0.6 / +6.9 (3 nets buffered)
     - the three nets stood 10.1, 10.3 and 10.5 um from their drivers once
       legalised; its hold repair at 22 ps of margin then changed enough nets
       that 2,730 wires were removed and routed again (2,818 in run 20)

Sign-off
--------

``make -k -j3 signoff`` at 7522877 (records of ``--record`` were not kept: the
figures file holds release 1.0's)::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst place1554/A 0.3308 ns (at most 0.32), place1555/A 0.3302 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 61.148 ps (at most 60), u_plru.g_group[11].g_row[11].row[3]$_SDFF_PP0_/CLK; 6 of 3250 pins over
   SIGNOFF FAIL btb_bank (not signed off): 26 passed; failed: clocks, electrical

with setup +0.6 ps, hold +8.8 ps, power 28.59 mW. The ECO bank built on it
(69 cells added or moved) gave::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.005385 ns (at least 0), u_update.set[0]$_SDFFE_PP0P_/QN to u_update.data_wdata[97]$_SDFF_PP0_/D; 12 of 6890 endpoints miss, by 0.01901 ns in all
   FAIL  clocks       8 of 10 items passed (61.153 ps, the same pins)
   SIGNOFF FAIL btb_bank_eco (not signed off): 27 passed; failed: slack, clocks

The top was rebuilt from global placement on run 21's views without the late
derate and stopped in its post-route stage when the bank had failed. Routed,
before that stage, it stood at setup -19.6 ps at SS and hold -0.6 ps at FF,
where release 1.0's top stood at -23.7 ps and -15.9 ps at the same point.

Causes, read from the final database
------------------------------------

- Clock slew: the six pins are on ``clknet_3_2_0_u_plru.g_group[11].gated_clk``,
  a leaf of the tree builder itself (a ``BUFx8``, 23 registers, their centre
  4.6 um away), not a far net, so the leaf rule does not reach it.
- Signal slew: the nine pins are the loads of ``_14113_``, an ``AND3x1``
  driving nine sinks whose centre is 14.2 um away, after the post-route
  stage's hold repair.
- Setup: routing took 28 ps from the worst path against global route, where
  runs 06 and 07 moved by under 4 ps; the ECO bank fails on the same path,
  6.0 ps later than in the base bank. Why routing cost this tree so much
  more was not found in this session.

Attempt 2
---------

Attempt 2 changed only the tree stage, on top of run 21's change
(``runs/21-bank-tree-2.diff``, to be applied after ``runs/21-bank-tree.diff``):
the far-net limit at 8 um, under the post-route stage's 10 um, so that
legalisation leaves that stage nothing; and each ``BUFx8`` of the builder that
drives more than 16 registers made a ``BUFx12``. It ran from run 21's placed
bank in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS / hold FF (ps)
     - note
   * - clock tree, after repair
     - +81.5 / -8.8
     - 72 leaf buffers, 17 leaves made ``BUFx12``; 13 hold buffers
   * - global route, after repair
     - +61.6 / +11.7
     - no setup repair needed (+61.6 ps before it too)
   * - detailed route, extracted
     - +63.3 / +4.1
     - 2,816 s on 8 threads
   * - post-route clock stage
     - +73.7 / +10.4
     - one net buffered (``clknet_leaf_83318``, 12 registers 10.3 um from its
       driver), and its hold repair at 22 ps of margin removed 2,698 wires
       for routing again; 2,441 s

Routed, attempt 2 keeps the setup margin of release 1.0's bank (+63.4 ps at
the same point, and +73.7 against +68.8 ps after the post-route stage), so
run 21's setup loss came with its tree rather than with the leaf buffers as
such. Its finish stage ended, and its sign-off had just started, when this
session had to land; neither the clock slew nor the signal slew of the
sign-off is known for it.

Next attempt
------------

The post-route stage still finds a net just over its limit and then repairs
hold on the whole bank with 22 ps of margin, which reroutes some 2,700 nets.
``clknet_leaf_83318`` is probably the tree stage's ninth leaf (index 8, 12
registers, 8.1 um from the builder's buffer), its name made unique by the
database and its buffer legalised away from the registers' centre; this was
not checked. The next run should check it, keep each leaf buffer within the
limit after legalisation, and repair hold in the post-route stage only at the
registers that its buffers delay, then run the bank's sign-off, and, if it passes, the ECO bank, the top
without the late derate, the ECO top and a release run.

Attempt 2's bank went into the flow unchanged at 2320b68 and passed its
sign-off in run 22 (clock-pin slew 48.0 ps at TT, no signal pin over its
limit), whose record carries it through the ECO bank and the top.
