Top level on the final partition
================================

``dte_top`` from floorplan to GDS with the scripts of commit 75d2a6e on the
partition's final views (run5). The top's netlist is that of 17:27, from the
RTL before the write word got one spine register per column; the layout has
not been rebuilt from that change.

Failures and fixes
------------------

Sign-off's electrical check failed on 11 test-enable pins (slew 0.341 ns
against 0.2835) and on 16 ports whose buffers later repair had removed. The
enables are now repaired again after hold repair, and port buffers are kept
through every stage. The flow's IR estimate read 4.99% on VDD against the
top's 2.5% share, for two reasons: only two M8 straps a net fit in the spine
at a 21.6 um pitch, and the grid left M8 out over the partitions, so current
reached the next M9 strap only through their M6 pins. M8 now runs at a
10.8 um pitch and is drawn over the partitions between their M6 pins, which
brought the estimate to 1.93% on VDD and 1.56% on VSS. Trunk buffers had the
names of nets, which Verilator refuses; they are renamed, and the flow now
fails on any such clash.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Cells
   * - placement
     - +1.8
     -
     -
     - 33,881
   * - global route, repaired
     - +10.3
     - +32.3
     - +19.2
     - 33,321
   * - final, extracted
     - +18.3
     - +5.5
     - -3.5
     - 33,321

The die is 698.6 x 330.5 um, aspect 2.114, with 10.3 um channels. Detailed
routing left no violation. Insertion at SS is 260 to 272 ps to the partition
clock pins (budget 300 ps) and 442 to 473 ps to the top's flops.

What failed or went unchecked
-----------------------------

The flow's own fast-corner hold is -3.5 ps; on the previous layout sign-off
read hold about 11 ps better than the flow. On that previous layout sign-off's
slack check missed setup at SS by 14.3 ps on ``bd_req_data`` into the
backdoor's request registers, where hold buffers and about 140 um of wire
from the north pins eat the input budget. The full sign-off of this layout
was stopped before its end: lock, size, design and bench passed, and
structure, equiv, crossings, coverage, grid, placement and rtl failed only on
stale pending rows. Timing, DRC, LVS, IR, power and the rest were not judged.

Write bus fan-out
-----------------

Placement on the partition's placed views at commit a0ae9b9's flow read
-45.0 ps, on the write word's spine register ``u_write_path.wr_data[87]``
driving ``u_bg3/wr_data[87]`` (12 stages) and ``u_bg7`` (-34.1 ps): one
register drove the write bus of all eight partitions. The RTL now keeps one
copy of that register for each column of partitions, as the plan draws the
spine, with no change of latency; the testbench's ten runs pass on it. Placed
again with the scripts of commit 75d2a6e (run place-top-3), the worst
endpoint has +20.3 ps, on ``bd_rsp_ready`` into the backdoor's response
registers.
