DDR5-4800 grade: closure at 833 ps
==================================

The grade lays out release 1.0's synthesized netlists (19,453 partition cells
and 22,105 top cells) at 833 ps, with the grade's constraints and settings
(``make GRADE=4800``). Each run below rebuilt the partition, the top or both
from the stage that changed, with the router pinned to 4 threads. The
figures are the flow's own, at SS for setup and FF for hold, unless a line
says sign-off. Rows g4800-1 to g4800-5 of ``runs.csv`` hold them.

First layout, SLVT open to repair (g4800-1)
-------------------------------------------

The 1.0 settings were kept apart from the cells kept out of repair: SLVT was
opened to timing repair at both levels, which swaps it into the failing cones
at the same footprint. The partition placed at +34.1 ps (1.0 at 909 ps:
+77.7 ps) with 1,756 SLVT cells, and routed at +0.8 ps and 12.6 ps of hold.
Its worst paths were ``cfg_rdata`` and ``viol_*`` outputs, each a flop, a
hold buffer of 35 ps and an output inverter::

    cfg_rdata[31]$_SDFFE_PP0P_/CLK   184.1   (reference register 158.4 late)
    hold13784/Y (BUFx2_ASAP7_75t_R)   35.4
    _19940_/Y (INVx1_ASAP7_75t_SL)    32.3
    slack                              0.8

The top placed at +1.4 ps with 3,530 SLVT cells and ended at -3.6 ps after
the ECO, from +8.3 ps before it. The three misses were backdoor request
inputs, whose ECO hold buffers took the setup slack::

    bd_req_data[49] (in)              24.7   port net 19.2 fF, 138 um of M7
    rebuffer390/Y (BUFx2_ASAP7_75t_R) 77.8
    _32454_/Y (AO32x1_ASAP7_75t_L)    41.4
    hold30425, hold30426, hold31829  101.1
    library setup time                13.4
    slack                             -3.6

The capture register's clock arrives 51.2 ps before the reference register's
late clock, which the budget's input delay counts from: 5% of derate each way
on about 430 ps of insertion, with no pessimism removal on an input delay.
The input buffers already stand within 8 um of their pins' x position at the
spine's north edge, as the design review's DR-15 asks, so placement had no
further distance to win.

More repair aim and a setup step in the ECO (g4800-2)
-----------------------------------------------------

The partition's setup aim went from 10 to 30 ps, and the top's ECO got a
setup repair by sizing and Vt swap after its hold repair, with hold repaired
again after it. The partition routed at +8.1 ps and 16.5 ps of hold. Its
timing views changed, and the top's backdoor response inputs, which fan out
from ``bd_rsp_ready`` to 160 response registers, then missed by 17.8 ps. Their
outputs to ``bd_rsp_*`` had 64.6 ps of slack.

Useful skew on the response registers (g4800-3)
-----------------------------------------------

One buffer in front of the response registers' clock pins on each of their 13
leaf nets moves slack from their outputs to their inputs. With a BUFx4 the
response inputs came to -1.9 ps, but the registers stood 50 ps after the mean
of the top's flops (523.0 ps against 472.9 ps), more than the 20 ps meant.
The ECO's input hold margin went from 25 to 15 ps, and the request inputs
then missed by 17.8 ps at ``bd_req_data[77]``, whose port net read 28.4 fF.
Its two hold buffers were no longer needed: the final timing read 52.0 ps of
hold at FF with them.

Hold margin and buffer removal (g4800-4)
----------------------------------------

The top's hold aim before the ECO went from 20 to 10 ps, the ECO's setup step
may also remove buffers, and the skew buffer became a BUFx12f in SLVT (496.1
ps to the latest flop). The flow ended at +3.5 ps and 10.3 ps of hold. Sign-off's
slack check on this layout (``--only slack``) read -7.7 ps at
``bd_req_data[140]``, 7 of 17,788 endpoints short by 18.1 ps in all, and
9.8 ps of hold. Its reference register's clock is 15.6 ps later than the
flow's (``u_backdoor.response_word[1][150]`` at 488.0 ps against
``u_scheduler.launch_valid[5]`` at 472.4 ps), and its port net delay 17 ps
longer. The same sign-off session read at least 24.2 ps of hold at FF on
every request input, so the ECO's input hold margin was over-provisioned.

