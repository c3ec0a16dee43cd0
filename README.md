# Sweetgrass-DTE

Sweetgrass-DTE is the DDR5 DIMM target emulator of a memory-controller
validation tester. It stands in for one DDR5-4400 subchannel (32 data and 8 ECC
bits) behind a PHY: a controller under test drives DFI 5.0 commands and write
data into it at a 1:2 ratio, and it returns read data at exactly the programmed
CAS latency from 64 SRAMs, checks the controller's timing and logs what it
breaks. A tester host loads and unloads the emulated pages through a 160-bit
backdoor and programs the block through a register port. It is built in ASAP7
at 1.1 GHz (909 ps) as one top level, `dte_top`, with a central spine and eight
copies of one hardened bank-group partition, `dte_bank_group`. A second speed
grade, DDR5-4800, lays out the same RTL at 1.2 GHz (833 ps) with the same
cycle counts, outlines and pins (`make GRADE=4800`).

![Top level after routing](doc/images/dte_top_routed.png)

The picture shows `dte_top` after routing (layout mend-5, drawn by `make
picture-top` without the power grid): the eight partitions in two rows, the
spine between them, the DFI pins on the west edge and the register, backdoor
and test pins on the north edge, whose wires cross the upper partitions on M7.
The DDR5-4800 top's picture, `doc/images/dte_top_4800_routed.png`, comes from
`make GRADE=4800 picture-top` on the same layout run.

The sources at this commit mend three defects of release 1.2's top RTL, which
both grades share: the violation log refused a source's violation while it
had room, a RD or WR with AP_n = 0 that was dropped for an overlap was logged
twice, and a short core reset during a register read could reload the read
word while the register side captured it (`runs/mends.rst`). The partitions'
RTL is unchanged, and their final DEF files equal release 1.2's by SHA-256.
Both grades' tops were laid out again from the mended netlist (layout mend-5)
and signed off on their own: SIGNOFF PASS with 30 checks at 1,100 MHz (run signoff-mend-1100-2) and
SIGNOFF PASS with 31 checks at 833 ps (run signoff-mend-4800-2), with the partitions signed off again
beside them (SIGNOFF PASS at both grades). No release has been declared for
these sources: no `make signoff` has run from a clean checkout of them.
Release 1.2 (section below) is the last release, and its layouts carry the
three defects.

