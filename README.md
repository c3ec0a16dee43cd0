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

The picture shows `dte_top` after routing (run closing-2, drawn by `make
picture-top` without the power grid): the eight partitions in two rows, the
spine between them, the DFI pins on the west edge and the register, backdoor
and test pins on the north edge, whose wires cross the upper partitions on M7.
The DDR5-4800 top's picture, `doc/images/dte_top_4800_routed.png`, drawn by
`make GRADE=4800 picture-top` from layout g4800-5, is byte for byte the one
drawn again from run release-1.1's build, whose final DEF files run
release-1.2 built again byte for byte.

This is release 1.2. One `make signoff` from a clean checkout of commit
95ea8ef with an empty `build/` (run release-1.2) gave SIGNOFF PASS at all four
levels: the 1,100 MHz partition and top and the DDR5-4800 partition and top,
with nothing in `signoff/pending`. Both grades are signed off. The project's
own checks passed for both grades in the same run. The release section below
names what backs each figure and what is open.

ECO 1, the refresh cycle time check (registers `T_RFC` and `T_RFC_SB`,
class `T_RFC`), is carried as `eco/eco1.patch` on copies of the frozen
sources and applied by one scripted stage to the 1,100 MHz top's routed
database (`make eco1-layout`, top `dte_top_eco1`; design specification,
section ECO 1). It is not released: its sign-off, run eco1-signoff-2, read
SIGNOFF FAIL with 29 checks passing and one goal missed (`nets_rerouted`,
7,668 against 5,321, listed in `signoff/pending`), and its own checks miss
the `cfg_rdata` port budget by 46.0 ps (`runs/eco1.rst`). Release 1.3, the
ECO top with the four released levels from one `make signoff`, has not been
run.

## Targets and results

Every figure below comes from run release-1.2: one `make signoff
SIGNOFF_JOBS=6` from a clean checkout of commit 95ea8ef with an empty
`build/` and the locked limits beside it, in 151 minutes. It rebuilt both
grades from the RTL to GDS and hand-off views, signed off each grade's
partition and then its top, with the top's IR estimate between them, and ran
each grade's own checks on the same build; the grades ran one after the
other. Its final DEF files equal run release-1.1's by SHA-256 at all four
levels.
Its record check found every level's figures equal to `runs/signoff.csv`,
where the 1,100 MHz figures come from run closing-2 and the DDR5-4800 figures
from run g4800-signoff-1. "Sign-off" figures are the `signoff` command's,
"flow" figures the flow's own reports, and "own" figures the project's own
checks. Excerpts are in `runs/release_1_2.rst`. Figures on the SRAM paths
rest on the SRAMs' typical-only Liberty with a 10% derate and are estimates.