``make GRADE=4800 port-budgets`` on this layout read the top's need against
the budgets derived from release 1.0 and failed on six groups::

    port budgets: wr_*          inp       520.9      487.0       33.9  FAIL: over its budget
    port budgets: rst_n         inp       370.7      367.0        3.7  FAIL: over its budget
    port budgets: rd_*          out       426.6      304.0      122.6  FAIL: over its budget
    port budgets: bd_req_ready  out       538.1      459.0       79.1  FAIL: over its budget
    port budgets: bd_rsp_*      out       645.6      622.0       23.6  FAIL: over its budget
    port budgets: viol_*        out       665.1      664.0        1.1  FAIL: over its budget

The top is timed against the partition's timing views, not its budgets, so
its repair stops where a path meets timing and leaves the rest of a
partition's slack to its own side. Groups where the partition is fast (``rd_*``
had 304.9 ps of its own slack) grow the most. The port budget record gives
the revision that followed.

Budgets revised, fifth layout (g4800-5)
---------------------------------------

The partition's budgets were revised once from the fourth layout's flat
needs: each group's need rounded up to 1 ps, plus the 30 ps margin, plus half
of what the partition's own slack would keep beyond that, so that both sides
share a group's surplus. The port budget record gives the table. The
partition's hold aim went from 20 to 12 ps, because a 20 ps aim put a hold
buffer of 35 to 41 ps at SS on each ``cfg_rdata`` and ``viol_*`` output, and
the ECO added no hold margin of its own on the top's core inputs (15 ps
before), with a setup aim of 35 ps.

.. list-table:: Flow figures of each layout (ps)
   :header-rows: 1

   * - Layout
     - Partition setup SS
     - Partition hold FF
     - Top setup SS
     - Top hold FF
     - Top's worst path
   * - g4800-1
     - +0.8
     - 12.6
     - -3.6
     - 17.1
     - ``bd_req_data[49]``
   * - g4800-2
     - +8.1
     - 16.5
     - -17.8
     - 17.9
     - ``bd_rsp_ready``
   * - g4800-3
     - (g4800-2)
     - (g4800-2)
     - -17.8
     - 11.6
     - ``bd_req_data[77]``
   * - g4800-4
     - (g4800-2)
     - (g4800-2)
     - +3.5
     - 10.3
     - ``bd_rsp_ready``
   * - g4800-5
     - +0.8
     - 6.3
     - +31.2
     - 10.2
     - ``bd_rsp_ready``

Sign-off's slack check (``--only slack``) on the fifth layout passed at both
levels::

    dte_bank_group_4800  PASS  slack  36 of 36 items passed  setup_slack_ns=0.01232 hold_slack_ns=0.007758
    dte_top_4800         PASS  slack  48 of 48 items passed  setup_slack_ns=0.009035 hold_slack_ns=0.009904

Sign-off reads the top's setup 22 ps below the flow, where it read 16 ps
below at release 1.0. The flow and sign-off pick different reference
registers for the port budgets, and sign-off's own extraction gives the long
M7 port nets more capacitance.

``make GRADE=4800 port-budgets`` on this layout read every group within its
revised budget, the least margin 81.8 ps at ``bd_req_*``, and the partition's
own session met every budget, the least slack 10.9 ps at ``bd_rsp_*``::

    port budgets: bd_req_*      inp       500.2      582.0      -81.8  within
    port budgets: viol_*        out       601.8      699.0      -97.2  within
    partition ports: bd_rsp_*       out            10.9 bd_rsp_data[127]               47.8 bd_rsp_data[125]
    PORT BUDGETS PASS

