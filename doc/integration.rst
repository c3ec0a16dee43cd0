Sweetgrass-DTE integration notes
================================

Sweetgrass-DTE (``dte_top``) is one DDR5 subchannel target for the tester ASIC,
which places four copies, one for each subchannel of two DIMM slots. Each copy
abuts its PHY on the west edge and takes the host's backdoor and register port
on the north edge. Inside, eight copies of the hardened bank-group partition
``dte_bank_group`` sit in two rows across a central spine. The ports are
described in the interface specification, and the floorplan and clocking in the
design specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dte_top``
     - ``dte_bank_group``
   * - Outline
     - 699.462 x 330.48 um, aspect 2.117
     - 164.214 x 134.46 um, aspect 1.221
   * - Signal pins
     - 356 on M4 on the west edge (DFI, ``clk``, ``rst_n``); 441 on M7 on
       the north edge (backdoor, register port, ``reg_clk``, ``reg_rst_n``,
       scan and test)
     - 818 on M5 on the south edge, which faces the spine
   * - Supply pins
     - ``VDD`` and ``VSS`` on M9 straps, 1.92 um wide, running north to south
     - ``VDD`` and ``VSS`` on M6 straps inside the outline
   * - Routing layers
     - signals M2 to M7, power M8 and M9; M1 carries only the cells' own
       wiring
     - signals M2 to M6, power M5 and M6
   * - Placement
     - at the origin, unrotated; the tester places four copies
     - eight copies in the top: ``u_bg0`` to ``u_bg3`` in the upper row
       (R0) and ``u_bg4`` to ``u_bg7`` in the lower row (MX)

The supply straps on M9 repeat every 10.908 um per net across the whole
width, so the chip's M9 and bump layer can meet them at any column. The LEF
in the views gives the exact pin shapes.

Hand-off views
--------------

``make views`` builds the views of both levels from their routed layouts, the
partition's into ``build/dte_bank_group/views/`` and the top's into
``build/dte_top/views/``. The target runs the flow first wherever a layout is
out of date, and the views come from the same databases that sign-off reads.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``dte_top``, and likewise ``dte_bank_group``)
     - Notes
   * - GDS
     - ``dte_top.gds``
     - the top with the eight partitions, the standard cells and the SRAMs
       merged in
   * - LEF
     - ``dte_top.lef``
     - abstract with pins, supply pins and obstructions
   * - Liberty
     - ``dte_top_ss.lib``, ``dte_top_ff.lib``, ``dte_top_tt.lib``
     - one timing model per corner
   * - Netlist
     - ``dte_top.v``
     - final netlist with scan chains, clock tree and repair buffers,
       partitions as instances, without filler and tap cells
   * - SPEF
     - ``dte_top_ss.spef``, ``dte_top_ff.spef``, ``dte_top_tt.spef``
     - extracted parasitics of the level's own nets, one file per corner
   * - SDC
     - ``dte_top.func.ss.sdc`` and the like, one per mode (``func``,
       ``shift``) and corner
     - the signed-off constraints with every port budget resolved to its
       reference register at that corner

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Conditions
     - Use
   * - ``ss``, slow
     - 0.63 V, 100 C
     - setup and hold, with 5% OCV
   * - ``ff``, fast
     - 0.77 V, 0 C
     - hold
   * - ``tt``, typical
     - 0.7 V, 25 C
     - power and IR drop

ASAP7 has one set of extraction rules, so the SPEF files of the corners come
from the same rules. Each Liberty file is written in a session with only its
own corner loaded, because with several loaded the fast view takes the slow
clock-to-output and hides hold misses. The models are written from the
functional constraints without driving cells on the inputs, so that no arc
includes the clock port's driver. A timing model leaves out path exceptions
given with ``-through`` or ``-to``, so a model can be tighter than the layout
it stands for. The SRAMs' timing rests on the kit's typical-only views, so
figures that depend on it are estimates.

The constraints in ``constraints/`` count every port budget from ``clk`` as it
arrives at one reference register, which a procedure of the sign-off
installation chooses when the constraints are read (``source
/opt/signoff/sdc.tcl`` and ``at_mean_arrival``). The register is the level's
own ``clk`` register whose clock latency, midway between early and late, lies
nearest the mean over all of them. Clock gates, dividers and macros are left
out. The views' SDC files are written after that choice, one session per mode
and corner in the router's shell, and name the register with
``-reference_pin``. They source nothing, so you can read them in any timer that
reads SDC. Read the libraries, the netlist and the SPEF of the same corner
first, and keep the clocks propagated, which the files set.

