# Sweetgrass-DTE

Sweetgrass-DTE is the DDR5 DIMM target emulator of a memory-controller
validation tester. It stands in for one DDR5-4400 subchannel (32 data and 8 ECC
bits) behind a PHY: a controller under test drives DFI 5.0 commands and write
data into it at a 1:2 ratio, and it returns read data at exactly the programmed
CAS latency from 64 SRAMs, checks the controller's timing and logs what it
breaks. A tester host loads and unloads the emulated pages through a 160-bit
backdoor and programs the block through a register port. It is built in ASAP7
at 1.1 GHz (909 ps) as one top level, `dte_top`, with a central spine and eight
copies of one hardened bank-group partition, `dte_bank_group`.

![Top level after routing](doc/images/dte_top_routed.png)

The picture shows `dte_top` after routing (run closing-2, drawn by `make
picture-top` without the power grid): the eight partitions in two rows, the
spine between them, the DFI pins on the west edge and the register, backdoor
and test pins on the north edge, whose wires cross the upper partitions on M7.

This is release 1.0. Both levels are signed off: one `make signoff` from a
clean checkout of commit ea5d0f5 (run closing-2) gave SIGNOFF PASS for the
partition and for the top, and the project's own checks passed on the same
build. The release section below names what backs each figure.

A second speed grade, DDR5-4800, runs the same block at 1.2 GHz (833 ps) with
the same RTL, cycle counts, outlines and pins (`make GRADE=4800`). Its layouts
have passed sign-off's timing and every other check at both levels apart from
one gate-level testbench run; release 1.1 is not declared yet. The section
DDR5-4800 grade gives its figures and what is open.

## Targets and results

