Release 1.0 layouts unchanged by the grade
==========================================

The DDR5-4800 grade changed files that the 1,100 MHz grade also reads: both
levels' flow makefiles, the top's ``settings.tcl`` (which reads a grade's
settings last), ``4_cts.tcl`` and ``5_eco.tcl`` (steps that run only where a
grade's settings ask for them) and the floorplan check. Release 1.0's
layouts were rebuilt from clean clones with an empty ``build/`` by ``make
all``, which builds the default grade 1100, and their final DEF files were
compared by content hash with a clean build of release 1.0 (commit 86bbfa1)
on the same machine.

.. list-table:: SHA-256 of the final DEF
   :header-rows: 1

   * - Build
     - ``build/dte_bank_group/6_final.def``
     - ``build/dte_top/6_final.def``
   * - Release 1.0, commit 86bbfa1
     - ``7f32c1de11a7b471eda3d5307ff9d5ec4127109aa0928f92a2cc47d7c6e51fc1``
     - ``22c9b976cad88dea0c0ec84b888952476c85967c34b2496e8b0f3ee449d60e7b``
   * - Commit 4b0246f (grade as a build setting)
     - equal
     - equal
   * - Commit bba74ff (grade's closure steps and revised budgets)
     - equal
     - equal

Both rebuilds ran with the router pinned to 4 threads, as every stage is.
The 1,100 MHz grade's own checks of the new ``make signoff`` were then run on
the rebuilt layouts where they changed: ``make port-budgets`` read the needs
of run closing-2 to the tenth of a picosecond and passed with release 1.0's
three listed overruns, ``make check-floorplan`` passed its 50 checks and
``make launch-to-beat-grade`` read 7 cycles in all 32 banks. The other own
checks and sign-off itself were not run again on these layouts in this
record.
