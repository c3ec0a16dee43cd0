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

![Top level after placement](doc/images/dte_top.png)

The partition after placement is in `doc/images/dte_bank_group.png`.

The partition `dte_bank_group` is signed off: one full run of the `signoff`
command on its final GDS gave SIGNOFF PASS (28 checks passed, run
signoff-bg-final). The top `dte_top` is **not signed off**: its full run on
the final layout (signoff-top-final) passed 27 checks and failed two, the
static IR drop and DRC, which stand in `signoff/pending` with their figures. The RTL is frozen at commit a0ae9b9 (see
the design specification, section RTL freeze).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`);
"flow" figures are the flow's own reports, "sign-off" figures are the
`signoff` command's, and "own" figures are the project's own checks
(`make measures`) on the final layouts of both levels. The partition's
layout is that of the flow at commit 9e505ba, the top's that of the flow at
commit c00c631 on the RTL of commit a0ae9b9. Figures on the SRAM paths rest on
the SRAMs' typical-only Liberty with a 10% derate and are estimates.

| Target | Specification | Partition `dte_bank_group` | Top `dte_top` | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +71.3 ps (sign-off) | +12.0 ps (sign-off, on `bd_req_data[3]` behind its hold buffers); +27.2 ps (flow); +61.5 ps flat across both levels (own) | signoff-bg-final, signoff-top-final |
| Hold at SS and FF | slack >= 0 | +16.3 ps (sign-off) | +16.1 ps (sign-off); +14.8 ps at FF (flow); +8.2 ps at FF and +22.0 ps at SS flat (own) | signoff-bg-final, signoff-top-final |
| Placed timing at SS, before routing | WNS no worse than -45 ps | +57.8 ps | +45.8 ps on the partition's final views | route-bg-2, route-top-3 |
| Throughput | one 640-bit burst every 4 cycles | | 4.00 cycles a burst (`bench_burst_interval_cycles`) | testbench run workload |
| Launch to first beat | at most 9 cycles, equal for all 32 banks | 7 cycles for every bank | | `make launch-to-beat` |
| Read data at exactly CL, at CL 32, under full backdoor load | every bank | passes for all 32 banks | | testbench run cl_backdoor |
| Clock insertion, block pin to every flop and SRAM | at most 590 ps | 152 to 214 ps inside | 568.2 ps at SS, flat, to the worst of the top's flops; 485.7 to 548.0 ps to the flops of the eight placements (own); 331 to 349 ps to the partition clock pins, over the plan's 300 ps budget (flow) | eco-top-2 |
| Core skew | at most 100 ps | 27.7 ps (sign-off) | 82.5 ps at SS and 52.8 ps at FF, flat across both levels (own) | signoff-bg-final, eco-top-2 |
| Outline | partition aspect 1.2 to 1.6 at 54%; top about 2:1 (1.8 to 2.2) | 164.2 x 134.5 um, aspect 1.221, 54.5% | 698.6 x 330.5 um, aspect 2.114, channels 10.3 um | route-bg-2, route-top-3 |
| Routing layers | partition M1 to M6; top M1 to M7, power M8 and M9 | signals M2 to M6, power pins M5 and M6 | signals M2 to M7, power M8 and M9 | floorplan check |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.406% VDD, 0.353% VSS (sign-off) | **5.25% VDD, 4.68% VSS (sign-off), missed**; the flow's estimate, which counts only the SRAMs' power in the partitions, read 1.83% | signoff-bg-final, signoff-top-final |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | DRC and LVS pass (sign-off) | **DRC fails on four rules (sign-off)**; LVS passes | signoff-bg-final, signoff-top-final |
| SLVT share | at most 28% of cells | 2.69% (843 of 31,378 cells, the clock tree) | 0% of the top's 37,528 cells; 2.34% of the whole design (own) | eco-top-2 |
| Cells after synthesis | about 20,000 partition, 16,000 top, 176,000 in all | 19,782 at window depth 9 | 22,105 (the top's own logic) | depth-9, route-top-3 |
| Mutants caught | 26 of 30 and 14 of 20 | 26 and 19 | 26 and 19 | `runs/mutants.rst` |

Eight partitions and the top come to 180,361 cells after synthesis. The top
is 38% over its planned 16,000 cells; the timing checker, the backdoor, the
read crossbar's pipeline registers and the write word's copy for each column
of partitions take most of it, and no function was cut to reach a count.

The top's full sign-off run (signoff-top-final) passed lock, size, structure,
design, equiv, crossings, coverage, bench, gatesim, placement, rtl, grid,
electrical, parasitics, slack, corners, mutants, power, lvs, macros,
exceptions, constrained, clocks, sdc, routing, levels and goals, and failed
ir and drc (its deck read 476 of the die's 2,380 windows). The
project's own checks on the final layouts passed: scan shift through all ten
chains of both levels, the reset X check on the RTL, the synthesized and the
final netlists, flat timing at SS, FF and TT, and clock insertion and skew at
SS, FF and TT.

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
| `make ir-top` | the flow's static IR estimate of the top at its bumps |
| `make measures` | the project's own checks: scan shift, reset X check, flat timing, clock insertion and SLVT share |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off of each |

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

`signoff/pending` lists every known miss with its figure. In short:

- The top's static IR drop misses: sign-off reads 5.25% on VDD and 4.68% on
  VSS against the top's 2.5%. Sign-off draws each partition's own-run power
  (60.8 mW) at the middle of its 24 M6 supply pins, which are 0.288 um wide,
  and about 25 mV of the 36.8 mV on VDD lies on the last 9.3 um of pin from
  the nearest M9 via stack. The top's own cells see at most 0.97%. The next
  step is wider M6 supply pins in the partition and an M9 pair with stacks on
  each partition's centre line, judged with the flow's estimate at the
  partition's full power.
- The top's DRC misses four rules that stock blocks do not break, all but one
  in the power grid's via stacks: M6.W.2 (887 markers, M6 landing pads 1.6 um
  tall in the spine's M5-to-M8 stacks, over the 0.64 um maximum), M7.W.2 (377,
  M7 pads 1.6 um wide in the M6-to-M9 stacks on the partitions' pins),
  V6.S.1-2-3 (3,781, V6 cuts of those stacks closer than the deck's 45 nm), and
  V0.M1.AUX.3 (one marker on an OR2x2 cell in the spine, where detailed routing may use M1; the cause is not yet confirmed).
  The stacks need cut arrays whose landing pads stay within 0.64 um and a
  wider V6 cut pitch. A trial with such stacks (run grid-top-1, settings in
  `runs/top_grid_trial.rst`, not in the flow) cleared those three rules and
  brought the clock to the partition pins 47 ps earlier, but raised the IR
  drop to 6.25%; its drc failed on V0.M1.AUX.3 alone (2 markers).
- The flow's IR estimate (`make ir-top`) gives each partition only its
  SRAMs' power (28 mW), so it reads far below sign-off (1.83% against
  5.25%); it is not a stand-in for sign-off's figure.
- The top's clock reaches the partition clock pins 331 to 349 ps after the
  clock pin, over the plan's 300 ps share; the 590 ps cap holds with 22 ps to
  spare. The second trunk segment leaves its track for a strap band and adds
  about 50 ps (see `runs/top_final_rtl.rst`).
- Mutant survivors that are test gaps stay listed in `runs/mutants.rst`; the
  top catches 26 of 30, exactly its bar.
- The DDR5 command encodings in the interface specification were written
  without the JEDEC text at hand and have not been compared with it.

The sign-off command's ASAP7 DRC reads only part of a large die (48 of 238
windows of the partition), as its help says.
