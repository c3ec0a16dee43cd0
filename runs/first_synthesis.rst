First synthesis
===============

This run is the first synthesis of both levels from the complete RTL, with
the functional constraints, the slow-corner RVT and LVT libraries and the
register policy that keeps every register of the source. SLVT was not offered
to synthesis. You repeat it with ``make synth-bg synth-top``, and the window
depth trials with ``make synth-bg BUILD=build/depth SYNTH_DEFINES=DTE_WINDOW_DEPTH=10``.
The RTL is that of commit 942800f, the first to hold it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Estimated slack (ps)
     - Plan (cells)
   * - ``dte_bank_group``
     - 18,540
     - 7,266
     - 156
     - 3,409.0
     - +2
     - 20,000
   * - ``dte_top``
     - 21,292
     - 6,579
     - 83
     - 3,309.6
     - +4
     - 16,000

The partition's eight SRAMs add 6,879.7 um2 by their Liberty area. Eight
partitions and the top come to 169,612 cells against the 176,000 of the plan.
The slack is synthesis's own estimate of the layout, before any repair. The
tool's summary lines are kept with the tool notes, in tools/logs/first_synthesis.txt.

Both netlists hold only flops with a scan twin, apart from the eight
asynchronous-clear flops of the top's synchronisers. Both synthesized
netlists, and the first placed netlist of each level with its scan chains,
were proved equal to the RTL by ``make equiv-bg`` and ``make equiv-top``. The early sign-off run passed the constraints of both modes
on both netlists, and on the partition's placed layout.

Window depth
------------

The partition was also built at two more depths to see which comes nearest to
the planned 20,000 cells.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Cells
     - Flops
     - Cell area (um2)
   * - 8
     - 18,540
     - 7,266
     - 3,409.0
   * - 10
     - 20,357
     - 8,064
     - 3,777.0
   * - 12
     - 22,700
     - 8,862
     - 4,198.7

Each further pair of entries costs about 1,100 cells. Depth 10 comes nearest
to the plan, 357 cells over it against 1,460 under it at depth 8, so it is the
depth that the plan's rule picks. The package still holds 8, and this run
changes nothing else.

Not checked
-----------

The RTL has moved on in the working tree since that commit (18,674 and 21,427
cells at the time of writing), and those figures are not recorded here.

The top was built against black boxes without timing views of the partition,
so its paths to and from the partitions rest on the synthesis defaults. The
testbench still failed most of its runs on the RTL, so no simulation of the
netlists says anything yet.
