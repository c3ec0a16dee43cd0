Partition at window depth 9
===========================

``dte_bank_group`` at its final RTL (window depth 9, 19,782 cells after
synthesis) through the whole flow with the scripts of commit 9e505ba
(``make views-bg abstract-bg image-bg``, 4 threads, about 4 minutes), then
sign-off.

Failures and fixes
------------------

The first pass at depth 9 stopped in global routing with one overflowing
gcell. After the clock tree, the tree and about 7,000 hold buffers on the
scan shift paths went into a logic band placed at a density of 0.62, which
rose to 0.93 to 0.98 around the clock pin. A placement density of 0.50 cured
that. One gcell then overflowed at a channel mouth beside bank 3's data SRAM,
which soft placement blockages over the four channel mouths cured.

The finish stage's own insertion check stopped at 243.9 ps against the
partition's 230 ps budget with an LVT tree. An SLVT tree gives 214 ps; its
843 buffers are 2.7% of the cells.

The full sign-off on the 17:31 layout failed IR on VSS at 0.505% (limit
0.5%, 3.54 mV at bank 3's ECC SRAM). M5 straps over each SRAM, tied to M4 and
M6, with no halo on the SRAM grid, brought the drop to 0.406% on VDD and
0.353% on VSS on the final layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Overflow
     - Router DRC
     - Cells
   * - placement
     - +57.8
     -
     -
     -
     -
     -
   * - clock tree
     - +27.1
     - +49.2
     - +19.2
     -
     -
     - 34,380
   * - detailed route, extracted
     - +66.0
     - +39.6
     - +15.7
     - 0
     - 0
     - 34,541

The die is 164.2 x 134.5 um, aspect 1.221, at 54.5% utilization at the
floorplan and 59.9% after routing. Insertion at SS is 152 to 214 ps to the
flops and 147 to 186 ps to the SRAMs.

Sign-off
--------

The full run on the 17:31 layout (58 minutes) passed lock, size, structure,
design, equiv, placement, lvs, crossings, routing, electrical, parasitics,
corners, slack, grid, exceptions, constrained, clocks, sdc, bench and rtl.
Coverage, mutants, gatesim, macros, power, drc and goals failed only on
pending rows that no longer matched a failure; those rows are gone. On the
final layout, run ``final_bg_layout`` (``--only`` placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, goals and record, with ``--record``) passed all
17 judged checks in 33 minutes: setup +71.3 ps, hold +16.3 ps, IR within
0.5%, power 60.8 mW, die aspect 1.2213. ``runs/signoff.csv`` holds its
figures, written by the sign-off command's ``--record``. DRC ran on 48 of 238 windows
and found only markers of rules that stock blocks also break. The
function and logic checks (bench, coverage, mutants, gate simulation,
equivalence, rtl, structure, crossings) were not run again on the final
netlist.
