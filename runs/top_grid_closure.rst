Top power grid fed at the partitions' pin middle
================================================

Run signoff-top-final (layout eco-top-2) failed two checks of the top:

.. code-block:: text

   FAIL  ir   fail drop/VDD: 5.25 % (at most 2.5), 36.8 mV at u_bg3 (611.194, 248.928)
   FAIL  drc  fail rule/M6.W.2: 887 ... rule/M7.W.2: 377 ... rule/V0.M1.AUX.3: 1 ...
              rule/V6.S.1-2-3: 3781

Diagnosis
---------

Sign-off's solver draws a partition's power (60.8 mW, from its own run) at
the middle of each of its M6 supply pins, 3.6 mA a pin, and feeds nothing of
it through the partition's M5 straps. Its current report on eco-top-2 showed
1.72 mA leaving the middle node of each VDD pin of ``u_bg3`` in each direction
over 9.3 um and 11.0 um of 0.288 um M6 (1.32 ohm/um) to the nearest M6-to-M9
stacks, about 21 mV of the 36.8 mV. The stacks themselves broke the deck:
1.6 um M6 and M7 pads over the 0.64 um maximum width, and V6 cuts 34 nm apart.
The V0.M1.AUX.3 marker at (353.71, 143.24) sits on pin B of ``_38729_``
(OR2x2), where the DEF holds two M1 wire segments of net ``_06730_`` between
two VIA12s on the pin: detailed routing started at M1 and widened the M1 over
the pin's V0.

The flow's estimate could not show any of this. It counted 28 mW of SRAM
power per partition, fed the bumps as 16 um squares, solved at 0.63 V, and
kept the partitions' M5 pins, which tie their M6 pins together. Each step
below was run on eco-top-2's final layout (about 25 s a run, 4 threads):

.. list-table::
   :header-rows: 1

   * - Estimate on eco-top-2
     - VDD
     - VSS
   * - the flow's estimate as it was (28 mW a partition)
     - 1.84%
     - 1.56%
   * - with each partition's 60.8 mW
     - 3.43%
     - 3.40%
   * - bumps as pads on the M9 strap under them, feeding nothing else
     - 4.14%
     - 3.77%
   * - solved at the typical 0.7 V
     - 3.73%
     - 3.40%
   * - partition supply pins on M6 only, as sign-off reads them
     - 4.30%
     - 3.87%
   * - sign-off, run signoff-top-final
     - 5.25%
     - 4.68%

The router's solver still spreads a partition's current over the nodes of
its pins, where sign-off draws it at each pin's middle, which accounts for
the rest.

Fix
---

The grid over each partition was redesigned (the design specification,
section Power grid and IR drop): a band of ten VDD and VSS pairs of 0.288 um
M7 straps at the pins' middle, one M7 pair every 10.908 um across the rest, a
1.6 um M8 strap over every M6 pin, and 1.92 um M9 straps one net every
10.908 um, set so that each partition's pin middle lies halfway between a VDD
and a VSS strap. V6 and V7 arrays use a 0.34 x 0.08 um cut pitch, and the
spine's M5-to-M8 stacks keep to four rows of cuts. The partition columns now
share one pitch of 174.528 um, so that every partition sits on the M9 half
pitch; the die grew to 699.5 x 330.5 um. Detailed routing starts at M2.

Trials on eco-top-2's routed database with only the grid rebuilt (scratch
scripts, not in the flow; the estimate as above):

.. list-table::
   :header-rows: 1

   * - Grid over the partitions
     - VDD
     - VSS
   * - band of eight M7 pairs, M8 1.2 um over each pin, no other M7
     - 16.43%
     - 15.43%
   * - and an M7 pair every 10.908 um
     - 2.23%
     - 1.89%
   * - and M8 over each pin 1.6 um
     - 1.96%
     - 1.66%
   * - and M9 and the spine's M8 2.0 um
     - 1.73%
     - 1.47%
   * - M9 and the spine's M8 1.92 um (kept under the 2.0 um maximum)
     - 1.77%
     - 1.50%

The first trial shows why the pairs across the partition are needed: with
the router's solver spreading the current along each pin, a band at the
middle alone leaves up to 80 um of M6 to it. The flow keeps ten pairs in the
band.

Two layouts were then built by the flow (4 threads, about 15 minutes each):
grid-top-2 with the DFI pins in ten lanes of 8 bits of the phase word, and
grid-top-3 with them in five byte lanes of both beats (the integration notes,
section DFI pin order), which moves ``clk`` 4.5 um south of the spine's
centre. The M8 straps follow ``clk``'s line, so the clock trunk keeps its M6
track clear of their stacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-top-2
     - grid-top-2
     - grid-top-3
   * - SS setup, flow (ps)
     - +27.2
     - +44.6
     - +22.3
   * - FF hold, flow (ps)
     - +14.8
     - +18.0
     - +18.7
   * - Clock at the partition pins, SS, flow (ps)
     - 331 to 349
     - 260.4 to 274.1
     - 273.3 to 286.7
   * - Clock at the top's flops, SS, flow (ps)
     - up to 568.2
     - up to 478.6
     - up to 475.7
   * - Cells
     - 37,528
     - 36,047
     - 37,338
   * - IR estimate, VDD and VSS
     - 4.30%, 3.87%
     - 1.74%, 1.50%
     - 1.73%, 1.60%

Sign-off of grid-top-3
----------------------

A full sign-off run (``-j 8``) of grid-top-3, on the partition's layout of
the flow at commit 9e505ba, gave:

.. code-block:: text

   FAIL  ir   2 of 3 items passed
              fail pending/*: nothing fails under the pending row dte_top:ir: remove the row
   Worstcase IR drop: 1.29e-02 V   Percentage drop: 1.84 %   (VDD)
   Worstcase IR drop: 1.08e-02 V   Percentage drop: 1.55 %   (VSS)
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing       6 of 6 items passed
   PASS  lvs           7 of 7 items passed

Sign-off's drop agrees with the new estimate within 0.11 points on VDD. With
the partition's own 0.406% the two levels add to 2.25% on VDD, within the
specification's 3%. This run read the testbench while it was being extended,
so its bench, coverage and gatesim results (a run that was still failing)
stand for nothing and are not quoted; the closing run repeats every check.

.. code-block:: text

   FAIL  drc  3 of 4 items passed, 6590 s
              fail pending/*: nothing fails under the pending row dte_top:drc: remove the row
              note: the deck ran on 476 of the die's 2380 windows; --seed draws others
              note: 377617 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals  5 of 5 items passed
   figures: setup_slack_ns=0.006025 hold_slack_ns=0.018081 power_mw=511.69 die_area_um2=2.3116e+05

DRC found no marker in a rule that stock blocks do not break: M6.W.2, M7.W.2,
V6.S.1-2-3 and V0.M1.AUX.3 are gone from the 476 windows it read (the same
count as on eco-top-2). The ir and drc checks failed only on their stale
pending rows, which were then removed. Sign-off's setup slack of +6.0 ps sits
below the flow's +22.3 ps on this layout; the closing run repeats it on the
final layout.

Clock insertion of grid-top-3 by the project's script on flat timing
(``make clock-insertion``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst insertion (ps)
     - Core skew (ps)
   * - SS
     - 486.1 (``u_bg4``)
     - 57.7
   * - FF
     - 303.1
     - 35.7

The plan's 530 ps at SS holds in every placement (u_bg0 to u_bg7 read 472.7
to 486.1 ps, the spine 475.7 ps), where eco-top-2 read 568.2 ps.
