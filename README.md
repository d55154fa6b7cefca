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

The picture is the routed top of run 26 (the flow's finish stage draws it
with the supply nets hidden): the 2 by 2
bank block with 10.8 um channels, the clock trunk and the lookup bundle along
the middle channel, the update input in the south band, the register port in
the north band, and the context table, merge, indirect table and output logic
in the east column (Design plan, Top outline). The routed bank is in
`doc/img/btb_bank_routed.png`.

## Status

**All four configurations are signed off (SIGNOFF PASS), and the pending list
is empty.** The figures come from runs 25 and 26 (records in
`runs/25-register-port-and-shift.rst` and `runs/26-top-port-skew.rst`). Run
25 built both levels of both revisions from an empty build folder with the
register port's power-up guard and the shift constraints that time every
flop behind a clock gate. Its top missed one item, port skew at SS. Run 26
went on from run 25's routed top, through a new stage that moves a port
register clocked beyond the limit onto a leaf of the tree
(`flow/skew_eco.tcl`), and signed off the top of both revisions again, with
the banks' sign-offs run again beside them. The flow, RTL and constraints
of run 26 are those of a68b790. Every later commit changes only documents,
`Makefile` targets of the own checks and a planted-fault script.

| configuration | verdict | setup SS | hold SS / FF | shift setup SS | other |
|---|---|---|---|---|---|
| `btb_bank` | **SIGNOFF PASS** | +18.1 ps | +36.6 / +8.5 ps | +3,163.4 ps | clock-pin slew 44.9 ps, port skew 24.5 ps, IR 0.48%, 28.59 mW |
| `btb_bank_eco` | **SIGNOFF PASS** | +12.6 ps | +37.0 / +8.5 ps | +3,162.9 ps | 69 cells added, none moved; sweep 8,707 cycles; IR 0.48% |
| `btb_top` | **SIGNOFF PASS** | +4.6 ps | +16.9 / +7.7 ps | +122.3 ps | port skew 52.8 ps at SS (limit 58.8), clock-pin slew 38.7 ps, IR 0.97%, 133.14 mW |
| `btb_top_eco` | **SIGNOFF PASS** | +5.0 ps | +16.9 / +7.7 ps | +122.3 ps | nothing changed against the base top's layout (`frozen`); port skew 52.8 ps; IR 0.97%; 133.21 mW |

The banks' rows are from run 26's sign-offs, whose figures equal run 25's.
The own checks of run 26 pass; they are listed under "Closed and open".

Run 25's top had `u_lookup_in.req_dead` 84.2 ps after the registers' mean
clock arrival at SS. That register ends scan chain 18, and placement pulled
it toward the `scan_out[18]` pin, 99 um from any leaf of the tree, so it hung
on a trunk net through a slew buffer. The new stage moved it 99.1 um to a
leaf clocked 15.4 ps after the mean and gave it a stronger drive
(`SDFHx2`) for its now longer output net. It also removed the slew buffer
and routed six nets again. The top's setup slack at SS went from +6.1 ps to
+4.6 ps.

Release 1.0 (commit a8bfd99, run 20) was signed off in both revisions, but
its RTL lacks the register port's power-up guard and its flow's own shift
timing left out every flop behind a clock gate (Design review, rows 18 and
19). HEAD's design replaces it. No release run (`SIGNOFF_FLAGS=--release`
from an empty build folder) has been made of HEAD's design yet.

## Targets and measured results

