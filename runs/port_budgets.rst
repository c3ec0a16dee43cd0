Partition port budgets from flat timing of the routed top
==========================================================

Until this revision every partition port had a uniform 400 ps outside, the
plan's estimate (the design specification, section Timing budgets). The
budgets were revised once from flat timing of the routed top at SS: the top's
layout and views of 21 December (``build/dte_top/6_final.v`` and
``views/dte_top_ss.spef``) with the partition's final layout of the flow at
commit 9e505ba and its SS views.

``make port-budgets`` ran both steps (2 threads, about 12 minutes beside other
work). The partition's own session (``scripts/flat_timing/partition_ports.tcl``)
reads the partition's final netlist, its SS parasitics and its functional
constraints in the open router's shell, which knows the SRAMs as macros, and
reports the register that ``at_mean_arrival clk`` picks. The flat session
(``scripts/flat_timing/port_budgets.tcl``) then takes that register in each
placement as the reference::

    partition ports: reference pin u_window_table.g_bank[2].g_entry[4].lane_low_q[8]$_SDFF_PP0_/CLK
    partition ports: reference arrival 164.3 ps early, 197.2 ps late, mean of the registers 180.8 ps
    port budgets: placement  ref early   ref late    ref mid   mean mid
    port budgets: u_bg0          405.8      469.2      437.5      437.5
    port budgets: u_bg3          398.3      460.4      429.3      429.3
    port budgets: u_bg5          404.6      467.7      436.1      436.1

In every placement the reference register's flat arrival, midway between
early and late, lies within 0.1 ps of the mean over the placement's registers.
Sign-off extracts the partition afresh and picked
``u_window_table.g_bank[1].g_entry[8].length_q[2]$_SDFF_PP0_/CLK`` at SS. In
the partition's session above its clock arrives at 166.9 ps early and 195.2 ps
late, 0.3 ps from the mean midway and 2.0 ps earlier late than the register
used here, which the margin covers.

Top's need
----------

The need of an input is its latest arrival at the pin less the reference's late
clock arrival. The need of an output is 882 ps less the time from that clock
to the pin's required time. The slack columns are the flat setup slack through
the worst pin and the worst in the group::

    port budgets: group         dir   pins  need (ps)  worst pin            in         slack     worst
    port budgets: cmd*          inp    528      465.9  cmd1_bank[1]         u_bg3      223.7     217.5
    port budgets: launch_valid  inp      8      462.7  launch_valid         u_bg3      213.5     213.5
    port budgets: wr_*          inp   1296      423.9  wr_data[52]          u_bg3      263.7     228.7
    port budgets: bd_req_*      inp   1376      529.7  bd_req_data[119]     u_bg4      180.1     180.1
    port budgets: cfg_*         inp    344      491.8  cfg_wdata[0]         u_bg0      181.5     175.6
    port budgets: rst_n         inp      8      384.0  rst_n                u_bg0      291.1     291.1
    port budgets: rd_*          out   1288      320.6  rd_data[78]          u_bg5      458.9     422.1
    port budgets: bd_req_ready  out      8      424.2  bd_req_ready         u_bg4      315.1     315.1
    port budgets: bd_rsp_*      out   1288      634.7  bd_rsp_valid         u_bg5      135.0     135.0
    port budgets: cfg_rdata     out    256      569.6  cfg_rdata[18]        u_bg7      188.7     188.6
    port budgets: viol_*        out     56      663.3  viol_code[3]         u_bg0      107.4     107.4
    port budgets: scan_in*      inp     32      461.3  scan_in[2]           u_bg2      241.6     235.8
    port budgets: scan_out*     out     32      480.3  scan_out[3]          u_bg3      187.4     186.7

Seven groups need more than 400 ps. Every flat path across the boundary still
meets timing, with at least 107.4 ps. The partition's own paths are short,
so the 400 ps had hidden the top's long ones: ``bd_rsp_valid`` fans out to the
response words of the backdoor port, and ``viol_*`` enter the violation log's
counters. The script also lists the need of every group in each placement,
which spreads by up to 268 ps between the placements. ``rd_valid`` and two scan
pins of each placement are open or tied off at the top and give no figure.

The margin
----------

