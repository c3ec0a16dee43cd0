Release run release-1.2.1: both grades from a clean checkout
============================================================

One ``make signoff SIGNOFF_GRADES="1100 4800" SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 13d7608 with an empty
``build/`` and an empty home folder, in a clean environment (only ``PATH``,
``PYTHON_EXE``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PDK`` set), with the locked
limits beside the clone so that the lock check had them to compare. With
``--record`` each level wrote its figures to the clone's ``runs/signoff.csv``
instead of comparing them, since both tops are new layouts; that file is the
one committed with this record. The ECO 1 top was not in the run. It ran from
05:29 to 08:15 on 2026-12-23 (166 minutes).

Make first built the 1,100 MHz grade from the RTL (synthesis, the
partition's flow and views, the top's flow with its ECO, GDS and views) in
6 minutes at 4 threads. The grades then ran one after the other, each in a
make of its own with its log in ``build/``: the 1,100 MHz grade's partition
sign-off, the top's IR estimate and the top's sign-off, with its own checks
(``make own-checks``) beside them, from 05:35 to 06:55; then the DDR5-4800
grade laid out the same synthesized netlists (partition and top) and ran the
same steps, from 06:55 to 08:15.

Verdicts
--------

From the end of the make log::

    == grade 1100
    SIGNOFF PASS dte_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks of grade 1100 passed
    grade 1100: sign-off and own checks passed
    == grade 4800
    SIGNOFF PASS dte_bank_group_4800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dte_top_4800: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks of grade 4800 passed
    grade 4800: sign-off and own checks passed

Final DEF files (SHA-256):

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - Against release 1.2
   * - ``dte_bank_group``
     - ``7f32c1de11a7b471eda3d5307ff9d5ec4127109aa0928f92a2cc47d7c6e51fc1``
     - equal
   * - ``dte_top``
     - ``09ca4348c93ac2e68307eb233964e80d7f61de95a34dca5f64d4366fd3599af9``
     - new layout (held-4)
   * - ``dte_bank_group_4800``
     - ``2b06e7bee004e79b7b5a7bd10111723f3cb71a570a136982183308ae79ee8f1c``
     - equal
   * - ``dte_top_4800``
     - ``1741bcff880cadd161d3886ffd62075b30580d79e73205e84ff36ab9fc090124``
     - new layout (held-4)

The partitions' recorded figures came out equal to release 1.2's. The tops'
DEF files equal those of the layout runs held-4 in ``runs/held.rst``.

Check lines of the 1,100 MHz top, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 92 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  bench        16 of 16 items passed, 377 s
    PASS  placement    4 of 4 items passed, 416 s
    PASS  rtl          7 of 7 items passed, 467 s
    PASS  parasitics   3 of 3 items passed, 471 s
    PASS  electrical   13 of 13 items passed, 476 s
    PASS  slack        48 of 48 items passed, 479 s
    PASS  corners      11 of 11 items passed, 479 s
    PASS  coverage     3 of 3 items passed, 504 s
    PASS  gatesim      24 of 24 items passed, 668 s
    PASS  lvs          7 of 7 items passed, 677 s
    PASS  grid         7 of 7 items passed, 810 s
    PASS  exceptions   3 of 3 items passed, 840 s
    PASS  constrained  19 of 19 items passed, 840 s
    PASS  clocks       16 of 16 items passed, 840 s
    PASS  sdc          21 of 21 items passed, 841 s
    PASS  power        4 of 4 items passed, 922 s
    PASS  macros       7 of 7 items passed, 998 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  routing      6 of 6 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 2263 s
    PASS  drc          3 of 3 items passed, 3317 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Check lines of the DDR5-4800 top, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 241 s
    PASS  placement    4 of 4 items passed, 254 s
    PASS  frozen       2 of 2 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  crossings    6 of 6 items passed, 274 s
    PASS  rtl          7 of 7 items passed, 436 s
    PASS  grid         7 of 7 items passed, 482 s
    PASS  macros       7 of 7 items passed, 598 s
    PASS  power        4 of 4 items passed, 602 s
    PASS  parasitics   3 of 3 items passed, 603 s
    PASS  electrical   13 of 13 items passed, 604 s
    PASS  slack        48 of 48 items passed, 607 s
    PASS  corners      11 of 11 items passed, 610 s
    PASS  lvs          7 of 7 items passed, 702 s
    PASS  gatesim      24 of 24 items passed, 800 s
    PASS  constrained  19 of 19 items passed, 934 s
    PASS  clocks       16 of 16 items passed, 934 s
    PASS  exceptions   3 of 3 items passed, 934 s
    PASS  sdc          21 of 21 items passed, 934 s
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  routing      6 of 6 items passed, 1404 s
    PASS  mutants      2 of 2 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 2965 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Figures
