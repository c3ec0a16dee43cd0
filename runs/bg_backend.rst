Partition back end, first pass
==============================

``dte_bank_group`` at window depth 8 from placement to GDS and views, with the
flow scripts of commit abbcb87 (``make cts-bg route-bg finish-bg views-bg``,
4 threads). The clock tree hangs each SRAM's clock pin on the register tree
through its own buffer, fed from a tree net that arrives no later than 100 ps
at SS, so the SRAMs are clocked no later than the flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Overflow
     - DRC
     - Cells
   * - placement
     - +72.6
     -
     -
     -
     -
     - 21,316
   * - clock tree, repaired
     - +1.2
     - +47.9
     - +20.0
     -
     -
     - 29,855
   * - global route, repaired
     - +40.9
     - +46.0
     - +20.0
     - 0
     -
     -
   * - detailed route, extracted
     - +50.5
     - +47.7
     - +15.1
     - 0
     - 0
     - 29,970

Sign-off's ``slack`` and ``clocks`` checks on this layout passed 36 of 36 and
10 of 10 items (setup +55.2 ps at SS, hold +15.0 ps at FF). Insertion at SS is
156 to 217 ps to the flops and 149 to 205 ps to the SRAMs, inside the 230 ps
budget, with 30 ps of skew.

What failed or went unchecked
-----------------------------

Hold repair took about 8,190 buffers, some 11 per SRAM input against the
plan's 5, because the SRAM data inputs and the port inputs missed hold by up
to 65 ps at FF after the tree; the hold margin was raised from 12 to 20 ps to
leave room for flat timing. Global routing passed only with a capacity
reduction of 0.05, since at 0.1 one gcell at a channel mouth overflowed. DRC,
LVS and IR of this layout were not run. The SRAM paths rest on the SRAMs'
typical-only Liberty with the 10% derate, so their figures are estimates.
