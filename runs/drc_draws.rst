DRC draws of the released top
=============================

Sign-off's DRC of ASAP7 reads a fifth of a large die's windows of about
10 um, chosen by a draw. On the released 1.0 top (699.462 x 330.480 um, 2,380
windows on a grid of 70 columns and 34 rows) it reads 476 windows each run.
Further draws were run with ``--seed`` and ``--only drc``, each with its own
output folder, on a rebuild of release 1.0 (commit 86bbfa1) whose final DEF
equals the released one by content hash. The partition's DRC and LVS ran first
in that build (``--only drc,lvs``, both passed), because the top's DRC takes
its own partition from a run in which both passed.

.. list-table:: Draws of the 1.0 top (3 jobs each, beside other work)
   :header-rows: 1

   * - Draw
     - Windows read
     - Judged markers
     - Stock markers, not judged
     - Time
   * - seed 2
     - 476
     - 0
     - 396,777 in 17 rules
     - 6,082 s
   * - seed 3
     - 476
     - 0
     - 394,108 in 17 rules
     - 5,994 s
   * - seed 4
     - 476
     - 0
     - 395,377 in 17 rules
     - 6,672 s
   * - seed 5
     - 476
     - 0
     - 385,409 in 17 rules
     - 6,641 s

All four draws passed, with no marker in a rule that stock blocks keep
clean, so no marker was judged and the release needs no fix.
``scripts/drc_windows.py`` placed each draw's windows on the grid from the
shapes in each window's GDS, since the draw itself prints no coordinates;
one window each of seeds 2, 4 and 5 shares its estimated place with another,
so the counts below are estimates to within a window a draw. Together the
four draws read 1,071 distinct windows, 45% of the die. Any two share 218 to
237 windows, more than a uniform draw would give (about 95), so the draw is
not uniform over the die. The windows of each draw, as column and row, are in
``runs/drc_windows_1100.txt``, the script's output.

Not run yet: the default draw's window list (run closing-2's build is gone),
and the four draws on the DDR5-4800 top.
