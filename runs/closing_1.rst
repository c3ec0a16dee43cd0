Closing run closing-1: both levels from a clean checkout
========================================================

One ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a fresh clone
of commit aa1f961 with an empty ``build/``, and one ``make measures`` on the
same build beside the sign-off runs. Make first rebuilt both levels from the
RTL (synthesis, the partition's flow and views, the top's flow with its ECO,
GDS and views: about 14 minutes at 4 threads), then ran the partition's
sign-off, the top's IR estimate on the partition's power and the top's
sign-off. The lines below are excerpts of the two runs' logs and of the
measures' log; the figures went to ``runs/signoff.csv``. In the clone the
lock check had no locked limits to compare and was not applicable at either
level; the limits files in ``signoff/`` are unchanged copies of the locked
ones.

Attempts before it
------------------

Three earlier attempts of the same command stopped and were not used:

- At commit 86604a0 the top's floorplan stopped with "partitions are not on
  the M9 half pitch of 10.908 um". The partition, rebuilt against the revised
  port budgets, had a die 163.944 um wide, because its floorplan derived the
  die from synthesis's cell area. The floorplan now holds the outline frozen
  with the RTL (commit 48827ba). The script that drove the attempt went on to
  the sign-off step after the failed layout, and that partition run was left
  running when the attempt was stopped.
- At commit 48827ba the run was stopped during the top's routing, because the
  project's floorplan check in a CI run of the same commit read ``clk``
  4.608 um from the centre of the DFI pins, against the floorplan target. The
  DFI order was changed to keep ``clk`` at the centre (commit 641adff).
- At commit 641adff the layouts were built, but the partition's sign-off
  refused its output folder, which held traceback files that the first
  attempt's sign-off process had written into it after its folder was
  cleared. Every process of the earlier attempts was ended, the clone and its
  build were deleted, and the run below started afresh at commit aa1f961,
  which differs from 641adff only in the routed picture's resolution and the
  integration notes.

Partition ``dte_bank_group``
----------------------------

8 jobs, about 35 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 245 s
    PASS  electrical   13 of 13 items passed, 246 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  corners      11 of 11 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 254 s
    PASS  routing      6 of 6 items passed, 734 s
    PASS  macros       11 of 11 items passed, 741 s
    PASS  crossings    2 of 2 items passed, 941 s
    PASS  rtl          7 of 7 items passed, 1007 s
    PASS  exceptions   3 of 3 items passed, 1044 s
    PASS  clocks       10 of 10 items passed, 1045 s
    PASS  constrained  19 of 19 items passed, 1045 s
    PASS  sdc          20 of 20 items passed, 1046 s
    PASS  bench        14 of 14 items passed, 1073 s
    PASS  coverage     3 of 3 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1457 s
    PASS  power        3 of 3 items passed, 1644 s
    PASS  gatesim      22 of 22 items passed, 1734 s
    PASS  ir           2 of 2 items passed, 1797 s
    PASS  mutants      2 of 2 items passed, 2026 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dte_bank_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_burst_interval_cycles=4 synth_cells=19290 die_area_um2=22080 core_area_um2=20809 cell_area_um2=5311.3 wire_length_um=4.0753e+05 power_mw=60.872 period_ns=0.909 setup_slack_ns=0.050924 hold_slack_ns=0.016297 timed_endpoints=33604 exceptions=4 excepted_endpoints=0 die_aspect=1.2213

Top ``dte_top``
---------------

The top's IR estimate between the two runs (``make ir-top``, the partition
at the 60.9 mW of its run)::

    VDD  worst drop 12.20 mV, 1.74% of 0.70 V
    VSS  worst drop 10.50 mV, 1.50% of 0.70 V

