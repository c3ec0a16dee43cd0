Mended top RTL: violation log, AP_n and register read across a core reset
=========================================================================

Release 1.2's top RTL had three defects, each mended at its cause:

* The violation log took one held violation a cycle, so a source that
  reported in two cycles in a row while another source held the log's cycle
  was refused and counted as overflow with the log empty. The log now takes
  every held violation that it has room for in one cycle
  (``rtl/top/dte_violation_log.sv``), and a source's register is refused
  only while the log has no room.
* A RD or WR with AP_n = 0 that was dropped for an overlapping burst gave
  BAD_COMMAND from the checker and READ_OVERLAP or WRITE_OVERLAP from its
  own path. The checker now takes BAD_COMMAND only for an executed command.
* The register request's synchroniser was cleared by ``rst_n``, so the core
  withdrew a completion one cycle after raising it and, after the reset,
  performed the read again and reloaded the held read word while the
  ``reg_clk`` side could be capturing it. The request now crosses without
  the core reset, and a raised completion and its word are kept through a
  core reset until the register side drops its request.

The partitions' RTL did not change, and their final DEF files from the
rebuild equal release 1.2's by SHA-256 at both grades (``7f32c1de...51fc1``
and ``2b06e7be...ee8f1c``). Both grades' tops were laid out again from the
mended netlist.

Testbench
---------

Each defect has a case that failed on the sources before the mend (commit
5ac069b's parent, with the bridge's two new assertions copied in) and passes
after it:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Before the mend
   * - ``log_hold``
     - three REF_OPEN reports (group 0 bank 0, group 1 banks 0 and 1) from an
       empty log, the same with tRAS from a PREab, and a BAD_COMMAND with
       stray write phases in two DFI cycles in a row
     - ``log holds 2 entries and overflow 1, expected 3 and 0``
   * - ``cases``
     - a RD and a WR with AP_n = 0 dropped for an overlap with tCCD met
     - ``log holds 4 entries and overflow 0, expected 2 and 0``, then
       ``unexpected log entry class 29``
   * - ``resets``
     - T_REFI read across a 400 ps ``rst_n`` pulse started at 33 points,
       250 ps apart, around the core's completion; each read gives the old
       value or the reset value (10 and 23 after the mend)
     - ``dte_register_bridge.sv:141: Assertion failed`` (a raised completion
       withdrawn while ``request_level`` is high), from the 14th point on

The assertions in the bridge hold in every RTL run. A zero-delay simulation
shows no torn word, since the tear comes from the crossing's timing, so the
assertion on the completion is the test of that mend. With the new cases
every run passed on the RTL from the default start in 24.4 s in all, and
from random starts 1 to 8 at 909 and 833 ps (192 runs, ``make bench-starts``
with those starts).

Top layouts
-----------

Runs mend-1 to mend-5 laid out both tops at 4 threads. The flow's figures
are its final report at SS; sign-off's are ``signoff run --only
slack,electrical`` on the same DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - 1,100 MHz flow setup, hold (ps)
     - 1,100 MHz sign-off setup
     - DDR5-4800 flow setup, hold (ps)
     - DDR5-4800 sign-off setup
   * - mend-1
     - mended RTL (5ac069b)
     - -40.1, 13.7
     -
     - +17.4, 10.3
     -
   * - mend-2
     - clear registered in the log
     - -13.2, 18.4
     -
     - -10.9, 10.3
     -
   * - mend-3
     - log ranks from the holding registers alone (6328f19)
     - +9.3, 16.5
     - -11.7
     - -14.1, 10.4
     -
   * - mend-4b
     - DDR5-4800 skew buffer BUFx12f in LVT
     -
     -
     - +2.6, 10.4
     - -9.0
   * - mend-4e
     - 1,100 MHz ECO with 15 ps of input hold margin
     - +12.3, 16.5
     - -4.9
     -
     -
   * - mend-4f
     - 1,100 MHz hold repair keeps 25 ps of setup
     - +13.3, 16.5
     - +0.8
     -
     -
   * - mend-4j
     - 1,100 MHz hold repair keeps 35 ps of setup
     - +14.3, 16.5
     - +3.7
     -
     -
   * - mend-4m
     - DDR5-4800 skew buffer BUFx4f in LVT, hold repair keeps 25 ps
     -
     -
     - +17.3, 10.0
     - +5.9, electrical failed
   * - mend-5
     - 4j and 4m with the test enables repaired in the ECO (2ba3500)
     - +5.5, 16.5
     - +3.0
     - +17.3, 10.0
     - +6.9

mend-1 missed by 40.1 ps from ``u_bridge.access_addr[2]`` through the
register decode's clear into the log's room count and the entries' clock
gate enables (24 stages). The log registers the clear (mend-2), and the
count path then missed by 13.2 ps from ``u_log.count[3]``, because the room
test was chained through every source. Ranking each held violation from the
holding registers alone, and writing an entry when its offset from the tail
is below the number taken, closed the log (mend-3): 22,532 cells after
synthesis, 427 more than release 1.2's top.

