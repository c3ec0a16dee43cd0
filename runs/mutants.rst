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

Survivors of the sweeps
-----------------------

The run with the sweeps left these survivors.

Top level:

* the read FIFO's full flag;
* the bank of an OPEN_BANK report of bank 3 in bank group 2 (pending bit
  37), which shows only when that report is logged while no later class of
  bank 3 is pending, and the log was always full by then;
* a clock gate's test enable stuck at 0, which shows only with
  ``test_mode`` high, whose behaviour the specification did not define;
* the reset value of a command-assembly register;
* a write to any window entry of bank 0 in bank group 5 also writing field 2
  of entry 8, where field 2 was written last to entry 8 and only field 0 was
  written above the depth.

Partition level (``dut.u_bg0``): the lost flag of bank 2's tRTP (pending bit
24), a closed-bank RD or WR of bank 0 on command lane 0, the read FIFO's empty
flag bit 3, bit 5 of the PRE age after a PRE on lane 1, and the hit vector of
bank 2 loaded by an ACT of another bank, where the sweep's next bank always
hit the same entry index.

Tests against the survivors
---------------------------

The bench of commit 93f8328 adds these tests, each written from the interface
specification and checked against the reference model:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - Run
   * - pending bit 37 of group 2
     - each class of the last-violation batches reads back its eight logged
       reports, with the bank order turned by class and group so that every
       group logs every bank, and RW_COLLISION is added as class 10
     - ``timing``
   * - test enable of a clock gate
     - the interface specification now gives what ``test_mode`` does (section
       Test mode), and a new run holds it high over one register write, reads
       every configuration register and every window field of every bank for
       that write's data, then resets the core and reads the reset values
     - ``test_mode``
   * - window write reaching entry 8
     - the window sweep writes all four fields of an entry above the depth in
       every bank, so a write that also lands in another entry shows in its
       lookups
     - ``windows``
   * - lost flag of pending bit 24
     - a PREA leaves eight reports of banks 0 to 2 pending, and an ACT, RD and
       PRE of bank 2 break its tRAS and tRTP again before they are reported
     - ``cases``
   * - closed-bank check on lane 0
     - the tRCD and closed-bank batches take the command lane that the
       violation sweep does not use for the rule
     - ``timing``
   * - hit vector of another bank
     - the window sweep moves the entry with the bank, so the next bank's ACT
       hits another entry index before the reads of the open bank
     - ``windows``

The bench now has 11 runs. ``make bench`` takes 32.2 s for them, against
20.9 s before, and sign-off's bench check measured 48 s at the top and 54 s
at the partition, above the 40 s that its note asks for. The ``test_mode`` run
(5.0 s) and the logged reports of the batches (``timing`` from 1.8 s to
4.0 s) add most of the time.

Results
-------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 4`` on the
bench of commit 93f8328, run h1 (``--out build/h1_mut_top`` and
``build/h1_mut_bg``):

.. list-table::
   :header-rows: 1

   * - Level
     - All, with the sweeps
     - All, run h1
     - Control, with the sweeps
     - Control, run h1
     - Time, run h1
   * - ``dte_top``
     - 26 of 30
     - 28 of 30
     - 19 of 20
     - 20 of 20
     - 1,004 s
   * - ``dte_bank_group``
     - 26 of 30
     - 28 of 30
     - 19 of 20
     - 20 of 20
     - 942 s

Survivors left after run h1
---------------------------

Top level:

* the read FIFO's full flag. The top drops a RD less than 8 nCK after the
  previous read burst, so at most 7 reads are queued in a partition's 8-entry
  FIFO and no traffic can set the flag. The specification's section Read
  pipeline says why the flag is kept.
* the reset value of a command-assembly register (``long_first``). Every
  two-cycle command loads it before it is decoded, so its reset value reaches
  no output.

Partition level:

* bit 3 of the read FIFO's count in its empty flag. The bit is set only at a
  count of 8, which the FIFO never reaches, for the same reason as the full
  flag.
* bit 5 of a bank's PRE age in the update of a PRE command, a test gap.

Run h1 also left the ``log_hold`` case as a miss of the reference model. Its
ninth report arrives in the cycle that the log takes its eighth entry, so the
design holds it and logs it after the first pop, as the interface
specification says (section Violation log). The model had no holding register
and counted that report as overflow::

  pending rules lost: log holds 8 entries and overflow 2, expected 8 and 3
  register 0x020 reads 00020001, expected 00030000

Run tbh
-------

The model now holds one violation for each source (the checker, write path,
scheduler and each bank group) when it arrives up to a cycle after the log's
last entry, and logs it after a pop. The bench empties the log in up to three
rounds, and a held entry's LOG_TIME is checked only against its event and the
order of the log. ``log_hold`` passes and is one of the bench's runs::

  [cycle 1551] log_hold: pending rules lost: class 5 held until the log had room, logged 327 cycles after its event

