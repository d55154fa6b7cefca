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

The picture is the routed top of run 22 (supply nets hidden): the 2 by 2
bank block with 10.8 um channels, the clock trunk and the lookup bundle along
the middle channel, the update input in the south band, the register port in
the north band, and the context table, merge, indirect table and output logic
in the east column (Design plan, Top outline). The routed bank of run 25
(signed off, written by its finish stage) is in `doc/img/btb_bank_routed.png`.

**Status of HEAD: not signed off; run 25 is under way.** Two faults found
after release 1.0 change what was laid out and signed off (Design review,
rows 18 and 19). The register port could perform an access from the power-up
contents of its request register when the core reset ended before `cfg_clk`
first rose, for example a write of 0 to `CTRL` after which every lookup
misses. The shift constraints held `test_mode` at 1, and with the clock
gates' `SE` a constant 1 OpenSTA passes no clock through them, so the flow's
own shift reports and its post-route hold mending left every flop behind a
gate untimed. HEAD mends both. The core performs no access until it has seen
the request low since the register-port reset (`cfg_rst_n` synchronized into
`clk`). Both shift SDCs leave `test_mode` free, the flow's shift timing reads
them as they are, and each level's placement puts a buffer at `test_mode`'s
pin, which sign-off's port-buffer check asks for once the port is timed. The
new tests (`test=power_up`, `make bench-power-up` with its planted fault, a
zero-start case in `test=cfg_reset`, and `make xcheck-core-first`) each fail
on the RTL before the guard and pass on HEAD's, and `make ci` passes.

Run 25 builds both levels of both revisions again from an empty build folder
(`make -k -j3 signoff`, worktree at dd96a5e; record in
`runs/25-register-port-and-shift.rst`). Two more changes came out of it: the
bank, perturbed by the buffer at `test_mode`, routed one net over the 320 ps
slew limit, so a last stage on each level's routed database makes the driver
of such a net stronger (`flow/slew_eco.tcl`), and in the top's shift SDC `test_mode`, which also reaches the register
port's clock gates, is bounded to one core period from its pin like the
resets. At this commit:

- `btb_bank` **SIGNOFF PASS** (run 25: setup +18.1 ps, hold +8.5 ps at FF,
  shift setup +3,163.4 ps and hold +8.5 ps, clock-pin slew 44.9 ps at TT,
  port skew 24.5 ps, IR drop 0.48%, 28.59 mW);
- `btb_bank_eco` **SIGNOFF PASS** (run 25: 69 cells added, none moved, setup
  +12.6 ps, hold +8.5 ps, shift setup +3,162.9 ps and hold +8.5 ps, sweep
  8,707 cycles, IR drop 0.48%, 28.61 mW);
- the top and the ECO top of run 25 are being built (the top routed at
  setup -14.1 ps and hold -15.8 ps at FF, before its post-route stage, which
  was running at this commit); neither has a sign-off yet.

The `runs/signoff.csv` rows of both banks are run 25's, those of the two
tops still run 22's.

Release 1.0 and run 22 below were built from the RTL before the guard and
signed off under the old shift constraints. The sign-off command times the
flops behind a gate held open by itself, so their shift figures include the
gated flops: run 22's bank, rebuilt bit for bit in run 25, had 13,854 timed
endpoints under the old shift SDC and 13,872 under the new one, the 18 more
being the gates' `SE` pins.

