Design review
=============

Before design work started, the plan was checked against the customer's
requirements by working concrete cases through it and recomputing its
budgets, and only faults that could be shown with a failing case were kept.
Every fix below is part of the Design plan and the Interface specification.
Rows 10 and 11 were found later by reading the plan, and rows 12 to 14 by a
review of the changed floorplan and clock plan (run 14) that worked cases
through the requirements and the plan alone.
Rows 15 and 16 come from a review of the same kind of the bank's tree rules
and the buffer at ``rsp_hit``'s pin (run 22).
Row 17 was found by a probe of run 22's databases
(``scripts/probe_port_reference.tcl``) while a test of the top's SLVT stage
was written.
Rows 18 and 19 were found after release 1.0, row 18 by simulating power-up
from random states and row 19 by timing a scan flop behind a clock gate on
the kit's cells; both are fixed in the RTL and constraints of run 25.
The last column names the testbench run (``test=NAME``) or the layout run that
covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Lookups take every slot of one bank, so its buffered updates are never
       written.
       A tag then dies, and because a pass waited for the buffer to drain, the
       pass never starts and the sweep bound cannot be met.
     - high
     - Buffered updates of a dying tag are dropped at once and the pass
       starts without waiting, since the engines' writes clear that tag
       anyway.
     - ``test=saturate``, which recycles a tag while one bank is saturated
       and checks that the pass starts at once, and ``test=context``
   * - 2
     - The update engine reads a set, lookups then hold back its write while
       forced walker slots sweep that set and the pass ends.
       The tag is reused by a new pair, and the late write puts the old pair's
       ways back, where they hit.
     - high
     - Each engine collects every sweep mask that is active between taking
       its entry and its write, and clears those tags in the written words.
       The indirect table's engines do the same.
     - ``test=update_hazards`` for every order of the two engines' steps,
       and in the ECO revision for an update write held across a whole pass,
       because only forced walker slots make that case possible
   * - 3
     - ``upd_ready`` cannot be combinational (640 + 640 + 35 ps is more than
       the period), and once registered it falls too late, so two or three
       updates already accepted reach a full buffer and are lost.
     - high
     - The top keeps a credit counter for each bank and for the indirect
       table, and ``upd_ready`` is low while any counter is below the
       in-flight depth of 3.
     - ``test=saturate`` with ``upd_valid`` held and every accepted update
       accounted for by the reference model, ``test=indirect``, and
       ``test=random`` with two seeds
   * - 4
     - In the ECO, the walker cannot request its write in the cycle after its
       read, so a count of consecutive denied requests restarts there and a
       set costs 35 or 36 cycles, 8,960 or 9,216 for a pass, against the
       9,000-cycle requirement.
     - high
     - While a pass is active, every cycle without a walker grant counts as
       denied, so a set costs at most 34 cycles and a pass 8,704 plus the
       start and end latency.
     - ``test=sweep`` in the ECO revision, which measures the sweep time with
       lookups and updates to the bank in every cycle and prints it as a
       figure
   * - 5
     - Under a rule that re-read a set after any update to it, updates to the
       walker's set every few cycles make it read that set again and again.
     - medium
     - An update write to a set that the walker has read and not yet written
       completes the walker's step, and the walker never reads a set twice.
     - ``test=update_hazards`` with repeated updates to the set being swept
   * - 6
     - A pass clears only the ways whose tag is dead, so macro contents left
       unknown by a core reset stay, and the first lookup after reset returns
       an unknown hit.
     - high
     - After a core reset every tag is dead, and the first pass writes zeros
       to every set without reading it, so lookups miss until it ends.
     - the four-state reset simulation in Icarus, the gate-level simulations
       of the sign-off command, and ``test=core_reset`` for the first
       lookups after reset
   * - 7
     - The core raises the register acknowledge, and a core reset clears it
       one cycle later.
       The 1.2 ns pulse reaches the 10 ns domain only by chance, and its read
       data is already cleared.
     - high
     - A core reset clears the core side of the handshake only while the
       synchronized request is low, and a request that arrives during the
       reset is acknowledged after it.
     - ``test=core_reset`` with a reset during a register read and write and
       an access in the first cycle after, ``test=cfg_reset`` and
       ``test=power_up`` (the register checks after a power-up)
   * - 8
     - The plan crossed the banks eastward on M7, but M7 is vertical in ASAP7,
       the banks own M1 to M6 and M8 carries power, so no layer can cross a
       bank from west to east.
     - medium
     - The eastward nets run on M4 and M6 in the middle channel and in the
       north and south bands, buffered there, and M7 over the banks carries
       north to south nets and the straps from M8 to the banks' M6 pins.
     - top global route with no overflow
   * - 9
     - The macro's typical-only view gives 218 ps clock-to-output, about
       90 ps faster than the slow corner that the kit's cells imply, and at the fast corner its 50 ps hold needs
       buffers at most of a bank's 552 macro inputs, inside the channels that
       congest first.
     - medium
     - The SDC derates the macro's arcs by 40% late and 10% early, the stage
       budgets use 305 ps and 70 ps, the channels are sized with the hold
       buffers counted, and figures that rest on the view are marked as
       estimates.
     - placed timing at SS with the derate, and the bank's global route after
       hold repair
   * - 10
     - With a one-bit credit return, eight buffered updates of one tag that
       are dropped in one cycle return a single credit, and a merge and a
       write in the same cycle lose one as well.
       The top's count then stays below the in-flight depth, and
       ``upd_ready`` stays low until reset.
     - high
     - A bank returns a registered 4-bit count (``upd_credit``), and every
       update that reaches it returns exactly one credit.
     - ``test=saturate``
   * - 11
     - The top's limits give macro power only for its own two indirect macros
       (8 mW).
       The four banks hold 16 macros (64 mW) and about 88,000 cells whose
       current also flows through the top's M9, M8 and M7, but a timing
       abstract carries no current, so the top's 2% check could pass with most
       of its load missing.
     - high
     - Each ``btb_bank`` instance at the top draws the power of the bank's
       own sign-off run (28.58 mW, its four macros at 4 mW each included) at
       its M6 supply pins, and the top's supply is fed at source points every
       50 um along its M9 straps.
       With that load the top's drop is 3.58%, over its 2% share, so the
       case held and the top's grid over the banks is still to be
       strengthened.
     - the top's ``ir`` check (run 09, fails at 3.58%)
   * - 12
     - The plan gave each crossing 764 ps on the top's side and 412 ps in the
       bank, which is the whole 1,176 ps period.
       The 35 ps setup uncertainty comes out once, so the bank's SDC leaves the
       bank 377 ps, and the clock terms of a crossing (OCV on the uncommon
       clock, the gap between the two sides' means, the indirect macros' early
       clock) were in neither share.
     - medium
     - The plan gives the bank 377 ps after uncertainty, as its SDC does, and
       charges the clock terms to the top's 764 ps.
     - run 14's sign-off (crossing paths pass, setup +1.6 ps) and flat timing (into the banks +27.8 ps at SS)
   * - 13
     - The floorplan candidate that was kept (context table and walker control
       in the east column) missed setup by 5.6 ps at global route, and the
       plan named neither the path nor its fix.
     - medium
     - The path is a lookup capture into an event counter in the north band,
       clocked 113 ps apart; the top's post-route stage repairs setup on the
       routed parasitics.
     - run 14: -16.3 ps after repair at global route, -3.8 ps after routing, and +1.6 ps at sign-off after the post-route stage
   * - 14
     - The dead and sweep masks to the west banks were said to take about
       200 ps over 420 um, which leaves out the repeaters' own 40 to 50 ps
       each, and the wire values were taken as M4's and M6's though they are
       the platform's default signal wire.
       Routed to the far pins the masks run up to about 650 um and 600 ps.
     - low
     - The plan gives about 350 ps for 420 um and up to 600 ps for the far
       pins, inside the top's share, and says that the default wire makes the
       120 um limit err short.
     - run 14's flat timing, setup into ``u_bank0`` +27.8 ps and ``u_bank2`` +33.3 ps at SS
   * - 15
     - A gated register group with registers on both sides of an SRAM has its
       centre inside the macro, so the leaf buffer meant for that centre is
       legalised to one side, 8 to 17 um from it, beyond both the tree stage's
       8 um and the post-route stage's 10 um.
     - medium
     - Not changed in the flow: the post-route stage buffers such a net and
       counts it. Splitting the group into one leaf for each free area is
       the next change of the bank's tree stage.
     - run 22: one net (12 ``u_update`` registers at x = 37 to 42 um and 65
       to 70 um, either side of T0) left 10.3 um from its leaf and buffered
       after routing; clock-pin slew 48.0 ps at TT at sign-off
   * - 16
     - The 8 um limit leaves 2 um for legalisation, against moves of up to
       2.5 um seen in run 21, so a builder's buffer 7.8 um from its group can
       end at 10.3 um.
     - low
     - Not changed in the flow: such a net costs one more buffer in the
       post-route stage, not a slew miss. A limit of 7.5 um, or the distance
       measured again after legalisation, would close it.
     - run 22: the post-route stage found no net of this kind
   * - 17
     - The port constraints count from the register whose clock arrival is
       nearest the mean, chosen when the SDC is read. The top's clock
       balance, global-route and route stages read it before their
       parasitics, so their reference register is one that is near the mean
       without wires: with the wires it is 48.3 ps (SS) and 36.3 ps (FF)
       early at the balance stage, 47.1 and 35.4 ps at global route and 40.7
       and 30.5 ps on the routed top, where the tree stage (which reads the
       SDC again after the tree) and the post-route clock, last hold and SLVT
       stages (after the SPEF) take a register within 2.1 ps of the mean. The
       balance and global-route stages' repairs therefore see the inputs'
       hold and the outputs' setup 30 to 48 ps worse, and the inputs' setup
       and the outputs' hold as much better, than the later stages; the route
       stage only reports. In the bank the two choices differ by 2.2 ps.
     - medium
     - Each stage that times a clock tree reads its SDC again once its
       parasitics are in: the top's balance and global-route stages, and the
       route, bank post-route clock and ECO bank stages, where it changes
       2 ps or only a report. Sign-off's figures come from its own timing and
       are not affected. The change is kept as a patch of the flow (run 23's
       record) and goes in with its first full run; the flow is run 22's
       until then.
     - probe on run 22's databases of both levels; run 23 (trial of the
       top's balance and global-route stages on run 22's tree: setup after
       repair at global route -24.8 ps against -73.7 ps, both timed on the
       mean); no full run yet, so not yet covered
   * - 18
     - At power-up the core reset ends before ``cfg_clk`` has risen once.
       The register port's request register and held fields are reset only
       at a ``cfg_clk`` edge, so the core performs an access from their
       power-up contents, for example a write of 0 to ``CTRL`` after which
       every lookup misses and every update is dropped.
     - high
     - ``cfg_rst_n`` is also synchronized into ``clk``, and the core performs
       no access until it has seen the request low since that reset. The core
       reset leaves this condition alone, so a request held through a core
       reset is still performed after it.
     - ``test=power_up`` (with the request deposited at power-up, ``make
       bench-power-up``), ``make xcheck-core-first``, ``test=cfg_reset``
   * - 19
     - The shift constraints held ``test_mode`` at 1. It drives the clock
       gates' ``SE``, and with ``SE`` a constant 1 the timer passes no clock
       through a gate, so no flop behind a gate was timed in shift: on the
       bank's placed database 2,330 endpoints had a hold check against 6,945
       with ``test_mode`` free.
     - high
     - The shift constraints leave ``test_mode`` free (at the top bounded to
       one core period from its pin, since it reaches gates of both clocks),
       and the post-route hold stages time their shift
       state the same way, so the gated flops' scan inputs are mended there.
       Each level's placement puts a buffer at ``test_mode``'s pin, since
       ``buffer_ports`` skips an input held constant in the functional SDC.
     - ``scripts/probe_shift_clocks.tcl``; run 26's sign-off of all four
       configurations, whose shift items all pass
