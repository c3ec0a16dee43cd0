Hand-off views read alone
=========================

``make views-check`` read the hand-off views of run closing-2 (clean checkout
of commit ea5d0f5, views written by ``make views``), one fresh OpenSTA
session for each level, corner (SS and FF) and mode (functional and shift),
2 threads, about 12 minutes beside the sign-off runs. The partition's
session read the cell and SRAM Liberty files of the corner with the views'
netlist, SPEF and SDC. The top's session read the views' netlist with the
partition as its Liberty view of the same corner, and the top's SPEF and SDC.
No session read a file outside the views, the kit's Liberty files and the
SRAMs' Liberty files.

Every one of the eight sessions read cleanly::

    views check: dte_bank_group read cleanly at SS, func mode
    views check: dte_top read cleanly at SS, func mode
    views check: dte_bank_group read cleanly at SS, shift mode
    views check: dte_top read cleanly at SS, shift mode
    views check: dte_bank_group read cleanly at FF, func mode
    views check: dte_top read cleanly at FF, func mode
    views check: dte_bank_group read cleanly at FF, shift mode
    views check: dte_top read cleanly at FF, shift mode

No netlist cell was missing from the libraries, and all eight partitions of
the top linked to the partition's Liberty view. No SDC query matched
nothing, and no SDC file sources another file or calls the sign-off
installation's procedures. Every driven net has parasitics. The drivers
without them are outputs left open: 4 in the partition and 22 in the top (14
cell outputs and ``rd_valid`` of each placement, which the top leaves open).
Each session also printed 30 warnings of the kit's cell libraries (message
1212, a timing group on an output pin), which the check counts and does not
judge. The top's timing warns that ``clk`` and ``reg_clk`` have no common
period (message 1010), as expected of asynchronous clocks.

Slack against the flow
----------------------

The flow's figures are those of each level's final report, which loads the
slow and fast corners together in the router's shell and chooses the port
budgets' reference register across both.

.. list-table:: Worst slack, functional mode (ps)
   :header-rows: 1

   * - Level and check
     - Views check
     - Flow
     - Difference
   * - partition, SS setup
     - 39.3
     - 31.1
     - +8.2
   * - partition, SS hold
     - 38.0
     - 38.0
     - 0.0
   * - partition, FF setup
     - 122.2
     - 110.2
     - +12.0
   * - partition, FF hold
     - 14.3
     - 15.5
     - -1.2
   * - top, SS setup
     - 37.0
     - 29.4
     - +7.6
   * - top, SS hold
     - 47.2
     - 47.2
     - 0.0
   * - top, FF setup
     - 186.3
     - 181.5
     - +4.8
   * - top, FF hold
     - 18.9
     - 18.9
     - 0.0

Hold agrees within 1.2 ps. Setup differs by up to 12.0 ps, and only on paths
through a port budget, whose required time counts from the reference
register: the partition's worst paths end at its ``viol_*`` outputs and the
top's at the backdoor's ``bd_rsp_ready`` input. Two differences add up there.
The views' files name each corner's own register, chosen in a session of
that corner alone, where the flow chooses one for both corners. The timers
also take the reference's clock differently. On one register, the closing-1
partition's ``bd_rsp_data[113]`` read::

    router's timer:  909.00 + 167.97 clock to the reference, early, -27.00, +9.63 pessimism removed, -665.00 output delay = 394.61 required, slack 28.10
    OpenSTA:         909.00 + 197.07 clock to the reference, late,  -27.00,  0.00 pessimism removed, -665.00 output delay = 414.07 required, slack 47.56

The router's timer derates the capture clock at the reference early and
removes the pessimism of the common path. OpenSTA takes the reference's late
arrival and removes none, which reads 19.5 ps more slack there. The flow's
figure is the lower of the two, and the integration notes say to take port
slack from the flow and sign-off.

Against flat timing
-------------------

Flat timing of the same build (``make flat-timing``, run closing-2) reads
both levels together from the partition's and the top's final netlists and
SPEF files. It has no port budget inside the block, so its worst paths and
the views' worst paths through a budget are different paths. The figures are
compared in the flat timing record.

Bad input
---------

A copy of the partition's SS functional view SDC with a ``source`` of the
sign-off installation's SDC file and a call of ``at_mean_arrival`` after the
clock, read on the views of a copy of the closing-1 build, failed and exited
with 1::

    views check: constraints: needs another file: source /opt/signoff/sdc.tcl
    views check: constraints: needs another file: at_mean_arrival clk]
    views check: 2 problems in the reads of dte_bank_group at SS, func mode
    VIEWS CHECK FAIL

The earlier bad-input trial, with a port name that does not exist and a filter
that matches nothing, failed the same way on the signed-off constraints of
run closing-1.

Not run
-------

The TT corner was not read. The SRAM figures rest on the kit's typical-only
views and are estimates.