**Release 1.0 is signed off in both revisions at both levels. Its
release run (run 20: `make -k -j3 signoff SIGNOFF_FLAGS=--release` from an
empty build folder at 9c604ee, 7 h 08 min) gave the release verdict SIGNOFF
PASS for all four configurations, with every recorded figure reproduced; its
own checks all pass and it built the hand-off views of both revisions. It is
tagged `release-1.0` (a8bfd99).** In release 1.0 `btb_bank` gives
**SIGNOFF PASS** on run 10 (setup +68.8 ps, hold +11.6 ps, IR drop 0.48%) and
`btb_top` gives **SIGNOFF PASS** on run 16d (setup +0.3 ps at SS, hold
+16.0 ps at SS and +8.7 ps at FF, clock-pin slew 34.8 ps, port skew 52.9 ps,
IR drop 0.97%, DRC, LVS and routing clean), with the bank's views carrying
the corrections of the Design plan (section "Bank timing views"). Flat timing
of run 16d with run 10's banks passes at SS and FF, and on the 160 crossing
paths compared the hierarchical timing is pessimistic by 0.9 to 12.5 ps. The
ECO bank (run 17e) gives **SIGNOFF PASS** (67 cells added, none moved; setup
+22.2 ps, hold +12.0 ps; sweep 8,707 cycles under full load). The ECO top
(run 18: run 16d retimed on the ECO bank's views by `make eco-top`; 3 cells
resized and 5 hold buffers added for a 0.9 ps setup miss) gives **SIGNOFF
PASS** (setup +2.6 ps, hold +17.9 ps at SS and +10.1 ps at FF, `frozen`
against run 16d), and flat timing of the ECO revision passes (SS setup
+7.1 ps, FF hold +10.1 ps). Release 1.0's databases are the bank of run 10
(stages of f8c10cf), the top of run 16d (stages to the post-route stage as
at da33f0c, the last hold and finish stages of 28aaa94), the ECO bank of run
17e and the ECO top of run 18 (at 28aaa94); `runs/index.rst` gives each
run's commit.

**Run 22 (flow of cbc748e, the same flow files as f27c343) is signed off in
all four configurations and passes every own check.** Against release 1.0 its
bank's clock tree is built to the 60 ps slew target at the tree stage,
`rsp_hit` has a buffer at its pin, the top's constraints drop the late derate
that stood in for that buffer, and a last stage on the routed top makes the
cells of the last setup paths SLVT. Run 22 (`make -k -j3 signoff` at 2320b68,
the bank's stages reused from a build of the same flow files; the top from
its SLVT stage on, and its sign-off, at cbc748e; the ECO top's sign-off at
f6adc04) gives:

- `btb_bank` **SIGNOFF PASS** (setup +73.7 ps, hold +11.5 ps, clock-pin slew
  48.0 ps at TT, port skew 23.8 ps, IR drop 0.48%, 28.58 mW), with one clock
  net left for the post-route clock stage where release 1.0's bank had 61;
- `btb_bank_eco` **SIGNOFF PASS** (67 cells added or moved, setup +33.9 ps,
  hold +11.0 ps, sweep 8,707 cycles);
- `btb_top` **SIGNOFF PASS** (setup +7.9 ps at SS, hold +8.8 ps at SS and
  +8.9 ps at FF, clock-pin slew 30.5 ps, port skew 51.9 ps, IR drop 0.97%,
  133.08 mW), rebuilt from global placement on the new bank views; the SLVT
  stage took it from -7.6 to +7.9 ps (53 cells);
