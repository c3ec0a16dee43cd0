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

The picture shows `dte_top` after routing (run closing-1, drawn by `make
picture-top` without the power grid): the eight partitions in two rows, the
spine between them, the DFI pins on the west edge and the register, backdoor
and test pins on the north edge, whose wires cross the upper partitions on M7.

Both levels are signed off. One `make signoff` from a clean checkout of
commit aa1f961 (run closing-1) gave SIGNOFF PASS for the partition
`dte_bank_group` (27 checks passed) and for the top `dte_top` (28 checks
passed), and the project's own checks (`make measures`) passed on the same
build. `signoff/pending` is empty. The RTL is frozen at commit a0ae9b9 (see
the design specification, section RTL freeze). The open items below list
what the run leaves short of the plan.

## Targets and results

Every figure below comes from run closing-1: one `make signoff
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit
aa1f961 with an empty `build/`, which rebuilt both levels from the RTL to GDS
and signed off the partition and then the top, and one `make measures` on
the same build. "Sign-off" figures are the `signoff` command's, "flow" figures
the flow's own reports, and "own" figures the project's own checks. Records
are in `runs/closing_1.rst`. Figures on the SRAM paths rest on the SRAMs'
typical-only Liberty with a 10% derate and are estimates.

| Target | Specification | Partition `dte_bank_group` | Top `dte_top` |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +50.9 ps (sign-off) | +9.6 ps (sign-off, `u_backdoor.bd_rsp_data[48]`); +42.5 ps flat across both levels (own) |
| Hold at SS and FF | slack >= 0 | +16.3 ps (sign-off) | +16.1 ps (sign-off); +14.8 ps at FF and +46.2 ps at SS flat (own) |
| Shift mode, flat | slack >= 0 | | SS setup +548.0 ps, hold +45.9 ps (own) |
| Throughput | one 640-bit burst every 4 cycles | | 4.00 cycles a burst (`bench_burst_interval_cycles`, sign-off) |
| Launch to first beat | at most 9 cycles, equal for all 32 banks | 7 cycles for every bank (`make launch-to-beat` on the frozen RTL, not repeated in closing-1) | |
| Read data at exactly CL, at CL 32, under full backdoor load | every bank | passes for all 32 banks (testbench run cl_backdoor) | |
| Clock insertion, block pin to every flop and SRAM | at most 590 ps (plan: 530 ps, 300 ps of it to the partition pins) | 156.6 to 213.6 ps inside (flow) | 549.9 ps at SS to the worst of the top's flops and 523.5 to 527.8 ps into the eight placements, flat (own); 323.5 to 329.0 ps to the partition clock pins (flow), over the plan's 300 ps share |
| Core skew | at most 100 ps | | 75.6 ps at SS and 45.6 ps at FF, flat across both levels (own) |
| Outline | partition aspect 1.2 to 1.6 at 54%; top 1.8 to 2.2; die area within the locked goals | 164.2 x 134.5 um (22,080 um2), aspect 1.221 | 699.5 x 330.5 um (231,160 um2), aspect 2.117 |
| Routing layers | partition M1 to M6; top M1 to M7, power M8 and M9 | signals M2 to M6, power pins M5 and M6 | signals M2 to M7, power M8 and M9 |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.450% (sign-off) | 1.86% VDD, 1.57% VSS (sign-off); 1.74% and 1.50% (flow estimate) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass (sign-off) | DRC and LVS pass (sign-off) |
| Power | | 60.9 mW (sign-off) | 512.1 mW (sign-off) |
| SLVT share | at most 28% of cells | 2.55% (793 of 31,064 cells) | 0% of the top's 38,990 cells; 2.21% of the whole design (own) |
| Cells after synthesis | about 20,000 partition, 16,000 top, 176,000 in all | 19,290 | 22,105 (the top's own logic) |
| Mutants caught | 26 of 30 and 14 of 20 | 28 and 20 (sign-off) | 28 and 20 (sign-off) |

Eight partitions and the top come to 176,425 cells after synthesis. The top
is 38% over its planned 16,000 cells; the timing checker, the backdoor, the
read crossbar's pipeline registers and the write word's copy for each column
of partitions take most of it, and no function was cut to reach a count.

The project's own checks of run closing-1 passed: scan shift through all ten
chains of both levels, the reset X check on the RTL, the synthesized and the
final netlists, flat timing at SS, FF and TT in both modes, clock insertion
and skew at SS, FF and TT in all eight placements, and the SLVT share.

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
| `make model` | the two Murphi protocol models, outside CI |
| `make synth-bg synth-top` | synthesis of each level |
| `make place-bg place-top` | floorplan and placement of each level |
| `make finish-bg views-bg finish-top views-top` | clock trees, routing, the top's hold ECO on extracted wires, GDS and the hand-off views of both levels |
| `make ir-top` | the flow's static IR estimate of the top at its bumps, with each partition at the power of its own sign-off run |
| `make picture-top` | the picture of the routed top |
| `make measures` | the project's own checks: scan shift, reset X check, flat timing in both modes, clock insertion and SLVT share |
| `make port-budgets` | the top's need at each partition port group from flat timing, the basis of the partition's port budgets |
| `make dfi-pins` | the DFI pin table of the integration notes, from the routed top |
| `make views-check` | each level's hand-off views read in a fresh timing session |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off of the partition, the top's IR estimate and the full sign-off of the top (`SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`) |

Every stage is redone when the content of its inputs changes, and `make
signoff` rebuilds every result from committed files. Put `build/` on a disk
with room (about 10 GB); a link to a cache folder works.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, budgets and
  the protocol models.
- `doc/interface.rst`: every port and register, and the outcome wherever two
  requests meet.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: hand-off views, the DFI pin order and the port
  budgets.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.

## Open items

`signoff/pending` lists every sign-off miss with its figure; it is empty for
run closing-1. Known weaknesses and work still open:

- The clock tree's insertion misses the plan's shares, though the 590 ps cap
  holds: the top's clock reaches the partition clock pins at 323.5 to 329.0 ps against the 300 ps share, and the spine's worst flop at 549.9 ps against the 530 ps planned (the placements' flops read at most 527.8 ps). In
  run grid-top-3 the same grid read 273 to 287 ps and 486.1 ps. The tree
  builder now puts one root buffer 12 um east of the trunk's end and splits
  from there, one level more (12 against 11), which costs about 40 ps at every
  sink. A hand-built first split at the trunk's end is the next step
  (`runs/closing_1.rst`).
- The top's hand-off netlist carries its filler and tap cells, which have no
  Liberty, so `make views-check` fails on the top (the partition's views read
  cleanly). The shipped constraints source the sign-off command's SDC file by
  an absolute path; the integration notes say what they need
  (`runs/views_check.rst`).
- The reference model holds no violation in a source's holding register when
  the log is full, where the design does as the interface specification says.
  The testbench run `log_hold` shows it and is kept out of the bench's list
  until the model is mended (`runs/mutants.rst`).
- Mutant survivors: the read FIFO's full flag and the empty flag's count bit
  3, which no traffic reaches, a command-assembly reset value, and bit 5 of
  the PRE age after a lane-1 PRE, a test gap (`runs/mutants.rst`).
- The DDR5 command encodings in the interface specification were written
  without the JEDEC text at hand and have not been compared with it.

The sign-off command's ASAP7 DRC reads only part of a large die (476 of the
top's 2,380 windows), as its help says.
