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

The design is **not signed off**. Each miss stands in `signoff/pending` with
its figure, and the table below gives the state.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`);
"flow" figures are the flow's own reports, "sign-off" figures are the
`signoff` command's. Figures on the SRAM paths rest on the SRAMs'
typical-only Liberty with a 10% derate and are estimates.

| Target | Specification | Partition `dte_bank_group` | Top `dte_top` | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +71.3 ps (sign-off) | +18.3 ps (flow); the last sign-off, on the previous layout, missed by 14.3 ps on `bd_req_data` | final_bg_layout, route-top-2 |
| Hold at SS and FF | slack >= 0 | +16.3 ps (sign-off) | -3.5 ps at FF (flow); +14.2 ps by sign-off on an earlier layout | final_bg_layout, route-top-2 |
| Placed timing at SS, before routing | WNS no worse than -45 ps | +57.8 ps | +20.3 ps worst endpoint, with the per-column write register, on the partition's placed views | route-bg-2, place-top-3 |
| Throughput | one 640-bit burst every 4 cycles | | 4.00 cycles a burst (`bench_burst_interval_cycles`) | testbench run workload |
| Launch to first beat | at most 9 cycles, equal for all 32 banks | 7 cycles for every bank | | `make launch-to-beat` |
| Read data at exactly CL, at CL 32, under full backdoor load | every bank | passes for all 32 banks | | testbench run cl_backdoor |
| Clock insertion, block pin to every flop and SRAM | at most 590 ps | 152 to 214 ps inside | 442 to 473 ps to the top's flops, 260 to 272 ps to the partition pins (so at most about 486 ps to a partition flop, by adding the levels) | route-bg-2, route-top-2 |
| Core skew | at most 100 ps | 27.7 ps (sign-off) | 82.2 ps on flat timing of the first-pass layouts | route-bg-1, route-top-1 |
| Outline | partition aspect 1.2 to 1.6 at 54%; top about 2:1 (1.8 to 2.2) | 164.2 x 134.5 um, aspect 1.221, 54.5% | 698.6 x 330.5 um, aspect 2.114, channels 10.3 um | route-bg-2, route-top-2 |
| Routing layers | partition M1 to M6; top M1 to M7, power M8 and M9 | signals M2 to M6, power pins M5 and M6 | signals M2 to M7, power M8 and M9 | floorplan check |
| Static IR drop | 0.5% partition, 2.5% top | 0.406% VDD, 0.353% VSS (sign-off) | 1.93% VDD, 1.56% VSS (flow estimate; sign-off not run) | final_bg_layout, route-top-2 |
| SLVT share | at most 28% of cells | 2.7% (the clock tree) | 0% on the first pass | route-bg-2, route-top-1 |
| Cells after synthesis | about 20,000 partition, 16,000 top, 176,000 in all | 19,782 at window depth 9 | 20,947 (the top's own logic) | depth-9, route-top-2 |
| Mutants caught | 26 of 30 and 14 of 20 | 26 and 19 | 26 and 19 | `runs/mutants.rst` |

Eight partitions and the top come to 179,203 cells after synthesis. The top
is 31% over its planned 16,000 cells; the timing checker, the backdoor and the
read crossbar's pipeline registers take most of it, and no function was cut
to reach a count.

The partition passed every check of a full sign-off run on its 17:31 layout
except those whose stale pending rows have since been removed. On its final
layout (SRAM straps added for IR) the 17 layout, timing and project checks
were run again and all passed (run final_bg_layout, whose figures are in
`runs/signoff.csv`), but the function and logic checks were not run again on
its final netlist, so no single full run has yet given SIGNOFF PASS. The top's last layout predates the final RTL (one spine
register of the write word per column of partitions) and its full sign-off
was stopped before it ended, so the top is not signed off.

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
| `make finish-bg views-bg finish-top` | clock trees, routing, GDS and the partition's views |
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

- The top's layout must be rebuilt from the final RTL and signed off in one
  full run; its last sign-off showed a 14.3 ps setup miss at the backdoor
  inputs on the previous layout, and its DRC, LVS and IR checks were not run.
- The partition needs one full sign-off run on its final GDS to give SIGNOFF
  PASS and the `levels` check of the top.
- The project's own flat timing, clock insertion, scan shift and reset X
  checks last ran on the first-pass layouts (flat timing then failed at SS on
  scan ports, whose functional budget has since changed, and at FF on the
  backdoor inputs); they have to run again on the final layouts.
- Mutant survivors that are test gaps stay listed in `runs/mutants.rst`.
- The DDR5 command encodings in the interface specification were written
  without the JEDEC text at hand and have not been compared with it.
- The top's hand-off LEF and Liberty views have no make target yet; the
  partition's views are built by `make views-bg`.

The sign-off command's ASAP7 DRC reads only part of a large die (48 of 238
windows of the partition), as its help says.