Figures are run 26's sign-off (`signoff run ... --record`) unless the source
says otherwise. The SRAM views are typical-only, so every figure that
involves `fakeram_256x128` is an estimate.

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | bank +18.1 ps, top +4.6 ps; ECO bank +12.6 ps, ECO top +5.0 ps | sign-off `slack` |
| hold | 8 ps uncertainty, at SS and FF | bank +36.6 ps SS, +8.5 ps FF; top +16.9 ps SS, +7.7 ps FF; ECO bank +37.0 ps SS, +8.5 ps FF; ECO top +16.9 ps SS, +7.7 ps FF | sign-off `slack` |
| scan shift | 100 MHz, own mode, full scan, clock gating | setup bank +3,163.4 ps, top +122.3 ps (the 1,176 ps bound on `test_mode`); hold as in func at both levels; every gated flop timed (13,872 endpoints in the bank); scan shift simulation through every chain of the routed bank (4), top (20) and ECO bank (4) passes | sign-off `slack`, `make scan-sim-bank scan-sim-top` |
| register-port clock | 100 MHz, asynchronous | sign-off `crossings` passes with the port's synchronizers and held data listed | sign-off |
| lookup latency | at most 6 cycles | 6 | sign-off `bench` |
| throughput | 2 lookups a cycle | 2.0 (`bench_lookups_per_cycle`) | sign-off `bench` |
| SLVT share | at most 35% of cells | bank 9.9% routed (12.2% placed), top 7.5% placed, none added by the SLVT stage | `make check-floorplan-bank check-floorplan-top` |
| utilization | 54% bank, 52% top at the start | 54.07% and 52.30% after placement | `make check-floorplan-bank check-floorplan-top` |
| outline | bank at most 17,880 um2, top at most 151,700 um2 | 17,877 and 151,688 um2 | sign-off `goals` |
| channels between partitions | at most 12 um | 10.8 um | `make check-floorplan-top` |
| routing layers | bank M1-M6, top M1-M7, M8/M9 power | pass in all four configurations | sign-off `routing` |
| static IR drop | 3% (1% bank, 2% top), 4 mW a macro | bank 0.48%, top 0.97% | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass in all four configurations | sign-off `drc`, `lvs` |
| electrical | Liberty's slew and capacitance limits, a buffer at every port | pass in all four configurations | sign-off `electrical` |
| clock tree | ASAP7: clock-pin slew at most 60 ps at TT; port registers within 5% of the period of the mean | bank 44.9 ps and 24.5 ps; top 38.7 ps and 52.8 ps at SS (46.6 ps at TT, 43.1 ps at FF) | sign-off `clocks` |
| flat timing | own script, both levels' final netlists and parasitics | pass: SS setup +13.3 ps (ECO +12.6 ps), hold +16.9 ps; FF hold +7.7 ps | `make flat-timing flat-timing-eco` |
| power | -- | bank 28.59 mW, top 133.14 mW (banks included), workload activity at TT | sign-off `power` |
| ECO sweep time | within 9,000 cycles under load | 8,707 cycles | sign-off `goals` of the ECO bank |
| ECO size | at most 200 cells added or moved a partition | 69 added, 0 moved | sign-off `frozen`, `goals` |
| cells | 22,000 a bank and 15,000 at the top (estimates) | 26,088 a bank at `WAYS` = 5, 14,248 at the top, at synthesis | sign-off `design` |

`WAYS` is 5 because that value came nearest 22,000 cells at the first
synthesis (runs/01-ways.rst); a bank holds 1,280 entries and the block 5,120.

## Closed and open

Closed: the interface specification, the plan and the review table; the RTL
of both levels and the ECO as a patch; the reference model and the
self-checking bench (12 runs), mutants and coverage, all in CI; the
four-state reset check in both reset orders and the register port's
power-up bench, each with its planted fault; the scan shift simulation of
every chain; the floorplan and scan check; flat timing and the crossing
comparison; the port-register clock script; both levels of both revisions
built to GDS and hand-off views by `make` from an empty build folder.

Closed by runs 25 and 26: the register port's power-up guard in the RTL,
specification, model and bench, with its tests; shift constraints under
which every flop behind a clock gate is timed, read alike by the flow, CI
and sign-off, and a buffer at `test_mode`'s pin at each level; all four
configurations signed off on them; a last slew stage on each level's routed
database; a last hold stage that mends a hold miss of any size; a port-skew
stage on the top's routed database with its planted fault
(`make check-skew-guard`).

