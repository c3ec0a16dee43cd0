ECO 1 run eco1-15: the refresh cycle time check on the released top
====================================================================

Run eco1-15 is the ECO stage (``make eco1-layout views-eco1``, at 4 threads)
on the 1,100 MHz top of release 1.2, rebuilt from the released sources with
final DEF files equal to release 1.2's by SHA-256 (top
``22c9b976...d60e7b``, partition ``7f32c1de...c51fc1``). It ran on
2026-12-22 from the patched sources of ``eco/eco1.patch`` (commit 039c844;
the later patch changes only the testbench), and the tries before it are listed at the end.

Changed registers and cones
---------------------------

The patched top synthesizes to 22,617 cells (7,129 flops), against the
release's 22,105 (7,063 flops). The register comparison of the two
syntheses (``make eco1-registers``, the released netlist as reference)
ended NOT-EQUIVALENT, as it must, with 23 points that differ, none
undecided, and 66 registers of the patched netlist without a partner.

.. list-table:: Changed and new registers, cells in each fan-in cone of the patched synthesis
   :header-rows: 1

   * - Registers
     - Count
     - Cone cells each
   * - ``u_checker.violation_valid``, ``violation_class[3:0]``,
       ``violation_group[2:0]``, ``violation_bank[1:0]``,
       ``violation_more[1:0]``
     - 12
     - 1,355 to 1,552
   * - ``u_config.access_rdata[7:0]``
     - 8
     - 236 to 244
   * - ``u_config.access_rdata[10:8]``
     - 3
     - 60 to 65
   * - new: ``u_checker.u_refresh_window.window_left`` (4 x 11),
       ``u_config.t_rfc`` and ``t_rfc_sb`` (2 x 11)
     - 66
     - 8,503 in all, shared