ECO 1, the refresh cycle time check (registers `T_RFC` and `T_RFC_SB`,
class `T_RFC`), is carried as `eco/eco1.patch` on copies of the sources and
applied by one scripted stage to the 1,100 MHz top's routed database (`make
eco1-layout`, top `dte_top_eco1`; design specification, section ECO 1). It
is not released. The patch applies to the mended sources, and the ECO stage
ran on layout mend-5's 1,100 MHz top (run eco1-16: 2,696 cells added, 858
removed and none moved, 4,469 nets routed again by the flow's count, the
re-placed cones at +2.7 ps and the ECO top at +0.9 ps in the flow), but that
ECO top has not been signed off. The last sign-off of an ECO top, run
eco1-signoff-2 on release 1.2's top, read SIGNOFF FAIL on one goal
(`nets_rerouted`, 7,668 against 5,321, listed in `signoff/pending`), and its
own checks missed the `cfg_rdata` port budget by 46.0 ps (`runs/eco1.rst`).

## Targets and results

The partition columns come from run release-1.2: one `make signoff
SIGNOFF_JOBS=6` from a clean checkout of commit 95ea8ef with an empty
`build/` and the locked limits beside it, which rebuilt both grades, signed
off each level and ran each grade's own checks on the same build. The
partitions' layouts are unchanged since, and their sign-off runs
signoff-mend-bg-1100 and signoff-mend-bg-4800 (`--record`, on a rebuild of
commit 2ba3500) gave SIGNOFF PASS with their recorded figures unchanged. The
top columns come from layout mend-5 (commit 2ba3500): sign-off runs
signoff-mend-1100 and signoff-mend-4800 (`signoff run ... --record` on that
rebuild) and the grade's own checks on the same build (runs own-mend-1100
and own-mend-4800). Both tops' sign-off then ran again in full on the testbench
of commit 150e9b3, without `--record`, and passed with their record checks
(runs signoff-mend-1100-2 and signoff-mend-4800-2). "Sign-off" figures are the `signoff`
command's, "flow" figures the flow's own reports, and "own" figures the
project's own checks. Excerpts are in `runs/mends.rst` and
`runs/release_1_2.rst`. Figures on the SRAM paths rest on the SRAMs'
typical-only Liberty with a 10% derate and are estimates.

| Target | Specification | 1,100 MHz partition `dte_bank_group` | 1,100 MHz top `dte_top` | DDR5-4800 partition `dte_bank_group_4800` | DDR5-4800 top `dte_top_4800` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (run signoff-mend-1100-2) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (run signoff-mend-4800-2) |
| Core clock, setup at SS with 5% OCV | 909 ps and 833 ps, slack >= 0 | +41.7 ps (sign-off, at the `viol_code[2]` budget) | +3.0 ps (sign-off, `bd_rsp_ready`); +15.4 ps flat across both levels (own) | +12.3 ps (sign-off, at the `bd_rsp_data[127]` budget) | +6.9 ps (sign-off, `bd_req_data[113]`); +33.3 ps flat (own) |
| Hold at SS and FF | slack >= 0 | +15.1 ps at FF (sign-off) | +17.1 ps at FF (sign-off); +15.5 ps flat (own) | +7.8 ps at FF (sign-off) | +9.9 ps at FF (sign-off); +5.5 ps flat (own) |
| Shift mode | slack >= 0 | setup +7.24 ns, hold +15.1 ps (sign-off) | setup +495.7 ps, hold +17.1 ps (sign-off) | setup +7.26 ns, hold +7.8 ps (sign-off) | setup +286.8 ps, hold +9.9 ps (sign-off) |
| Throughput | one 640-bit burst every 4 cycles, read or write | 4.00 cycles a burst (sign-off bench figures) | 4.00 cycles a burst for reads, writes and mixed traffic (sign-off bench figures) | 4.00 cycles a burst (sign-off bench figures) | 4.00 cycles a burst for reads, writes and mixed traffic (sign-off bench figures) |
| Launch to first beat | at most 9 cycles, equal for all 32 banks | 7 cycles in every bank (own) | | 7 cycles in every bank at 833 ps (own) | |
| Clock insertion, block pin to every flop and SRAM | at most 590 ps (plan: 530 ps, 300 ps of it to the partition pins) | 148.5 to 211.1 ps inside (flow) | 523.5 ps at SS to the worst flop, flat (own); 289.9 to 303.2 ps to the partition clock pins (flow), 3.2 ps over the plan's share | flops 145.4 to 198.1 ps, SRAMs 135.1 to 179.6 ps inside (flow) | 522.4 ps at SS to the worst flop, flat (own); 286.1 to 296.5 ps to the partition pins (flow) |
| Core skew | at most 100 ps |  | 85.5 ps at SS, 45.4 ps at FF, flat (own) |  | 94.4 ps at SS, 45.6 ps at FF, flat (own) |
| Outline and pins | partition aspect 1.2 to 1.6 at 54%; top 1.8 to 2.2; the grade keeps 1.0's die, pins and pin order | 164.214 x 134.460 um, aspect 1.221 | 699.462 x 330.480 um, aspect 2.117 | 1.0's outline; pins and pin order equal to 1.0's (sign-off `frozen`) | 1.0's outline; pins and pin order equal to 1.0's (sign-off `frozen`); DFI pin table equal to 1.0's |
| Routing layers | partition M1 to M6; top M1 to M7, power M8 and M9 | signals M2 to M6, power pins M5 and M6 | signals M2 to M7, power M8 and M9 | as 1.0 | as 1.0 |
| Static IR drop | 0.5% partition, 2.5% top, a rail | 0.355% VDD, 0.326% VSS (sign-off) | 1.861% VDD, 1.573% VSS (sign-off); 1.84% and 1.89% (flow estimate) | 0.349% VDD, 0.387% VSS (sign-off) | 2.039% VDD, 1.724% VSS (sign-off); 2.16% and 2.11% (flow estimate) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass (sign-off) | pass (sign-off) | pass (sign-off) | pass (sign-off) |
| Power |  | 61.0 mW (sign-off) | 512.9 mW (sign-off) | 66.8 mW (sign-off) | 563.3 mW (sign-off) |
| SLVT share | at most 28% of cells | 2.67% (824 of 30,840 cells) | 0% of 37,955 cells; 2.32% of the whole design (own) | 9.55% (2,838 of 29,717 cells) | 21.93% of 44,429 cells; 11.50% of the whole design (own) |
| Cells after synthesis | about 20,000 partition, 16,000 top, 176,000 in all | 19,453 | 22,532 (the top's own logic) | release 1.0's netlist | the 1,100 MHz grade's netlist |
| Port budgets | both sides held to the partition's budgets | within every budget (sign-off) | six groups over their budget, by up to 111.6 ps: `cmd*`, `cfg_*`, `bd_req_ready`, `bd_rsp_*`, `cfg_rdata`, `scan_out*` (own check fails); flat timing meets every path | within every budget, by at least 10.9 ps (own) | `bd_req_*` 3.2 ps over its budget (own check fails), every other group within; flat timing meets every path |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (sign-off) | 28 of 30 and 20 of 20 (sign-off, run signoff-mend-1100-2) | 29 of 30 and 20 of 20 (sign-off) | 28 of 30 and 20 of 20 (sign-off, run signoff-mend-4800-2) |

Eight partitions and the top come to 177,729 cells after synthesis. The top
is 38% over its planned 16,000 cells; the timing checker, the backdoor, the
read crossbar's pipeline registers and the write word's copy for each column
of partitions take most of it, and no function was cut to reach a count.

## Acceptance tests

The statement of work accepts the block when sign-off passes at both levels
and the insertion cap holds in all eight placements, and asks for the
testbench runs below. The testbench runs are those of sign-off's bench check
in run signoff-mend-1100-2 on the 1,100 MHz top of layout mend-5, on the RTL and on the netlists
(`run.test=NAME.log` in the check's folder); the interface specification,
section Testbench, gives each run's pass condition. The same runs passed at
833 ps on the DDR5-4800 top, on the RTL and on both netlists from all four
starts.

| Acceptance item | Shown by | Result on layout mend-5 |
|---|---|---|
| Sign-off at both levels | `signoff run` on each level | SIGNOFF PASS for `dte_bank_group` and `dte_top`, and for the DDR5-4800 grade's `dte_bank_group_4800` and `dte_top_4800`, each level on its own; no `make signoff` from a clean checkout |
| Every bank of all eight partitions returns read data at exactly CL, at the minimum CL 32, under full backdoor load | testbench run `cl_backdoor` | 192 read bursts of all 32 banks, every beat checked at exactly CL 32; `bd_req_valid` high in 944 of 944 cycles of the reads (both grades) |
| Launch to first beat at most 9 cycles, equal for all 32 banks | testbench run `launch`, `make launch-to-beat` | 7 cycles in every bank at 909 ps and at 833 ps |
| One 640-bit burst every 4 cycles for reads, writes and mixed legal bank sequences | testbench run `throughput` (and `workload`) | 4.00 cycles a burst for reads, writes and mixed traffic, 256 bursts each (both grades) |
| Each reset alone in mid-traffic, with an access in the first cycle after it ends | testbench run `resets` | core reset: the MRR at edge E+6 answered, the one at E+5 ignored; register-port reset: a write made in the first `reg_clk` cycle after it, acknowledged and read back; a register read across 33 short core resets, each giving the old or the reset value (both grades) |
| Insertion cap in all eight placements | `make clock-insertion` (own) | 489.0 to 501.8 ps at SS into the eight placements and 523.5 ps at the worst flop at 1,100 MHz; 469.4 to 480.1 ps and 522.4 ps for DDR5-4800; under the 590 ps cap (runs own-mend-1100 and own-mend-4800) |
| Four-state reset check and scan shift on the released netlists | `make measures` (own) | no control output unknown after reset on the RTL, the synthesized and the final netlists; all ten scan chains shift (both grades) |

## Release 1.2

- Release: Sweetgrass-DTE 1.2. Its build inputs (RTL, testbench,
  constraints, flow and sign-off configuration) are those of commit 95ea8ef,
  which run release-1.2 built and signed off from a clean checkout. The
  sources since carry the mended top RTL, so a build of this commit does not give release 1.2's tops; check out 95ea8ef for them.
- Signed off: both grades. `dte_bank_group` (SIGNOFF PASS, 29 checks),
  `dte_top` (SIGNOFF PASS, 30 checks), `dte_bank_group_4800` (SIGNOFF PASS,
  30 checks) and `dte_top_4800` (SIGNOFF PASS, 31 checks), each with its lock
  check passing against the locked limits beside the clone and its record
  check finding every figure equal to `runs/signoff.csv`. `signoff/pending`
  holds no row.
- What changed from release 1.1: among the build inputs, the testbench
  only. Run `registers`
  failed at 833 ps from random start seed 2 on the RTL and both grade
  netlists, because its register sweep wrote the random value 0 to
  `REF_POSTPONE` while the reference model's refresh count ran without a
  measured phase. The run now writes `T_REFI` and `REF_POSTPONE` first,
  behind a refresh hold-off (`T_REFI` at its largest while the count is
  below the reset value), restores both before the count can reach any
  value written, and stops with a bench error when a step could have fallen
  meanwhile (interface specification, section Testbench). It still writes
  and reads back a random value, 0 included, in every writable register.
  The RTL, constraints, flow and layouts are unchanged: the final DEF files
  of all four levels equal run release-1.1's by SHA-256. `make signoff` now
  runs the grades one after the other, since the first try of this run
  (release-1.2-try1), with the grades side by side, lost the DDR5-4800 top's
  sign-off to the machine's memory limit.
- Evidence beside the run: every testbench run on the RTL from ten random
  starts other than sign-off's, at 909 and 833 ps, passed (`make
  bench-starts`, runs bench-starts-1 and -2, 336 runs, `runs/bench_starts.rst`),
  start 2 at 833 ps among them, and starts that write `REF_POSTPONE` 0
  pass. The mutants of all four levels were caught as in release 1.1, with
  the same three survivors, and coverage did not move (run fn-1.2,
  `runs/mutants.rst`), so no recorded figure was renewed.
- Runs behind the figures: release-1.2 (`runs/release_1_2.rst`), with the
  recorded figures of closing-2 (`runs/closing_2.rst`) and g4800-signoff-1
  (`runs/grade_4800.rst`) in `runs/signoff.csv`; the grade's closure
  (`runs/grade_4800.rst`), port budgets (`runs/port_budgets.rst`), DRC draws
  (`runs/drc_draws.rst`), views read check (`runs/views_check.rst`), flat
  timing (`runs/flat_timing.rst`) and mutants (`runs/mutants.rst`).
  `runs/runs.csv` lists every run.
- Hand-off: `make views` (and `make GRADE=4800 views`) writes each level's
  GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode and corner;
  `doc/integration.rst` is the integration guide. The DDR5-4800 top's DFI pin
  table, from `scripts/dfi_pins.py` on its final DEF, equals 1.0's.
- Open: the three port-budget overruns of the 1,100 MHz grade, the half of
  each top's DRC windows that no draw has read, and the mutant survivors that
  no test reaches (section Closed and open).

Release 1.1 (run release-1.1, commit d0b6cd1) signed off the 1,100 MHz
grade again and closed the DDR5-4800 grade in implementation; both grade
levels read SIGNOFF OPEN on the gate-level run `registers` from random start
seed 2, which release 1.2 mended in the testbench (`runs/release_1_1.rst`).
Release 1.0 (run closing-2, commit ea5d0f5) signed off both 1,100 MHz levels;
its figures are those of the 1,100 MHz columns above, which runs release-1.1
and release-1.2 gave again.

## DDR5-4800 grade

The DDR5-4800 grade lays out the 1,100 MHz grade's synthesized netlists at
833 ps (release 1.0's partition netlist, and the mended top's) with its own
constraints, settings and partition port budgets (`make
GRADE=4800`, build folders `build/dte_bank_group_4800` and
`build/dte_top_4800`). The design specification, section Speed grade
DDR5-4800, derives its budgets, and `runs/grade_4800.rst` records the five
layouts that closed it, with the worst paths before and after each change:
SLVT opened to timing repair at both levels, a larger setup aim in the
partition, a setup step in the top's ECO, useful skew on the backdoor
response registers, and the partition's budgets revised once from the
grade's flat timing.

Run release-1.2 signed off both grade levels, and run signoff-mend-4800-2 the
mended top. Open for the grade:

- Sign-off's DRC of the top reads 476 of its 2,380 windows a run. Four
  further draws of the grade's top (seeds 2 to 5) found no judged marker; with
  the release run's draw they read 1,210 distinct windows (51%), so the
  other half of the die has not been read by any draw
  (`runs/drc_draws.rst`). Five draws of the 1.0 top read 1,216 windows, with
  no judged marker, so release 1.0 needs no fix release.

## Using the repository

You need the sign-off command `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. You also need the team's
implementation tools (synthesis, place and route, a four-state simulator and
an equivalence checker), which `tools/README.rst` names with their versions and
the steps they run, and these open tools: Verilator, OpenROAD and OpenSTA,
Yosys, KLayout, rumur (for `make model`) and Python 3. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels with line and branch coverage and mutants, the partition through placement with its equivalence check, the early sign-off of both levels, the top through placement and the floorplan check |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the four-state simulator, `make bench-depth` at window depths 4, 8 and 16) |
| `make bench-starts` | every testbench run in Verilator from ten random starts other than sign-off's, at 909 and 833 ps, side by side, one row a run in `build/bench_starts/results.csv` |
| `make launch-to-beat` | the launch-to-first-beat latency of all 32 banks from a trace of run `launch` |
| `make model` | the two Murphi protocol models, outside CI |
| `make synth-bg synth-top` | synthesis of each level |
| `make place-bg place-top` | floorplan and placement of each level |
| `make views` | clock trees, routing, the top's hold ECO on extracted wires, GDS and the hand-off views of both levels |
| `make ir-top` | the flow's static IR estimate of the top at its bumps, with each partition at the power of its own sign-off run |
| `make picture-top` | the picture of the routed top |
| `make measures` | the project's own checks: scan shift, reset X check, flat timing in both modes, clock insertion and SLVT share |
| `make views-check` | each level's hand-off views read in a fresh timing session |
| `make port-budgets`, `make partition-ports` | the top's need at each partition port group from flat timing, and the partition's own slack against its budgets |
| `make dfi-pins` | the DFI pin table of the integration notes, from the routed top |
| `make signoff` | both grades from a clean checkout to GDS, then for each grade in turn the full sign-off of the partition, the top's IR estimate and the full sign-off of the top, with the grade's own checks beside them (`SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`, `SIGNOFF_GRADES`, `SIGNOFF_SIDE_BY_SIDE=1` on a machine with more than 47 GB); it fails when any sign-off or own check fails |
| `make own-checks` | one grade's own checks: `make measures`, the floorplan check, launch to first beat at the grade's period, the port budgets and the views read check |
| `make GRADE=4800 TARGET` | any flow, check or view target for the DDR5-4800 grade, in its own build folders; `GRADE=1100` is the default |

