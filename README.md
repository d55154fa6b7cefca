# Dschang-BTB

Dschang-BTB is the context-tagged branch target buffer of a virtualized server
core's fetch unit, in ASAP7 at 850 MHz. Each cycle fetch presents two 32-byte
fetch blocks on the west edge, and six cycles later the block returns on the
east edge, for each of them, the first predicted-taken branch at or after the
fetch offset, with its type and target. Entries carry a 5-bit context tag, so
32 VMID and ASID pairs share the structure; a recycled tag is swept from every
set by an invalidation walker while lookups continue. The block has four bank
partitions (`btb_bank`, 256 sets of 5 ways in four `fakeram_256x128` each)
and a top (`btb_top`) with the steering, context table, dead mask, walker
control, a 1,024-entry indirect table in two more macros, the merge and a
register port on its own asynchronous clock.

![btb_top after routing](doc/img/btb_top_routed.png)

The picture is the routed top of run 14 (supply nets hidden): the 2 by 2
bank block with 10.8 um channels, the clock trunk and the lookup bundle along
the middle channel, the update input in the south band, the register port in
the north band, and the context table, merge, indirect table and output logic
in the east column, where the plan now keeps them (Design plan, Top outline).
The routed bank of run 10 is in `doc/img/btb_bank_routed.png`.

**Status: not signed off.** `btb_bank` gives **SIGNOFF PASS** (run 10's
database, signed off again on the current limits: setup +68.8 ps, hold
+11.6 ps, IR drop 0.48%, DRC and LVS clean). `btb_top` run 14 passes setup
(+1.6 ps), hold (+8.0 ps), slew, capacitance, the 2% IR-drop share (0.97%),
DRC, LVS, routing and `levels` at sign-off, and misses two items: 67 ports
that reach logic without a buffer, and the clock, with port registers up to
95.9 ps from the registers' mean against 58.8 ps and 92.6 ps of clock-pin
slew at TT on 3 pins. Flat timing of run 14 with the banks passes at SS and
misses hold at FF by 4.3 ps. Run 15, with every port buffered at placement
and late port leaves fed from below the tree's root, was still being built
when these figures were written. The top's figures come from commit fc121bb
(stages to routing) with the post-route stage of 306f993, the bank's from
f8c10cf; `runs/index.rst` gives each run's commit.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | bank: sign-off setup slack +68.8 ps; top: sign-off +1.6 ps | runs 10, 14 |
| hold | 8 ps uncertainty, at SS and FF | bank: sign-off +11.6 ps; top: sign-off +8.0 ps | runs 10, 14 |
| register-port clock | 100 MHz, asynchronous | bank none; top: sign-off `crossings` passes with the register port's synchronizers and held data listed | run 14 |
| scan shift | 100 MHz, own mode | bank: sign-off shift setup +3,235.9 ps, hold +11.6 ps; top: sign-off `slack` passes in shift mode; scan shift simulation passes every chain of both routed levels (run 09's top) | runs 10, 14, 09 |
| lookup latency | at most 6 cycles | 6 in every bench run | sign-off bench, runs 10, 14 |
| throughput | 2 lookups a cycle | 2.0 (`bench_lookups_per_cycle`) | sign-off bench, runs 10, 14 |
| SLVT share | at most 35% of cells | bank 12.2%, top 6.9% after placement | runs 07, 14 |
| utilization | 54% bank, 52% top at the start | 54.07% and 52.08% after global placement (56.9% and 52.7% at the end) | runs 07, 10, 14 |
| outline | bank at most 17,880 um2, top at most 151,700 um2 (die) | 17,877 and 151,688 um2, sign-off `goals` passes | runs 10, 14 |
| channels between partitions | at most 12 um | 10.8 um | run 14 |
| routing layers | bank M1-M6, top M1-M7, M8/M9 power | sign-off `routing` passes at both levels | runs 10, 14 |
| static IR drop | 3% (1% bank, 2% top), 4 mW a macro | bank 0.48%; top 0.97% VDD and 0.96% VSS with each bank at its own 28.58 mW | runs 10, 14 |
| DRC and LVS | no class beyond a stock block's | sign-off `drc` and `lvs` pass at both levels | runs 10, 14 |
| electrical | Liberty's slew and capacitance limits, a buffer at every port | bank passes; top: slew and capacitance pass, 67 ports meet logic with no buffer (fails) | runs 10, 14 |
| clock tree | ASAP7: clock-pin slew at most 60 ps at TT; port registers within 5% of the period of the mean | bank 53.4 ps, port skew passes; top 92.6 ps on 3 pins, port skew 95.9 ps at SS (both fail) | runs 10, 14 |
| port-register clock | own script, mean arrival and spread at each interface's registers | bank (run 10): insertion 262.8 ps SS and 152.8 ps FF, spread 27.1 and 19.1 ps; top (run 14): insertion 462.8 ps SS and 291.7 ps FF, widest spread 62.5 and 32.1 ps (lookup input) | `make port-clock` on runs 10 and 14 |
| flat timing | own script, both levels' final netlists and parasitics | SS setup +1.6 ps and hold +16.4 ps pass, FF hold -4.3 ps fails (a bank's response into the merge) | runs 10 and 14 |
| power | -- | bank 28.58 mW, top 132.6 mW (banks included), workload activity | runs 10, 14 |
| ECO sweep time | within 9,000 cycles under load | ECO not built; 8,707 derived in the plan | -- |
| cells | 22,000 a bank and 15,000 at the top (estimates) | 26,088 a bank at `WAYS` = 5, 14,324 at the top, at synthesis | runs 01, 14 |

