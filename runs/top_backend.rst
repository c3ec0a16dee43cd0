Top level, first pass
=====================

``dte_top`` from floorplan to GDS with the flow of commit 55337c0, on the
partition's first-pass views (window depth 8). The die is 692.2 x 327.8 um
(aspect 2.11) with the partitions of 162.6 x 133.1 um.

Placement
---------

On the plan's 152 x 122 um stand-in the top placed with +23.5 ps. On the
partition's placed Liberty view it first read -129.9 ps, every worst path from
a partition's ``scan_out[3]`` to the top's ``scan_out`` pins in the functional
mode, against the backdoor budget that the scan ports then shared. The scan
ports now take a budget of their own in that mode. The next worst paths were
``bd_rsp_ready`` into the backdoor's counters (-45.6 ps), since that input was
not registered at its pin; the RTL now takes it into the pin registers alone.

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Cells
   * - clock tree
     - -7.2
     - +22.3
     - +20.0
     - 33,094
   * - global route, repaired
     - +16.4
     - +25.8
     - +19.7
     - 35,578
   * - final, extracted
     - +17.1
     - +18.6
     - +7.6
     - 35,578

Global routing had no overflow and detailed routing no violation. ``clk``
runs on three BUFx24 trunk buffers along the spine's centre line to the die
centre, where the tree starts. Insertion at SS is 250 to 266 ps to the eight
partition clock pins (budget 300 ps) and 460 to 490 ps to the top's flops.

What failed or went unchecked
-----------------------------

Sign-off's ``slack`` passed (setup +31.7 ps, hold +16.2 ps); ``electrical``
failed on slew at 11 test-enable pins and on 16 ports whose buffer later
repair had removed. The IR estimate read 4.99% on VDD and 2.79% on VSS
against the top's 2.5% share, at 276 mW with bumps 50 um apart on each rail
and a 16 um pad. DRC, LVS and the full sign-off were not run on this layout.
