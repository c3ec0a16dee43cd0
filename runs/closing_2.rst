Closing run closing-2: release 1.0 from a clean checkout
========================================================

One ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a fresh clone
of commit ea5d0f5 with an empty ``build/``. Make rebuilt both levels from the
RTL (synthesis, the partition's flow and views, the top's flow with its ECO,
GDS and views) in 11.5 minutes at 4 threads, then ran the partition's
sign-off (about 30 minutes), the top's IR estimate and the top's sign-off
(about 90 minutes, most of it the DRC deck). Beside the sign-off runs, the
same build ran ``make measures`` (about 110 minutes), ``make views-check``,
``make port-budgets``, ``make partition-ports``, ``make picture-top`` and
``make dfi-pins``, and ``make launch-to-beat`` ran on the same commit. The
figures went to ``runs/signoff.csv``. In the clone the lock check had no
locked limits to compare and was not applicable at either level; the limits
files in ``signoff/`` are unchanged copies of the locked ones.

The layouts are byte for byte those of the trial budgets-2 (the same DEF at
both levels), built from commit ec4169f on a copy of the closing-1 build. An
earlier start of this run at commit 05ff2e8 was stopped during the top's
layout, so that the clock tree's root buffer step (commit c1a5706) could go
in first. That step finds no root buffer on this partition and changes
nothing.

Partition ``dte_bank_group``
----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  placement    4 of 4 items passed, 112 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  corners      11 of 11 items passed, 252 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  grid         7 of 7 items passed, 290 s
    PASS  rtl          7 of 7 items passed, 720 s
    PASS  crossings    2 of 2 items passed, 767 s
    PASS  bench        15 of 15 items passed, 889 s
    PASS  macros       11 of 11 items passed, 963 s
    PASS  exceptions   3 of 3 items passed, 1161 s
    PASS  clocks       10 of 10 items passed, 1161 s
    PASS  constrained  19 of 19 items passed, 1162 s
    PASS  sdc          20 of 20 items passed, 1163 s
    PASS  routing      6 of 6 items passed, 1286 s
    PASS  coverage     3 of 3 items passed, 1473 s
    PASS  power        3 of 3 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 1665 s
    PASS  gatesim      24 of 24 items passed, 1671 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 1978 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_burst_interval_cycles=4 bench_burst_interval_cycles_read=4 bench_burst_interval_cycles_write=4 bench_burst_interval_cycles_mixed=4 synth_cells=19453 die_area_um2=22080 core_area_um2=20809 cell_area_um2=5292.1 wire_length_um=3.9375e+05 power_mw=60.953 period_ns=0.909 setup_slack_ns=0.041733 hold_slack_ns=0.015093 timed_endpoints=33604 exceptions=4 excepted_endpoints=0 die_aspect=1.2213
    SIGNOFF PASS dte_bank_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    N/A   frozen       the configuration freezes nothing

Top ``dte_top``
---------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 95 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  structure    6 of 6 items passed, 103 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  bench        16 of 16 items passed, 313 s
    PASS  crossings    6 of 6 items passed, 350 s
    PASS  placement    4 of 4 items passed, 392 s
    PASS  coverage     3 of 3 items passed, 528 s
    PASS  gatesim      24 of 24 items passed, 926 s
    PASS  rtl          7 of 7 items passed, 953 s
    PASS  grid         7 of 7 items passed, 978 s
    PASS  macros       7 of 7 items passed, 1080 s
    PASS  parasitics   3 of 3 items passed, 1236 s
    PASS  electrical   13 of 13 items passed, 1237 s
    PASS  slack        48 of 48 items passed, 1242 s
    PASS  corners      11 of 11 items passed, 1243 s
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  power        4 of 4 items passed, 1410 s
    PASS  lvs          7 of 7 items passed, 1482 s
    PASS  clocks       16 of 16 items passed, 2040 s
    PASS  exceptions   3 of 3 items passed, 2041 s
    PASS  constrained  19 of 19 items passed, 2041 s
    PASS  sdc          21 of 21 items passed, 2042 s
    PASS  ir           2 of 2 items passed, 2184 s
    PASS  routing      6 of 6 items passed, 2829 s
    PASS  drc          3 of 3 items passed, 5362 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_burst_interval_cycles=4 bench_burst_interval_cycles_read=4 bench_burst_interval_cycles_write=4 bench_burst_interval_cycles_mixed=4 synth_cells=22105 die_area_um2=2.3116e+05 core_area_um2=38407 cell_area_um2=5692.3 wire_length_um=1.013e+06 power_mw=513.85 period_ns=0.909 setup_slack_ns=0.013303 hold_slack_ns=0.01845 timed_endpoints=36326 exceptions=16 excepted_endpoints=340 max_delays_ns=0.909 die_aspect=2.1165
    SIGNOFF PASS dte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Notes of the top's run that bear on the figures::

    PASS  slack        48 of 48 items passed, 1242 s
            note: timed by the project's Liberty views as given, not flat: dte_bank_group
    PASS  ir           2 of 2 items passed, 2184 s
            note: static, with ideal supplies: VDD at the 756 points of power.sources; VSS at the 702 points of power.sources
    PASS  drc          3 of 3 items passed, 5362 s
            note: the deck ran on 476 of the die's 2380 windows; --seed draws others
            note: 379959 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  bench        16 of 16 items passed, 313 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