The insertion stays within the plan's shares: 256.4 to 278.8 ps to the
partition pins and 484.6 ps to the top's latest flop at SS (flow). Cells and
SLVT of the fifth layout, from ``scripts/slvt_share.py``:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - SLVT
   * - Partition, release 1.0 (closing-2)
     - 30,840
     - 5292.1
     - 824 (2.67%)
   * - Partition, DDR5-4800
     - 29,717
     - 5152.3
     - 2,838 (9.55%)
   * - Top, DDR5-4800
     - 34,089
     -
     - 6,571 (19.28%)
   * - Design, DDR5-4800
     - 271,825
     -
     - 29,275 (10.77%)

The partition places at 55.6% utilization, as release 1.0's does, and its
floorplan at 54.3%, because the grade lays out the same synthesized netlist.

Full sign-off of the fifth layout (g4800-signoff-1)
---------------------------------------------------

``make GRADE=4800 signoff-grade SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran
the full sign-off of both levels on layout g4800-5 in the working build,
with the top's IR estimate between them and the grade's own checks beside
them. It recorded both levels' figures in ``runs/signoff.csv``::

    SIGNOFF FAIL dte_bank_group_4800 (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dte_top_4800 (not signed off): 28 passed; failed: gatesim, levels; not applicable: antenna, rebuilt, faults, record
    own checks of grade 4800 passed

Every timing, layout, power, IR, DRC, LVS, mutant and bench check passed at
both levels. The one failure is the gate-level run ``registers`` from
random start seed 2, on the synthesized and the final netlist of each
level::

    fail final/test=registers: fails from seed2: %Error: dte_tb.sv:98: Assertion failed in dte_tb.fail: cycle 4318: model: refresh debt of bank 0 reached the postponement limit at cycle 4318

The same run fails the same way on the RTL at 833 ps from that start, and
passes on the RTL at 909 ps and from the other starts at 833 ps (all ones,
seeds 1 and 3 to 10, run with the sign-off's RTL bench). This record
first gave the reset refresh interval as the cause; diagnostic builds after
run release-1.1 showed that it is not: the run's register sweep writes the
random value 0 to ``REF_POSTPONE`` at 833 ps from this start, and the
reference model's first refresh step after reset finds the debt at that
limit and flags the bench's stimulus (``runs/release_1_1.rst``). The RTL, testbench and model are
release 1.0's and stay unchanged for the grade, so no layout can mend it. It
stands in ``signoff/pending`` for both levels, and the top's ``levels`` check
failed only because the partition's run said FAIL.

.. list-table:: Sign-off figures, DDR5-4800 (run g4800-signoff-1)
   :header-rows: 1

   * - Figure
     - ``dte_bank_group_4800``
     - ``dte_top_4800``
   * - Setup at SS (func)
     - +12.3 ps at the ``bd_rsp_data[127]`` budget
     - +9.0 ps, ``bd_req_data[126]``
   * - Hold at FF
     - +7.8 ps
     - +9.9 ps
   * - Static IR drop, VDD and VSS
     - 0.349%, 0.387%
     - 2.039%, 1.724%
   * - Power
     - 66.78 mW
     - 562.41 mW
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC
     - pass, 48 windows
     - pass, 476 windows
   * - Bench's RTL runs
     - 49.9 s
     - 45.7 s

The grade's own checks on the same build all passed: scan shift at both
levels, the reset X checks, flat timing in both modes (SS setup +45.4 ps and
hold +13.2 ps, FF hold +8.5 ps, shift SS setup +375.9 ps), clock insertion
(484.8 ps at SS to the worst flop, a useful-skew response register; 440.3 to
463.3 ps into the eight placements; core skew 85.9 ps at SS, 39.0 ps at FF,
52.1 ps at TT), SLVT share (10.77% of the design), the floorplan check,
launch to first beat at 833 ps (7 cycles in all 32 banks), the port budgets
and the views read check.

Release run (release-1.1)
-------------------------

``make signoff`` from a clean checkout of commit d0b6cd1 laid out the grade
again from release 1.0's netlists and gave both grade levels SIGNOFF OPEN
with the same figures as g4800-signoff-1 (every record check equal), the
same single open item, and the grade's own checks passing. Its record is
``runs/release_1_1.rst``.
