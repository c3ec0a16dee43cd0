Testbench runs from further random starts
=========================================

Runs bench-starts-1 and bench-starts-2 on 2026-12-21 ran every one of the 12
testbench runs on the RTL of commit c49f349 in Verilator, at 909 ps (the
1,100 MHz grade) and at 833 ps (the DDR5-4800 grade), side by side (12 and 10
at once). A random start N is the bench started with
``+verilator+rand+reset+2 +verilator+seed+N``, as in sign-off's gate-level
runs, which use all ones and starts 1 to 3.

``make bench-starts`` builds the bench (``make bench``) and runs
``scripts/bench_starts.sh``; both runs here called the script directly on the
bench that ``make bench`` had built from that commit. The script writes one
row a run, with the command that repeats it from the project's root, to
``build/bench_starts/results.csv``.
``runs/bench_starts.csv`` holds the rows of both runs, copied from that
file.

.. list-table::
   :header-rows: 1

   * - Run
     - Starts
     - Runs
     - Passed
     - Failed
   * - bench-starts-1 (``scripts/bench_starts.sh`` with the runs, periods
       and starts of ``make bench-starts``)
     - 4 to 13, ten starts other than sign-off's
     - 240
     - 240
     - 0
   * - bench-starts-2 (``scripts/bench_starts.sh`` with starts ``1 2 3 14``)
     - sign-off's starts 1 to 3, and 14
     - 96
     - 96
     - 0

Random start seed 2 at 833 ps, the run that failed before the testbench's
refresh hold-off (cycle 4318, ``REF_POSTPONE`` 0), passes in every one of
the 12 runs::

    build/tb/verilator/obj/Vdte_tb +test=registers +period_ns=0.833 +verilator+rand+reset+2 +verilator+seed+2

Start 14 was looked for because it draws ``REF_POSTPONE`` 0 in run
``registers`` at 833 ps: the ten starts of bench-starts-1 drew no 0. A scan of
starts 14 to 120 at 833 ps found 0 at starts 14, 29, 33, 54 and 62 (only the
run's sweep note was read; those starts other than 14 were not run to their
end). Sign-off's start 3 also draws 0 at 833 ps. Both pass.

Run ``registers`` prints what its sweep of the refresh registers wrote. At
833 ps the writes took 470 cycles from the hold-off and the refresh count
stayed below 9,614 (9,538 in 435 cycles at 909 ps), against the lowest
``T_REFI`` written in any of these runs, 35,040 (the run writes ``T_REFI``
with bit 15 set, so never below 32,768)::

    registers.p0.833.seed2  T_REFI 57487 and REF_POSTPONE 8 swept in 470 cycles, refresh count below 9614
    registers.p0.833.seed3  T_REFI 42542 and REF_POSTPONE 0 swept in 470 cycles, refresh count below 9614
    registers.p0.833.seed14 T_REFI 46014 and REF_POSTPONE 0 swept in 470 cycles, refresh count below 9614
    registers.p0.909.seed2  T_REFI 43652 and REF_POSTPONE 13 swept in 435 cycles, refresh count below 9538

The bench check on a bad input
------------------------------

Run registers-diag-2 built a copy of the bench outside the project, the same
but for the sweep writing ``T_REFI`` 9,000 instead of a random value with bit
15 set, so that a refresh step could fall while ``REF_POSTPONE`` held the
written value. From start 2 at 833 ps it stopped with the bench error::

    [cycle 2522] registers: T_REFI 9000 and REF_POSTPONE 8 swept in 470 cycles, refresh count below 9614
    %Error: dte_tb.sv:98: Assertion failed in dte_tb.fail: cycle 2522: bench error: a refresh step may have fallen while REF_POSTPONE held a swept value

A run of the project's bench at 20 ps (far outside any grade) stopped on
another check first (``reg_ack rose while the core was in reset``, cycle
168), so it did not reach the refresh bound.

``scripts/bench_starts.sh`` itself, given that copy of the bench with runs
``registers`` and ``refresh`` from start 2 at 833 ps, wrote a FAIL row for
``registers`` and exited 1 (``bench starts: 2 runs, 1 passed, 1 failed``);
given a bench path that does not exist, it printed ``no bench`` and exited
1.

ECO 1 build
-----------

Run bench-starts-eco1-1 on 2026-12-22 (``make bench-starts-eco1
BENCH_START_JOBS=6``) ran the 12 sign-off runs and ``refresh_cycle`` on the
patched sources of ECO 1 (``eco/eco1.patch`` as of commit 039c844, where run
``refresh`` also carries the ``refresh_cycle`` cases) in Verilator at 909 ps
from random starts 4 to 13: 130 runs, 130 passed, 0 failed. The rows are in
``runs/bench_starts_eco1.csv``. The DDR5-4800 grade has no ECO 1, so no run
was made at 833 ps.
