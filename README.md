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

The picture shows `dte_top` after routing (layout held-4, run release-1.2.1,
drawn by `make picture-top` without the power grid): the eight partitions in
two rows, the spine between them, the DFI pins on the west edge and the
register, backdoor and test pins on the north edge, whose wires cross the
upper partitions on M7. The DDR5-4800 top's picture,
`doc/images/dte_top_4800_routed.png`, comes from `make GRADE=4800
picture-top` on the same layout.

Release 1.2.1 (section below) is the current release. Its top RTL, which
both grades share, mends three defects of release 1.2: the violation log
refused a source's violation while it had room, a RD or WR with AP_n = 0 that
was dropped for an overlap was logged twice, and a short core reset during a
register read could reload the read word while the register side captured it
(`runs/mends.rst`). Its tops' layout, held-4 at both grades, holds the top's
side of every partition pin to the partition's port budgets
(`runs/held.rst`). The partitions' RTL is unchanged, and their final DEF
files equal release 1.2's by SHA-256.

ECO 1, the refresh cycle time check (registers `T_RFC` and `T_RFC_SB`,
class `T_RFC`), is carried as `eco/eco1.patch` on copies of the sources and
applied by one scripted stage to the 1,100 MHz top's routed database (`make
eco1-layout`, top `dte_top_eco1`; design specification, section ECO 1). No
release carries it, and `make signoff` runs it only when
`SIGNOFF_GRADES` names `eco1`. The stage ran on layout held-4's top (run
eco1-17: 2,775 cells added, 839 removed and none moved, 4,603 nets routed
again by the flow's count, the re-placed cones at +4.1 ps), whose final
report reads -11.2 ps of setup on `scan_in[4]` into `u_bg4/scan_in[0]`
against the partition's budget view; that ECO top has not been signed off.
The last sign-off of an ECO top, run eco1-signoff-2 on release 1.2's top,
read SIGNOFF FAIL on one goal (`nets_rerouted`, 7,668 against 5,321, listed
in `signoff/pending`), and its own checks missed the `cfg_rdata` port budget
by 46.0 ps (`runs/eco1.rst`).

## Targets and results

Every column comes from run release-1.2.1: one `make signoff
SIGNOFF_GRADES="1100 4800" SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` from a
clean checkout of commit 13d7608 with an empty `build/` and the locked limits
beside it, which rebuilt both grades, signed off each level and ran each
grade's own checks on the same build. "Sign-off" figures are the `signoff`
command's, "flow" figures the flow's own reports, and "own" figures the
project's own checks. Excerpts are in `runs/release_1_2_1.rst`. Figures on
the SRAM paths rest on the SRAMs' typical-only Liberty with a 10% derate and
are estimates.

| Target | Specification | 1,100 MHz partition `dte_bank_group` | 1,100 MHz top `dte_top` | DDR5-4800 partition `dte_bank_group_4800` | DDR5-4800 top `dte_top_4800` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks and the record written | SIGNOFF PASS, 29 checks and the record written | SIGNOFF PASS, 29 checks and the record written | SIGNOFF PASS, 30 checks and the record written |
| Core clock, setup at SS with 5% OCV | 909 ps and 833 ps, slack >= 0 | +41.7 ps (sign-off, at the `viol_code[2]` budget) | +16.7 ps (sign-off, `bd_rsp_ready`); +33.2 ps flat across both levels (own) | +12.3 ps (sign-off, at the `bd_rsp_data[127]` budget) | +8.5 ps (sign-off, `bd_req_data[159]`); +29.4 ps flat (own) |
| Hold at SS and FF | slack >= 0 | +15.1 ps at FF (sign-off) | +18.5 ps at FF (sign-off); +15.5 ps flat (own) | +7.8 ps at FF (sign-off) | +3.1 ps at FF (sign-off, `dfi_wrdata_p0[58]`); +7.3 ps flat (own) |
| Shift mode | slack >= 0 | setup +7.24 ns, hold +15.1 ps (sign-off) | setup +354.4 ps, hold +18.5 ps (sign-off) | setup +7.26 ns, hold +7.8 ps (sign-off) | setup +355.8 ps, hold +3.1 ps (sign-off) |
| Throughput | one 640-bit burst every 4 cycles, read or write | 4.00 cycles a burst (sign-off bench figures) | 4.00 cycles a burst for reads, writes and mixed traffic (sign-off bench figures) | 4.00 cycles a burst (sign-off bench figures) | 4.00 cycles a burst for reads, writes and mixed traffic (sign-off bench figures) |
| Launch to first beat | at most 9 cycles, equal for all 32 banks | 7 cycles in every bank (own) | | 7 cycles in every bank at 833 ps (own) | |
| Clock insertion, block pin to every flop and SRAM | at most 590 ps (plan: 530 ps, 300 ps of it to the partition pins) | 148.5 to 211.1 ps inside (flow) | 497.8 ps at SS to the worst flop, flat (own); 254.2 to 270.7 ps to the partition clock pins (flow) | flops 145.4 to 198.1 ps, SRAMs 135.1 to 179.6 ps inside (flow) | 463.6 ps at SS to the worst flop, flat (own); 238.7 to 249.0 ps to the partition pins (flow) |
| Core skew | at most 100 ps |  | 95.5 ps at SS, 46.3 ps at FF, flat (own) |  | 82.2 ps at SS, 35.1 ps at FF, flat (own) |
| Outline and pins | partition aspect 1.2 to 1.6 at 54%; top 1.8 to 2.2; the grade keeps 1.0's die, pins and pin order | 164.214 x 134.460 um, aspect 1.221 | 699.462 x 330.480 um, aspect 2.117 | 1.0's outline; pins and pin order equal to 1.0's (sign-off `frozen`) | 1.0's outline; pins and pin order equal to 1.0's (sign-off `frozen`); DFI pin table equal to 1.0's |
| Routing layers | partition M1 to M6; top M1 to M7, power M8 and M9 | signals M2 to M6, power pins M5 and M6 | signals M2 to M7, power M8 and M9 | as 1.0 | as 1.0 |
| Static IR drop | 0.5% partition, 2.5% top, a rail | 0.355% VDD, 0.326% VSS (sign-off) | 1.862% VDD, 1.573% VSS (sign-off); 1.79% and 2.00% (flow estimate) | 0.349% VDD, 0.387% VSS (sign-off) | 2.040% VDD, 1.724% VSS (sign-off); 2.24% and 2.23% (flow estimate) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass (sign-off) | pass (sign-off) | pass (sign-off) | pass (sign-off) |
| Power |  | 61.0 mW (sign-off) | 513.5 mW (sign-off) | 66.8 mW (sign-off) | 562.4 mW (sign-off) |
| SLVT share | at most 28% of cells | 2.67% (824 of 30,840 cells) | 0.01% (the trunk's 3 buffers) of 36,715 cells; 2.33% of the whole design (own) | 9.55% (2,838 of 29,717 cells) | 21.10% of 34,408 cells; 11.01% of the whole design (own) |
| Cells after synthesis | about 20,000 partition, 16,000 top, 176,000 in all | 19,453 | 22,532 (the top's own logic) | release 1.0's netlist | the 1,100 MHz grade's netlist |
| Port budgets | both sides held to the partition's budgets | within every budget (sign-off) | every group within its budget, the least by 34.7 ps (`scan_out*`, own) | within every budget, by at least 10.9 ps (own) | every group within its budget, the least by 136.2 ps (`viol_*`, own) |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (sign-off) | 28 of 30 and 20 of 20 (sign-off) | 29 of 30 and 20 of 20 (sign-off) | 28 of 30 and 20 of 20 (sign-off) |

Eight partitions and the top come to 177,729 cells after synthesis. The top
is 38% over its planned 16,000 cells; the timing checker, the backdoor, the
read crossbar's pipeline registers and the write word's copy for each column
of partitions take most of it, and no function was cut to reach a count.

## Acceptance tests

The statement of work accepts the block when sign-off passes at both levels
and the insertion cap holds in all eight placements, and asks for the
testbench runs below. The testbench runs are those of sign-off's bench check
in run release-1.2.1 on the 1,100 MHz top of layout held-4, on the RTL and on
the netlists (`run.test=NAME.log` in the check's folder); the interface
specification, section Testbench, gives each run's pass condition. The same
runs passed at 833 ps on the DDR5-4800 top in the same run.

| Acceptance item | Shown by | Result in run release-1.2.1 |
|---|---|---|
| Sign-off at both levels | `make signoff` from a clean checkout | SIGNOFF PASS for `dte_bank_group` and `dte_top`, and for the DDR5-4800 grade's `dte_bank_group_4800` and `dte_top_4800` |
| Every bank of all eight partitions returns read data at exactly CL, at the minimum CL 32, under full backdoor load | testbench run `cl_backdoor` | 192 read bursts of all 32 banks, every beat checked at exactly CL 32; `bd_req_valid` high in 944 of 944 cycles of the reads (both grades) |
| Launch to first beat at most 9 cycles, equal for all 32 banks | testbench run `launch`, `make launch-to-beat` | 7 cycles in every bank at 909 ps and at 833 ps |
| One 640-bit burst every 4 cycles for reads, writes and mixed legal bank sequences | testbench run `throughput` (and `workload`) | 4.00 cycles a burst for reads, writes and mixed traffic, 256 bursts each (both grades) |
| Each reset alone in mid-traffic, with an access in the first cycle after it ends | testbench run `resets` | core reset: the MRR at edge E+6 answered, the one at E+5 ignored; register-port reset: a write made in the first `reg_clk` cycle after it, acknowledged and read back; a register read across 33 short core resets, each giving the old or the reset value (both grades) |
| Insertion cap in all eight placements | `make clock-insertion` (own) | 453.4 to 469.9 ps at SS into the eight placements and 497.8 ps at the worst flop at 1,100 MHz; 422.7 to 433.4 ps and 463.6 ps for DDR5-4800; under the 590 ps cap |
| Four-state reset check and scan shift on the released netlists | `make measures` (own) | no control output unknown after reset on the RTL, the synthesized and the final netlists; all ten scan chains shift (both grades) |

## Release 1.2.1

- Release: Sweetgrass-DTE 1.2.1. Its build inputs (RTL, testbench,
  constraints, flow and sign-off configuration) are those of commit 13d7608,
  which run release-1.2.1 built and signed off from a clean checkout with
  `make signoff SIGNOFF_GRADES="1100 4800" SIGNOFF_JOBS=6
  SIGNOFF_FLAGS=--record`. Later commits change `make signoff`'s default
  grades to these two and let `scripts/budget_view.py` read a partition
  view without a clock tree, as CI's placement needs; its output for the
  release's views is byte for byte the same.
- Signed off: both grades. `dte_bank_group` (SIGNOFF PASS, 28 checks),
  `dte_top` (SIGNOFF PASS, 29 checks), `dte_bank_group_4800` (SIGNOFF PASS,
  29 checks) and `dte_top_4800` (SIGNOFF PASS, 30 checks), each with its lock
  check passing against the locked limits beside the clone. The run wrote
  each level's figures to `runs/signoff.csv` (`--record`), so its record
  checks compared nothing; the partitions' figures came out equal to release
  1.2's. `signoff/pending` holds one row, of the ECO 1 top, which is not
  part of the release. Every own check of both grades passed.
- What changed from release 1.2: the top RTL's three mends (section above
  and `runs/mends.rst`), and the top's layout at both grades. The top's flow
  times each partition by a budget view, whose late arcs come from the port
  budgets, so that timing repair holds every partition pin to them; the
  clock trunk is SLVT; the ECO's second repair of the test enables touches
  only their trees; the 1,100 MHz top, like the DDR5-4800 one, clocks the
  backdoor's response registers one buffer behind their leaf
  (`runs/held.rst`). Every port budget group is within its budget at both
  grades, and the list of allowed overruns is gone. The partitions' final
  DEF files equal release 1.2's by SHA-256 (`7f32c1de...6e51fc1` and
  `2b06e7be...79ee8f1c`); the tops' are `09ca4348...d3599af9` and
  `1741bcff...fc090124`.
- Runs behind the figures: release-1.2.1 (`runs/release_1_2_1.rst`), the
  tops' layouts held-1 to held-4 (`runs/held.rst`), the mends
  (`runs/mends.rst`), and for the partitions, unchanged since, closing-2
  (`runs/closing_2.rst`), the DDR5-4800 grade's closure
  (`runs/grade_4800.rst`), port budgets (`runs/port_budgets.rst`), DRC draws
  (`runs/drc_draws.rst`), views read check (`runs/views_check.rst`) and
  mutants (`runs/mutants.rst`). `runs/runs.csv` lists every run.
- Hand-off: `make views` (and `make GRADE=4800 views`) writes each level's
  GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode and corner;
  `doc/integration.rst` is the integration guide.
- Open: see section Closed and open.

Release 1.2 (run release-1.2, commit 95ea8ef) signed off both grades with
the testbench's run `registers` writing its refresh registers behind a
refresh hold-off; its tops carry the three defects that release 1.2.1
mends. Release 1.1 (run release-1.1, commit d0b6cd1) signed off the 1,100 MHz
grade again and closed the DDR5-4800 grade in implementation. Release 1.0
(run closing-2, commit ea5d0f5) signed off both 1,100 MHz levels.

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
grade's flat timing. The top of release 1.2.1 is laid out again from the
mended top netlist (layout held-4, `runs/held.rst`).

Run release-1.2.1 signed off both grade levels. What stays open for the
grade is listed with the rest under Closed and open.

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
| `make signoff` | both grades from a clean checkout to GDS, then for each grade in turn the full sign-off of the partition, the top's IR estimate and the full sign-off of the top, with the grade's own checks beside them (`SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`, `SIGNOFF_GRADES`, which adds the ECO 1 top as `eco1`, `SIGNOFF_SIDE_BY_SIDE=1` on a machine with more than 47 GB); it fails when any sign-off or own check fails |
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

Closed in release 1.2.1:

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
  read's completion. While the core is in reset, `reg_ack` is given only for
  an access that the core completed before the reset (interface
  specification, section Resets).
- Port budgets: the tops' flow holds every partition pin to the partition's
  budgets through a budget view, and every group is within its budget at
  both grades on layout held-4 (the least by 34.7 ps at 1,100 MHz and
  136.2 ps at 833 ps). The three overruns that release 1.0 listed
  (`scan_out*`, `scan_in*`, `cfg_rdata`) are closed, and no overrun is
  listed at either grade.
- Clock insertion to the partition pins: 254.2 to 270.7 ps at 1,100 MHz and
  238.7 to 249.0 ps at 833 ps, within the plan's 300 ps share, with the
  trunk in SLVT.
- Sign-off setup margin of the 1,100 MHz top: +16.7 ps, with the response
  registers' useful skew, where layout mend-5 had +3.0 ps.

Closed in release 1.2: the DDR5-4800 grade signed off at both levels; the
testbench's run `registers` writes its refresh registers behind a refresh
hold-off, so that its stimulus is legal at any core period and from any
random start; `make bench-starts`, every run from ten further random starts
at both grades' periods. Closed in release 1.1: the DDR5-4800 grade closed
in implementation on release 1.0's RTL, with its own constraints, settings,
port budgets and build folders; `make signoff` running both grades and their
own checks from a clean checkout. Closed in release 1.0: sign-off of both
levels from a clean checkout; hand-off views by one make target that read in
a fresh timer without the sign-off installation; the DFI pin order by byte
lane; the acceptance runs for throughput by stream kind and for each reset
alone.

Open, and known weaknesses:

- Small margins at sign-off on the DDR5-4800 top: +8.5 ps of setup on a
  backdoor input and +3.1 ps of hold at FF on a DFI write data input. The
  1,100 MHz top's core skew is 95.5 ps against 100 ps, its latest registers
  being the skewed response registers.
- Sign-off's DRC of a top reads 476 of its 2,380 windows a run. Each top of
  layout held-4 has been read by the release run's draw alone, a fifth of
  its die. Further draws (seeds 2 to 5) read earlier layouts of both tops,
  with no judged marker (`runs/drc_draws.rst`), but not these.
- ECO 1 ran on layout held-4's top (run eco1-17) but its top is not signed
  off, its final report reads -11.2 ps against the partition's `scan_in*`
  budget, and its `nets_rerouted` goal stays in `signoff/pending` from run
  eco1-signoff-2.
- The testbench fails a `reg_ack` that rises during a core reset later than
  a few cycles after the reset starts. The interface specification allows
  one for an access that the core completed before the reset; no run makes
  such an access with a reset that long, so no run meets the difference.
- The budget view reads the reference register's latency from the
  partition's view at a nominal clock slew; against the flat budget check it
  read some output groups up to 33 ps low and one 8.4 ps high on layout
  mend-5, which the 10 ps margin on every budget covers. The flat check
  after each layout (`make port-budgets`) is the measure.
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
