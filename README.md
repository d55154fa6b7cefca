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

The picture is the routed top of run 09 (supply nets hidden): the 2 by 2
bank block with 10.8 um channels, the clock trunk and the lookup bundle along
the middle channel, and the merge, indirect table and output logic in the
east column. In that run the placer put nearly all of the top's logic in the
east column. Run 13 holds the update input in the south band and the
register port in the north band; the context table and walker control still
sit in the east column, which is open. The routed bank of run 10 is in
`doc/img/btb_bank_routed.png`.

**Status: not signed off.** `btb_bank` gives **SIGNOFF PASS** (run 10:
setup +68.8 ps, hold +11.6 ps, IR drop 0.48%, DRC and LVS clean). The last
full sign-off of `btb_top` is run 09, which passes DRC, LVS, routing, the
grid, constraints, crossings and port skew, and misses setup by 81 ps, hold
by 30 ps, slew and capacitance on nets that cross the die, clock-pin slew on
8 of 3,707 registers and the 2% IR-drop share (3.58%). Run 13 rebuilds the
top with its bands held in placement regions and a grid sized for the banks'
current (1.22% on the power-grid database). It routes with no overflow and no
violation, at setup -14.7 ps and hold -6.9 ps before its clock ECO stage; its
sign-off has not run. Figures come from the runs named in the table;
`runs/index.rst` gives the commit of each (the bank of run 10 from f8c10cf,
the top of run 09 from 84a691f, run 13 from ad98263 and 213a82b).

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | bank: sign-off setup slack +68.8 ps; top: sign-off -81.2 ps (run 09), -14.7 ps after detailed routing in run 13 (flow's extraction, not sign-off) | runs 10, 09, 13 |
| hold | 8 ps uncertainty, at SS and FF | bank: sign-off +11.6 ps; top: sign-off -29.8 ps (SS), -11.4 ps (FF) in run 09, -6.9 ps (SS) after detailed routing in run 13, before its clock ECO | runs 10, 09, 13 |
| register-port clock | 100 MHz, asynchronous | bank none; top: sign-off `crossings` passes with the register port's synchronizers and held data listed | run 09 and its rerun of crossings |
| scan shift | 100 MHz, own mode | bank: sign-off shift setup +3,235.9 ps, hold +11.6 ps; top: sign-off `slack` shift mode passes setup, hold as in func; scan shift simulation passes every chain of both routed levels | runs 10, 09 |
| lookup latency | at most 6 cycles | 6 in every bench run | sign-off bench, runs 09, 10 |
| throughput | 2 lookups a cycle | 2.0 (`bench_lookups_per_cycle`) | sign-off bench, runs 09, 10 |
| SLVT share | at most 35% of cells | bank 12.2%, top 7.4% after placement | runs 07, 09 |
| utilization | 54% bank, 52% top at the start | 54.07% and 52.17% after placement (56.9% and 52.5% at the end) | runs 07, 09, 10 |
| channels between partitions | at most 12 um | 10.8 um | run 09 |
| routing layers | bank M1-M6, top M1-M7, M8/M9 power | sign-off `routing` passes at both levels | runs 10, 09 |
| static IR drop | 3% (1% bank, 2% top), 4 mW a macro | bank 0.48%; top 3.58% VDD and 3.16% VSS with each bank at its own 28.58 mW (fails, run 09); the new grid gives 1.22% on the power-grid database with the macros' power only (not sign-off) | runs 10, 09, 12 |
| DRC and LVS | no class beyond a stock block's | sign-off `drc` and `lvs` pass at both levels | runs 10, 09 |
| clock tree | ASAP7: clock-pin slew at most 60 ps at TT | bank 53.4 ps, skew 83 ps, port skew 29 ps; top 96.7 ps on 8 registers (fails), port skew passes | runs 10, 09 |
| port-register clock | own script, mean arrival and spread at each interface's registers | bank (run 10): insertion 262.8 ps SS and 152.8 ps FF, spread 27.1 and 19.1 ps; top (run 09): insertion 556.1 ps SS and 359.8 ps FF, spread 59.9 and 40.6 ps (update input widest) | `make port-clock` on the databases of runs 10 and 09 |
| flat timing | own script, both levels' final netlists and parasitics | setup -220.3 ps and hold -95.4 ps at SS; banks' registers clocked 79 to 107 ps before the top's | runs 07 and 09 databases |
| power | -- | bank 28.58 mW, top 132.0 mW (banks included), workload activity | runs 10, 09 |
| ECO sweep time | within 9,000 cycles under load | ECO not built; 8,707 derived in the plan | -- |
| cells | 22,000 a bank and 15,000 at the top (estimates) | 26,088 a bank at `WAYS` = 5, 14,324 at the top, at synthesis | runs 01, 09 |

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
the flat timing script, which fails on missing or mismatched inputs and has
run on the final databases; the port-register clock script
(`scripts/port_clock.tcl`), which measures insertion and spread at each
interface's registers and fails when given another level's parasitics; both
levels synthesized, placed, clock-tree built, routed, filled and streamed to
GDS by `make`; the views of both levels per corner, one session each (the
top's are in `make handoff-top` from run 13 on); the bank's
sign-off (SIGNOFF PASS, run 10).

Open, each listed in `signoff/pending` with its figure:

- The top's sign-off on run 13. Run 13 is routed (no overflow, no routing
  violation) at setup -14.7 ps on two endpoints (the dead mask into
  `u_bank0`) and hold -6.9 ps, before its clock ECO stage; sign-off figures
  for timing, slew, capacitance, clock-pin slew and IR drop are still those of
  run 09 (setup -81.2 ps, hold -29.8 ps, 93 slew and 9 capacitance misses,
  clock-pin slew 96.7 ps on 8 registers, IR 3.58%).
- The top's `levels` item, which in run 09 read the bank's earlier failing
  report.
- The context table and walker control sit in the east column, against the
  plan's west column. A west-column region (run 12) overflowed global
  routing over the west banks, so only the north and south bands are held.
- Flat timing and port-register clock figures of the top are from run 09's
  databases until run 13 is finished.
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
  `make xcheck xcheck-fails`, `make scan-sim-fails`.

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