Sign-off then read the 1,100 MHz top 21 ps below the flow, at -11.7 ps on
``bd_req_data[152]``::

    0.5000    1.0428 v input external delay
    0.0844    1.1884 v rebuffer9208/Y (BUFx4_ASAP7_75t_R)
    0.0515    1.2399 v _33677_/Y (AO32x1_ASAP7_75t_R)
    0.0418    1.2817 v hold21939/Y (BUFx4_ASAP7_75t_R)
    0.0303    1.3120 v hold21940/Y (BUFx2_ASAP7_75t_R)
    0.0394    1.3514 v hold23381/Y (BUFx4_ASAP7_75t_R)
                                       -0.0117   slack (VIOLATED)

Its budget counts from ``u_log.hold_class[4][3]`` at 542.8 ps, where the
flow's reference register stands at 511.4 ps, and the ECO's hold repair had
taken the path's setup to zero in the flow's view. The ECO's sizing step
alone (mend-4c) gave the same -11.7 ps. Keeping 35 ps of setup through the
hold repair gave +3.7 ps (mend-4j).

The DDR5-4800 top missed in the flow on ``bd_rsp_ready``, whose 160 response
registers take it through an eight-stage enable tree behind a 27 fF port
net. Their outputs kept 64.3 ps, so a slower skew buffer moves more of that
slack to the inputs: a BUFx4f in LVT gave +17.3 ps in the flow and +5.9 ps
at sign-off (mend-4m). A BUFx12f in RVT gave -2.3 ps in the flow (mend-4a
and 4i).

mend-4m failed sign-off's electrical check: 113 scan enable pins over the
320 ps slew limit, the worst 374.8 ps at ``u_backdoor.dispatch_addr[1]/SE``
behind a BUFx2 driving 40 of them, which the flow's estimate at the clock
tree had put inside its margin. The ECO now repairs the test enables again on
extracted wires. In mend-5 the 1,100 MHz top's flow slack fell to +5.5 ps,
and sign-off read +3.0 ps.

Final DEF files of mend-5: ``dte_top`` ``18ff72ba...ac9c``, ``dte_top_4800``
``c8bf96a1...2164``.

The tries that the table leaves out (mend-4a, 4c, 4h, 4i, 4k and 4l) are
listed in ``runs/runs.csv``.

Sign-off
--------

The partitions' sign-off runs signoff-mend-bg-1100 and signoff-mend-bg-4800
(``--record``) passed, 28 and 29 checks, with their recorded figures
unchanged. The tops' runs signoff-mend-1100 and signoff-mend-4800
(``--record``, commit 55cffac) passed, 29 and 30 checks, with 27 of 30
mutants caught at each grade. Survivor 15 inverted group bit 1 of partition
4's violation on its way into log entry 6; no run wrote a violation of that
group into that entry. Run ``log_hold`` now has all eight partitions report
in one cycle at each of the eight tail positions (commit 150e9b3), and that
case fails with the mutant put in by hand. The tops' sign-off then ran again
on that testbench, without ``--record``, so that its record check compares
the figures (runs signoff-mend-1100-2 and signoff-mend-4800-2).

signoff-mend-1100-2, ``dte_top``::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        48 of 48 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It caught 28 of 30 mutants (survivors 6 and 17, release 1.2's known pair)
and 20 of 20 in control logic.

Own checks
----------

``make own-checks`` on the same build passed at both grades apart from the
port budgets (runs own-mend-1100 and own-mend-4800). Flat timing met every
path, at +15.4 ps setup and 15.5 ps hold (1,100 MHz) and +33.3 ps and
5.5 ps (833 ps). The tops' new placement moved their needs at the partition
ports, which the top's flow does not time against the budgets::

    port budgets: group         dir   need (ps)     budget       over  verdict
    port budgets: cmd*          inp       636.6      527.0      109.6  FAIL: over its budget
    port budgets: cfg_*         inp       555.3      524.0       31.3  FAIL: over its budget
    port budgets: bd_req_ready  out       546.7      496.0       50.7  FAIL: over its budget
    port budgets: bd_rsp_*      out       725.8      655.0       70.8  FAIL: over its budget
    port budgets: cfg_rdata     out       659.8      616.0       43.8  FAIL: over its budget
    port budgets: scan_out*     out       650.6      539.0      111.6  FAIL: over its budget

At 833 ps only ``bd_req_*`` is over, by 3.2 ps. These misses are open; the
list of allowed overruns was not widened.

signoff-mend-4800-2, ``dte_top_4800``::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS dte_top_4800: 31 passed; not applicable: antenna, rebuilt, faults

It too caught 28 of 30 mutants (survivors 6 and 17) and 20 of 20.