``violation_class[4]`` is not among them: class 30 and the REF_LATE
default both have bit 4 set, so its next state is unchanged. The union of
all 89 cones is 2,756 cells, fed from 1,435 boundary nets (1,347 flop
outputs and 88 partition pins). In the release, the 23 changed registers'
cones come to 2,028 cells, much of them shared with unchanged registers.
These counts set the goals of ``signoff/dte_top_eco1.toml``: cells added at
most 3,528 (the cones and new flops and a quarter more for repair), cells
removed at most 2,535 (the release's cones and a quarter more for the
flow's buffers among them), cells moved 0, and nets routed again at most
5,321 (boundary nets and copied outputs and a quarter more).

What the ECO did
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fill removed
     - 1,125,373 filler cells
   * - cells copied in
     - 2,756 cone cells and 66 scan flops (SDFH), the flops on 7 ungated
       ``clk`` leaf nets, stitched at the end of chain 8 (6,996 flops, was
       6,930)
   * - changed registers rewired
     - 23 data pins moved onto the copied cones
   * - dead gates swept
     - 958, listed in ``signoff/dte_top_eco1.swept.toml``
   * - placement
     - a full global route with the release's settings, so that the router
       knows every existing net's tracks; global placement of the new cells
       only, every start cell locked from here to the end, then
       legalization
   * - repair
     - start cells and the 795 port nets kept as they are; first pass on
       estimated wires: 12 buffers for slew and load, setup at the release's
       40 ps margin (9 buffers, 708 cells resized, 511 of them Vt swaps,
       SLVT allowed on the new cells), hold at 20 ps (23 buffers); second
       pass on extracted wires: setup at 10 ps (384 buffers, 364 cells
       resized), hold at the release's 8 ps (20 buffers)
   * - routing
     - 4,761 nets routed again after the first pass and 1,656 after the
       second; detailed routing 0 violations, 0 antenna violations
   * - counts against the start
     - cells added 3,373, removed 958, moved 0, resized 0; 5,179 nets
       routed again

The flow's worst slack at the data pins of the 89 re-placed cone ends
(``reports/eco1_cones.rpt``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow corner
     - Hold
   * - placed, before repair (estimated wires)
     - -480.3 ps
     - +29.7 ps
   * - after the first repair (estimated wires)
     - -48.2 ps
     - +28.2 ps
   * - routed (extracted)
     - -65.1 ps
     - +29.0 ps
   * - after the second repair (extracted)
     - +10.5 ps
     - +29.6 ps

The worst setup paths run from ``u_assembly.long_lane`` through the copied
checker cone, 20 to 24 stages, to the violation registers. After both passes
the flow's whole-design figures are setup +10.5 ps at the slow corner, on
that path (release: +29.4 ps), and hold +18.9 ps at the fast corner
(release: +18.9 ps). Insertion is 283.5 to 295.3 ps to the partition clock
pins and 513.8 ps to the worst flop (release: 513.0 ps), under the 590 ps
cap.

.. image:: ../doc/images/dte_top_eco1_cells.png

The picture (``make picture-eco1``, from run eco1-15) shows the spine
between the two rows of partitions, start cells grey and the cells that the
ECO added red. The copied cones sit around the checker and the
configuration master near the die's centre.

Tries before eco1-15
--------------------

.. list-table::
   :header-rows: 1

   * - Try
     - What failed
     - Change for the next
   * - eco1-1
     - the sweep read a net that an earlier step of it had destroyed
     - the sweep keeps net names and looks each one up
   * - eco1-2
     - an ungated flop without a scan enable (a synchroniser) was taken as
       a clock leaf
     - only scan flops give leaves
   * - eco1-3
     - new cells placed at the centre of what they connect to: 1,506 moved
       over 12 rows on legalization; incremental global routing without the
       release's layer adjustment and without the existing nets' tracks left
       an overflow of 9,280, and detailed routing stayed near 20,000
       violations; stopped
     - a full global route with the release's settings first, then the new
       cells placed by global placement among the locked start cells
   * - eco1-4
     - routed clean, but the cones missed setup by 86.0 ps after one repair
       on estimated wires; 5,488 supply pins unconnected; one start cell
       (``rebuffer8214``) moved one site
     - SLVT allowed on the new cells, a second repair pass on extracted
       wires, supply pins connected, every start cell marked do-not-touch
   * - eco1-5, eco1-6
     - a do-not-touch cell cannot be rewired: first a changed register's
       data pin, then the port buffer of ``scan_out[8]``
     - do-not-touch set after the rewiring and sweep, and lifted from the
       port buffer while the chain is stitched
   * - eco1-7
     - met setup (cones +13.4 ps) and routed clean, but ``rebuffer8214``
       moved one site (0.054 um)
     - each placement and repair step checked for moved start cells
   * - eco1-8, eco1-9
     - the repair on extracted wires moved ``rebuffer8214``, also with cell
       moves turned off
     - design repair left out of the second pass, as the release's routed
       stage leaves it out, and hold repair kept from sizing cells down to
       make room
   * - eco1-10
     - met timing in the flow (+1.5 ps) and moved no start cell, but
       repair on estimated wires had buffered input port nets far from the
       ECO (``bd_req_data[60]`` took two SLVT buffers), and sign-off read
       that input -0.2 ps against its budget (run eco1-signoff-1)
     - port nets kept from repair
   * - eco1-11, eco1-12
     - with every start net but the boundary kept from repair, the kept
       scan-enable net first refused the new flops' pins, and then the
       cones missed setup by 4.6 ps
     - only the ports' nets kept, and setup on extracted wires aimed 10 ps
       past zero
   * - eco1-13, eco1-14
     - repair on estimated wires moved two start cells by a site, with cell
       moves turned off
     - start cells locked through every step from placement to the end

Sign-off run eco1-signoff-2
---------------------------

On 2026-12-22 the release top and partition were built again from commit
b7940b2 with an empty ``build/`` (final DEF files equal to release 1.2's by
SHA-256), the ECO stage ran again on them (``make eco1-layout views-eco1``;
``make eco1-frozen-check`` found the same 958 swept gates), the partition's
full sign-off passed (29 checks), and ``signoff run
signoff/dte_top_eco1.toml -j 6 --record`` on the ECO top read:

- SIGNOFF FAIL: 29 checks passed (lock, frozen, equiv, bench, gatesim,
  mutants, coverage, lvs, drc, levels and the timing checks among them);
  ``goals`` failed on one item, ``nets_rerouted`` 7,668 against at most
  5,321. The other goals (cells added, removed and moved) passed. The goal
  was set from the flow's own count of 5,179 nets routed again; why
  sign-off counts more has not been read. The item is in
  ``signoff/pending``.
- Figures written to ``runs/signoff.csv``: setup slack +12.3 ps at SS,
  hold +18.4 ps, power 514.3 mW, cell area 5,926.4 um2, 36,590 timed
  endpoints.

The project's own checks of the ECO top (``make own-checks-eco1``), run
beside it, failed at the port budgets: ``cfg_rdata`` needs 46.0 ps more
than its budget (8.0 ps in the release, a listed overrun), where the ECO
re-placed the configuration master's read-data cone; ``scan_out*`` (47.0 ps)
and ``scan_in*`` (17.0 ps) are the release's listed overruns. The new
``cfg_rdata`` figure is a miss of the ECO top and is open. The other own
checks' results are in the run's log and were not all read.

ECO stage on the mended top (run eco1-16)
-----------------------------------------

Run eco1-16 applied the same patch to the mended sources and ran the ECO
stage on layout mend-5's 1,100 MHz top (``runs/mends.rst``). The register
comparison found the same 23 changed and 66 new registers, with 2,407 cone
cells. The stage added 2,696 cells, swept 858 and moved none, and routed
4,469 nets again by its own count. The re-placed cones read -497.8 ps before
repair and +2.7 ps after it, and the ECO top's final report +0.9 ps of setup
and 16.6 ps of hold. This ECO top has not been signed off, and its own checks
have not run.

ECO stage on layout held-4 (run eco1-17)
----------------------------------------

Run eco1-17 ran the ECO stage on layout held-4's 1,100 MHz top, whose flow
times the partition by its budget view, the ECO stage included. The
stage added 2,775 cells, swept 839 and moved none, and routed 4,603 nets
again by its own count (23 changed and 66 new registers, 2,407 cone cells). The re-placed
cones read -525.7 ps before repair and +4.1 ps after it. The ECO top's final
report reads -11.2 ps of setup, on ``scan_in[4]`` into ``u_bg4/scan_in[0]``,
a path that the budget view reads against the ``scan_in*`` budget (on layout
mend-5 the view read that group 43 to 51 ps below the flat budget check), and
18.8 ps of hold. This ECO top has not been signed off, and its own checks have
not run.