8 jobs, about 95 minutes, DRC most of it::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    6 of 6 items passed, 80 s
    PASS  design       14 of 14 items passed, 111 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  bench        15 of 15 items passed, 428 s
    PASS  coverage     3 of 3 items passed, 453 s
    PASS  gatesim      22 of 22 items passed, 897 s
    PASS  parasitics   3 of 3 items passed, 905 s
    PASS  electrical   13 of 13 items passed, 906 s
    PASS  slack        48 of 48 items passed, 914 s
    PASS  corners      11 of 11 items passed, 916 s
    PASS  placement    4 of 4 items passed, 930 s
    PASS  rtl          7 of 7 items passed, 1030 s
    PASS  power        4 of 4 items passed, 1263 s
    PASS  mutants      2 of 2 items passed, 1371 s
    PASS  grid         7 of 7 items passed, 1390 s
    PASS  lvs          7 of 7 items passed, 1603 s
    PASS  macros       7 of 7 items passed, 1633 s
    PASS  exceptions   3 of 3 items passed, 2055 s
    PASS  clocks       16 of 16 items passed, 2055 s
    PASS  constrained  19 of 19 items passed, 2056 s
    PASS  sdc          21 of 21 items passed, 2057 s
    PASS  ir           2 of 2 items passed, 2284 s
    PASS  routing      6 of 6 items passed, 2835 s
    PASS  drc          3 of 3 items passed, 5714 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_burst_interval_cycles=4 synth_cells=22105 die_area_um2=2.3116e+05 core_area_um2=38407 cell_area_um2=5691.2 wire_length_um=1.0191e+06 power_mw=512.09 period_ns=0.909 setup_slack_ns=0.009555 hold_slack_ns=0.016127 timed_endpoints=36326 exceptions=16 excepted_endpoints=340 max_delays_ns=0.909 die_aspect=2.1165
    SIGNOFF PASS dte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst setup path of the top ends at ``u_backdoor.bd_rsp_data[48]`` (+9.6 ps
at SS); the worst hold at FF at ``u_write_path.wr_data[370]`` (+16.1 ps). The
top's static drop is 13.0 mV on VDD and 11.0 mV on VSS; with the partition's
0.450% the two levels add to 2.31% on VDD, within the specification's 3%. DRC
read 476 of the die's 2,380 windows and found no marker in a rule that stock
blocks do not break.

Own checks
----------