The reference register depends on the session that chose it, and sign-off
chooses its own in each corner. The timers also differ in how they take the
reference register's clock. The router's timer derates the reference's
capture clock early and credits the common path, while OpenSTA takes its late
arrival without pessimism removal. On the same register the partition's worst
output, ``bd_rsp_data[113]``, reads 28.1 ps of SS setup slack in the router's
timer and 47.6 ps in OpenSTA (run views-1 in ``runs/``). Take the port
slack from the flow, which is the lower of the two, and from sign-off.

``make views-check`` reads each level's views in a fresh OpenSTA session, one
session for each corner (SS and FF) and mode, as you would load them: the
partition's netlist with the cell and SRAM Liberty files, and the top's netlist
with the partition as its Liberty view, each with its own SPEF and SDC. Each
session reports the worst setup and hold slack. A session fails on a warning of
a missing cell or an unmatched object, on a constraint query that matches
nothing, on constraints that source a file or call the sign-off installation's
procedures, on more than five driven nets without parasitics (outputs left
open are listed apart), and on a missing input.

DFI pin order
-------------

Every DFI pin, ``clk`` and ``rst_n`` lie in one column on M4 on the west edge,
within the spine's height. Pins are 0.144 um apart (three M4 tracks), so the
356 pins span 51.12 um of the 55 um spine, and ``clk`` lies at the centre of
the column.

Each 80-bit phase word holds two 40-bit beats, the earlier in bits [39:0], and
a beat is {ECC[7:0], data[31:0]}. The pins are grouped by byte lane: lane *k*
holds bits [8\ *k* + 7 : 8\ *k*] and [40 + 8\ *k* + 7 : 40 + 8\ *k*] of the
write data and the read data of both phases. Lanes 0 to 3 carry DQ bytes 0 to
3 and lane 4 the CB byte. A lane's 64 pins run in the order
``dfi_wrdata_p0``, ``dfi_wrdata_p1``, ``dfi_rddata_p0`` and ``dfi_rddata_p1``,
the earlier beat's byte before the later one's, each from its lowest bit.

From south to north the edge holds ``rst_n``, lanes 0 and 1, the p0 command
group, lane 2's write data, ``clk``, lane 2's read data, the p1 command group,
and lanes 3 and 4. The p0 command group holds ``dfi_address_p0`` from bit 0,
``dfi_cs_p0``, ``dfi_wrdata_en_p0`` and ``dfi_rddata_valid_p0``, and the p1
group the same signals of p1 in mirror order, ``dfi_rddata_valid_p1`` first.
Lane 2 is split by ``clk`` alone, so that ``clk`` stays at the column's
centre.

The order suits a PHY built from byte-lane slices that abut the west edge. Each
slice serves one DQ or CB byte on both beats and both phases, and the 64 pins
of lanes 0, 1, 3 and 4 lie together within 9.072 um, so you can place each
slice opposite its own pins and repeat it at a step of 9.216 um with the same
wiring. Lane 2's pins span 9.216 um with ``clk`` among them, and its slice
sits between the two halves of the command slice. Write enable and read valid
are one bit per phase and serve every lane, so they sit in the command groups
with the address and the chip selects. The PHY distributes them to its slices
from there.

Every DFI pin has 320 ps outside the block in each direction, the
specification's budget for a PHY that abuts the west edge. The constraints
time every DFI input and output against ``clk`` as it arrives at one reference
register. That register is the block's own ``clk`` register whose clock
arrival is nearest the mean over all of them, and the partitions and SRAMs are
not counted. The constraints therefore assume that the PHY's DFI flops are
clocked at that mean arrival, which the tester's clock tree must provide (see
Clock insertion below). From that edge, an input must settle at its pin within
320 ps, which covers the PHY's launch and its wire. An output must reach its
pin 320 ps before the next edge, which leaves the PHY 320 ps for its wire and
setup. The minimum delays are 0 ps, so a new input is assumed to reach its pin
no earlier than the edge, and an output must hold its value at the pin until
the edge. The setup and hold uncertainties of ``clk`` (27 ps and 8 ps) apply
on top. Every DFI port is registered next to its pin, and its register has the
remaining 562 ps of the 909 ps period, less its clock skew to the reference
register.

