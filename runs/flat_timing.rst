Flat timing across both levels, run closing-2
=============================================

``make flat-timing`` ran on the build of run closing-2 (clean checkout of
commit ea5d0f5), beside the sign-off runs, in OpenSTA at 4 threads. Each
session read the kit's Liberty files of its corner and the SRAMs' Liberty,
the partition's and the top's final netlists, linked ``dte_top`` with the
eight partitions as netlists, read the top's SPEF and the partition's SPEF
once for each of ``u_bg0`` to ``u_bg7``, and then the top's constraints of
its mode. A session is about 1.41 million cells with 6,544 boundary pins,
and takes about 7 minutes. Every session passed::

    flat timing: session ready, 1412009 cells, 6544 boundary pins
    flat timing: SS setup WNS 37.0 ps, TNS 0.0 ps: PASS
    flat timing: SS hold WNS 38.0 ps, TNS 0.0 ps: PASS
    FLAT TIMING PASS

Against each level's sign-off
-----------------------------

.. list-table:: Worst slack (ps); sign-off figures from the same run
   :header-rows: 1

   * - Mode, corner
     - Flat setup
     - Flat hold
     - Top sign-off setup
     - Top sign-off hold
     - Partition sign-off setup
     - Partition sign-off hold
   * - functional, SS
     - 37.0
     - 38.0
     - 13.3
     - 46.4
     - 41.7
     - 38.0
   * - functional, FF
     - 201.6
     - 15.5
     - 174.1
     - 18.5
     - 122.1
     - 15.1
   * - functional, TT
     - 157.1
     - 26.2
     - 116.7
     - 30.3
     - 93.4
     - 26.2
   * - shift, SS
     - 437.2
     - 47.2
     - 451.5
     - 46.4
     - 7236.5
     - 38.0
   * - shift, FF
     - 681.6
     - 15.5
     - 686.2
     - 18.5
     - 7339.8
     - 15.1
   * - shift, TT
     - 595.1
     - 27.4
     - 603.7
     - 30.3
     - 7304.4
     - 26.2

Hold agrees. The flat worst hold at every corner is a partition's own scan
path (``u_bg7/u_window_table.g_bank[2].g_entry[7].row_q[5]`` at SS and TT,
``u_bg4/wr_data_q[110]`` at FF), and the partition's sign-off reads it within
0.4 ps. The flat figure lies below the top's own hold because the top's
sign-off sees each partition only through its Liberty view.

Setup differs where a path starts or ends at a port of the block. The top's
sign-off reads its worst setup, 13.3 ps at SS, on the host backdoor input
``bd_req_data[99]`` into ``u_backdoor.request_data[99]``. Its 500 ps budget
counts from the clock at a reference register chosen at the mean arrival of
the top's registers (``u_write_path.slot_group[12][2]``, 529.0 ps late).
Flat timing chooses its reference among the registers of both levels, so it
counts the same budget from another register. That port then reads more than
37.9 ps, since it is not among the flat session's three worst endpoints, and
the flat worst is the top's own register path
``u_checker.activation_count[8][6]`` at 37.0 ps. The partition's sign-off
reads its worst setup, 41.7 ps at SS, at its ``viol_code[2]`` output against
the budget. In the design those outputs feed the violation log, and flat
timing reads 119.2 ps on that path. The shift mode's setup figures of the
partition count against its 2.5 ns port budgets, which the top's 10 ns
shift clock does not use.

Paths across the partition boundary
-----------------------------------

Worst slack of the paths that cross each partition's boundary, functional
mode, SS (ps)::

    flat timing: partition   setup in  setup out    hold in   hold out
    flat timing: u_bg0       163.8      119.2      222.0      130.1
    flat timing: u_bg1       274.5      144.3      163.0      120.0
    flat timing: u_bg2       238.7      155.9      195.6      111.1
    flat timing: u_bg3       185.1      123.6      279.1      114.4
    flat timing: u_bg4       172.5      132.7      200.3      132.0
    flat timing: u_bg5       297.4      202.3      178.8      123.5
    flat timing: u_bg6       240.7      150.7      182.7      106.2
    flat timing: u_bg7       167.5      133.3      279.4      114.6
    flat timing: scan ports of every partition: setup 150.6, hold 151.8

The worst setup across the boundary is a partition's ``viol_*`` output into
the violation log's overflow counter (``u_log.overflow[7]``, 119.2 ps). The
worst hold across it is read data into the crossbar (``u_crossbar.column``),
106.2 ps at SS, 35.2 ps at FF and 61.9 ps at TT. Every path across the
boundary meets timing with these margins at every corner and in both modes.

Against the port budgets
------------------------

``make port-budgets`` on the same build (2 threads, about 15 minutes) read
the top's need at each group of partition ports in the budget's own terms, as
the port budget record describes, and ``make partition-ports`` timed the
released partition alone against its budgets. The partition's session chose
``u_read_fifo.g_entry[0].value_q[22]`` as the reference at SS.

.. list-table:: Functional mode, SS (ps)
   :header-rows: 1

   * - Group
     - Top's need
     - Budget
     - Need less budget
     - Partition's own slack
   * - ``cmd*``
     - 512.9
     - 527
     - -14.1
     - 164.3
   * - ``launch_valid``
     - 453.9
     - 477
     - -23.1
     - 234.9
   * - ``wr_*``
     - 456.6
     - 522
     - -65.4
     - 124.9
   * - ``bd_req_*``
     - 533.1
     - 598
     - -64.9
     - 50.8
   * - ``cfg_*``
     - 495.2
     - 524
     - -28.8
     - 182.0
   * - ``rst_n``
     - 336.5
     - 415
     - -78.5
     - 299.4
   * - ``rd_*``
     - 273.2
     - 355
     - -81.8
     - 323.0
   * - ``bd_req_ready``
     - 429.0
     - 496
     - -67.0
     - 199.8
   * - ``bd_rsp_*``
     - 591.7
     - 655
     - -63.3
     - 50.9
   * - ``cfg_rdata``
     - 624.0
     - 616
     - +8.0
     - 117.9
   * - ``viol_*``
     - 633.2
     - 687
     - -53.8
     - 39.6
   * - ``scan_in*``
     - 477.7
     - 462
     - +15.7
     - 229.7
   * - ``scan_out*``
     - 585.9
     - 539
     - +46.9
     - 108.3

Three groups need more than the budgets of the second revision:
``scan_out*`` by 46.9 ps, ``scan_in*`` by 15.7 ps and ``cfg_rdata`` by 8.0
ps. The budgets were set from the top of run closing-1, and the partition's
new netlist (synthesis reads the budgets) moved the top's layout, whose need
at those groups rose by 39 to 78 ps. In each of them the partition's own
slack against its budget is larger than the overrun (108.3, 229.7 and 117.9
ps), and flat timing reads at least 119.2 ps on every path across the
boundary, so the block meets timing. The budgets themselves do not hold for
these three groups on the released layouts. The top is timed with the
partition's Liberty view and not against the budgets, so nothing holds its
need to them. A further revision from this run would move the layouts again,
and was not made for this release.

Not run
-------

Flat timing reads each level's final netlist with filler and tap cells, which
have no pins and no timing. The SRAM paths rest on typical-only views with a
10% derate and are estimates.
