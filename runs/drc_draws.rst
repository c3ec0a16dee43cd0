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

The default draw's window list of the released 1.0 top came from run
release-1.1, whose 1,100 MHz top equals release 1.0's by DEF hash (476
windows, no judged marker, 379,959 stock markers). Its windows and those of
the DDR5-4800 top's default draw in the same run are in
``runs/drc_windows_default.txt``: the two default draws share 464 of their
476 windows, since both dies are the same size and the draw follows the
seed. With the default draw, the five draws of the 1.0 top read 1,216
distinct windows of 2,380 (51%).

Draws of the DDR5-4800 top
--------------------------

The four further draws of the DDR5-4800 top ran on the build of run
release-1.1 after that run had ended, with ``--only drc``, ``--seed`` 2 to
5, each with its own output folder and 3 jobs, all four side by side (and,
for their last hour, beside a CI run). The partition's DRC and LVS had
passed in the release run's full sign-off of the grade's partition.

.. list-table:: Draws of the DDR5-4800 top (3 jobs each, four side by side)
   :header-rows: 1

   * - Draw
     - Windows read
     - Judged markers
     - Stock markers, not judged
     - Time
   * - default (run release-1.1)
     - 476
     - 0
     - 379,725 in 17 rules
     - 3,857 s (in the full run)
   * - seed 2
     - 476
     - 0
     - 395,878 in 17 rules
     - 5,200 s
   * - seed 3
     - 476
     - 0
     - 393,049 in 17 rules
     - 5,137 s
   * - seed 4
     - 476
     - 0
     - 392,980 in 17 rules
     - 5,156 s
   * - seed 5
     - 476
     - 0
     - 386,988 in 17 rules
     - 5,160 s

All four draws passed with no judged marker, so the grade's top needs no
fix. ``scripts/drc_windows.py`` placed the windows as for 1.0 (three draws
have one window each that shares its estimated place with another). The four
seeded draws read 1,063 distinct windows together, and 1,210 of 2,380 (51%)
with the default draw; any two draws share 216 to 244 windows. The lists are
in ``runs/drc_windows_4800.txt``, the script's output. The draws cover about
half of the die; the other half of the top's windows has not been read by
any draw of this grade.