- the ECO top (`make eco-top` found nothing to repair) **SIGNOFF PASS**
  (setup +6.7 ps, hold +8.8 ps at SS and +8.9 ps at FF, no cell changed
  against run 22's top, 133.14 mW);
- own checks (`make own-checks`): flat timing of both revisions passes (SS
  setup +14.8 ps, hold +8.8 ps; FF hold +8.9 ps), and on the 160 crossing
  paths compared the views differ from flat timing by -9.2 to +6.4 ps (the
  one optimistic class is setup out of the banks, 81.7 ps of flat slack);
  port clock, four-state, floorplan and scan checks and the scan shift
  simulations pass. The SLVT stage's hold guard was seen to stop the stage
  on a planted path (`make check-vt-guard`, now in `own-checks`).

`runs/signoff.csv` holds run 22's records for all four configurations
(9c90c93). A release run of this flow from an empty build folder (run 24,
`make -k -j3 signoff SIGNOFF_FLAGS=--release`, worktree at f27c343, whose
flow files are run 22's, 7 h 15 min) rebuilt every database bit for bit as
run 22's and gave the release verdict SIGNOFF PASS for `btb_bank`,
`btb_bank_eco` and `btb_top_eco`, every figure as recorded, and its own
checks all passed. The top's own sign-off ran beside the ECO top's and was
stopped by the kernel's out-of-memory killer after LVS, so `btb_top` has no
release verdict from run 24 (its `--record` sign-off of the same database in
run 22 passed).

HEAD's flow is run 22's with the changes above. A probe found that the
top's balance and global-route stages timed the ports against a register 35
to 48 ps earlier than the mean that the later stages use (Design review, row
17). The fix, every stage reading its constraints again once its parasitics
are in, was tried at the top's global route on run 22's tree (run 23, by hand
on 4 threads): setup after repair went from -73.7 to -24.8 ps. It is kept as a
patch (`runs/23-port-reference.diff`) and is not in the flow.

## Targets and measured results

The table gives release 1.0's figures, each with its run; run 22's and run
25's are in the status above and in their run records.

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | bank: sign-off setup slack +68.8 ps; top: sign-off +0.3 ps; ECO bank +22.2 ps | runs 10, 16d, 17e |
| hold | 8 ps uncertainty, at SS and FF | bank: sign-off +11.6 ps; top: sign-off +16.0 ps at SS and +8.7 ps at FF; ECO bank +12.0 ps | runs 10, 16d, 17e |
| register-port clock | 100 MHz, asynchronous | top: sign-off `crossings` passes with the register port's synchronizers and held data listed | run 16d |
| scan shift | 100 MHz, own mode | bank: sign-off shift setup +3,235.9 ps, hold +11.6 ps; top: shift setup +447.8 ps, hold as in func; scan shift simulation passes every chain of the routed bank, of the routed top (20 chains) and of the ECO bank (chain 0 819 flops) | runs 10, 16d, 17e |
| lookup latency | at most 6 cycles | 6 in every bench run | sign-off bench, runs 10, 16d, 17e |
| throughput | 2 lookups a cycle | 2.0 (`bench_lookups_per_cycle`) | sign-off bench, runs 10, 16d, 17e |
| SLVT share | at most 35% of cells | bank 12.2%, top 6.9% after placement | runs 07, 14 |
| utilization | 54% bank, 52% top at the start | 54.07% and 52.08% after global placement (56.9% and 52.7% at the end) | runs 07, 10, 16 |
| outline | bank at most 17,880 um2, top at most 151,700 um2 (die) | 17,877 and 151,688 um2, sign-off `goals` passes | runs 10, 16d |
| channels between partitions | at most 12 um | 10.8 um | run 16 |
| routing layers | bank M1-M6, top M1-M7, M8/M9 power | sign-off `routing` passes at both levels | runs 10, 16d |
| static IR drop | 3% (1% bank, 2% top), 4 mW a macro | bank 0.48%; top 0.97% with each bank at its own 28.58 mW | runs 10, 16d |
| DRC and LVS | no class beyond a stock block's | sign-off `drc` and `lvs` pass at both levels and in the ECO bank | runs 10, 16d, 17e |
| electrical | Liberty's slew and capacitance limits, a buffer at every port | pass at both levels | runs 10, 16d |
| clock tree | ASAP7: clock-pin slew at most 60 ps at TT; port registers within 5% of the period of the mean | bank 53.4 ps, port skew passes; top 34.8 ps, port skew 52.9 ps at SS (58.8 allowed) | runs 10, 16d |
| port-register clock | own script, mean arrival and spread at each interface's registers | bank (run 10): insertion 262.8 ps SS and 152.8 ps FF, spread 27.1 and 19.1 ps; top (run 16d): no port register more than 50.3 ps from the mean at SS, widest spread 65.9 ps (update captures among themselves) | `make port-clock` on runs 10 and 16d |
| flat timing | own script, both levels' final netlists and parasitics | pass: SS setup +8.7 ps and hold +16.0 ps, FF hold +8.7 ps; views pessimistic by 0.9 to 12.5 ps on 160 crossing paths (`scripts/flat_compare.tcl`) | runs 10 and 16d |
| power | -- | bank 28.58 mW, top 133.05 mW (banks included), ECO bank 28.60 mW, workload activity at TT | runs 10, 16d, 17e |
| ECO sweep time | within 9,000 cycles under load | 8,707 cycles (`FIGURE sweep_cycles`, a lookup and a waiting update to one bank in every cycle); sign-off `goals` of the ECO bank passes | ECO bench, run 17e |
| ECO size | at most 200 cells added or moved a partition | 67 added, 0 moved, 6 removed (sign-off `frozen` passes) | run 17e |
| ECO bank timing | as the base | sign-off setup +22.2 ps, hold +12.0 ps (SIGNOFF PASS) | run 17e |
| cells | 22,000 a bank and 15,000 at the top (estimates) | 26,088 a bank at `WAYS` = 5, 14,324 at the top, at synthesis | runs 01, 16d |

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
runs); mutants and coverage, both in CI; the four-state reset check; the scan
shift simulation of every chain; the floorplan and scan check; the flat timing
and crossing comparison scripts; the port-register clock script; both levels
built to GDS and views by `make`; the base revision's sign-off at both levels
(SIGNOFF PASS, runs 10 and 16d) and its flat timing; the ECO revision's RTL,
model and testbench as patches (sweep 8,707 cycles and bench on the current
ECO RTL; mutants 30 of 30 and 20 of 20 and coverage 100% of lines on the ECO
RTL before its count limit was registered, and the sign-off's mutants and
coverage on the current one), its scripted stage on the routed bank
(`make eco-bank`) and the ECO bank's sign-off (SIGNOFF PASS, run 17e); the
ECO top (run 18); the release run from an empty build folder with the
release bars on all four configurations (run 20); the bank's tree built to
the clock-pin slew target at the tree stage (one net left for the post-route
clock stage, against 61) and a buffer at `rsp_hit`'s pin, and the SLVT
stage on the routed top, with all four configurations signed off and every
own check passed on them (run 22); a planted-fault check of the SLVT stage's
hold guard.

Closed since release 1.0 and run 22: the register port's power-up guard in
the RTL, specification, model and bench, with its tests; shift constraints
that time the gated flops, read alike by the flow, CI and sign-off; a buffer
at `test_mode`'s pin in each level's placement.

Open (`signoff/pending` is empty):

- HEAD's design: the sign-offs of the top and the ECO top (run 25, under
  way), then the own checks and a release run.