`WAYS` is 5 because that value came nearest 22,000 cells at the first
synthesis (runs/01-ways.rst); a bank holds 1,280 entries and the block 5,120.
Every figure that involves `fakeram_256x128` rests on its typical-only view
and is an estimate.

## RTL freeze

The RTL is frozen at commit 5a791ff, the last change being the load enables
of the port captures that run 08 asked for. The outlines derived from that
netlist (Design plan, Outlines at RTL freeze) are 168.05 x 106.38 um for the
bank and 548.64 x 276.48 um for the top. From here on an RTL change needs a
reason from a report, a review or a failing test.

## Closed and open

Closed: the interface specification, the plan and the review table (rows 12
to 14 from a review of the changed floorplan and clock plan); the full RTL of
both levels; the reference model and the self-checking bench (12 runs);
mutants (top draw 30 of 30, bank draw 28 of 30) and coverage (100% of lines
and branches), both in CI; the four-state reset check in Icarus; the scan
shift simulation of every chain (bank 4 chains of 812 and 813 flops, top 20
chains through the banks), which fails on a planted broken scan enable; the
floorplan and scan check, which fails on a planted fault of each class; the
flat timing script, which fails on missing or mismatched inputs and now
counts port budgets from the top's own registers; the crossing comparison
script (`scripts/flat_compare.tcl`), which times the worst crossing paths
flat and through the bank's view and splits the difference into its terms;
the port-register clock script (`scripts/port_clock.tcl`); both levels
synthesized, placed, clock-tree built, routed, filled and streamed to GDS by
`make`, with views per corner; the bank's sign-off (SIGNOFF PASS); the top's
setup, hold, slew, capacitance, IR drop, DRC, LVS, routing and `levels` at
sign-off (run 14); the place of the context table and walker control, kept
in the east column after three candidates were judged at global routing.

Open, each listed in `signoff/pending` with its figure:

- The top's port buffers and clock (run 14): 67 ports reach logic with no
  buffer, port registers up to 95.9 ps from the mean (58.8 ps allowed), and
  92.6 ps of clock-pin slew at TT on 3 pins. The tree builder feeds the east
  column's port registers from its west half; taking leaves up the tree or
  moving the root east did not help, and feeding late port leaves from below
  the root through repeaters of their own gave 431.2 to 502.0 ps against a
  mean of 456.4 ps at the tree stage. Run 15 (HEAD's top scripts: ports
  buffered at placement and that feed) reached global routing with no
  overflow, setup +0.3 ps and hold -1.5 ps at FF after repair, and was being
  routed when this was written; it has no sign-off figures yet.
- Flat timing misses hold at FF by 4.3 ps out of `u_bank1`. The bank's views
  are optimistic for hold out of the bank and for setup into it; a fix of the
  views and the top's constraints was measured on run 14's global-route
  database (hierarchical timing then 0 to 10 ps pessimistic against flat on
  every crossing path timed) and is kept as `runs/14-bank-views.diff`, not
  yet in the flow.
- `rsp_hit` is the one bank output whose net also loads logic inside the
  bank, so the view gives the top a faster edge than the layout does; a
  buffer at that pin needs a new bank run.
- The bank still meets its clock-pin slew only through its post-route clock
  stage (61 nets); the top now builds its leaves at the tree stage (59 nets
  at the tree, 4 after routing) and the bank has not been rebuilt that way.
- The ECO revision is not built.

Two bank mutants survive, and neither can change a value at the ports: a
reset value of `rsp_target`, which no lookup can reach before the clearing
pass ends, and a pseudo-LRU touch register reset to 1, whose extra touch is
overwritten before any victim is read.

## Running it

The project needs the installed `signoff` command (the sign-off of this
project; only `SIGNOFF PASS` counts), OpenROAD, Yosys with `read_slang`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Verilator,
Icarus and KLayout.

- Test command (CI, `.ci/run`): `make ci`. It runs `signoff run
  signoff/btb_top.toml --only lock,design,bench,mutants,coverage`, the four-state reset check
  and its planted fault, the bank through global placement with its
  constraint checks, `signoff run --early` on both levels, and the floorplan
  and scan check with its planted fault.
- Both levels to GDS and views: `make handoff-bank handoff-top` (database,
  GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level; the
  top is built on the routed bank's views; stages rerun when the content of
  their inputs changes).
- Sign-off of a level: `signoff run signoff/btb_bank.toml` and
  `signoff run signoff/btb_top.toml`.
- Everything from a clean checkout, sign-off and the project's own checks:
  `make signoff` (hours; not in CI).
- Own checks: `make flat-timing`, `make port-clock port-clock-fails`,
  `make scan-sim-bank scan-sim-top` (`SCAN_STAGE=final` for the routed
  databases), `make check-floorplan-bank`, `make check-floorplan-fails`,
  `make xcheck xcheck-fails`, `make scan-sim-fails`, and the crossing
  comparison `CORNER=slow STEP=flat sta -no_init -exit scripts/flat_compare.tcl`
  followed by the same with `STEP=hier`.

Make `build/` a link to a scratch folder before building; nothing in it is
committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `bank/`, `top/`, wrappers in `lib/` |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/`, `tests/` | own checks, their inputs and planted faults |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, review table, integration notes |
| `runs/` | run table and records |