Every stage is redone when the content of its inputs changes, and `make
signoff` rebuilds every result from committed files. Put `build/` on a disk
with room (about 15 GB); a link to a cache folder works.

## Documents

- `doc/plan.rst`: the design specification, with floorplan, clocking, budgets
  and the protocol models.
- `doc/interface.rst`: the interface specification, with every port and
  register, the outcome wherever two requests meet, and the testbench.
- `doc/integration.rst`: the integration notes: outline and pins, hand-off
  views, DFI pin order, clock insertion, port budgets, flat timing, power,
  resets and scan, and known weaknesses.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.

## Closed and open

Closed after release 1.2, in the sources and in layout mend-5 of both
grades' tops, not yet released:

- The violation log takes every held violation that it has room for in a
  cycle, so a violation is lost only when the log has no room (interface
  specification, section Violation log). Run `log_hold` logs three reports
  from two partitions in consecutive cycles, and three top violations from two
  sources, with no overflow.
- A RD or WR with AP_n = 0 that is dropped for an overlapping burst gives one
  entry, its overlap class (run `cases`).
- The register request crosses without the core reset, and a completion that
  the core has raised, with its read word, is kept through a core reset until
  the register side takes it. The bridge asserts this in every RTL run, and
  run `resets` reads a register across 33 short core resets around the
  read's completion. The crossing waiver's reason says so.