-------

.. list-table:: Tops, from the sign-off reports and the own checks of the run
   :header-rows: 1

   * - Figure
     - ``dte_top``
     - ``dte_top_4800``
   * - setup at SS, functional mode (sign-off)
     - +16.7 ps, ``bd_rsp_ready`` into ``u_backdoor.bd_rsp_data[105]``
     - +8.5 ps, ``bd_req_data[159]`` into ``u_backdoor.request_data[159]``
   * - hold at FF (sign-off)
     - +18.5 ps, ``u_backdoor.request_data[103]`` into ``issue_data[89]``
     - +3.1 ps, ``dfi_wrdata_p0[58]`` into ``u_write_path.input_p0[58]``
   * - shift mode at SS (sign-off)
     - setup +354.4 ps
     - setup +355.8 ps
   * - IR drop (sign-off)
     - 1.862% VDD, 1.573% VSS
     - 2.040% VDD, 1.724% VSS
   * - power (sign-off, run ``workload`` at TT)
     - 513.5 mW
     - 562.4 mW
   * - mutants (sign-off)
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - DRC (sign-off)
     - 476 of 2,380 windows read, no judged marker
     - 476 of 2,380 windows read, no judged marker
   * - flat timing, setup at SS and hold at FF (own)
     - +33.2 ps and +15.5 ps
     - +29.4 ps and +7.3 ps
   * - insertion at SS to the worst flop, core skew at SS (own)
     - 497.8 ps, 95.5 ps
     - 463.6 ps, 82.2 ps
   * - partition clock pins at SS (flow, extracted)
     - 254.2 to 270.7 ps
     - 238.7 to 249.0 ps
   * - port budgets (own)
     - every group within, the least by 34.7 ps (``scan_out*``)
     - every group within, the least by 136.2 ps (``viol_*``)
   * - SLVT share (own)
     - top 0.01% (3 of 36,715 cells), design 2.33%
     - top 21.10%, design 11.01%

Excerpt of ``make port-budgets`` at 1,100 MHz::

    port budgets: cmd*          inp       397.1      527.0     -129.9  within
    port budgets: launch_valid  inp       330.6      477.0     -146.4  within
    port budgets: wr_*          inp       368.3      522.0     -153.7  within
    port budgets: bd_req_*      inp       483.7      598.0     -114.3  within
    port budgets: cfg_*         inp       380.6      524.0     -143.4  within
    port budgets: rst_n         inp       244.3      415.0     -170.7  within
    port budgets: rd_*          out       278.3      355.0      -76.7  within
    port budgets: bd_req_ready  out       323.7      496.0     -172.3  within
    port budgets: bd_rsp_*      out       553.4      655.0     -101.6  within
    port budgets: cfg_rdata     out       510.0      616.0     -106.0  within
    port budgets: viol_*        out       608.8      687.0      -78.2  within
    port budgets: scan_in*      inp       391.5      462.0      -70.5  within
    port budgets: scan_out*     out       504.3      539.0      -34.7  within
    PORT BUDGETS PASS

Excerpt of ``make GRADE=4800 port-budgets``::

    port budgets: cmd*          inp       367.4      541.0     -173.6  within
    port budgets: launch_valid  inp       330.1      530.0     -199.9  within
    port budgets: wr_*          inp       366.7      553.0     -186.3  within
    port budgets: bd_req_*      inp       435.3      582.0     -146.7  within
    port budgets: cfg_*         inp       376.7      555.0     -178.3  within
    port budgets: rst_n         inp       283.1      508.0     -224.9  within
    port budgets: rd_*          out       259.0      532.0     -273.0  within
    port budgets: bd_req_ready  out       398.0      594.0     -196.0  within
    port budgets: bd_rsp_*      out       502.3      676.0     -173.7  within
    port budgets: cfg_rdata     out       502.9      676.0     -173.1  within
    port budgets: viol_*        out       562.8      699.0     -136.2  within
    port budgets: scan_in*      inp       386.0      529.0     -143.0  within
    port budgets: scan_out*     out       363.1      636.0     -272.9  within
    PORT BUDGETS PASS
