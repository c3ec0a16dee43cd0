Window depth
============

The partition was synthesized at window depths 8, 9 and 10 with the RTL of
commit d4a03a6, by ``make synth-bg BUILD=build/depthN SYNTH_DEFINES=DTE_WINDOW_DEPTH=N``,
to choose the depth whose cell count comes nearest the plan's 20,000 cells per
partition. Neither function was added nor taken away for the count.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Distance from 20,000
   * - 8
     - 18,674
     - 7,373
     - 156
     - 3,458.5
     - 1,326
   * - 9
     - 19,782
     - 7,772
     - 172
     - 3,657.3
     - 218
   * - 10
     - 20,354
     - 8,171
     - 188
     - 3,814.5
     - 354

Depth 9 is nearest, so ``WINDOW_DEPTH`` is 9 in the package from this run on.
Each step of depth costs about 400 flops and 16 clock gates a partition, as
the plan estimated. Depths 4 and 16 stay covered by the testbench's window
run at those depths.
