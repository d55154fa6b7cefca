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

![btb_top after placement](doc/img/btb_top_placed.png)

The picture is the placed top (run 05): the 2 by 2 bank block with 10.8 um
channels, the west and east logic columns and the two indirect macros on the
east edge.

**Status: not signed off.** Both levels are placed at 850 MHz from the full
RTL. Nothing is routed yet, so no `signoff` run beyond the function and early
checks exists. The figures below are from commit 4c758b1 (RTL, bench) and
86e9bd5 (flow), with the runs named in `runs/index.rst`.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | placed WNS func SS: bank +153.2 ps, top -5.6 ps (estimated parasitics, ideal clocks) | runs 04, 05 |
| hold | 8 ps uncertainty, also at FF | placed hold WNS FF: bank +5.7 ps, top +5.8 ps | runs 04, 05 |
| register-port clock | 100 MHz, asynchronous | constrained; crossings bounded by `set_max_delay` | constraints/ |
| scan shift | 100 MHz, own mode | bank placed WNS shift +3,241 ps; top -3,220 ps on the clock-gate enables (open) | runs 04, 05 |
| lookup latency | at most 6 cycles | 6 in every bench run (`bench_lookup_latency_cycles`) | signoff bench, 4c758b1 |
| throughput | 2 lookups a cycle | 2.0 (`bench_lookups_per_cycle`) | signoff bench, 4c758b1 |
| SLVT share | at most 35% of cells | bank 12.5%, top 9.0% after placement | runs 04, 05 |
| utilization | 54% bank, 52% top | 53.59% and 52.09% after placement | runs 04, 05 |
| channels between partitions | at most 12 um | 10.8 um | run 05 |
| routing layers | bank M1-M6, top M1-M7, M8/M9 power | set in the flow; not routed yet | -- |
| static IR drop | 3% (1% bank, 2% top), 4 mW a macro | not run | -- |
| ECO sweep time | within 9,000 cycles under load | ECO not built; 8,707 derived in the plan | -- |
| cells | 22,000 a bank and 15,000 at the top (estimates) | 26,092 a bank at `WAYS` = 5, 13,882 at the top, at synthesis | run 01 |

`WAYS` is 5 because that value came nearest 22,000 cells at the first
synthesis (runs/01-ways.rst); a bank holds 1,280 entries and the block 5,120.

## Closed and open

Closed: the interface specification, the plan and the review table; the full
RTL of both levels; the reference model and the self-checking bench, whose 12
runs pass in `signoff run --only design,bench`; the four-state reset check in
Icarus, which also fails on a planted fault; constraints for `func` and
`shift`; both levels synthesized, floorplanned, gridded, scan-stitched (20
chains) and placed; the floorplan and scan check, which also fails on a moved
pin.

Open, each listed in `signoff/pending`: mutants (20 of 30 caught, 26 needed),
coverage, the top's shift-mode gating check, clock trees, routing, GDS and
views of both levels, the full `signoff` runs, flat timing, the scan shift
simulation, IR drop and the ECO revision.

## Running it

The project needs the installed `signoff` command (the sign-off of this
project; only `SIGNOFF PASS` counts), OpenROAD, Yosys with `read_slang`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Verilator,
Icarus and KLayout.

- Test command (CI, `.ci/run`): `make ci`. It runs `signoff run
  signoff/btb_top.toml --only lock,design,bench`, the four-state reset check
  and its planted fault, the bank through global placement with its
  constraint checks, `signoff run --early` on both levels, and the floorplan
  and scan check with its planted fault.
- Placement of both levels: `make place-bank`, then `make views-bank` and
  `make place-top`.
- Sign-off of a level: `signoff run signoff/btb_bank.toml` and
  `signoff run signoff/btb_top.toml`, which need the routed databases that
  are not built yet.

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