The partition's own session at 400 ps gave the slack of each group's worst
pin. At a budget equal to the need it would predict that slack less the
need's excess over 400 ps. Flat timing read the inputs worse than that
prediction by up to 21.4 ps (``launch_valid``; 17.0 ps for ``rst_n``, 12.0 ps
for ``cfg_wdata[0]``, 7.9 ps for ``cmd1_bank[1]``). Two causes add up here.
The spine's repeaters bring a slow slew to the pin, so the port buffer of
``launch_valid`` takes 63.1 ps flat where the budget's driver gives it about
43 ps. The top's clock variation past the point shared with the launching
register is not in the budget's terms either. The outputs read 2.5 to 39.1 ps
better flat than predicted, because the budget's 5 fF load is heavier than the
repeater beside each pin. Sign-off's own extraction of the partition read
71.3 ps of SS setup slack where the layout's extraction read 66.0 ps, a
spread of 5.3 ps. The margin is 21.4 + 5.3 ps rounded up to 30 ps, and one
margin serves every group.

New budgets
-----------

Each budget is the need rounded up to 1 ps plus 30 ps. The partition's side is
882 ps less the budget.

.. list-table:: Budgets outside the partition, functional mode (ps)
   :header-rows: 1

   * - Group
     - Before
     - Need
     - After
     - Partition's side
   * - ``cmd*``
     - 400
     - 465.9
     - 496
     - 386
   * - ``launch_valid``
     - 400
     - 462.7
     - 493
     - 389
   * - ``wr_*``
     - 400
     - 423.9
     - 454
     - 428
   * - ``bd_req_*`` (inputs)
     - 400
     - 529.7
     - 560
     - 322
   * - ``cfg_*`` (inputs)
     - 400
     - 491.8
     - 522
     - 360
   * - ``rst_n``
     - 400
     - 384.0
     - 414
     - 468
   * - ``rd_*``
     - 400
     - 320.6
     - 351
     - 531
   * - ``bd_req_ready``
     - 400
     - 424.2
     - 455
     - 427
   * - ``bd_rsp_*``
     - 400
     - 634.7
     - 665
     - 217
   * - ``cfg_rdata``
     - 400
     - 569.6
     - 600
     - 282
   * - ``viol_*``
     - 400
     - 663.3
     - 694
     - 188
   * - ``scan_in*``
     - 400
     - 461.3
     - 492
     - 390
   * - ``scan_out*``
     - 400
     - 480.3
     - 511
     - 371

The functional constraints set one pair of delays per group against the same
reference, and the sign-off configuration holds one ``[[timing.port]]`` entry
per group with the same figures. The shift mode keeps 2.5 ns. The minimum
delays stay at 0 ps.

The partition against the new budgets
-------------------------------------

``make partition-ports`` timed the partition's existing final netlist with its
views' parasitics against the old and the new constraints, setup at SS and
hold at FF. The layout was not rebuilt.

.. list-table:: Worst slack of each group (ps)
   :header-rows: 1

   * - Group
     - SS setup, 400 ps
     - SS setup, new
     - FF hold, both
   * - ``cmd*``
     - 276.1
     - 180.1
     - 19.2
   * - ``launch_valid``
     - 297.6
     - 204.6
     - 23.3
   * - ``wr_*``
     - 259.1
     - 205.1
     - 19.8
   * - ``bd_req_*``
     - 265.9
     - 105.9
     - 20.0
   * - ``cfg_*``
     - 265.4
     - 143.4
     - 18.7
   * - ``rst_n``
     - 292.1
     - 278.1
     - 26.9
   * - ``rd_*``
     - 255.1
     - 304.1
     - 43.4
   * - ``bd_req_ready``
     - 336.8
     - 281.8
     - 47.7
   * - ``bd_rsp_*``
     - 252.2
     - -12.8
     - 44.1
   * - ``cfg_rdata``
     - 303.1
     - 103.1
     - 50.4
   * - ``viol_*``
     - 303.9
     - 9.9
     - 47.0
   * - ``scan_in*``
     - 270.5
     - 178.5
     - 20.3
   * - ``scan_out*``
     - 165.4
     - 54.4
     - 110.7

Every group meets its new budget except ``bd_rsp_*``, which misses by 12.8 ps
at ``bd_rsp_data[145]``::

    partition ports: bd_rsp_*       out           -12.8 bd_rsp_data[145]              100.4 bd_rsp_data[32]
    PARTITION PORTS FAIL

The group's budget is set by ``bd_rsp_valid``, whose top side is the longest,
while the partition's slowest response bit is a data bit whose output inverter
(``INVx1``) drives the budget's 5 fF. Flat timing of the same path reads
135.0 ps, so the layout works in the design. The partition's next build is
timed against the new budgets and has to close this group. Hold is
unchanged, since the minimum delays did not change.

Partition rebuilt against the new budgets
-----------------------------------------

