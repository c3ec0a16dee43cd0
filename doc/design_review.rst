Sweetgrass-DTE design review
============================

The plan was reviewed once before any design work, by reading, against the
statement of work alone, in three independent passes: ordinary operation,
then limits, errors and mode changes, then budgets. Each pass worked concrete
cases through the plan, recomputed its budgets and kept only faults that it
could show. Each row gives the failing case, its severity, the fix that this design
carries and the test or run that covers it. Later reviews of changes to the
architecture add rows below. Rows R2-1 to R2-4 come from a second review of
the plan, which also worked cases by reading it; each case held for the plan
and is fixed in this design. Rows DR-14 to DR-17 come from a review of the
plan's section Speed grade DDR5-4800, also by reading. Rows DR-18 to DR-22
come from a review of the plan's section ECO 1, also by reading.

Testbench runs are named by their plusarg (``+test=NAME``). The window run
also runs at depths 4, 8 and 16 by ``make bench-depth``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Finding
     - Severity
     - Failing case
     - Fix in this design
     - Covered by
   * - DR-1
     - high
     - A RD to BG0 whose first CA cycle is in p1 of cycle *n* ends in p0 of
       *n* + 1, and a PREpb to BG0 bank 1 in p1 of *n* + 1 ends in the same
       cycle. With one command lane, one of them waits a cycle. Either the RD
       misses CL 32, which has no slack in this case, or the PRE's tRP starts
       2 nCK late and a legal ACT at exactly tRP is logged.
     - One command lane per phase (``cmd0_*``, ``cmd1_*``), chosen by the
       phase of the command's last CA cycle.
     - |hazards|, a RD and a PRE ending in one DFI cycle at CL 32, then an
       ACT at exactly tRP
   * - DR-2
     - high
     - With tRCD at 36 nCK, an ACT in p1 of cycle 0 (nCK 1) is followed by a
       RD in p0 of cycle 18 (nCK 36, illegal) or in p1 of cycle 18 (nCK 37,
       legal). Both are 18 DFI cycles after the ACT, so a checker that counts
       DFI cycles misses one or flags the other.
     - Every timing counter, at the top and in the partition, counts nCK, two
       per DFI cycle.
     - |timing|, every checked parameter at exactly its limit and one nCK
       under it, in both phases
   * - DR-3
     - high
     - The controller leaves out the write data of WR A. With in-order pairing
       WR A takes the burst of WR B, and every later write lands one command
       off until reset, with nothing logged.
     - Write data pairs with its WR by time, in the slot from the WR's nCK plus
       CWL plus PHY_WR_OFFSET. A slot without data is logged and its WR
       dropped (``wr_drop``). Data outside every slot is logged and discarded.
     - |writes|, a missing burst, a stray burst and a burst one nCK late,
       each followed by legal writes that must land correctly, in both
       phases
   * - DR-4
     - high
     - A clock gate enabled by the write strobe alone passes no edge during
       reset. MR0 and the window valid bits stay X, so after reset a RD has an
       X due cycle and ``dfi_rddata_valid`` goes X.
     - Each clock gate's enable is the write strobe OR the reset.
     - the four-state reset simulation from X (no control output unknown after
       reset), and |resets|
   * - DR-5
     - medium
     - If entry *i* owns 64 / D slots, only depths 4, 8 and 16 work. At a depth
       of 12 an entry would own 5.33 slots, although the statement of work
       accepts any depth from 4 to 16.
     - Each entry holds a first column, a length and a first slot, so every
       depth from 4 to 16 builds.
     - |windows| at ``WINDOW_DEPTH`` 4, 8, 16 and the chosen 9, with
       overlapping and adjacent windows
   * - DR-6
     - medium
     - tCCD_L was checked at the top and in the partition. RDs to BG0 bank 0
       at nCK 0 and bank 1 at nCK 9 (tCCD_L is 11) made two log entries, so
       the 8-entry log overflowed after four such events.
     - tCCD_S, tCCD_L and tCCD_L_WR are checked at the top alone.
     - |timing|, one tCCD_L violation gives exactly one log entry
   * - DR-7
     - high
     - A 156 x 124 um partition gives (7,022 + 3,000) / 19,344 = 51.8%, not
       54%, and 4 x 156 + 3 x 10 = 654 um of partitions and channels does not
       fit a 650 um top.
     - Partition about 152 x 122 um (54.0%, aspect 1.25), top about
       650 x 305 um (aspect 2.13), both recomputed from the first synthesis.
     - the floorplan check on the placed design (utilization, aspect ratio,
       every macro inside the die)
   * - DR-8
     - high
     - The SRAMs draw 28 mW per partition, 2.1 W/mm2 over each SRAM row. With
       M9 fed at one point per bump, a comparable grid scales to about 3.5% at
       the top, over the 3% limit before the partition's own drop is added.
     - Drop shared as 0.5% partition and 2.5% top. Each bump is fed over its
       16 um pad, 50 um apart on each rail (about 1.7%). The top's static IR
       runs as soon as its grid exists.
     - sign-off IR at both levels, and an early IR run of the top recorded in
       ``runs/``
   * - DR-9
     - medium
     - A write word that starts in p1 cannot reach the SRAM in 5 edges. With
       the second phase, realignment, spine, port and channel registers it
       takes 7, so same-word ordering rules taken from 5 would be wrong by up
       to two cycles.
     - The write pipeline is 7 edges for both phases, and the same-word
       ordering rules of the interface specification follow from it.
     - |writes|, a backdoor access and a live write meeting on one SRAM word,
       in both phases, with the outcome that the interface specification
       states
   * - DR-10
     - high
     - The kit's SRAM models OR write data into the array and start at X, so a
       word written with ones and then zeros still reads ones, and every data
       compare fails.
     - The project's own model of each macro overwrites on a write and gives X
       after a cycle without a read. Every simulation uses it.
     - |writes|, zeros written over ones, live and by the backdoor, and both
       read back
   * - DR-11
     - medium
     - The floorplan put a capture register in each bank's pin channel while
       the pipeline counted only a mux stage and an output register. Built as
       drawn, the read path has three registers and every read lands one cycle
       late.
     - Capture register at edge 10, then bank mux and error injection into the
       output register at edge 11, so launch to first beat stays 7 cycles.
     - |cl_backdoor|, every bank at exactly CL 32, and the placed read path
       reported at the slow corner
   * - DR-12
     - medium
     - A backdoor read of bank 1 granted beside a live read of bank 0 has no
       way out of a single 4:1 read stage, and a backdoor unload through that
       stage picks up the window's error pattern.
     - A second 4:1 mux from the capture registers to the backdoor response
       register, with no error injection.
     - |cl_backdoor|, every bank at CL 32 under full backdoor load, with the
       backdoor data checked and error injection active on the windows being
       unloaded
   * - DR-13
     - medium
     - 320 + 230 ps of insertion becomes 577.5 ps under the 5% late derate,
       only 12.5 ps under the 590 ps cap.
     - Budgets with the derate included, 300 ps at the top and 230 ps in the
       partition, which leaves 60 ps.
     - the project's insertion script on flat timing, in all eight
       placements, at every corner

   * - R2-1
     - high
     - A DDR5 RD carries C3 and C2, which choose the burst's first word. With
       C3:C2 = 10 a device returns beats 8 to 15, then 0 to 7. A partition that
       receives only C[10:4] always returns the words in stored order, at
       exactly CL, and the controller gets wrong data.
     - The command lanes carry C[10:2]. A read's transfer word *k* is SRAM
       word *k* XOR C[3:2]; a write keeps transfer order, and the injection
       beat mask counts beats in transfer order.
     - |cases|, every value of C[3:2]
   * - R2-2
     - high
     - At CL 50, a RD of closed bank 0 and a RD of open bank 1 in one bank
       group. If the partition refuses the first, its read FIFO holds one
       read for two launches, and bank 1's data returns in bank 0's slot.
     - Every RD or WR that reaches a partition takes exactly one queue entry.
       A closed bank reads as a window miss: fill data and CLOSED_BANK, and
       write data is discarded.
     - |cases|, CL 50 reads and writes of a closed bank beside an open one
   * - R2-3
     - medium
     - Write data enabled one nCK late covers phases 1 to 8 of a slot of 0 to
       7. If only complete words are sent, the write queue waits for a
       fourth word and every later write in that bank group lands one word
       off.
     - Every executed WR gets exactly four word events, ``wr_valid`` or
       ``wr_drop``, one per word of its slot. An incomplete word is dropped,
       and the slot is logged once as WR_DATA_MISSING.
     - |writes|, a burst one nCK late followed by legal writes
   * - R2-4
     - medium
     - A PREab at nCK 40 breaks tRAS on two banks of one partition in one
       cycle, but the partition's port carries one violation a cycle, so the
       second is neither logged nor counted.
     - A pending bit per bank and rule in each partition, reported one a
       cycle, lowest bank then lowest class. A rule that fails again while
       pending is reported as LOST and counted as overflow. The log takes
       every held violation that it has room for in one cycle, so a source's
       next report is refused only while the log has no room.
     - |cases|, PREab breaking tRAS on two banks, an ACT breaking tRP and
       tRC, and rules on both lanes in one cycle. |log_hold|, three REF_OPEN
       reports from two partitions, and a BAD_COMMAND with two stray write
       phases in consecutive cycles, logged with no overflow

   * - DR-14
     - high
     - The grade keeps release 1.0's partition outline but listed synthesis
       settings as a lever. Synthesis at about 800 ps adds 10 to 25% of cell
       area, which takes the frozen core from 54% to 56 to 59%.
     - The grade's partition stays within the floorplan check's 54% plus or
       minus 2 points, which leaves its scan netlist about 8% more cell area
       than release 1.0's (54.3% at release 1.0's floorplan). The grade lays
       out release 1.0's synthesized netlist and closes after synthesis, by
       SLVT swaps (same footprint) and then sizing and buffering after
       placement.
     - the floorplan check (``make GRADE=4800 check-floorplan``) on the
       grade's placed partition in runs g4800-signoff-1, release-1.1 and release-1.2 (54.3% at the
       floorplan, 55.6% placed), and the cell area of both grades in the
       run record of the grade (5152.3 um2 against 5292.1 um2)
   * - DR-15
     - medium
     - The backdoor input has 306 ps inside the top (833 - 27 - 500) and used
       369 ps in release 1.0. A higher route does not help, because M7 is the
       top's highest signal layer, and the 134.5 um M7 wire is only about
       15 ps, so wider wires save about 5 ps.
     - Placement first. The ``bd_req_*`` capture registers are placed at the
       spine's north edge below the pin columns, with a written budget of
       port driver, M7 wire, input buffer, setup and derate within 306 ps.
     - the top's sign-off setup on ``bd_req_*`` in runs g4800-signoff-1, release-1.1 and release-1.2
       (+9.0 ps at ``bd_req_data[126]``), and the run record of the grade
       with the path before and after (layouts g4800-1 to g4800-5)
   * - DR-16
     - medium
     - Sign-off reads ``cells`` as the planned size and allows 1.5 times it,
       so ``cells = 40000`` lets the partition reach 60,000 cells, three times
       its plan.
     - None in the limits. ``cells`` is twice the estimate in both grades on
       purpose, because synthesis settings alone move the count by half.
       Growth is held by DR-14.
     - the synthesized cell count of both grades in runs g4800-signoff-1, release-1.1 and release-1.2
       (19,453 and 22,105 cells, release 1.0's netlists)
   * - DR-17
     - medium
     - The grade's limits first held only the die area within 3% and the
       aspect ratio, so a 167.0 x 132.5 um partition or a 705 x 326 um top
       would pass and move the chip's floorplan.
     - Die width and height goals at release 1.0's values in the limits of
       both grade levels, beside the ``[frozen]`` table for pins and pin
       order.
     - the sign-off goals and ``frozen`` check of both 4800 levels in runs
       g4800-signoff-1, release-1.1 and release-1.2, which passed

   * - DR-18
     - high
     - The plan first fed the refresh window counters from the partition
       command lanes. Their code has no RFM, so an RFMab at nCK 0 opened no
       window and an ACT at nCK 100 was not logged. The lanes are also
       loaded a stage after the checker decides, so an ACT that breaks
       tRRD_S and tRFC gave two top entries a cycle apart.
     - The counters take the checker's own decoded long and short commands.
       T_RFC is decided in the same cycle as the other top checks and joins
       their lowest-code selection, so a command gives at most one top
       entry.
     - |refresh_cycle|, RFMab and RFMsb each followed by an ACT one nCK
       before the window ends and at its end, and an ACT that breaks tRRD_S
       and tRFC together (one entry, tRRD_S)
   * - DR-19
     - medium
     - A REFab at nCK 0 opens every window to nCK 649. A REFsb of bank index
       1 at nCK 100 restarted that window to end at nCK 386, so an ACT to
       bank index 1 at nCK 400 passed, although it falls inside the REFab's
       tRFC.
     - A refresh inside a window is logged, and each bank index that it
       covers keeps the later of its old end and the new one.
     - |refresh_cycle|, a REFab at nCK 0 and a REFsb of bank index 1 at nCK
       100, with an ACT to bank index 1 at nCK 400 logged and one at nCK 649
       not logged
   * - DR-20
     - medium
     - No released clock gate serves 0x012 or 0x013. A new gate below a
       ``clk`` leaf adds 45 to 70 ps of insertion at SS to its flops, where
       the spine has 76.8 ps left to the 590 ps cap and 16.6 ps to the skew
       limit. The chain nearest ``u_config`` by location can also be chain 9,
       which belongs to ``reg_clk``.
     - ``T_RFC`` and ``T_RFC_SB`` hold their value through a load-enable mux
       on an ungated ``clk`` leaf, and the interface specification states
       their value in test mode. Every new flop goes into chain 8, never
       chain 9.
     - the project's insertion and skew measurement on the ECO top in all
       eight placements, the scan shift simulation through every chain, and
       sign-off's crossings check of ``dte_top_eco1``, in run release-1.3
   * - DR-21
     - medium
     - The ECO starts from the release top's final DEF, which is filled. New
       cells can be legalized only once the fill is removed, and each
       removed filler counts as a removed start cell, so the frozen
       placement check fails when only the swept gates are excepted.
     - The ``[frozen]`` table of ``dte_top_eco1`` excepts the swept gates
       with the reason. The kit's filler cells were listed too, but sign-off's
       frozen check leaves fill out of its comparison and failed on an
       exception that matched no change (run eco1-signoff-1), so they are not
       listed, and the table's comment gives the reason.
     - sign-off's ``frozen`` check of ``dte_top_eco1`` in run release-1.3
   * - DR-22
     - medium
     - Gate names do not match between two netlists, so whole fan-in cones
       are copied. The violation registers sit behind every top check and
       the read-data register behind the register read mux, so cells added
       and removed come to well over a thousand, against goals bounded from
       about 400 new cells.
     - The changed registers are found by a register-by-register
       equivalence check of the released and patched syntheses, their cones
       are counted, and the goals are set from those counts. The run record
       gives the slack of the re-placed cones before and after repair. The
       finding that the log's overflow count also changes was checked and
       not taken, because the log's next-state logic is unchanged and sees
       the new class through the checker's registers.
     - the ECO's run record ``runs/eco1.rst`` (changed registers, cone sizes
       and goals) and sign-off's ``frozen`` figures of ``dte_top_eco1`` in
       run release-1.3

.. |workload| replace:: ``test=workload``
.. |cl_backdoor| replace:: ``test=cl_backdoor``
.. |resets| replace:: ``test=resets``
.. |timing| replace:: ``test=timing``
.. |writes| replace:: ``test=writes``
.. |windows| replace:: ``test=windows``
.. |hazards| replace:: ``test=hazards``
.. |cases| replace:: ``test=cases``
.. |log_hold| replace:: ``test=log_hold``
.. |refresh_cycle| replace:: ``test=refresh_cycle`` (also run inside ``test=refresh`` in the ECO 1 build)
