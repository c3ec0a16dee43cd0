Tops held to the partition port budgets: layouts held-1 to held-4
=================================================================

Layout mend-5 of both grades' tops met flat timing across every partition
boundary, but the top's side of six port groups at 1,100 MHz and one at
833 ps needed more than the partition's budgets (``make port-budgets``, runs
own-mend-1100 and own-mend-4800), and the clock pins of ``u_bg2`` and
``u_bg6`` at 1,100 MHz lay 3.2 ps past the plan's 300 ps share. The top's
flow repaired against the partition's own timing views, whose slack at each
pin is the partition's and not its budget, so nothing in the flow held a
layout to the budgets. These runs give the flow a budget view and record the
four layouts that followed. The partitions were not laid out again: their
final DEF files are release 1.2's.

The budget view
---------------

``scripts/budget_view.py`` writes, from the partition's slow-corner view and
its functional constraints, a view in which each budgeted input's setup check
and each output's late clock-to-output arc come from its group's budget: an
input must settle within the budget after the reference register's clock,
and an output is taken to arrive the budget before the next edge, less the
uncertainty. The reference register's late latency behind the clock pin is
read from the view's clock-tree arc at 40 ps of clock slew (191.6 ps at
1,100 MHz, 176.7 ps at 833 ps). Hold checks, early arcs, the clock tree arcs
and the pins' loads stay the partition's. Every stage of the top's flow reads
it in place of the partition's slow view; sign-off, the flat checks and the
hand-off views read the partition's own views.

Before any layout, the view was read on layout mend-5's routed tops and its
slack at each group compared with ``make port-budgets`` (budget less need):

.. list-table:: Budget view against the flat budget check on layout mend-5 (ps)
   :header-rows: 1

   * - Group
     - 1,100 MHz view
     - 1,100 MHz check
     - 833 ps view
     - 833 ps check
   * - ``cmd*``
     - -109.9
     - -109.6
     - 26.5
     - 29.0
   * - ``bd_req_*`` (inputs)
     - -1.5
     - 3.1
     - -10.9
     - -3.2
   * - ``cfg_*`` (inputs)
     - -31.3
     - -31.3
     - 24.5
     - 34.1
   * - ``rd_*``
     - 21.3
     - 54.5
     - 178.3
     - 172.3
   * - ``bd_req_ready``
     - -47.6
     - -50.7
     - 18.6
     - 10.2
   * - ``bd_rsp_*``
     - -85.1
     - -70.8
     - 37.0
     - 40.9
   * - ``scan_in*``
     - -41.9 (budget plus 16.0)
     - 9.0 (budget plus 16.0)
     - -5.6
     - 37.6

The inputs agreed within 5 ps at 1,100 MHz and 10 ps at 833 ps, apart from
``scan_in*``, which the view reads 43 to 51 ps lower. The outputs read up to
33 ps lower, but ``bd_req_ready`` 3.1 and 8.4 ps higher and ``rd_*`` at
833 ps 6.0 ps higher, so the flow gives every budget a margin of 10 ps.

Layouts
-------

.. list-table:: Both grades' tops, flow figures at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - Layout
     - Change
     - Grade
     - Setup
     - Hold
     - Cells
     - Partition clock pins
     - Port budgets (own)
   * - mend-5
     - before
     - 1,100 MHz
     - 5.5
     - 16.5
     - 37,955
     - 289.9 to 303.2
     - six groups over, up to 111.6
   * - held-1
     - budget view, margin 0; SLVT trunk
     - 1,100 MHz
     - 11.8
     - 16.4
     - 39,625
     - 244.0 to 254.6
     - every group within, by 23.0 or more; fails only on the three listed
       overruns, now within their budgets
   * - held-2
     - margin 10
     - 1,100 MHz
     - -37.8
     - 12.8
     - 36,539
     - up to 251.0
     - not run
   * - held-2
     - margin 10
     - 833 ps
     - 18.1
     - 10.3
     - 35,116
     - 238.6 to 248.9
     - pass, by 54.9 or more
   * - held-3
     - the ECO repairs only the test enables' trees
     - 1,100 MHz
     - 11.2
     - 15.7
     - 35,631
     - 233.8 to 251.0
     - pass, by 62.6 or more
   * - held-3
     - the ECO repairs only the test enables' trees
     - 833 ps
     - 18.1
     - 10.3
     - 34,408
     - 238.7 to 249.0
     - pass, by 136.2 or more
   * - held-4
     - useful skew on the backdoor's response registers at 1,100 MHz
     - 1,100 MHz
     - 17.3
     - 19.0
     - 36,715
     - 254.2 to 270.7
     - pass, by 34.7 or more