The partition's flow was run again on the new constraints (runs route-bg-3
and route-bg-4 in ``runs.csv``). Synthesis reads the same constraints, and
with the tighter output budgets it gave a netlist of less cell area, so the
floorplan, which derived the die from the cell area, made the die 163.944 um
wide (route-bg-3, SS setup +36.8 ps on ``bd_rsp_data[23]``, FF hold
+15.8 ps). That moved the partition off the top's column pitch and M9 half
pitch, and the top's floorplan stopped with "partitions are not on the M9
half pitch". The partition's floorplan now holds the die to the outline
frozen with the RTL, 164.214 x 134.46 um (route-bg-4): SS setup +26.5 ps and
FF hold +14.5 ps in the flow, every group met. The row in the pending list
was removed with it. The partition's sign-off on these budgets is the closing
run's.

Second revision, from run closing-1
-----------------------------------

The DFI pins were regrouped by byte lane after the first revision, and the
closing run's top moved the spine's repeaters with them. ``make
port-budgets`` on the build of run closing-1 (clean checkout of aa1f961,
2 threads, about 15 minutes) read the top's need again. The partition's own
session picked ``u_read_fifo.g_entry[3].value_q[52]`` as the reference, whose
flat arrival lies within 0.1 ps of each placement's mean::

    port budgets: group         dir   pins  need (ps)  worst pin            in         slack     worst
    port budgets: cmd*          inp    528      496.5  cmd1_code[1]         u_bg0      216.1     177.3
    port budgets: wr_*          inp   1296      491.1  wr_data[27]          u_bg4      206.1     206.1
    port budgets: bd_req_*      inp   1376      567.3  bd_req_data[150]     u_bg4      155.1     154.8
    port budgets: bd_req_ready  out      8      465.8  bd_req_ready         u_bg0      261.2     261.2
    PORT BUDGETS PASS

Four groups needed more than their budget: ``wr_*`` by 37.1 ps, ``bd_req_ready``
by 10.8 ps, ``bd_req_*`` by 7.3 ps and ``cmd*`` by 0.5 ps. Flat timing of the
same build still met every path across the boundary, with at least 108.9 ps at
SS, because the partition's side of each of these groups had far more slack
than the overrun. The budgets were set again by the same rule, the need
rounded up to 1 ps plus 30 ps.

.. list-table:: Budgets outside the partition, second revision (ps)
   :header-rows: 1

   * - Group
     - Before
     - Need
     - After
     - Partition's side
   * - ``cmd*``
     - 496
     - 496.5
     - 527
     - 355
   * - ``launch_valid``
     - 493
     - 446.3
     - 477
     - 405
   * - ``wr_*``
     - 454
     - 491.1
     - 522
     - 360
   * - ``bd_req_*`` (inputs)
     - 560
     - 567.3
     - 598
     - 284
   * - ``cfg_*`` (inputs)
     - 522
     - 493.5
     - 524
     - 358
   * - ``rst_n``
     - 414
     - 384.3
     - 415
     - 467
   * - ``rd_*``
     - 351
     - 324.1
     - 355
     - 527
   * - ``bd_req_ready``
     - 455
     - 465.8
     - 496
     - 386
   * - ``bd_rsp_*``
     - 665
     - 624.3
     - 655
     - 227
   * - ``cfg_rdata``
     - 600
     - 585.2
     - 616
     - 266
   * - ``viol_*``
     - 694
     - 656.7
     - 687
     - 195
   * - ``scan_in*``
     - 492
     - 431.6
     - 462
     - 420
   * - ``scan_out*``
     - 511
     - 508.1
     - 539
     - 343

``make partition-ports`` then timed the closing run's partition against the
new budgets without rebuilding it. Every group met them, the least being
``bd_req_*`` at 58.1 ps and ``bd_rsp_*`` at 58.2 ps at SS, and hold was
unchanged (at least 17.6 ps at FF)::

    partition ports: bd_req_*       inp            58.1 bd_req_data[55]                54.6 bd_req_data[141]
    partition ports: bd_rsp_*       out            58.2 bd_rsp_data[113]               79.0 bd_rsp_data[91]
    PARTITION PORTS PASS

Synthesis reads the same constraints, so the partition's netlist changed with
them (19,453 cells against 19,290), and both levels were built again on it
(layouts budgets-2 in ``runs.csv``).

On the released layouts
-----------------------

The partition of this revision and the top built on it (run closing-2)
moved the top's need again. Three groups now need more than their budget,
``scan_out*`` by 46.9 ps, ``scan_in*`` by 15.7 ps and ``cfg_rdata`` by 8.0 ps,
while the partition's own slack on each of them is larger than the overrun.
The flat timing record of run closing-2 gives the table. No third revision
was made for the release.

What was not run
----------------

- Sign-off of either level with the new budgets. ``signoff validate`` read the
  configuration.
- Flat timing at FF and TT for the needs. Setup at SS sets the budgets, and
  hold budgets were not revised.

