Final sign-off runs
===================

One full run of ``signoff run CONFIG -j N --record`` on each level's final
layout, the partition first (runs signoff-bg-final and signoff-top-final in
``runs.csv``). The lines below are the runs' verdict lines, copied by hand
from their logs with long lines cut; their figures went to ``runs/signoff.csv``.

Partition ``dte_bank_group``
----------------------------

Layout of the flow at commit 9e505ba, judged with the configuration of commit
b95ded1, 4 jobs, about 60 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  placement    4 of 4 items passed, 217 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  parasitics   3 of 3 items passed, 661 s
    PASS  electrical   13 of 13 items passed, 662 s
    PASS  slack        36 of 36 items passed, 662 s
    PASS  corners      11 of 11 items passed, 662 s
    PASS  crossings    2 of 2 items passed, 1140 s
    PASS  power        3 of 3 items passed, 1353 s
    PASS  bench        13 of 13 items passed, 1390 s
    PASS  exceptions   3 of 3 items passed, 1482 s
    PASS  clocks       10 of 10 items passed, 1483 s
    PASS  constrained  19 of 19 items passed, 1483 s
    PASS  sdc          20 of 20 items passed, 1485 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  routing      6 of 6 items passed, 1811 s
    PASS  coverage     3 of 3 items passed, 1844 s
    PASS  macros       11 of 11 items passed, 2012 s
    PASS  rtl          7 of 7 items passed, 2193 s
    PASS  gatesim      20 of 20 items passed, 2804 s
    PASS  drc          3 of 3 items passed, 2980 s
    PASS  mutants      2 of 2 items passed, 3421 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dte_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top ``dte_top``
---------------

Layout of run eco-top-2 (flow of commit c00c631), judged with the pending
list that then held no row of the top, 8 jobs, about 100 minutes, of which
DRC took 50. The rows for ir and drc went into ``signoff/pending`` after this
run, with the figures below; the run has not been repeated with them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  design       14 of 14 items passed, 101 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  crossings    6 of 6 items passed, 285 s
    PASS  placement    4 of 4 items passed, 550 s
    PASS  bench        14 of 14 items passed, 678 s
    PASS  gatesim      20 of 20 items passed, 867 s
    PASS  coverage     3 of 3 items passed, 888 s
    PASS  rtl          7 of 7 items passed, 963 s
    PASS  electrical   13 of 13 items passed, 1088 s
    PASS  parasitics   3 of 3 items passed, 1088 s
    PASS  slack        48 of 48 items passed, 1094 s
    PASS  corners      11 of 11 items passed, 1098 s
    PASS  grid         7 of 7 items passed, 1200 s
    PASS  power        4 of 4 items passed, 1332 s
    PASS  lvs          7 of 7 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 1650 s
    PASS  macros       7 of 7 items passed, 1651 s
    PASS  exceptions   3 of 3 items passed, 1949 s
    PASS  constrained  19 of 19 items passed, 1950 s
    PASS  clocks       16 of 16 items passed, 1950 s
    PASS  sdc          21 of 21 items passed, 1954 s
    FAIL  ir           0 of 2 items passed, 2390 s
            fail drop/VDD: 5.2537 % (at most 2.5), 36.8 mV at u_bg3 (611.194, 248.928)
            fail drop/VSS: 4.6793 % (at most 2.5), 32.8 mV at u_bg5 (261.906, 61.67)
    PASS  routing      6 of 6 items passed, 2736 s
    FAIL  drc          3 of 7 items passed, 5780 s
            fail rule/M6.W.2: 887 of 'Max. vertical width of M6 : 640nm' at (299.43, 167.94) in dte_top, (304.83, 167.94) in dte_top, (302.13, 173.34) in dte_top and 884 more; stock blocks have none
            fail rule/M7.W.2: 377 of 'Max. horizontal width of M7 : 640nm' at (298.08, 323.43) in dte_top, (514.08, 199.23) in dte_top, (514.08, 131.25) in dte_top and 374 more; stock blocks have none
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (353.71, 143.24) in dte_top; stock blocks have none
            fail rule/V6.S.1-2-3: 3781 of 'Min. spacing between V6 : 45nm' at (298.56, 323.43) in dte_top, (297.60, 323.43) in dte_top, (298.56, 323.32) in dte_top and 3778 more; stock blocks have none (in the grid's via arrays, give add_pd
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dte_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record