Layout held-4 of the DDR5-4800 top equals its held-3 by SHA-256, since the
grade's settings already held the same useful skew.

held-1. The trunk's three BUFx24 buffers are SLVT from this layout on. On
mend-5's routed top, read again with the SLVT master, every sink's insertion
fell by 22.4 ps at SS and 7.1 ps at FF with the skew unchanged, each trunk
stage being mostly the buffer's own delay; a new layout rebalances the tree
and gave more. With no margin on the budgets, every group came within its
budget, including the three that release 1.0 listed as allowed overruns
(``scan_out*``, ``scan_in*``, ``cfg_rdata``), so the check failed on the
list. The list was removed.

held-2. The margin of 10 ps moved the placement. At 1,100 MHz the ECO's
second repair of the test enables, which ran over the whole design, put 914
buffers on 902 nets after the ECO's setup repair and took the path from
``u_bg4/bd_req_ready`` into ``u_backdoor.credit_return[4]`` from +7.2 to
-37.8 ps (four slew buffers on the partition output's net). At 833 ps the
same repair put 712 buffers on 687 nets without a miss.

held-3. The ECO's enable repair now holds every net outside the enables'
own trees (364 nets at 1,100 MHz, 331 at 833 ps): it inserted 6 and 4
buffers. A sign-off run of ``slack`` and ``electrical`` on each top passed;
at 1,100 MHz it read setup at +0.4 ps, on ``bd_rsp_ready`` into the
backdoor's 160 response registers, where the flow read +11.2 ps and those
registers' outputs kept 58.2 ps. At 833 ps it read +8.5 ps of setup
(``bd_req_data[159]``) and +3.1 ps of hold (``dfi_wrdata_p0[58]`` at FF).

held-4. The 1,100 MHz top gets the DDR5-4800 grade's useful skew, one BUFx4f
in LVT on each leaf of the response registers (19 cells before 160 clock
pins). Sign-off's ``slack`` then read +16.7 ps of setup (``bd_rsp_ready`` into
``bd_rsp_data[105]``) and +18.5 ps of hold at FF. The own checks read the
core skew at 95.5 ps against 100 ps, its latest register being a skewed
response register at 497.8 ps, and 82.2 ps at 833 ps.

Port budgets on layout held-4
-----------------------------

Need of the top at each group against its budget (``make port-budgets``,
slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - 1,100 MHz need
     - Budget
     - 833 ps need
     - Budget
   * - ``cmd*``
     - 397.1
     - 527
     - 367.4
     - 541
   * - ``launch_valid``
     - 330.6
     - 477
     - 330.1
     - 530
   * - ``wr_*``
     - 368.3
     - 522
     - 366.7
     - 553
   * - ``bd_req_*`` (inputs)
     - 483.7
     - 598
     - 435.3
     - 582
   * - ``cfg_*`` (inputs)
     - 380.6
     - 524
     - 376.7
     - 555
   * - ``rst_n``
     - 244.3
     - 415
     - 283.1
     - 508
   * - ``rd_*``
     - 278.3
     - 355
     - 259.0
     - 532
   * - ``bd_req_ready``
     - 323.7
     - 496
     - 398.0
     - 594
   * - ``bd_rsp_*``
     - 553.4
     - 655
     - 502.3
     - 676
   * - ``cfg_rdata``
     - 510.0
     - 616
     - 502.9
     - 676
   * - ``viol_*``
     - 608.8
     - 687
     - 562.8
     - 699
   * - ``scan_in*``
     - 391.5
     - 462
     - 386.0
     - 529
   * - ``scan_out*``
     - 504.3
     - 539
     - 363.1
     - 636

Every group is within its budget at both grades, the least by 34.7 ps
(``scan_out*`` at 1,100 MHz).
