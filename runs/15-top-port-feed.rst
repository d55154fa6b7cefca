Run 15: the top with every port buffered and the port leaves fed from below the root
=====================================================================================

Run 14's sign-off failed on two classes. Electrical: 67 ports met logic with
no buffer, because the lookup inputs' hold repair at placement buffered only
the capture branch of each port. Clocks: the port registers spread 95.9 ps at
SS against 58.8 ps, the context-switch captures and prediction registers in
the east column being fed from the tree's west half, and three registers had
92.6 ps of clock slew at TT against 60 ps.

Run 15 rebuilt the top from placement (stages of 43278a7) with:

- ``buffer_ports`` on every input and output at placement, ahead of the
  lookup inputs' hold repair.
- At the tree stage, every leaf that drives a port register more than 35 ps
  after the mean is fed from just below the root through repeaters of its own
  (42 leaves, 24 feed buffers), and a port leaf then more than 35 ps early gets
  delay buffers in front of it (45).
- In the post-route stage, a ``BUFx8`` beside each register whose clock pin
  is over 60 ps at SS on the routed parasitics (2 registers), as the plan
  states in "Clocks".

Sign-off of the first finish (15a) and its post-route stage (3dd16f4):

.. list-table::
   :header-rows: 1

   * - class
     - run 14
     - run 15a
   * - setup, func SS
     - +1.6 ps
     - +48.8 ps
   * - hold, func and shift FF
     - +8.0 ps
     - -0.4 ps, one scan input (``u_indirect.u_engine.data[6]/SI``)
   * - port buffers
     - 67 ports without
     - pass
   * - port skew at SS
     - 95.9 ps
     - 55.7 ps (at most 58.8)
   * - clock-pin slew at TT
     - 92.6 ps, 3 pins
     - 42.0 ps, 0 pins
   * - IR drop
     - 0.97%
     - 0.97%
   * - DRC, LVS, routing, grid, levels, goals
     - pass
     - pass

The tool's lines::

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.000408 ns (at least 0), u_indirect.u_walker.write_data[12]$_SDFF_PP0_/QN
       to u_indirect.u_engine.data[6]$_SDFF_PP0_/SI; 1 of 8474 endpoints miss
   clocks port_skew/func/SS/clk pass 0.055729 ns (at most 0.0588); 0 of 373 port registers over
   clocks slew/func/TT pass 41.975 ps (at most 60), u_merge.bank_target[68]$_SDFF_PP0_/CLK; 0 of 3707 pins over

The electrical and clock items failed only on their pending rows, which no
longer had anything to list. ``make flat-timing`` on 15a with the banks of run
10 gave setup +35.9 ps and hold +4.5 ps at SS, and hold -0.4 ps at FF on the
same scan input; the FF hold miss of run 14 out of ``u_bank1`` was gone.
``make port-clock`` passed at both levels and corners; at SS the lookup
captures spread 64.4 ps among themselves (360.5 to 425.0 ps) and no port
register stood more than 43.3 ps from the top's mean.

Reading the post-route stage's timing again in a session of its own showed
the lookup captures 25.5 ps short of hold, where the stage itself and sign-off
had them met. The input and output delays count from the register at the mean
clock arrival (``at_mean_arrival``), which is picked when the constraints are
read. The flow read them before the routed parasitics, so the pick rested on
estimated arrivals: here it chose a register clocked at 343 ps against a mean
near 450 ps. Whether the stage's repairs were right therefore depended on
chance. The post-route stage and the ECO top stage now read the constraints
again after the parasitics (6d99c02); on 15a the stage's figures then equal
sign-off's. The same stage now also gives a buffer to each endpoint that hold
repair leaves within 2 ps of a miss.

Run 15b ran the post-route stage again with the constraints read after the
parasitics; its figures were those of 15a (+48.8 ps SS setup, -1.6 ps FF hold
in the stage's report), because that session had happened to pick a register
near the mean. Routing moves the repaired paths by a few ps, so run 15d adds a
last stage on the routed database (``flow/btb_top/hold_eco.tcl``) that times
both modes on the extracted parasitics and gives every endpoint within 2 ps
of a hold miss a ``BUFx2`` in front of its pin, then routes only those nets::

   u_regs.enable$_SDFFE_PP1P_/SI: hold -1.6 ps with scan_en 0, buffer in front
   u_indirect.u_engine.data\[6\]$_SDFF_PP0_/SI: hold -0.1 ps with scan_en 0, buffer in front
   endpoints given a buffer: 6, nets routed again: 6

.. list-table::
   :header-rows: 1

   * - flow, worst slack (ps)
     - before the stage
     - after
   * - SS setup
     - +48.8
     - +48.6
   * - SS hold
     - +4.5
     - +10.5
   * - FF hold
     - -1.6
     - +2.7

The detailed router took 53 minutes for the six nets, because its first pass
visits the whole die. Run 15d's sign-off passed ``slack`` (36 of 36 items:
setup +48.6 ps at SS, hold +10.5 ps at SS and +2.4 ps at FF, in func and
shift). Its ``electrical`` item failed only on the stale pending row of its
worktree (``nothing fails under the pending row btb_top:electrical``), and its
clocks, routing, DRC and IR-drop items had not finished at this commit.

Not checked in this run: the views' corrections of the Design plan (section
"Bank timing views"), which run 16 carries.