A trial of the flat step with a groups file that names ``reset_n``, which
matches no port, ended as a check that can't run must::

    port budgets: FAIL: input group reset_n matches no pin
    PORT BUDGETS FAIL

DDR5-4800 grade
---------------

The grade's budgets were first derived at 833 ps from release 1.0's flat
needs of run closing-2, by the same rule: the need rounded up to 1 ps plus
30 ps. The need does not shrink with the clock, and the partition keeps
806 ps less the budget. The design specification's section Speed grade
DDR5-4800 gives that table.

``make GRADE=4800 port-budgets`` now holds each group's need to its budget
and fails on an overrun. On the grade's fourth layout (g4800-4 in
``runs.csv``) six groups needed more than the derived budgets (``rd_*`` by
122.6 ps, ``bd_req_ready`` by 79.1 ps, ``wr_*`` by 33.9 ps, ``bd_rsp_*`` by
23.6 ps, ``rst_n`` by 3.7 ps, ``viol_*`` by 1.1 ps). The top is repaired
against the partition's timing views, so it leaves each group the slack that
the partition's side does not use, and its need grows where the partition is
fast.

The budgets were revised once from that layout. Each new budget is the need
rounded up to 1 ps, plus 30 ps, plus half of the slack that the partition's
own session would keep beyond that, so that a group's surplus is shared
between the two sides and the top's need can move by more than the margin.

.. list-table:: Budgets outside the partition, DDR5-4800 (ps)
   :header-rows: 1

   * - Group
     - Derived
     - Need, g4800-4
     - Partition's slack, g4800-4
     - Revised
     - Partition's side
   * - ``cmd*``
     - 543
     - 468.3
     - 41.1
     - 541
     - 265
   * - ``launch_valid``
     - 484
     - 438.9
     - 108.8
     - 530
     - 276
   * - ``wr_*``
     - 487
     - 520.9
     - 69.7
     - 553
     - 253
   * - ``bd_req_*`` (inputs)
     - 564
     - 551.9
     - 11.7
     - 582
     - 224
   * - ``cfg_*`` (inputs)
     - 526
     - 497.5
     - 57.1
     - 555
     - 251
   * - ``rst_n``
     - 367
     - 370.7
     - 249.8
     - 508
     - 298
   * - ``rd_*``
     - 304
     - 426.6
     - 304.9
     - 532
     - 274
   * - ``bd_req_ready``
     - 459
     - 538.1
     - 160.3
     - 594
     - 212
   * - ``bd_rsp_*``
     - 622
     - 645.6
     - 53.2
     - 676
     - 130
   * - ``cfg_rdata``
     - 654
     - 631.8
     - 36.0
     - 676
     - 130
   * - ``viol_*``
     - 664
     - 665.1
     - 38.9
     - 699
     - 107
   * - ``scan_in*``
     - 508
     - 450.8
     - 70.8
     - 529
     - 277
   * - ``scan_out*``
     - 616
     - 555.9
     - 71.1
     - 636
     - 170

Both sides were then held to the revised budgets on the fifth layout
(g4800-5), which the partition's flow built against them. The top's need of
every group lies within its budget, by at least 81.8 ps (``bd_req_*``), and
the partition's own session meets every budget, by at least 10.9 ps
(``bd_rsp_*``); its sign-off reads the partition's setup at +12.3 ps::

    port budgets: bd_req_*      inp       500.2      582.0      -81.8  within
    port budgets: bd_rsp_*      out       538.4      676.0     -137.6  within
    port budgets: viol_*        out       601.8      699.0      -97.2  within
    PORT BUDGETS PASS
    partition ports: bd_rsp_*       out            10.9 bd_rsp_data[127]               47.8 bd_rsp_data[125]

The check holds the top to the budgets after each layout, not inside the
top's flow, which still repairs against the partition's views. Hold budgets
stay at a minimum delay of 0 ps.

Release 1.0's overruns in the check
-----------------------------------

With the check now failing on an overrun, release 1.0's three known
overruns are listed in ``scripts/flat_timing/misses_1100.txt``, each with the
most it may exceed its budget by and the reason, so that ``make port-budgets``
on the released layouts reports them and passes. A listed group that falls
within its budget fails the check, as does one that exceeds its bound. On a
rebuild of the released layouts it read the figures of closing-2::

    port budgets: cfg_rdata     out       624.0      616.0        8.0  listed miss (up to 8.5 ps): ...
    port budgets: scan_in*      inp       477.7      462.0       15.7  listed miss (up to 16.0 ps): ...
    port budgets: scan_out*     out       585.9      539.0       46.9  listed miss (up to 47.0 ps): ...
    PORT BUDGETS PASS