IR drop: the partition 0.355% on VDD and 0.326% on VSS (limit 0.5%), the top
1.861% on VDD at ``u_bg3`` and 1.573% on VSS at ``u_bg6`` (limit 2.5%). The
flow's estimate of the top, on the partition's 60.95 mW, read 1.74% and 1.50%.

Own checks
----------

Scan shift traced and shifted the partition's four chains of 1,943 flops,
and the top's chains 0 to 7 of 7,772 flops, chain 8 of 6,930 and chain 9 of
125. The reset X check passed on the RTL and on the synthesized and final
netlists. The views read check passed in all eight sessions (both levels, SS
and FF, functional and shift mode). The last lines of each check::

    SCAN SHIFT PASS
    XCHECK PASS
    flat timing: SS setup WNS 37.0 ps, TNS 0.0 ps: PASS
    flat timing: SS hold WNS 38.0 ps, TNS 0.0 ps: PASS
    flat timing: FF setup WNS 201.6 ps, TNS 0.0 ps: PASS
    flat timing: FF hold WNS 15.5 ps, TNS 0.0 ps: PASS
    flat timing: TT setup WNS 157.1 ps, TNS 0.0 ps: PASS
    flat timing: TT hold WNS 26.2 ps, TNS 0.0 ps: PASS
    clock insertion: SS insertion 513.2 ps at u_write_path.slot_start[9][2]$_DFFE_PP_/CLK (limit 590 ps): PASS
    clock insertion: SS core skew 83.4 ps (limit 100 ps): PASS
    clock insertion: FF insertion 324.2 ps at u_log.hold_group[2][2]$_DFFE_PP_/CLK (limit 590 ps): PASS
    clock insertion: FF core skew 44.3 ps (limit 100 ps): PASS
    clock insertion: TT core skew 53.3 ps (limit 100 ps): PASS
    slvt share: partition: 824 of 30840 cells, 2.67% (limit 28%): PASS
    slvt share: design (8 partitions and top): 6592 of 283375 cells, 2.33% (limit 28%): PASS
    measures passed
    VIEWS CHECK PASS
    PORT BUDGETS PASS
    PARTITION PORTS PASS
    launch_to_beat: PASS: 7 cycles from launch to first beat in all 32 banks

In shift mode flat timing read 437.2 ps of setup and 47.2 ps of hold at SS,
and 15.5 ps of hold at FF.

Insertion into each placement at SS, flat (ps)::

    clock insertion: placement  sinks   min late   max late  min early     status
    clock insertion: top      6934      482.6      513.2      424.3       PASS
    clock insertion: u_bg0    7780      432.4      483.5      378.7       PASS
    clock insertion: u_bg1    7780      440.8      491.9      386.2       PASS
    clock insertion: u_bg2    7780      441.5      492.6      386.8       PASS
    clock insertion: u_bg3    7780      430.4      481.5      377.0       PASS
    clock insertion: u_bg4    7780      432.6      483.6      378.9       PASS
    clock insertion: u_bg5    7780      439.9      491.0      385.4       PASS
    clock insertion: u_bg6    7780      442.4      493.5      387.6       PASS
    clock insertion: u_bg7    7780      429.8      480.9      376.4       PASS

The flow's final report of the top read 282.7 to 294.4 ps to the partition
clock pins at SS (plan 300 ps) and 513.0 ps to its latest flop (plan 530 ps).

Against closing-1
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closing-1
     - closing-2
   * - partition sign-off setup, hold (ps)
     - +50.9, +16.3
     - +41.7, +15.1
   * - top sign-off setup, hold (ps)
     - +9.6, +16.1
     - +13.3, +18.5
   * - partition cells after synthesis
     - 19,290
     - 19,453
   * - top cells after the ECO
     - 38,990
     - 36,655
   * - insertion to the partition pins, SS (flow)
     - 323.5 to 329.0
     - 282.7 to 294.4
   * - worst insertion, SS (flat)
     - 549.9
     - 513.2
   * - core skew, SS (flat)
     - 75.6
     - 83.4
   * - IR drop, partition; top VDD, VSS
     - 0.450%; 1.86%, 1.57%
     - 0.355%; 1.861%, 1.573%
   * - power, partition; top
     - 60.9 mW; 512.1 mW
     - 61.0 mW; 513.9 mW
   * - mutants caught, partition; top
     - 28 of 30, 20 of 20; 28 of 30, 20 of 20
     - 29 of 30, 20 of 20; 28 of 30, 20 of 20

The partition changed because synthesis reads the port budgets of the second
revision. Its setup is read at its ``viol_code[2]`` output against the
budget. The skew grew by 7.8 ps with the new tree and stays under 100 ps.

Not run or not judged
---------------------

- The lock check, in the clone, which holds no locked limits beside it.
- The sign-off DRC read 476 of the top's 2,380 windows and 48 of the
  partition's 238, and does not judge markers in the rules that stock blocks
  break.
- The TT corner of the views read check.
- Three partition port groups exceed their budgets on these layouts (the
  flat timing record); the block meets timing flat.
