Partition placement and outline
===============================

Placement of ``dte_bank_group`` at window depth 8, with the flow scripts of
commit 7af987d, then with the narrower outline of commit abbcb87. Both runs
were made with ``make place-bg`` at 4 threads on the slow corner (SS) with 5%
derates and the 27 ps setup uncertainty.

First run
---------

The outline is computed from the scan netlist's area at 54% utilization. Each
bank's pin channel was 15.2 um wide, so that its rows stay at least 14 um wide
inside the macro halos, and the SRAM row set the width at 166.0 um. Placed
setup was met, but four such partitions across the top, with 10 um channels,
gave a top aspect of 2.20 to 2.42 depending on the partition's height, at or
over the specification's 2.2.

Cause and fix
-------------

The core area is fixed at about 20,300 um2 by the cells and SRAMs, so an
aspect of at least 1.2 needs a die at least about 161 um wide. The second run
solves the core for an aspect of 1.22 and lets the four channels share the
width left beside the SRAMs. Tapcell's minimum row width was lowered to
11.2 um so that every row piece in the 14.3 um channels keeps a tap at each
end. Back-to-back SRAMs stand 0.216 um apart, because abutted ones gave six
metal spacing violations in detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Aspect
     - Channel (um)
     - Utilization at floorplan
     - Placed WNS at SS (ps)
   * - first
     - 166.0 x 129.9
     - 1.278
     - 15.23
     - 54.4%
     - +9.3
   * - narrower outline
     - 162.6 x 133.1
     - 1.222
     - 14.26
     - 54.5%
     - +72.6

The second netlist came from a later RTL (cell area 3,996 um2 against 3,939),
and first placed at -85.3 ps until a setup repair was added at placement. The
floorplan check passed 22 of 22 items on both placed layouts. The early
sign-off run passed lock, placement, taps, sdc, constrained and exceptions on
both. Nothing here was routed.
