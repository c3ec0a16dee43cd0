Release run release-1.1: both grades from a clean checkout
==========================================================

One ``make signoff SIGNOFF_JOBS=6`` from a fresh clone of commit d0b6cd1
with an empty ``build/`` and an empty home folder, with the locked limits
beside the clone so that the lock check had them to compare, and without
``--record``, so that each level's record check compared its figures with
``runs/signoff.csv``. It ran from 18:44 to 20:25 on 2026-12-21 (101 minutes).

Make first built the 1,100 MHz grade from the RTL (synthesis, the
partition's flow and views, the top's flow with its ECO, GDS and views) in
about 10 minutes at 4 threads. Then the two grades ran side by side, each in
a make of its own: the DDR5-4800 grade laid out release 1.0's synthesized
netlists (partition and top, about 4 minutes), and each grade ran its
partition's sign-off, the top's IR estimate and the top's sign-off, with its
own checks (``make own-checks``) beside them on the same build.

Verdicts
--------

From the end of the make log::

    == grade 1100
    SIGNOFF PASS dte_bank_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of grade 1100 passed
    grade 1100: sign-off and own checks passed
    == grade 4800
    SIGNOFF OPEN dte_bank_group_4800 (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN dte_top_4800 (not signed off): 29 passed; open: gatesim, levels; not applicable: antenna, rebuilt, faults
    own checks of grade 4800 passed
    grade 4800: sign-off and own checks passed

The make target exited 0: SIGNOFF OPEN exits 0, with all that failed on the
pending list. Each level's lock check passed (7 locked files equal, no
pending row off the locked list) and each record check passed, so every
recorded figure came out again: 19 or 20 figures a level, against run
closing-2 for the 1,100 MHz grade and run g4800-signoff-1 for the grade.

Check lines of the DDR5-4800 top, the level with the most open::

    PASS  frozen       2 of 2 items passed, 322 s
    PASS  slack        48 of 48 items passed, 767 s
    PASS  lvs          7 of 7 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1270 s
    PASS  mutants      2 of 2 items passed, 2307 s
    PASS  drc          3 of 3 items passed, 3857 s
    OPEN  gatesim      22 of 24 items passed, 650 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

Layouts
-------

.. list-table:: SHA-256 of the final DEF files of run release-1.1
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

The 1,100 MHz files equal release 1.0's (``runs/rebuild_1100.rst``). The
grade's hashes were not recorded for layout g4800-5; its sign-off figures
all came out again, the flow's insertion to the partition pins (256.4 to
278.8 ps) equals g4800-5's, and ``make GRADE=4800 picture-top`` on this
build drew a picture byte for byte equal to the committed one of g4800-5
(``doc/images/dte_top_4800_routed.png``).

``scripts/dfi_pins.py`` on the grade's final top DEF wrote a DFI pin table
equal to the committed 1.0 table (``doc/dfi_pins.rst``) apart from the
generated header line, which names the DEF it read: 799 pins, 356 on the
west edge in 50 rows. The grade's hand-off views (GDS, LEF, Liberty and SPEF
at SS, TT and FF, netlist, SDC per mode and corner) were built by the same
make in ``build/dte_*_4800/views`` and read by ``make views-check``.

Own checks
----------

Each grade's own checks all passed, with the figures that the README gives:

.. list-table::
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
     - pass, with the three overruns listed in ``misses_1100.txt``
     - pass, least margin 81.8 ps (``bd_req_*``)
   * - Scan shift, reset X check, floorplan check, launch to first beat, views read check
     - pass
     - pass

The open item
-------------

The grade's only miss is the gate-level run ``registers`` from random start
seed 2, on the synthesized and the final netlist of both levels::

    fail final/test=registers: fails from seed2: %Error: dte_tb.sv:98: Assertion failed in dte_tb.fail: cycle 4318: model: refresh debt of bank 0 reached the postponement limit at cycle 4318

It is the row of ``signoff/pending`` at both levels. After the run, a
diagnostic copy of the RTL bench (the sign-off bench's own build command,
outside the project, in ``/tmp``) was built twice:

- with the reset ``T_REFI`` changed from 8,580 to 9,360 nCK (3.9 us at
  833 ps): the run failed the same way at cycle 4,708, one refresh interval
  after reset, so the reset interval is not the cause;
- with print statements in the model's register writes and refresh step:
  at 833 ps the run's write-and-read-back sweep wrote ``REF_POSTPONE`` 15 and
  then the random value 0, and the first refresh step after reset found the
  debt at that limit, with ``T_REFI`` at the sweep's random 62,913. At
  909 ps the same start wrote 7 (the bench draws its random values in
  another order there), the sweep restored the reset timing at cycle 6,474
  and the run went on.

The model flags this as a fault of the bench's stimulus, which ``problem()``
collects, not as a difference in the DUT's outputs. The testbench and model
are release 1.0's and locked for the grade, and the RTL is release 1.0's, so
no layout, constraint or setting of the grade reaches the miss. The
testbench weakness is listed: its sweep can write a postponement limit of 0
while the model's refresh count runs uncalibrated.
