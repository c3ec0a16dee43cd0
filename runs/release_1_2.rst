Release run release-1.2: both grades from a clean checkout
==========================================================

One ``make signoff SIGNOFF_JOBS=6`` from a fresh clone of commit 95ea8ef
with an empty ``build/`` and an empty home folder, in a clean environment
(only ``PATH``, ``PYTHON_EXE``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``TMPDIR`` set), with the locked limits beside the clone so that the lock
check had them to compare, and without ``--record``, so that each level's
record check compared its figures with ``runs/signoff.csv``. It ran from
00:53 to 03:24 on 2026-12-22 (151 minutes).

Make first built the 1,100 MHz grade from the RTL (synthesis, the
partition's flow and views, the top's flow with its ECO, GDS and views) in
about 16 minutes at 4 threads. The grades then ran one after the other, each
in a make of its own with its log in ``build/``: the 1,100 MHz grade's
partition sign-off, the top's IR estimate and the top's sign-off, with its
own checks (``make own-checks``) beside them, from 01:09 to 02:02; then the
DDR5-4800 grade laid out the same synthesized netlists (partition and top)
and ran the same steps, from 02:02 to 03:24.

A first try, release-1.2-try1 (commit be14101, 2026-12-21 23:27 to 00:38),
ran the two grades side by side, as release 1.1 did. It gave SIGNOFF PASS
for ``dte_bank_group`` (29 checks), ``dte_top`` (30) and
``dte_bank_group_4800`` (30, ``gatesim`` 24 of 24), and final DEF files equal
to release 1.1's at all four levels, but the kernel killed the DDR5-4800
top's sign-off for want of memory (a Python process of 12 GB) after 16 of
its checks had passed, beside the 1,100 MHz top's sign-off, so that level
had no verdict and make exited 2. Commit 95ea8ef then made ``make signoff``
run the grades in turn; it changes no build input of any level.

Verdicts
--------

From the end of the make log::

    == grade 1100
    SIGNOFF PASS dte_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of grade 1100 passed
    grade 1100: sign-off and own checks passed
    == grade 4800
    SIGNOFF PASS dte_bank_group_4800: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dte_top_4800: 31 passed; not applicable: antenna, rebuilt, faults
    own checks of grade 4800 passed
    grade 4800: sign-off and own checks passed

The make target exited 0. Each level's lock check passed against the
locked limits beside the clone, and each record check passed, so every
recorded figure came out again: 19 or 20 figures a level, against run
closing-2 for the 1,100 MHz grade and run g4800-signoff-1 for the grade.
``signoff/pending`` holds no row.

Check lines of the DDR5-4800 top, in the order they ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  crossings    6 of 6 items passed, 104 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  frozen       2 of 2 items passed, 258 s
    PASS  bench        16 of 16 items passed, 429 s
    PASS  placement    4 of 4 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 511 s
    PASS  grid         7 of 7 items passed, 512 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  power        4 of 4 items passed, 705 s
    PASS  parasitics   3 of 3 items passed, 764 s
    PASS  macros       7 of 7 items passed, 764 s
    PASS  electrical   13 of 13 items passed, 764 s
    PASS  slack        48 of 48 items passed, 765 s
    PASS  corners      11 of 11 items passed, 765 s
    PASS  lvs          7 of 7 items passed, 780 s
    PASS  clocks       16 of 16 items passed, 1052 s
    PASS  constrained  19 of 19 items passed, 1052 s
    PASS  exceptions   3 of 3 items passed, 1052 s
    PASS  sdc          21 of 21 items passed, 1052 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  routing      6 of 6 items passed, 1637 s
    PASS  mutants      2 of 2 items passed, 2151 s
    PASS  drc          3 of 3 items passed, 3212 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

Testbench time: sign-off's bench check ran all testbench runs on the RTL
in 25.9 s at ``dte_bank_group`` and 25.5 s at ``dte_top``
(``rtl_simulation_s``), and in 34.3 s and 36.0 s at the DDR5-4800 levels;
all four are under the 40 s that the check asks for. Why the grade's runs
took longer was not looked into. Release 1.0's run closing-2 had noted 51 s at the top.

Layouts
-------

.. list-table:: SHA-256 of the final DEF files of run release-1.2
   :header-rows: 1

   * - Level
     - SHA-256
   * - ``dte_bank_group``
     - 7f32c1de11a7b471eda3d5307ff9d5ec4127109aa0928f92a2cc47d7c6e51fc1
   * - ``dte_top``
     - 22c9b976cad88dea0c0ec84b888952476c85967c34b2496e8b0f3ee449d60e7b
   * - ``dte_bank_group_4800``
     - 2b06e7bee004e79b7b5a7bd10111723f3cb71a570a136982183308ae79ee8f1c
   * - ``dte_top_4800``
     - e307235d8e4caa362d1012c661d39a57479839cbb611118505bdbf00755a1d63

All four equal run release-1.1's (``runs/release_1_1.rst``), as the issue
of this release asks: the testbench change reached no layout.

Own checks
----------

Each grade's own checks all passed (``own checks of grade 1100 passed``,
``own checks of grade 4800 passed``): scan shift of both levels, the reset
X check on the RTL, synthesized and final netlists, flat timing, clock
insertion, the SLVT share, the floorplan check, launch to first beat at the
grade's period, the port budgets and the views read check.

.. list-table:: Own-check figures of run release-1.2
   :header-rows: 1

   * - Check
     - 1,100 MHz
     - DDR5-4800
   * - Flat timing, func, SS setup / SS hold / FF hold
     - +37.0 / +38.0 / +15.5 ps
     - +45.4 / +13.2 / +8.5 ps
   * - Clock insertion at SS, worst flop
     - 513.2 ps
     - 484.8 ps
   * - Into the eight placements at SS
     - 480.9 to 493.5 ps
     - 440.3 to 463.3 ps
   * - Core skew at SS / FF / TT
     - 83.4 / 44.3 / 53.3 ps
     - 85.9 / 39.0 / 52.1 ps
   * - SLVT share of the design
     - 2.33%
     - 10.77%
   * - Port budgets
     - pass, with the three listed overruns (``scan_out*`` 46.9 ps,
       ``scan_in*`` 15.7 ps, ``cfg_rdata`` 8.0 ps)
     - pass, least margin 81.8 ps (``bd_req_*``)

Every figure equals release 1.1's (``runs/release_1_1.rst``).