- The port reference read again in every stage (Design review, row 17) is
  a patch tried only at the top's global route (run 23); a full run with it,
  its sign-off and its release are open.
- Run 24 lacks the release verdict of `btb_top`: its sign-off was killed
  for memory beside the ECO top's, and its build was lost with the machine
  before it could be run alone. HEAD's design supersedes it. The Makefile now
  keeps the own checks from running beside the two top sign-offs.
- The bank's whole-tree skew at SS rose from 83.1 ps (run 10) to 105.4 ps
  (run 22), because the leaf buffers go in after the tree builder has
  balanced the tree and nothing balances them again. No sign-off limit
  applies to it, and port skew fell from 28.8 to 23.8 ps.
- Two faults of the bank's tree rules (Design review, rows 15 and 16) are
  not fixed in the flow: a register group on both sides of an SRAM gets a
  leaf that legalisation moves beyond the limit (one net in run 22, left to
  the post-route clock stage), and the 8 um limit leaves 2 um for
  legalisation against moves of up to 2.5 um.
- The top's post-route stage took 7,307 s in run 22, with its detailed
  route stopped twice on a pin without access point (DRT-1231) and run
  again, and left two paths into the banks 7.6 and 1.5 ps short, which the
  new SLVT stage mended.
- Flat against hierarchical timing on run 22: setup out of the banks (20
  paths from `u_bank2/rsp_hit`) is 6.4 ps optimistic on the views at SS,
  since the late derate was dropped; that class has 81.7 ps of flat slack.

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
  not fit, and the top's was killed). The `signoff` target therefore runs the
  own checks' timing group under an exclusive lock (`flock`) that the two top
  sign-offs hold shared.
- Own checks: `make own-checks` (after `make handoff`) runs flat timing of
  both revisions, port clock, four-state, floorplan, the SLVT stage's planted
  fault (`make check-vt-guard`) and the scan shift simulations; singly:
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