- Tops: the ECO keeps setup slack through its hold repair and repairs the
  test enables again on extracted wires, and the DDR5-4800 grade's response
  registers take a slower skew buffer (`runs/mends.rst`).

Closed in release 1.2: the DDR5-4800 grade signed off at both levels; the
testbench's run `registers` writes its refresh registers behind a refresh
hold-off, so that its stimulus is legal at any core period and from any
random start, with a bench error when a refresh step could fall while a
written postponement limit holds; `make bench-starts`, every run from ten
further random starts at both grades' periods. In run release-1.2 the
testbench's runs took 25.5 s (`dte_top`) to 36.0 s (`dte_top_4800`) in
sign-off's bench check, under the 40 s that the check asks for, where
run closing-2 had noted 51 s.

Closed in release 1.1: the DDR5-4800 grade at 833 ps, closed in
implementation on release 1.0's RTL, with every sign-off check of both its
levels passing apart from one gate-level testbench run; its own constraints,
settings, port budgets and build folders; `make signoff` running both grades
and their own checks from a clean checkout, and failing when any fails; four
further DRC draws each of the 1.0 top and of the DDR5-4800 top, with no
judged marker.

Closed in release 1.0: sign-off of both levels from a clean checkout; the
clock insertion shares of the plan (282.7 to 294.4 ps to the partition pins
and 513.0 ps to the spine's flops in the flow); hand-off views by one make
target that read in a fresh timer without the sign-off installation; the DFI
pin order by byte lane; the reference model's holding register of the
violation log (run `log_hold` passes and is in the bench's list); the
acceptance runs for throughput by stream kind and for each reset alone.

Open, and known weaknesses:

- No release has been declared for the mended sources. Each level of layout
  mend-5 was signed off on its own from a rebuild, not by one `make signoff`
  from a clean checkout, and the partitions' sign-off runs read the testbench
  before commit 150e9b3, which adds one case to run `log_hold`.
- Port budgets: the tops of layout mend-5 are not held to the partition's
  budgets. At 1,100 MHz six groups need more than their budget (`cmd*` by
  109.6 ps, `scan_out*` 111.6, `bd_rsp_*` 70.8, `bd_req_ready` 50.7,
  `cfg_rdata` 43.8, `cfg_*` 31.3), and `scan_in*` stays within its listed
  overrun; at 833 ps `bd_req_*` needs 3.2 ps more than its budget. `make
  port-budgets` fails at both grades. Flat timing meets every path across the
  boundary (at least 15.4 ps at SS at 1,100 MHz and 33.3 ps at 833 ps), so
  the block meets timing, but nothing in the top's flow times it against the
  budgets, and the new placement of the spine moved the needs (the
  integration notes, section on port budgets; `runs/mends.rst`). The list of
  allowed overruns, `scripts/flat_timing/misses_1100.txt`, was not widened.
- Timing margins of layout mend-5 at sign-off are small: +3.0 ps of setup at
  1,100 MHz and +6.9 ps at 833 ps, both on backdoor inputs, whose budgets
  sign-off counts from a mean clock arrival about 33 ps later than the flow.
  The insertion to the partition pins of `u_bg2` and `u_bg6` at 1,100 MHz
  exceeds the plan's 300 ps share by 3.2 ps (the 590 ps cap holds).
- ECO 1 ran on the mended top (run eco1-16) but its top is not signed off,
  and its `nets_rerouted` goal stays in `signoff/pending` from run
  eco1-signoff-2.

- Mutant survivors that no test reaches: the read FIFO's full flag and bit 3
  of its count (at most 7 reads are ever queued), and a command-assembly
  reset value that is reloaded at every edge before any command executes
  (`runs/mutants.rst`).
- Run `registers` holds the refresh count off while its random
  `REF_POSTPONE` stands, because the run does not measure the count's phase;
  so `REF_LATE` at a random limit is not checked there. Run `refresh`
  measures the phase and checks `REF_LATE` at limits 0 and 1 only.
- The DDR5 command encodings in the interface specification were written
  without the JEDEC text at hand and have not been compared with it.
- Timers differ in how they take the port budgets' reference register: on
  the same register OpenSTA read the partition's worst output 19.5 ps better
  than the router's timer (`runs/views_check.rst`). The flow's lower figure
  also meets timing.
- The sign-off command's ASAP7 DRC reads only part of a large die
  (476 of 2,380 windows of the top), as its help says, and ASAP7 has no LVS
  deck, so LVS traces metal to the cells' pins.
- The integration notes list the weaknesses that concern the chip team.