``make dfi-pins`` writes the table below from the routed layout of the top.
The hand-off LEF is written from the same layout and carries the same
positions.

.. include:: dfi_pins.rst

The backdoor, register-port and test pins lie on the north edge on M7. Their
order is set by the top's flow and appears in the LEF.

Clock insertion
---------------

The tester's clock tree must balance the four emulators with the PHY's DFI
flops. The DFI budgets (320 ps in and out) count from the mean clock arrival at
the block's DFI port registers. Deliver ``clk`` to the block's pin early by the
block's mean insertion to those registers, so that they and the PHY's DFI
flops see one edge. Every copy of the block has the same layout and so the
same insertion.

.. list-table:: Insertion from the ``clk`` pin, slow corner with 5% late derate
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
   * - arrival at the partitions' clock pins
     - 300 ps planned
     - 254.2 to 270.7 ps (flow, extracted)
   * - arrival at the top's own flops
     - 530 ps planned
     - 446.9 to 497.8 ps
   * - arrival at any flop or SRAM in the eight partitions
     - at most 590 ps (the specification's cap), 530 ps planned
     - 402.3 to 469.9 ps
   * - spread across the core's flops (skew)
     - at most 100 ps
     - 95.5 ps (46.3 ps at FF)

The budget splits into 300 ps from the pin to each partition's clock pin and
230 ps inside the partition, and the top's own registers are balanced to the
same figure. The measured figures are those of layout held-4 (run
release-1.2.1), by the project's insertion script on flat timing of both
levels with extracted parasitics, apart from the partition pins, which the
flow's final report reads. At FF the worst arrival is 320.4 ps. The latest
registers are the backdoor's 160 response registers, which the tree clocks
one buffer behind their leaf so that their ``bd_rsp_ready`` input gets part
of their outputs' slack. Every share of the plan is met, and the cap holds
with 92.2 ps to spare. The Liberty views carry the insertion of each
corner.

``reg_clk`` is asynchronous to ``clk`` and needs no balancing. In shift mode
both clocks run at 10 ns. The views assume a driver as strong as
``BUFx4_ASAP7_75t_R`` on every input, the clocks included, and 5 fF on every
output.

Partition port budgets
----------------------

The partition is timed on its own against a budget outside each group of its
ports, with ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.
Every budget counts from the clock at one reference register, the partition's
register whose clock arrival is nearest the mean over its registers (the SRAMs
and clock gates are not counted). The timer takes that register's late arrival
for setup. An input must settle at its pin within the budget after that edge,
and an output must reach its pin the budget before the next edge, less the
27 ps setup uncertainty. The partition's own paths get the rest of the 882 ps.
The minimum delays are 0 ps in both directions.

The budgets come from flat timing of the routed top at the slow corner
(``make port-budgets``). For each group and each of the eight placements the
flat session reads the top's side of the worst path in the budget's own terms.
For an input that is the latest arrival at the pin less the reference
register's late clock arrival in that placement. For an output it is 882 ps
less the time from that clock to the pin's required time, which the top's
capturing register sets. The budget is the worst need over the placements,
rounded up to 1 ps, plus a margin of 30 ps for every group.

The margin covers what these terms leave out. An input pin sees the slower
slew of a spine repeater at the end of its wire instead of the budget's
``BUFx4_ASAP7_75t_R``, and the partition's capturing register sees the top's
clock variation past the point it shares with the launching register. Both
together made the flat slack of an input up to 21 ps worse than the partition's
own session predicts at the top's need (``launch_valid`` in ``u_bg3``). Sign-off
extracts the partition afresh and read 5 ps more setup slack at the slow
corner than the layout's own extraction. Outputs need no more than inputs,
because the budget's 5 fF load is heavier than the top's repeater beside each
pin. For the worst output of each group, the partition's own session predicts
2 to 39 ps less slack than flat timing reads.

.. list-table:: Functional mode, slow corner (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - Top's need
     - Budget outside
     - Partition's side
     - At the top
   * - ``cmd0_*``, ``cmd1_*``
     - in
     - 496.5
     - 527
     - 355
     - spine repeater under the column
   * - ``launch_valid``
     - in
     - 446.3
     - 477
     - 405
     - return scheduler
   * - ``wr_valid``, ``wr_drop``, ``wr_data``
     - in
     - 491.1
     - 522
     - 360
     - spine repeater under the column
   * - ``bd_req_valid``, ``bd_req_write``, ``bd_req_bank``, ``bd_req_word``,
       ``bd_req_data``
     - in
     - 567.3
     - 598
     - 284
     - backdoor dispatch
   * - ``cfg_select``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 493.5
     - 524
     - 358
     - configuration master
   * - ``rst_n``
     - in
     - 384.3
     - 415
     - 467
     - last stage of the reset pipeline
   * - ``rd_valid``, ``rd_data``
     - out
     - 324.1
     - 355
     - 527
     - column merge register
   * - ``bd_req_ready``
     - out
     - 465.8
     - 496
     - 386
     - backdoor port
   * - ``bd_rsp_valid``, ``bd_rsp_data``
     - out
     - 624.3
     - 655
     - 227
     - backdoor port
   * - ``cfg_rdata``
     - out
     - 585.2
     - 616
     - 266
     - configuration master
   * - ``viol_valid``, ``viol_code``, ``viol_bank``
     - out
     - 656.7
     - 687
     - 195
     - violation log
   * - ``scan_in``
     - in
     - 431.6
     - 462
     - 420
     - the top's scan pins, or the partition's own next chain
   * - ``scan_out``
     - out
     - 508.1
     - 539
     - 343
     - the top's scan pins, or the partition's own next chain

``launch_valid`` comes from the return scheduler and has a group of its own.
The top leaves ``rd_valid`` and two scan pins of each placement open or tied
off, so they set no need. The shift mode keeps 2.5 ns each way for every port.
The revision is recorded in ``runs/`` with the partition's slack against it.

The budgets above are those of the second revision, from the top of run
closing-1. The top's layout is timed against them: its flow reads each
partition through a budget view, so that timing repair treats the top's side
of every partition pin as failing when it needs more than the group's budget
less 10 ps. On layout held-4 (run release-1.2.1) every group is within its
budget at both grades, the least by 34.7 ps (``scan_out*`` at 1,100 MHz,
504.3 ps against 539) and by 136.2 ps at 833 ps (``viol_*``). A partition
timed alone against these budgets therefore stands for its placement.

Flat timing
-----------

The statement of work asks for flat timing with extracted parasitics across
both levels, since the partition's Liberty view leaves out its inner paths. Read
the top's and the partition's netlists, link ``dte_top``, read the top's SPEF
and the partition's SPEF once for each of ``u_bg0`` to ``u_bg7`` (with
``-path``), then the top's constraints of each mode. ``make flat-timing`` does
this for each corner and mode, and reports the worst paths that cross each
partition's boundary.

.. list-table:: Flat timing of layout held-4, functional mode (run release-1.2.1, ps)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Worst setup across a boundary
     - Worst hold across a boundary
   * - SS
     - 33.2
     - 38.0
     - 116.7
     - 95.6
   * - FF
     - 179.5
     - 15.5
     - 478.9
     - 39.8
   * - TT
     - 128.3
     - 26.2
     - 352.5
     - 61.2

At every corner the worst setup path across a boundary runs from a
partition's violation report into the violation log's overflow count. The
worst hold path across a boundary runs from a partition's violation report
into the log's held class at SS, and from a partition's read data into the
read crossbar at FF and TT. The flat timing record in ``runs/`` compares
release 1.2's figures with each level's sign-off and with the port budgets.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on its M9 straps, 1.92 um wide,
one net every 10.908 um across the die, alternating with the other net 5.454
um away. The top's grid reaches down to each partition's M6 supply pins over a
band of M7 straps at the pins' middle, M7 pairs across the rest and an M8
strap over every pin (the design specification, section Power grid and IR
drop). The static IR budget of 3% per rail is shared as 2.5% for the top and
0.5% for each partition.

The top's figure assumes that each rail is fed by bumps on a square grid 50 um
apart, VSS offset by half a pitch from VDD, each bump moved sideways onto the
nearest M9 strap of its net and fed over its 16 um pad along that strap. The
feed points are committed with the flow (``flow/dte_top/power_sources.toml``)
and regenerated by ``make ir-top``, which fails when the layout moves them.
If the chip feeds the block differently, run the top's drop again on that
feed. Each partition draws the power of its own sign-off run (61.0 mW, 52.7 mW
of it in the SRAMs, run closing-2), and the top's own cells that of the top's simulated
workload.

Resets, register port and scan
------------------------------

``rst_n`` and ``reg_rst_n`` may be asserted asynchronously and are released
through the block's own synchronizers. Hold register accesses while you reset
the core, because an access caught by the reset can be performed twice (the
interface specification, section Resets).

The block has ten scan chains (``scan_in[9:0]`` to ``scan_out[9:0]``), 69,231
scan flops in all. In shift mode ``scan_en`` and ``test_mode`` are 1 and every
clock runs at 10 ns. The lengths below are those that the project's scan shift
simulation traced and shifted through on the released netlists (run
closing-2).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Contents
   * - 0 to 7
     - 7,772
     - chain *k* runs through partition ``u_bg``\ *k*, whose four chains of
       1,943 flops are joined in series
   * - 8
     - 6,930
     - the top's ``clk`` flops
   * - 9
     - 125
     - the top's ``reg_clk`` flops

The longest chain takes 7,772 shift cycles.

DDR5-4800 grade
---------------

The same block also comes as a DDR5-4800 grade, with ``clk`` at 833 ps and
every cycle count, outline, pin and pin order of release 1.0. You build its
layouts and views with ``make GRADE=4800 views`` into
``build/dte_bank_group_4800/`` and ``build/dte_top_4800/``, with the same file
names as above, and both grades drop into the same place in the chip
floorplan. Its views' SDC resolve the budgets at 833 ps. Port budgets outside
the top are release 1.0's: DFI 320 ps, backdoor 500 ps, register port 1.6 ns.

The grade's partition port budgets differ from release 1.0's. They were
derived from release 1.0's flat needs and revised once from the grade's own
flat timing, and ``make GRADE=4800 port-budgets`` holds both sides to them.

.. list-table:: Partition port budgets of the DDR5-4800 grade (ps)
   :header-rows: 1

   * - Group
     - Outside
     - Partition's side
   * - ``cmd*``
     - 541
     - 265
   * - ``launch_valid``
     - 530
     - 276
   * - ``wr_*``
     - 553
     - 253
   * - ``bd_req_*`` (inputs)
     - 582
     - 224
   * - ``cfg_*`` (inputs)
     - 555
     - 251
   * - ``rst_n``
     - 508
     - 298
   * - ``rd_*``
     - 532
     - 274
   * - ``bd_req_ready``
     - 594
     - 212
   * - ``bd_rsp_*``
     - 676
     - 130
   * - ``cfg_rdata``
     - 676
     - 130
   * - ``viol_*``
     - 699
     - 107
   * - ``scan_in*``
     - 529
     - 277
   * - ``scan_out*``
     - 636
     - 170

The grade carries more SLVT than release 1.0 (10.8% of the design's cells
against 2.3%), so its leakage and power are higher. As at 1,100 MHz, the top's
backdoor response registers are clocked one buffer later than their leaf,
which moves slack from their outputs to the ``bd_rsp_ready`` paths into them.

Known weaknesses
----------------

- The SRAMs have typical-only timing views. Every path through an SRAM is
  timed with a 10% derate each way instead of 5%, and its figures are
  estimates.
- The port budgets' reference register is chosen by the timer that reads the
  constraints, and timers differ in how they derate its clock (see Hand-off
  views). OpenSTA reads the partition's port slack about 20 ps higher than
  the router's timer.
- A register access caught by a core reset can be performed twice (the
  interface specification, section Resets).
- The DDR5 command encodings of the interface specification were written
  without the JEDEC text at hand and have not been compared with it.
- The sign-off DRC of ASAP7 reads only part of a large die (476 of the top's
  2,380 windows), and ASAP7 has no LVS deck, so LVS traces the GDS's metal
  and vias to the cells' pins and extracts no device.
- The IR figure holds for the bump feed described under Power. Another feed
  needs its own run.
- ``rd_valid`` of every partition and two scan pins of each placement are
  left open or tied off at the top, so they carry no timing.
- The top's flow holds the port budgets through a budget view whose
  reference latency is read from the partition's view at a nominal clock
  slew, and which reads some output groups up to 33 ps pessimistic and one
  8.4 ps optimistic against flat timing; each budget keeps a margin of
  10 ps for that. The budget check on flat timing after each layout is the
  measure (``make port-budgets``); it lists no allowed overrun at either
  grade.
- Sign-off and the flow's timer pick different reference registers for the
  top's port budgets and extract the long M7 port nets differently: on
  layout held-4 sign-off read the worst setup 0.6 ps (1,100 MHz) and 9.6 ps
  (833 ps) below the flow's worst, both on backdoor inputs.

