Top level on the final RTL
==========================

``dte_top`` synthesized from the frozen RTL (commit a0ae9b9, 22,105 cells
after synthesis, 1,158 more than run5's netlist, from the per-column write
registers) and taken from floorplan to GDS on the partition's final routed
views (runs route-top-3, eco-top-1 and eco-top-2 in ``runs.csv``), 4 threads.
The flow took about 12 minutes to the first GDS, and each ECO about 3.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Cells
   * - placement
     - +45.8
     -
     -
     - 34,855
   * - clock tree
     - -9.5
     - +48.4
     - +20.0
     - 33,698
   * - global route, repaired
     - +17.4
     - +26.0
     - +20.0
     - 36,900
   * - final, extracted (route-top-3)
     - +40.1
     - +14.1
     - -0.3
     - 36,900
   * - first ECO (eco-top-1)
     - +40.1
     - +27.4
     - +3.7
     - 37,137
   * - second ECO (eco-top-2)
     - +27.2
     - +44.3
     - +14.8
     - 37,528

Figures are the flow's, on extracted wires from the final row up. Global
routing left 979 tracks over the adjusted capacity on 946 gcell edges, all
with free tracks, and detailed routing and both ECOs ended with no violation.
The die is 698.6 x 330.5 um (aspect 2.114) as in run5.

Clock insertion
---------------

At SS the flow reads 331 to 349 ps to the partition clock pins, against the
plan's budget of 300 ps, and 550 to 568 ps to the top's flops (mean 562.6 ps),
under the 590 ps cap; run5 read 260 to 272 ps and 442 to 473 ps. The clock
tree step estimated 274 ps and 490 ps. The routed clock path to ``u_bg2/clk``
shows where it went: the second trunk segment (``clk_trunk_1``, 174 um from
x = 176 um to the die centre) takes 99.9 ps where the first, of the same
length, takes 51.3 ps. Its route leaves the trunk's track at y = 165.2 um,
between the M8 straps, for about 100 um and runs at y = 167.6 to 168.2 um,
under a VSS M8 strap, where the M5-to-M8 via stacks of the spine's straps
stand every 5.4 um; it steps down to M5 and back at each of them. The wire
rule of the trunk does not keep it on its track. This was read from the
routed DEF and a timing path; no run has tried a fix yet.

ECOs
----

Sign-off of route-top-3 (timing checks only) missed hold at FF by 1.4 ps on
``bd_req_data[116]`` into the backdoor's request registers; every other
checked item passed. The new ECO stage (``flow/dte_top/5_eco.tcl``) repairs
hold on extracted wires with an 8 ps margin, legalizes only the new cells, and
routes only the nets of new, moved or resized cells (646 nets). On its result
(eco-top-1) sign-off's full run passed lock, size, structure, design, equiv,
crossings, coverage, bench, gatesim, placement, rtl, grid, electrical,
parasitics, corners, mutants, power, lvs and macros, and failed slack on one
endpoint by 0.005 ps (``bd_req_data[96]``, hold at FF); the run was stopped
there for the next ECO, so drc, ir, routing, clocks, sdc, constrained,
exceptions, levels and goals were not judged on it.

Flat timing of eco-top-1 at FF read -17.3 ps of hold on the same input and
four more (-74.9 ps in all), where the top's sign-off read 0.0 ps. The
inputs' budget counts from the mean clock arrival; sign-off of the top takes
it over the top's own registers, and flat timing over the partitions'
registers too, which arrive about 20 ps earlier at FF. The second ECO
therefore repairs the core clock's inputs as if data came 25 ps early, set
against the constraints' own reference pin and read back from the
constraints before and after, so that the signed-off constraints are
unchanged. The first version of that stage read the reference pin from a
place that this tool does not fill, and its guard stopped the run.
