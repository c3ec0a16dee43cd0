Hand-off views read alone
=========================

``make views-check BUILD=/var/cache/dte/clean/build
MEASURE_OUT=build/views_check`` (OpenSTA, 2 threads, about 6 minutes beside a
sign-off run) read the hand-off views of a clean-checkout build of commit
aa1f961, one fresh session for each level and corner (SS and FF). The
partition's session read the cell and SRAM Liberty files of the corner, the
final netlist, the corner's SPEF from the views and the functional SDC. The
top's session read the views' netlist with the partition as its Liberty view
of the same corner, the top's SPEF and the top's SDC from the views. The
partition's views hold no netlist, so its ``6_final.v`` was read beside them.

The partition read cleanly at both corners. Every driven net has parasitics,
and the six drivers without them are outputs left open (two adder carry
outputs and four buffers)::

    views check: parasitics missing on 0 driven nets (limit 5), 6 outputs left open
    views check: clk budgets count from u_window_table.g_bank[2].g_entry[5].beat_mask_q[14]$_SDFF_PP0_/CLK
    views check: dte_bank_group read cleanly at SS
    VIEWS CHECK PASS

The top failed at both corners. Its netlist holds the filler and tap cells,
which have no Liberty view, so the timer linked them as empty black boxes::

    Warning 198: .../dte_top/views/dte_top.v line 41924, module FILLER_ASAP7_75t_R not found. Creating black box for FILLER_0_10.
    Warning 198: .../dte_top/views/dte_top.v line 1167975, module TAPCELL_ASAP7_75t_R not found. Creating black box for PHY_EDGE_ROW_506_Left_204.
    views check: 5 problems in the reads of dte_top at SS
    VIEWS CHECK FAIL

The five modules are ``FILLER_ASAP7_75t_R``, ``FILLER_ASAP7_75t_L``,
``FILLERxp5_ASAP7_75t_R``, ``FILLERxp5_ASAP7_75t_L`` and
``TAPCELL_ASAP7_75t_R``, about 1.1 million of the 1,168,238 instances. They
have no pins, so they change no timing, and the slack below stands. Otherwise
the top read cleanly. All eight partitions linked to the Liberty view, no SDC
query matched nothing, and the 21 drivers without parasitics are open
outputs (13 cell outputs and ``rd_valid`` of each placement, which the top
leaves open). The partition's netlist is written without these cells, and the
top's is not. The fix is to leave them out of the top's netlist view as well,
which waits until the flow may change after the release.

Each session also printed 30 warnings of the kit's cell libraries (message
1212, a timing group on an output pin), which the check counts and does not
judge. The top's timing, after the reads, warns that ``clk`` and ``reg_clk``
have no common period (message 1010), as expected of asynchronous clocks.

Slack against the flow
----------------------

The flow's figures are those of each level's final report (``6_finish.rpt``
of the partition and ``6_final_summary.txt`` of the top), which load the slow
and fast corners together in the router's shell.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Level and check
     - Views check
     - Flow
     - Difference
   * - partition, SS setup
     - 47.2
     - 26.5
     - +20.7
   * - partition, SS hold
     - 46.2
     - 46.1
     - +0.1
   * - partition, FF setup
     - 122.7
     - 106.0
     - +16.7
   * - partition, FF hold
     - 16.3
     - 14.5
     - +1.8
   * - top, SS setup
     - 13.4
     - 10.3
     - +3.1
   * - top, SS hold
     - 46.4
     - 46.4
     - 0.0
   * - top, FF setup
     - 174.4
     - 171.8
     - +2.6
   * - top, FF hold
     - 16.9
     - 16.9
     - 0.0

Hold agrees within 1.8 ps at both levels, and the top's setup within 3.1 ps.
The partition's setup differs by up to 20.7 ps, and only on paths to and from
ports. Its worst register path (``lane_code[0]`` to
``u_bank_state.violation_fail[68]``) reads 49.8 ps at SS in both, so the views'
parasitics agree with the flow's. The port budgets count from the register
that ``at_mean_arrival`` chooses, and the two sessions choose different ones.
The flow chose ``u_window_table.g_bank[0].g_entry[4].first_column_q[0]``, with
a late capture latency of 169.7 ps. The views session chose
``u_window_table.g_bank[2].g_entry[5].beat_mask_q[14]``, at 196.8 ps. The
worst path, ``bd_rsp_data[113]``, therefore gained about 21 ps. Two
differences of the sessions move the choice. OpenSTA alone counts the SRAMs'
clock pins among the registers, and with them left out the same session
chooses ``u_read_fifo.g_entry[3].value_q[52]``, still not the flow's
register. The flow also takes the register nearest the mean at both corners
at once. The integration notes (section Hand-off views) say what the
constraints need, and to take port slack from the flow and sign-off.

Bad input
---------

A copy of the partition's SDC, in ``build/views_check/bad/``, names the port
``rst_n_sync``, which does not exist, and filters ``viol_*`` for inputs,
which matches nothing. The session fails on both and exits with 1::

    views check: constraints: Warning 366: dte_bank_group.func.sdc line 66, port 'rst_n_sync' not found.
    views check: constraints: matches nothing: get_ports rst_n_sync
    views check: constraints: matches nothing: get_ports -filter {direction == input} viol_*
    views check: 3 problems in the reads of dte_bank_group at SS
    VIEWS CHECK FAIL

Not run
-------

The TT corner and the shift-mode constraints were not read. The views' own
SDC copies without ``set_driving_cell`` (``*.views.sdc``) were not read either,
since the signed-off constraints were. The SRAM figures rest on the kit's
typical-only views and are estimates.