| Target | Specification | 1,100 MHz partition `dte_bank_group` | 1,100 MHz top `dte_top` | DDR5-4800 partition `dte_bank_group_4800` | DDR5-4800 top `dte_top_4800` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Core clock, setup at SS with 5% OCV | 909 ps and 833 ps, slack >= 0 | +41.7 ps (sign-off, at the `viol_code[2]` budget) | +13.3 ps (sign-off, `bd_req_data[99]`); +37.0 ps flat across both levels (own) | +12.3 ps (sign-off, at the `bd_rsp_data[127]` budget) | +9.0 ps (sign-off, backdoor inputs); +45.4 ps flat (own) |
| Hold at SS and FF | slack >= 0 | +15.1 ps at FF (sign-off) | +18.5 ps at FF (sign-off); +15.5 ps flat (own) | +7.8 ps at FF (sign-off) | +9.9 ps at FF (sign-off); +8.5 ps flat (own) |
| Shift mode | slack >= 0 | setup +7.24 ns, hold +15.1 ps (sign-off) | setup +451.5 ps, hold +18.5 ps (sign-off) | setup +7.26 ns, hold +7.8 ps (sign-off) | setup +380.1 ps, hold +9.9 ps (sign-off) |
| Throughput | one 640-bit burst every 4 cycles, read or write | 4.00 cycles a burst (sign-off bench figures) | 4.00 cycles a burst for reads, writes and mixed traffic (sign-off bench figures) | 4.00 cycles a burst (sign-off bench figures) | 4.00 cycles a burst for reads, writes and mixed traffic (sign-off bench figures) |
| Launch to first beat | at most 9 cycles, equal for all 32 banks | 7 cycles in every bank (own) | | 7 cycles in every bank at 833 ps (own) | |
| Clock insertion, block pin to every flop and SRAM | at most 590 ps (plan: 530 ps, 300 ps of it to the partition pins) | 148.5 to 211.1 ps inside (flow) | 513.2 ps at SS to the worst flop, flat (own); 282.7 to 294.4 ps to the partition clock pins (flow) | flops 145.4 to 198.1 ps, SRAMs 135.1 to 179.6 ps inside (flow) | 484.8 ps at SS to the worst flop, flat (own); 256.4 to 278.8 ps to the partition pins (flow) |
| Core skew | at most 100 ps | | 83.4 ps at SS, 44.3 ps at FF, flat (own) | | 85.9 ps at SS, 39.0 ps at FF, flat (own) |
| Outline and pins | partition aspect 1.2 to 1.6 at 54%; top 1.8 to 2.2; the grade keeps 1.0's die, pins and pin order | 164.214 x 134.460 um, aspect 1.221 | 699.462 x 330.480 um, aspect 2.117 | 1.0's outline; pins and pin order equal to 1.0's (sign-off `frozen`) | 1.0's outline; pins and pin order equal to 1.0's (sign-off `frozen`); DFI pin table equal to 1.0's |
| Routing layers | partition M1 to M6; top M1 to M7, power M8 and M9 | signals M2 to M6, power pins M5 and M6 | signals M2 to M7, power M8 and M9 | as 1.0 | as 1.0 |
| Static IR drop | 0.5% partition, 2.5% top, a rail | 0.355% VDD, 0.326% VSS (sign-off) | 1.861% VDD, 1.573% VSS (sign-off) | 0.349% VDD, 0.387% VSS (sign-off) | 2.039% VDD, 1.724% VSS (sign-off); 1.99% and 1.64% (flow estimate) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass (sign-off) | pass (sign-off) | pass (sign-off) | pass (sign-off) |
| Power | | 61.0 mW (sign-off) | 513.9 mW (sign-off) | 66.8 mW (sign-off) | 562.4 mW (sign-off) |
| SLVT share | at most 28% of cells | 2.67% (824 of 30,840 cells) | 0% of 36,655 cells; 2.33% of the whole design (own) | 9.55% (2,838 of 29,717 cells) | 19.28% of 34,089 cells; 10.77% of the whole design (own) |
| Cells after synthesis | about 20,000 partition, 16,000 top, 176,000 in all | 19,453 | 22,105 (the top's own logic) | release 1.0's netlist | release 1.0's netlist |
| Port budgets | both sides held to the partition's budgets | within every budget (sign-off) | need within every group's budget apart from three listed overruns (own) | within every budget, by at least 10.9 ps (own) | every group's need within its budget, by at least 81.8 ps (own) |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (sign-off) | 28 of 30 and 20 of 20 (sign-off) | 29 of 30 and 20 of 20 (sign-off) | 28 of 30 and 20 of 20 (sign-off) |

Eight partitions and the top come to 177,729 cells after synthesis. The top
is 38% over its planned 16,000 cells; the timing checker, the backdoor, the
read crossbar's pipeline registers and the write word's copy for each column
of partitions take most of it, and no function was cut to reach a count.

## Acceptance tests

The statement of work accepts the block when sign-off passes at both levels
and the insertion cap holds in all eight placements, and asks for the
testbench runs below. The testbench runs are those of sign-off's bench check
in run release-1.2 on the 1,100 MHz top, on the RTL and on the netlists
(`run.test=NAME.log` in the check's folder); the interface specification,
section Testbench, gives each run's pass condition. The same runs passed at
833 ps on the DDR5-4800 top, on the RTL and on both netlists from all four
starts.

| Acceptance item | Shown by | Result in run release-1.2 |
|---|---|---|
| Sign-off at both levels | `make signoff` | SIGNOFF PASS for `dte_bank_group` and `dte_top`, and for the DDR5-4800 grade's `dte_bank_group_4800` and `dte_top_4800` |
| Every bank of all eight partitions returns read data at exactly CL, at the minimum CL 32, under full backdoor load | testbench run `cl_backdoor` | 192 read bursts of all 32 banks, every beat checked at exactly CL 32; `bd_req_valid` high in 944 of 944 cycles of the reads (both grades) |
| Launch to first beat at most 9 cycles, equal for all 32 banks | testbench run `launch`, `make launch-to-beat` | 7 cycles in every bank at 909 ps and at 833 ps |
| One 640-bit burst every 4 cycles for reads, writes and mixed legal bank sequences | testbench run `throughput` (and `workload`) | 4.00 cycles a burst for reads, writes and mixed traffic, 256 bursts each (both grades) |
| Each reset alone in mid-traffic, with an access in the first cycle after it ends | testbench run `resets` | core reset: the MRR at edge E+6 answered, the one at E+5 ignored; register-port reset: a write made in the first `reg_clk` cycle after it, acknowledged and read back (both grades) |
| Insertion cap in all eight placements | `make clock-insertion` (own) | 480.9 to 493.5 ps at SS into the eight placements and 513.2 ps at the worst flop at 1,100 MHz; 440.3 to 463.3 ps and 484.8 ps for DDR5-4800; under the 590 ps cap |
| Four-state reset check and scan shift on the released netlists | `make measures` (own) | no control output unknown after reset on the RTL, the synthesized and the final netlists; all ten scan chains shift (both grades) |

## Release 1.2

- Release: Sweetgrass-DTE 1.2, the commit that carries this section. Its
  build inputs (RTL, testbench, constraints, flow and sign-off
  configuration) are those of commit 95ea8ef, which run release-1.2 built and
  signed off from a clean checkout; later commits add only records and
  documents.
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

The DDR5-4800 grade lays out release 1.0's synthesized netlists at 833 ps
with its own constraints, settings and partition port budgets (`make
GRADE=4800`, build folders `build/dte_bank_group_4800` and
`build/dte_top_4800`). The design specification, section Speed grade
DDR5-4800, derives its budgets, and `runs/grade_4800.rst` records the five
layouts that closed it, with the worst paths before and after each change:
SLVT opened to timing repair at both levels, a larger setup aim in the
partition, a setup step in the top's ECO, useful skew on the backdoor
response registers, and the partition's budgets revised once from the
grade's flat timing.

Run release-1.2 signed off both grade levels. Open for the grade:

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

- The partition's port budgets were revised a second time from flat timing
  of run closing-1. On the released layouts three groups need more than their
  budget: `scan_out*` by 46.9 ps, `scan_in*` by 15.7 ps and `cfg_rdata` by
  8.0 ps. The partition's own slack on each of them is larger than the
  overrun and flat timing meets every path across the boundary with at least
  119.2 ps at SS, so the block meets timing, but the budgets do not hold for
  these groups. Nothing times the top against the budgets inside its flow,
  and each revision moves the layouts (`runs/flat_timing.rst`). `make
  port-budgets` now fails on an overrun and lists these three with their
  bounds in `scripts/flat_timing/misses_1100.txt`.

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