Every figure below comes from run closing-2: one `make signoff
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit
ea5d0f5 with an empty `build/`, which rebuilt both levels from the RTL to GDS
and signed off the partition and then the top, with `make measures`, `make
views-check` and `make port-budgets` on the same build and `make
launch-to-beat` on the same commit. "Sign-off" figures are the `signoff` command's, "flow"
figures the flow's own reports, and "own" figures the project's own checks.
Excerpts are in `runs/closing_2.rst`. Figures on the SRAM paths rest on the
SRAMs' typical-only Liberty with a 10% derate and are estimates.

| Target | Specification | Partition `dte_bank_group` | Top `dte_top` |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +41.7 ps (sign-off, at the `viol_code[2]` budget) | +13.3 ps (sign-off, host backdoor input `bd_req_data[99]`); +37.0 ps flat across both levels (own) |
| Hold at SS and FF | slack >= 0 | +15.1 ps at FF (sign-off) | +18.5 ps at FF (sign-off); +15.5 ps at FF flat (own) |
| Shift mode | slack >= 0 | setup +7.2 ns, hold +15.1 ps (sign-off) | setup +451.5 ps, hold +18.5 ps (sign-off); +437.2 ps and +15.5 ps flat (own) |
| Throughput | one 640-bit burst every 4 cycles, read or write | | 4.00 cycles a burst for reads, writes and mixed traffic (sign-off bench figures) |
| Launch to first beat | at most 9 cycles, equal for all 32 banks | 7 cycles in every bank (`make launch-to-beat`) | |
| Read data at exactly CL, at CL 32, under full backdoor load | every bank | all 32 banks (testbench run `cl_backdoor`) | |
| Clock insertion, block pin to every flop and SRAM | at most 590 ps (plan: 530 ps, 300 ps of it to the partition pins) | 148.5 to 211.1 ps inside (flow) | 513.2 ps at SS to the worst flop and 480.9 to 493.5 ps into the eight placements, flat (own); 282.7 to 294.4 ps to the partition clock pins (flow) |
| Core skew | at most 100 ps | | 83.4 ps at SS, 44.3 ps at FF, flat across both levels (own) |
| Outline | partition aspect 1.2 to 1.6 at 54%; top 1.8 to 2.2; die area within the locked goals | 164.2 x 134.5 um (22,080 um2), aspect 1.221 | 699.5 x 330.5 um (231,158 um2), aspect 2.117 |
| Routing layers | partition M1 to M6; top M1 to M7, power M8 and M9 | signals M2 to M6, power pins M5 and M6 | signals M2 to M7, power M8 and M9 |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.355% VDD, 0.326% VSS (sign-off) | 1.861% VDD, 1.573% VSS (sign-off); 1.74% and 1.50% (flow estimate) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass (sign-off) | pass (sign-off) |
| Power | | 61.0 mW (sign-off) | 513.9 mW (sign-off) |
| SLVT share | at most 28% of cells | 2.67% (824 of 30,840 cells) | 0% of the top's 36,655 cells; 2.33% of the whole design (own) |
| Cells after synthesis | about 20,000 partition, 16,000 top, 176,000 in all | 19,453 | 22,105 (the top's own logic) |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (sign-off) | 28 of 30 and 20 of 20 (sign-off) |

Eight partitions and the top come to 177,729 cells after synthesis. The top
is 38% over its planned 16,000 cells; the timing checker, the backdoor, the
read crossbar's pipeline registers and the write word's copy for each column
of partitions take most of it, and no function was cut to reach a count.

## Acceptance tests

The statement of work accepts the block when sign-off passes at both levels
and the insertion cap holds in all eight placements, and asks for the
testbench runs below. The testbench runs are those of sign-off's bench check
in run closing-2, on the RTL and on the netlists (`run.test=NAME.log` in the
check's folder); the interface specification, section Testbench, gives each
run's pass condition.

| Acceptance item | Shown by | Result in run closing-2 |
|---|---|---|
| Sign-off at both levels | `make signoff` | SIGNOFF PASS for `dte_bank_group` and `dte_top` |
| Every bank of all eight partitions returns read data at exactly CL, at the minimum CL 32, under full backdoor load | testbench run `cl_backdoor` | 192 read bursts of all 32 banks, every beat checked at exactly CL 32; `bd_req_valid` high in 944 of 944 cycles of the reads |
| Launch to first beat at most 9 cycles, equal for all 32 banks | testbench run `launch`, `make launch-to-beat` | 7 cycles in every bank |
| One 640-bit burst every 4 cycles for reads, writes and mixed legal bank sequences | testbench run `throughput` (and `workload`) | 4.00 cycles a burst for reads, writes and mixed traffic, 256 bursts each |
| Each reset alone in mid-traffic, with an access in the first cycle after it ends | testbench run `resets` | core reset: the MRR at edge E+6 answered, the one at E+5 ignored; register-port reset: a write made in the first `reg_clk` cycle after it, acknowledged and read back |
| Insertion cap in all eight placements | `make clock-insertion` (own) | 480.9 to 493.5 ps at SS into the eight placements and 513.2 ps at the worst flop, under the 590 ps cap |
| Four-state reset check and scan shift on the released netlists | `make measures` (own) | no control output unknown after reset on the RTL, the synthesized and the final netlists; all ten scan chains shift |

## Release 1.0

- Release: Sweetgrass-DTE 1.0, the commit that carries this section. Its
  build inputs (RTL, constraints, flow and sign-off configuration) are those
  of commit ea5d0f5, which run closing-2 built and signed off from a clean
  checkout; later commits add only records and documents.
- Signed off: `dte_bank_group` (SIGNOFF PASS, 27 checks) and
  `dte_top` (SIGNOFF PASS, 28 checks). The lock check was not
  applicable in the clean clone, which holds no locked limits beside it; the
  limits in `signoff/` are copies of the locked ones and `signoff lock`
  passes in this repository.
- `signoff/pending` is empty.
- Runs behind the figures: closing-2 for every figure of the tables above
  (`runs/closing_2.rst`, `runs/signoff.csv`), the views read check
  (`runs/views_check.rst`), flat timing against each level's sign-off and
  the port budgets (`runs/flat_timing.rst`), the port budgets
  (`runs/port_budgets.rst`), mutants (`runs/mutants.rst`, run tbh on the
  release's testbench) and the clock tree's root buffer
  (`runs/clock_tree_root.rst`). `runs/runs.csv` lists every run.
- Hand-off: `make views` writes each level's GDS, LEF, Liberty and SPEF per
  corner, netlist and SDC per mode and corner; `doc/integration.rst` is the
  integration guide.

## DDR5-4800 grade

The DDR5-4800 grade lays out release 1.0's synthesized netlists at 833 ps
with its own constraints, settings and partition port budgets (`make
GRADE=4800`, build folders `build/dte_bank_group_4800` and
`build/dte_top_4800`). The design specification, section Speed grade
DDR5-4800, derives its budgets, and `runs/grade_4800.rst` records the five
layouts that closed it, with the worst paths before and after each change.

The figures below come from run g4800-signoff-1: the full sign-off of both
levels with `--record` (`make GRADE=4800 signoff-grade`, 6 jobs) on layout
g4800-5 of commit bba74ff, with the grade's own checks on the same build. It
ran in a working build, not from a clean checkout, so it is no release run.

| Target | Specification | Partition `dte_bank_group_4800` | Top `dte_top_4800` |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 833 ps, slack >= 0 | +12.3 ps (sign-off, at the `bd_rsp_data[127]` budget) | +9.0 ps (sign-off, backdoor inputs); +45.4 ps flat across both levels (own) |
| Hold at SS and FF | slack >= 0 | +7.8 ps at FF (sign-off) | +9.9 ps at FF (sign-off); +8.5 ps at FF flat (own) |
| Shift mode | slack >= 0 | setup +7.26 ns, hold +7.8 ps (sign-off) | setup +380.1 ps, hold +9.9 ps (sign-off); +375.9 ps and +10.2 ps flat (own) |
| Throughput | one 640-bit burst every 4 cycles | 4.00 cycles a burst (sign-off bench figures) | 4.00 cycles a burst (sign-off bench figures) |
| Launch to first beat | at most 9 cycles, equal for all 32 banks | 7 cycles in every bank at 833 ps (`make GRADE=4800 launch-to-beat-grade`) | |
| Clock insertion | at most 590 ps (plan 530 ps, 300 ps of it to the partition pins) | flops 145.4 to 198.1 ps and SRAMs 135.1 to 179.6 ps inside at SS (flow) | 484.8 ps at SS to the worst flop and 440.3 to 463.3 ps into the eight placements, flat (own); 256.4 to 278.8 ps to the partition pins (flow) |
| Core skew | at most 100 ps | | 85.9 ps at SS, 39.0 ps at FF, 52.1 ps at TT (own) |
| Outline and pins | release 1.0's die, pins and pin order | 164.214 x 134.460 um; pins and pin order equal to 1.0's (sign-off `frozen`) | 699.462 x 330.480 um; pins and pin order equal to 1.0's (sign-off `frozen`) |
| Partition utilization | 54% within two points | 54.3% at the floorplan, 55.6% placed (`make GRADE=4800 check-floorplan`) | |
| Static IR drop | 0.5% partition, 2.5% top | 0.349% VDD, 0.387% VSS (sign-off) | 2.039% VDD, 1.724% VSS (sign-off); 1.99% and 1.64% (flow estimate at the partition's 66.8 mW) |
| Power | | 66.8 mW (sign-off) | 562.4 mW (sign-off) |
| SLVT share | at most 28% of cells | 9.55% (2,838 of 29,717 cells) | 19.28% of the top's 34,089 cells; 10.77% of the whole design (own) |
| Cells | partition at most 40,000 in the grade's limits | 19,453 after synthesis (release 1.0's netlist), 29,717 placed with buffers | 22,105 after synthesis |
| Port budgets | both sides held to the partition's budgets | every group within its budget, by at least 10.9 ps (`bd_rsp_*`, own) | every group's need within its budget, by at least 81.8 ps (`bd_req_*`, `make GRADE=4800 port-budgets`) |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (sign-off) | 28 of 30 and 20 of 20 (sign-off) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL in this run: 28 checks passed, `gatesim` failed on run `registers` from random start seed 2; SIGNOFF OPEN in run g4800-signoff-2 with the pending row (29 passed, the record check equal to this run's figures) | SIGNOFF FAIL in this run: 28 checks passed, `gatesim` failed the same way and `levels` on the partition's FAIL |

The grade's own checks of `make signoff` all passed on the same layouts:
scan shift of both levels, the reset X checks on the RTL, synthesized and
final netlists, flat timing at SS, FF and TT in both modes, clock insertion,
SLVT share, the floorplan check, launch to first beat at 833 ps, the port
budgets and the views read check.

Open for the grade:

- The testbench's gate-level run `registers` from random start seed 2 fails
  at both levels at 833 ps, and fails the same way on the RTL: the run keeps
  the reset refresh interval, and its register-port accesses on the 4 ns
  `reg_clk` take more core cycles at 833 ps, so the reference model's
  refresh debt reaches its postponement limit. The same start passes at
  909 ps and every other start passes at 833 ps. The testbench and model are
  release 1.0's and are not changed for the grade, so the row stands in
  `signoff/pending`, and with it a level can read SIGNOFF OPEN at best, not
  PASS.
- Release 1.1 needs one `make signoff` from a clean checkout that gives
  every level's recorded figures again. It has not run.
- Four further DRC draws of the grade's top have not run. On release 1.0's
  top, four further draws (seeds 2 to 5, 476 windows each, 1,071 distinct
  windows of 2,380 together) found no marker, so 1.0 needs no fix release
  (`runs/drc_draws.rst`).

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
| `make signoff` | both grades from a clean checkout to GDS, then for each grade side by side the full sign-off of the partition, the top's IR estimate and the full sign-off of the top, with the grade's own checks beside them (`SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`, `SIGNOFF_GRADES`); it fails when any sign-off or own check fails |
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

Closed in this release: sign-off of both levels from a clean checkout; the
clock insertion shares of the plan (282.7 to 294.4 ps to the partition pins and 513.0 ps to the spine's flops in the flow); hand-off views by one
make target that read in a fresh timer without the sign-off installation; the
DFI pin order by byte lane; the reference model's holding register of the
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
- The DDR5 command encodings in the interface specification were written
  without the JEDEC text at hand and have not been compared with it.
- Timers differ in how they take the port budgets' reference register: on
  the same register OpenSTA read the partition's worst output 19.5 ps better
  than the router's timer (`runs/views_check.rst`). The flow's lower figure
  also meets timing.
- The sign-off command's ASAP7 DRC reads only part of a large die
  (476 of 2,380 windows of the top), as its help says, and ASAP7 has no LVS
  deck, so LVS traces metal to the cells' pins.
- The testbench's runs take 51 s in sign-off's bench check, over
  the 40 s that the check notes as its budget for gate-level and mutant
  runs; the check passes.
- The integration notes list the weaknesses that concern the chip team.
