Top grid via stacks within the width rules (run grid-top-1)
============================================================

The full sign-off of run eco-top-2 failed DRC on the grid's via stacks: M6
landing pads 1.6 um tall in the spine's M5-to-M8 stacks and M7 pads 1.6 um
wide in the M6-to-M9 stacks on the partitions' pins, both over the 0.64 um
maximum width, and V6 cuts closer than 45 nm (the stack's V6 bars are
0.288 um long at a 0.322 um pitch, 34 nm apart). Run grid-top-1 changed only two connections of the
top's grid and took the rest of the flow unchanged, from the same netlist and
partition views:

- spine, M5 to M8: ``-cut_pitch 0.114 -max_rows 4``, which gives M6 pads
  0.27 x 0.40 um and M7 pads 0.26 x 0.40 um (12 cuts a level);
- partition pins, M6 to M9: ``-cut_pitch {0.34 0.08} -max_columns 1``, which
  gives M7 pads 0.29 x 0.27 um over one column of four V6 bars, 0.08 um
  apart.

The pad sizes were read from the floorplan's database before the run. The
flow then took about 12 minutes to GDS (4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-top-2
     - grid-top-1
   * - SS setup, flow (ps)
     - +27.2
     - +27.1
   * - FF hold, flow (ps)
     - +14.8
     - +17.9
   * - Insertion to the partition clock pins at SS, flow (ps)
     - 331 to 349
     - up to 302.5
   * - Insertion to the top's flops at SS, flow (ps)
     - up to 568.2
     - up to 502.3
   * - Cells
     - 37,528
     - 36,658
   * - Sign-off IR, VDD and VSS
     - 5.25%, 4.68%
     - 6.25%, 5.87%
   * - Sign-off DRC
     - four rules failed
     - V0.M1.AUX.3 alone failed (2 markers)

The clock reaches the partition pins about 47 ps earlier. The likely cause,
not checked on this layout's clock paths, is that smaller pads in the spine's
stacks leave the M6 tracks under the M8 straps free, where on eco-top-2 the
clock trunk stepped down to M5 at every stack for about 100 um.
Fewer cuts in the partitions' stacks (four V6 bars, four V7 and three V8 cuts
a stack, where there were 15, 42 and 28) raise the IR drop by about 1 point.

Sign-off of this layout ran with ``--only drc,ir,grid,routing,lvs,slack,clocks``
on a copy of the top's configuration that names this run's DEF and GDS: slack,
lvs, clocks, grid and routing passed (sign-off setup +4.8 ps, hold +17.4 ps),
ir failed as in the table, and drc failed on V0.M1.AUX.3 alone, with two
markers on cells in the spine at (299.49, 169.96) and (315.98, 147.01) um;
M6.W.2, M7.W.2 and V6.S.1-2-3 had none in the deck's 476 windows. The
thinner M8 pads of the new partition stacks brought markers of M8.W.2, a rule
that stock blocks break too and that sign-off does not judge. The other
checks, and the project's own checks, were not run on this layout.

The flow in the repository keeps the connections of eco-top-2: this change
worsens the IR drop, which has to be mended first (see the README's open
items), and the layout has had no full sign-off run. The V0.M1.AUX.3 markers,
one on eco-top-2 and two here, sit on standard cells in the spine where the
detailed router may use M1; that is not yet confirmed as their cause.
