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

The picture is the routed top (run 09, supply nets hidden): the 2 by 2 bank
block with 10.8 um channels, the clock trunk and the lookup bundle along the
middle channel, and the merge, indirect table and output logic in the east
column. Note that the placer put nearly all of the top's logic in the east
column rather than the west one that the plan assigns to the input
registers, context table and walker; this is open. The routed bank is in
`doc/img/btb_bank_routed.png`.

**Status: not signed off.** Both levels are routed to GDS from the frozen
RTL. `btb_bank` passes every sign-off check but the clock-pin slew (one of
30 groups); `btb_top` in its first routed run passes DRC, LVS, the grid,
constraints and port skew, and misses setup by 81 ps, hold by 30 ps, slew
and capacitance on nets that cross the die, and clock-pin slew on 8 of 3,707
registers. Figures come from the
commits named in the table, with the runs in `runs/index.rst`.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | bank: sign-off setup slack +63.4 ps (func SS); top: sign-off -81.2 ps (13 endpoints) | runs 07, 09 |
| hold | 8 ps uncertainty, at SS and FF | bank: sign-off +2.2 ps (FF); top: sign-off -29.8 ps (SS), -11.4 ps (FF) | runs 07, 09 |
| register-port clock | 100 MHz, asynchronous | bank none; top: sign-off `crossings` lists the register port's crossings (entries added after run 09) | run 09 |
| scan shift | 100 MHz, own mode | bank: sign-off shift setup +3,230 ps, hold +2.2 ps; top: placed shift +452.9 ps | runs 07, 08 |
| lookup latency | at most 6 cycles | 6 in every bench run | sign-off bench, 75b80d7 |
| throughput | 2 lookups a cycle | 2.0 (`bench_lookups_per_cycle`) | sign-off bench, 75b80d7 |
| SLVT share | at most 35% of cells | bank 12.2%, top 7.4% after placement | runs 07, 08 |
| utilization | 54% bank, 52% top at the start | 54.07% and 52.17% after placement (55.6% and 52.5% after routing) | runs 07, 09 |
| channels between partitions | at most 12 um | 10.8 um | run 09 |
| routing layers | bank M1-M6, top M1-M7, M8/M9 power | bank: sign-off `routing` passes (no wire above M6); top: M7 is the highest signal layer in global routing | runs 07, 09 |
| static IR drop | 3% (1% bank, 2% top), 4 mW a macro | bank 0.47% (sign-off `ir`); top: run 09 in progress | run 07 |
| DRC and LVS | no class beyond a stock block's | sign-off `drc` and `lvs` pass at both levels | runs 07, 09 |
| ECO sweep time | within 9,000 cycles under load | ECO not built; 8,707 derived in the plan | -- |
| cells | 22,000 a bank and 15,000 at the top (estimates) | 26,088 a bank at `WAYS` = 5, 13,882 at the top, at synthesis | run 01 |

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

Closed: the interface specification, the plan and the review table; the full
RTL of both levels; the reference model and the self-checking bench (12
runs); mutants (top draw 30 of 30, bank draw 28 of 30) and coverage (100% of
lines and branches), both in CI; the four-state reset check in Icarus; the
scan shift simulation of every chain (bank 4 chains of 812 and 813 flops, top
20 chains through the banks), which fails on a planted broken scan enable;
the floorplan and scan check, which fails on a planted fault of each class
(utilization, channel, pin side, orientation, SLVT share, routing layer);
the flat timing script, which fails on missing or mismatched inputs; both
levels synthesized, placed, clock-tree built, routed, filled and streamed to
GDS by `make`; the bank's views per corner, one session each.

Open, each listed in `signoff/pending` with its figure:

- The bank's clock-pin slew, 93.3 ps at TT against 60 ps, at the registers of
  the scattered pseudo-LRU groups. A scripted ECO stage on the routed database
  (`flow/clock_eco.tcl`) buffers the 61 clock nets whose driver stands more
  than 10 um from its registers; its run had not finished at this commit.
- The top's setup (-81.2 ps) and hold (-22.7 ps) after routing. The cause
  found so far is the clock balance: once legalised, the top's registers were
  clocked up to 160 ps after the banks' registers. A stage that delays each
  bank's branch (`flow/btb_top/clock_balance.tcl`) brought the placed top to
  +9.5 ps setup and +6.0 ps hold, and is in `make` for the next run.
- The top's placement puts its west-column logic in the east column.
- The top's full sign-off run (run 09) passed lock, size, equiv, design,
  rtl, bench, coverage, mutants, placement, grid, drc, lvs, parasitics,
  corners, constrained, exceptions and sdc. It failed slack, electrical and
  clocks (figures above and in runs/09), structure (three unread address bit
  0 inputs, now allowed with a reason) and crossings (the register port's
  crossings, now listed). Power, IR drop and routing had not reported at this
  commit.
- Flat timing of the routed pair and the top's IR drop are not yet run on
  the final databases.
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
- Both levels to GDS and views: `make handoff-bank handoff-top` (the top is
  built on the routed bank's views; stages rerun when the content of their
  inputs changes).
- Sign-off of a level: `signoff run signoff/btb_bank.toml` and
  `signoff run signoff/btb_top.toml`.
- Everything from a clean checkout, sign-off and the project's own checks:
  `make signoff` (hours; not in CI).
- Own checks: `make flat-timing`, `make scan-sim-bank scan-sim-top`
  (`SCAN_STAGE=final` for the routed databases), `make check-floorplan-bank`,
  `make check-floorplan-fails`, `make xcheck xcheck-fails`,
  `make scan-sim-fails`.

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