The PRE-age mutant is the output of one bank's PRE update mux in lane 0,
with bit 5 stuck at 0 (``dte_bg_bank_state.sv:108``). Every valid PRE or PREA
on lane 0 passes every bank's age through that mux, so a PRE of another bank
clears bit 5 of an age of 32 to 63 nCK. Run ``hazards`` now gives every bank a
PRE, a PRE of a closed bank of its group 37 nCK later and an ACT at 38 nCK in
the same DFI cycle, legal at T_RP 36, and the same with the lanes swapped. A
first form with the second PRE on lane 1 alone (commit 54121de) left the
mutant alive, because the stuck mux is in lane 0. Both forms fail on a copy of
the bank state with that bit cleared in either lane.

The bench also gained the ``throughput`` run, and the test-mode part moved into
``registers`` to keep the bench at 12 runs. ``signoff run
signoff/NAME.toml --only lock,design,bench,mutants -j 4`` on commit 88045d5,
with ``--out build/tbh_mutants_bg`` and ``build/tbh_mutants_top``:

.. list-table::
   :header-rows: 1

   * - Level
     - All, run h1
     - All, run tbh
     - Control, run h1
     - Control, run tbh
     - Time, run tbh
   * - ``dte_top``
     - 28 of 30
     - 28 of 30
     - 20 of 20
     - 20 of 20
     - 961 s
   * - ``dte_bank_group``
     - 28 of 30
     - 29 of 30
     - 20 of 20
     - 20 of 20
     - 780 s

At the partition one more mutant was proved equivalent and replaced. The
partition's report, then the top's::

  PASS  mutants      2 of 2 items passed, 780 s
        note: survivor 28 (all): rtl/bank_group/dte_bg_read_fifo.sv:38: u_read_fifo.count[3] stuck at 0 in 'count == '0', ...

  PASS  mutants      2 of 2 items passed, 961 s
        note: survivor 6 (all): rtl/bank_group/dte_bg_read_fifo.sv:39: u_bg1.u_read_fifo.count[0] stuck at 0 in 'count == (POINTER_BITS + 1)'(DEPTH)', ...
        note: survivor 17 (all): rtl/top/dte_command_assembly.sv:127: bit 8 of a constant inverted in 'if (reset) begin', ...

The three survivors left are those of run h1 with the reasons above, and no
test can reach them. The FIFO holds at most 7 reads, so neither its full flag
nor bit 3 of its count is ever set. ``long_first`` loads at every edge after
the reset, and its reset value is held only while ``long_valid`` is low and
while commands are still ignored, before edge *E* + 6.

Sign-off's bench check measured 38.9 s for the 12 runs at the partition and
37.9 s at the top (``rtl_simulation_s``), and ``make bench`` 36.4 s, while the
two sign-off runs shared the machine. The same checks on commit 54121de, with
three builds at once, measured 54 s and 48 s.

DDR5-4800 grade
---------------

In run release-1.1 the mutants check of both grade levels, with the bench at
833 ps on the grade's netlists, caught 29 of 30 and 20 of 20 at the
partition and 28 of 30 and 20 of 20 at the top, and left the same survivors
as the 1,100 MHz levels of the same run: 28 at the partition (bit 3 of the
read FIFO's count) and 6 and 17 at the top (the FIFO's full flag and
``long_first``'s reset value), for the reasons above. The grade shows no
further test gap.

Testbench with the refresh hold-off
-----------------------------------

Run fn-1.2 (2026-12-21, commit c49f349) ran sign-off's lock, design, bench,
coverage and mutants checks (``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 3``, each level with its own
``--out``, the four side by side) on all four levels after run
``registers`` gained its refresh hold-off. All five checks passed at every
level.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Lines
     - Branches
     - Mutants check time
   * - ``dte_bank_group``
     - 29 of 30 (1 proved equivalent)
     - 20 of 20
     - 389 of 392
     - 158 of 160
     - 585 s
   * - ``dte_top``
     - 28 of 30
     - 20 of 20
     - 1,204 of 1,215
     - 484 of 494
     - 868 s
   * - ``dte_bank_group_4800``
     - 29 of 30 (1 proved equivalent)
     - 20 of 20
     - 389 of 392
     - 158 of 160
     - 594 s
   * - ``dte_top_4800``
     - 28 of 30
     - 20 of 20
     - 1,204 of 1,215
     - 484 of 494
     - 865 s

Each level's ``mutants.csv`` was compared row by row with run
release-1.1's: the same 50 or 51 mutants with the same changes, and every
verdict equal. No mutant that release 1.1 caught survives, and the
survivors are the same three (28 at the partition levels, 6 and 17 at the
top levels). Only the run that caught a mutant first differs for some rows
(for example ``test=cases`` in place of ``test=resets``), since the runs go
side by side. Each level's list of uncovered lines and branches equals run
release-1.1's. The burst-interval figures, the bench figures that
``runs/signoff.csv`` records, stayed at 4.00, so no level's recorded figures
move and none was recorded again.