Own checks of run 26: flat timing of both revisions, port clock, four-state,
floorplan and scan, the SLVT stage's planted hold path, and the scan shift
simulation of every chain of the routed bank, top and ECO bank, all by
`make own-checks`, and the port-skew stage's planted fault (`make
check-skew-guard`: with its move step made to move nothing, the stage stops
with `a port register is still 84.2 ps from the mean`). Flat timing: SS
setup +13.3 ps (ECO +12.6 ps), hold +16.9 ps; FF hold +7.7 ps.

Open (`signoff/pending` is empty):

- No release run of HEAD's design: a release run builds everything from an
  empty build folder with `SIGNOFF_FLAGS=--release` (about 8 h).
- The port-skew stage and the trial that it replaces: `runs/25-skew-trial.tcl`
  (moving the slew buffer beside its net's driver) runs on the top's
  post-route database at b811812 and is not in the flow. The real cause,
  the end of a scan chain placed toward its scan-out pin, is not mended
  before the tree: the stage moves the register after routing.
- The top's farthest port register after the stage is
  `u_lookup_in.captured_valid[0]`, 52.8 ps from the mean at SS against
  58.8 ps (run 26's sign-off); before the move the stage's report listed
  the next three at 53.1, 52.4 and 51.8 ps. The margin is thin.
- The project's port clock script counts 370 port registers at the top and
  sign-off 372. It leaves out the paths to `scan_out`, so it did not count
  `u_lookup_in.req_dead`, the register that failed run 25, and it measures
  against the port registers' own mean rather than that of every register.
- The port reference read again in every stage (Design review, row 17) is
  a patch tried only at the top's global route (run 23,
  `runs/23-port-reference.diff`), not in the flow.
- The bank's whole-tree skew at SS is 113.4 ps (run 25; 83.1 ps in run 10),
  because the leaf buffers go in after the tree builder has balanced the
  tree and nothing balances them again. No sign-off limit applies to it, and
  port skew is 24.5 ps.
- Two faults of the bank's tree rules (Design review, rows 15 and 16) are
  not fixed in the flow: a register group on both sides of an SRAM gets a
  leaf that legalisation moves beyond the limit, and the 8 um limit leaves
  2 um for legalisation against moves of up to 2.5 um.
- Runtime at the top: the post-route stage took 6,675 s in run 25, its
  detailed route stopped twice on a pin without access point (DRT-1231) and
  run again, and the last hold stage took 2,520 s and the port-skew stage
  2,776 s (run 26), each detailed route running over the whole top for a
  few nets.
- Flat against hierarchical timing was last compared on run 22: setup out of
  the banks (20 paths from `u_bank2/rsp_hit`) is 6.4 ps optimistic on the
  views at SS, on a class with 81.7 ps of flat slack.

Two bank mutants survive, and neither can change a value at the ports: a
reset value of `rsp_target`, which no lookup can reach before the clearing
pass ends, and a pseudo-LRU touch register reset to 1, whose extra touch is
overwritten before any victim is read. In the ECO revision the count's hold
at its limit is a branch that no input reaches (the walker requests in every
busy cycle but the one after a granted read), and coverage counts it as
missed.

## Running it

The project needs the installed `signoff` command (the sign-off of this
project; only `SIGNOFF PASS` counts), OpenROAD, Yosys with `read_slang`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Verilator,
Icarus and KLayout.

- Test command (CI, `.ci/run`; last run on a clean clone with an empty HOME
  passed at 6ed9410): `make ci`. It runs `signoff run
  signoff/btb_top.toml --only lock,design,bench,mutants,coverage`, the four-state reset check
  in both reset orders and its planted fault, the register port's power-up
  bench and its planted fault, the bank through global placement with its
  constraint checks, `signoff run --early` on both levels, and the floorplan
  and scan check with its planted fault.
- Register port at power-up: `make bench-power-up bench-power-up-fails`
  (the bench with a request deposited in the port at power-up, and the same
  on a copy of the RTL without the guard, which must fail) and `make
  xcheck-core-first` (the four-state check with the core reset released
  before `cfg_clk` first rises); all three are in `make ci`.
- Both levels of both revisions to GDS and views: `make handoff` (database,
  GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level; the
  top is built on the routed bank's views; stages rerun when the content of
  their inputs changes).
- Sign-off of a level: `signoff run signoff/btb_bank.toml` and
  `signoff run signoff/btb_top.toml`.
- Everything from a clean checkout, sign-off and the project's own checks:
  `make -k -j3 signoff` (about 8 h; not in CI), or with
  `SIGNOFF_FLAGS=--release` for the release bars in place of `--record`. Each level's sign-off is its own
  target (`signoff-bank`, `signoff-top`, `signoff-bank-eco`,
  `signoff-top-eco`, `own-checks`). A top's sign-off needs up to 20 GB and
  the ECO top's route 18 GB, so on a 48 GB machine no more than two such jobs
  should run together (in run 20 the two together left 5.2 GB free at the
  least; in run 24 the two top sign-offs with the own checks beside them did
  not fit, and the top's was killed; in run 25 a 13 GB trial route started
  beside the two top sign-offs got the ECO top's killed). The `signoff` target therefore runs the
  own checks' timing group under an exclusive lock (`flock`) that the two top
  sign-offs hold shared.
- Own checks: `make own-checks` (after `make handoff`) runs flat timing of
  both revisions, port clock, four-state, floorplan, the planted faults of
  the SLVT and port-skew stages (`make check-vt-guard`, `make
  check-skew-guard`) and the scan shift simulations; singly:
  `make flat-timing`, `make port-clock port-clock-fails`,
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
