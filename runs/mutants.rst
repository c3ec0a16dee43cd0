Mutants
=======

Sign-off's mutants check on both levels, by ``signoff run signoff/NAME.toml
--only lock,design,bench,mutants -j 4``, on the testbench of commit 2e14d19 and
the RTL at window depth 9. The partition's bench is the top's, with the
partition under test at ``dut.u_bg0``.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Time
   * - ``dte_top``, first trial
     - 8 runs, 16:30
     - 22
     - 13
     - 1,504 s
   * - ``dte_bank_group``, first trial
     - 8 runs, 16:30
     - 19
     - 9
     - 520 s
   * - ``dte_top``
     - 10 runs with the sweeps
     - 26
     - 19
     - about 1,500 s
   * - ``dte_bank_group``
     - 10 runs with the sweeps
     - 26
     - 19
     - 815 s

The first trials left survivors in single instances (one window entry of one
bank group, one MR, one backdoor queue entry), because mutants are drawn per
instance. The bench now sweeps every MR, every field of every window entry
of every bank, every partition rule in every bank, every backdoor queue entry
and every RFM count of all 32 banks.

Survivors left
--------------

Top level:

* the read FIFO's full flag, which legal traffic cannot reach, since the
  top drops reads less than 8 nCK apart;
* one pending bit of bank group 2 in the partition's report order, probably
  RW_COLLISION, which no run makes the last violation of every bank (a test
  gap);
* a clock gate's test enable stuck at 0, which shows only with
  ``test_mode`` high, whose behaviour the specification does not define;
* the reset value of a command-assembly register, which a command always
  loads before it is read;
* a write of window entry 8 in bank group 5 also reaching another entry
  (a test gap; the descending field writes should show it and do not).

Partition level: the LOST counter's bit 24, a bank compare in a rule check,
the read FIFO's empty flag bit 3 (depth 8 never fills), one bit of the PRE age
counter, and the bank compare of the hit vector stuck at 1. These are listed
as weaknesses of the bench.