``make measures`` (4 threads, about 115 minutes beside the sign-off runs),
every check passed::

    scan shift: chain 0 traced from scan_in[0] to scan_out[0], 1943 flops, parity 1: PASS
    scan shift: chain 1 traced from scan_in[1] to scan_out[1], 1943 flops, parity 1: PASS
    scan shift: chain 2 traced from scan_in[2] to scan_out[2], 1943 flops, parity 1: PASS
    scan shift: chain 3 traced from scan_in[3] to scan_out[3], 1943 flops, parity 1: PASS
    scan shift: 7772 scan flops, 7772 on chains, 0 on none, 0 on two: PASS
    scan shift: chain 0 length 1943 parity 1, 512 bits compared: PASS
    scan shift: chain 1 length 1943 parity 1, 512 bits compared: PASS
    scan shift: chain 2 length 1943 parity 1, 512 bits compared: PASS
    scan shift: chain 3 length 1943 parity 1, 512 bits compared: PASS
    SCAN SHIFT PASS
    scan shift: chain 0 traced from scan_in[0] to scan_out[0], 7772 flops, parity 0: PASS
    scan shift: chain 1 traced from scan_in[1] to scan_out[1], 7772 flops, parity 0: PASS
    scan shift: chain 2 traced from scan_in[2] to scan_out[2], 7772 flops, parity 0: PASS
    scan shift: chain 3 traced from scan_in[3] to scan_out[3], 7772 flops, parity 0: PASS
    scan shift: chain 4 traced from scan_in[4] to scan_out[4], 7772 flops, parity 0: PASS
    scan shift: chain 5 traced from scan_in[5] to scan_out[5], 7772 flops, parity 0: PASS
    scan shift: chain 6 traced from scan_in[6] to scan_out[6], 7772 flops, parity 0: PASS
    scan shift: chain 7 traced from scan_in[7] to scan_out[7], 7772 flops, parity 0: PASS
    scan shift: chain 8 traced from scan_in[8] to scan_out[8], 6930 flops, parity 0: PASS
    scan shift: chain 9 traced from scan_in[9] to scan_out[9], 125 flops, parity 1: PASS
    scan shift: 69231 scan flops, 69231 on chains, 0 on none, 0 on two: PASS
    scan shift: chain 0 length 7772 parity 0, 512 bits compared: PASS
    scan shift: chain 1 length 7772 parity 0, 512 bits compared: PASS
    scan shift: chain 2 length 7772 parity 0, 512 bits compared: PASS
    scan shift: chain 3 length 7772 parity 0, 512 bits compared: PASS
    scan shift: chain 4 length 7772 parity 0, 512 bits compared: PASS
    scan shift: chain 5 length 7772 parity 0, 512 bits compared: PASS
    scan shift: chain 6 length 7772 parity 0, 512 bits compared: PASS
    scan shift: chain 7 length 7772 parity 0, 512 bits compared: PASS
    scan shift: chain 8 length 6930 parity 0, 1354 bits compared: PASS
    scan shift: chain 9 length 125 parity 1, 8159 bits compared: PASS
    SCAN SHIFT PASS
    XCHECK PASS
    XCHECK PASS
    XCHECK PASS
    XCHECK PASS
    XCHECK PASS
    XCHECK PASS
    flat timing: mode func
    flat timing: SS setup WNS 42.5 ps, TNS 0.0 ps: PASS
    flat timing: SS hold WNS 46.2 ps, TNS 0.0 ps: PASS
    FLAT TIMING PASS
    flat timing: mode func
    flat timing: FF setup WNS 194.5 ps, TNS 0.0 ps: PASS
    flat timing: FF hold WNS 14.8 ps, TNS 0.0 ps: PASS
    FLAT TIMING PASS
    flat timing: mode func
    flat timing: TT setup WNS 140.8 ps, TNS 0.0 ps: PASS
    flat timing: TT hold WNS 22.9 ps, TNS 0.0 ps: PASS
    FLAT TIMING PASS
    flat timing: mode shift
    flat timing: SS setup WNS 548.0 ps, TNS 0.0 ps: PASS
    flat timing: SS hold WNS 45.9 ps, TNS 0.0 ps: PASS
    FLAT TIMING PASS
    flat timing: mode shift
    flat timing: FF setup WNS 706.3 ps, TNS 0.0 ps: PASS
    flat timing: FF hold WNS 16.9 ps, TNS 0.0 ps: PASS
    FLAT TIMING PASS
    flat timing: mode shift
    flat timing: TT setup WNS 650.8 ps, TNS 0.0 ps: PASS
    flat timing: TT hold WNS 27.7 ps, TNS 0.0 ps: PASS
    FLAT TIMING PASS
    clock insertion: placement  sinks   min late   max late  min early     status
    clock insertion: top      6934      526.7      549.9      457.8       PASS
    clock insertion: SS insertion 549.9 ps at u_backdoor.part_req_data[156]$_DFF_P_/CLK (limit 590 ps): PASS
    clock insertion: SS core skew 75.6 ps (limit 100 ps): PASS
    CLOCK INSERTION PASS
    clock insertion: placement  sinks   min late   max late  min early     status
    clock insertion: top      6934      338.6      359.6      295.2       PASS
    clock insertion: FF insertion 359.6 ps at u_backdoor.response_word[1][12]$_DFFE_PP_/CLK (limit 590 ps): PASS
    clock insertion: FF core skew 45.6 ps (limit 100 ps): PASS
    CLOCK INSERTION PASS
    clock insertion: placement  sinks   min late   max late  min early     status
    clock insertion: top      6934      407.5      429.5      354.8       PASS
    clock insertion: TT insertion 429.5 ps at u_backdoor.part_req_data[156]$_DFF_P_/CLK (limit 590 ps): PASS
    clock insertion: TT core skew 53.7 ps (limit 100 ps): PASS
    CLOCK INSERTION PASS
    slvt share: partition: 793 of 31064 cells, 2.55% (limit 28%): PASS
    slvt share: top: 0 of 38990 cells, 0.00% (limit 28%): PASS
    slvt share: design (8 partitions and top): 6344 of 287502 cells, 2.21% (limit 28%): PASS
    SLVT SHARE PASS

Clock insertion
---------------

The plan gives the top 300 ps to the partition clock pins and 530 ps to any
flop, within the 590 ps cap. On this layout the flow reads 323.5 to 329.0 ps
at the partition pins (extracted, SS), and flat timing reads 549.9 ps at the
spine's worst flop and 523.5 to 527.8 ps in the eight placements, with
75.6 ps of skew at SS and 45.6 ps at FF. The cap holds in every placement and
the partitions' flops meet the plan's 530 ps; the spine's flops miss it by up
to 20 ps and the partition pins the 300 ps share by up to 29 ps.

Run grid-top-3 read 273.3 to 286.7 ps and 475.7 ps on the same grid, with the
old partition and ``clk`` 4.5 um south of the spine's centre. Here the tree
builder makes one level more (12 against 11): a root buffer 12 um east of the
trunk's end drives the two halves, where grid-top-3 split at the trunk's end,
and every sink arrives about 40 ps later (274.6 ps against 231 to 239 ps at
the partition pins already at the clock-tree step). The trunk itself keeps its
M6 line between the M8 straps in both. Which of the two changes (the
partition's new view, with its clock pin at 6.7 fF, or the DFI order) moved
the tree builder was not isolated. Building the first split by hand at the
trunk's end, as the trunk is built, is the next step.
