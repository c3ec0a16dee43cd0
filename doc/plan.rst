Sweetgrass-DTE design specification
===================================

Sweetgrass-DTE is the DDR5 DIMM target emulator of a memory-controller
validation tester. It stands in for one DDR5-4400 subchannel (32 data and 8 ECC
bits) behind a PHY, and the tester ASIC carries four of them, one for each
subchannel of two DIMM slots. A controller under test drives DFI 5.0 commands
and write data into the block at a 1:2 ratio. The block returns read data at
exactly the programmed CAS latency from 64 single-port SRAMs, checks the
controller's timing and logs what it breaks. A tester host loads and unloads
the emulated pages through a 160-bit backdoor and programs the block through a
slow register port.

The block is built in ASAP7 for a 909 ps clock (1.1 GHz). It has one top level
(``dte_top``) with a central spine and eight copies of one hardened bank-group
partition (``dte_bank_group``), about 176,000 cells in all. The storage follows
the shared SRAM buffer of *Design and Implementation of a High Performance
Storage Leveraging the DRAM Host Interface*, section 4.1.1. The live DFI side
always wins the SRAM, and each bank has its own SRAM controller, so backdoor
traffic never moves a live access. A second speed grade runs the same block at
833 ps (1.2 GHz), as section Speed grade DDR5-4800 describes. Release 1.3 adds
a refresh cycle time check to the 1,100 MHz grade as a functional ECO on its
routed top, as section ECO 1 describes.

You will find the ports, encodings, register map, latencies and hazards in the
interface specification, which is the contract between the RTL, the model and
the testbench. Where a figure below comes from a run that has not been made
yet, it is marked as an estimate from the plan, and it is replaced by the
measured figure together with the run that produced it.

Normal operation
----------------

The controller sees an ordinary DDR5 subchannel. An ACT opens a row in one bank
and the partition compares that row with the bank's window table at once. A RD
or WR then needs only a column range compare and a slot add to find its burst
among the 64 bursts that the bank stores. The top's return scheduler launches
each read so that its first beat leaves the DFI at exactly CL nCK after the
command. Write data is paired with its WR by time, in the slot that starts at
the command's nCK plus CWL plus a programmed PHY offset, so a missing or stray
burst never shifts later writes.

The block moves one 640-bit burst (16 beats of 40 bits) every 4 DFI cycles,
read or write, whenever the DDR5 timing allows it. That is the subchannel's
176 Gb/s (640 bits in 4 x 909 ps), and it needs tCCD_S of 8 nCK between bank
groups. A burst takes its bank's SRAM for 4 cycles, one 160-bit word a cycle,
while tCCD_L is 11 nCK (5.5 cycles) within a bank group. Legal traffic
therefore leaves idle SRAM cycles in every bank, and the backdoor uses them.

The host's backdoor accesses one 160-bit SRAM word at a time and never moves a
return slot. Register accesses cross from ``reg_clk`` into ``clk``, where every
register lives. Every timing violation that the block detects goes to an
8-entry log that the host reads through the register port.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate from the plan)
   * - Top
     - ``dte_top``
     - one, with the spine logic
     - 16,000
   * - Partition
     - ``dte_bank_group``
     - ``u_bg0`` to ``u_bg7``, one layout placed 8 times with no parameter
       override
     - 20,000 each

The top decodes the bank group of every command, so each partition receives
only its own commands and needs no identity input. Two commands for one bank
group can end in the same DFI cycle (a RD ending in p0 and a PRE in p1), so the
partition has one command lane for each phase. A command travels on the lane
of the phase that holds its last CA cycle.

The top contains these units, all in the spine:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Place
   * - DFI front end
     - input registers and command assembly, including two-cycle commands
       that start in p1 and end in p0 of the next DFI cycle
     - west end
   * - Command decoder
     - decode, MR0 to MR63 and MRR, CL from MR0 and CWL as CL minus 2
     - west end
   * - Cross-bank checker
     - tRRD_S, tRRD_L, tFAW, tCCD_S, tCCD_L, tCCD_L_WR, refresh debt
       against tREFI and RFM counts, all in nCK
     - spine
   * - Return scheduler
     - reads with their due cycle, ``launch_valid`` to the partition and the
       crossbar's partition select
     - west end
   * - Read crossbar
     - pipelined AND-OR merge of the eight ``rd_data`` buses, phase alignment
       and MRR insertion, DFI output register
     - along the spine
   * - Write path
     - slot pairing, realignment into 160-bit words, ``wr_valid`` and
       ``wr_drop`` per word
     - west end
   * - Backdoor port
     - per-partition credits, dispatch and an in-order response queue
     - spine, below the north pins
   * - Register bridge
     - four-phase handshake from ``reg_clk`` into ``clk`` and the
       configuration master that drives ``cfg_*``
     - spine, below the north pins
   * - Violation log
     - 8 entries with timestamp, class, bank group, bank and overflow count
     - spine
   * - Reset pipeline
     - synchronizer and the stages that take ``rst_n`` to every partition
     - spine

Each partition contains these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Port registers
     - every partition port is registered next to its pin
   * - Bank state and checks
     - open row per bank, tRCD, tRP, tRAS, tRC, tRTP, tWR, closed-bank,
       open-bank and refresh checks, counted in nCK
   * - Window table
     - ``WINDOW_DEPTH`` entries per bank, each with a row, a first column, a
       length, a first slot and an error-injection pattern, and a hit vector
       per bank set at ACT
   * - Read FIFO and write queue
     - looked-up reads popped by ``launch_valid``, looked-up writes drained by
       ``wr_valid`` and ``wr_drop``
   * - Backdoor queue
     - four requests, at most one SRAM access a cycle, one response each in
       order
   * - SRAM arbiter
     - one per bank, a live read or write always first
   * - Read stage
     - a capture register per bank, the 4:1 bank mux with error injection
       into the output register, and a second 4:1 mux without injection into
       the backdoor response register
   * - Violation reporter
     - one pending bit per bank and class, one report a cycle
   * - Configuration registers
     - the partition's timing registers and fill pattern

Read pipeline
-------------

The worst case for the read path is a RD at CL 32 whose first CA cycle falls in
p1, since its second CA cycle arrives a DFI cycle later. In the table, edge 1
is the ``clk`` edge that samples that first CA cycle (p1 of DFI cycle 1, nCK 3).
The first beat is due in nCK 35, which is p1 of DFI cycle 17. The DFI output
register loads it at edge 16 and the PHY samples it at edge 17.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 1
     - DFI input register, first CA cycle
     - top, west end
   * - 2
     - second CA cycle captured
     - top
   * - 3
     - decode, cross-bank check, scheduler entry
     - top
   * - 4
     - command and launch issue register
     - top
   * - 5
     - spine repeater
     - spine, under the column
   * - 6
     - partition port register
     - partition
   * - 7, 8
     - column match and slot encode
     - partition
   * - 9
     - bank-read launch, the SRAM samples its address
     - partition, SRAM row
   * - 10
     - SRAM data into the bank's capture register
     - partition, pin channel
   * - 11
     - bank mux and error injection into the output register
     - partition, logic band
   * - 12
     - column merge of the upper and lower partition
     - spine, under the column
   * - 13
     - pair merge
     - spine
   * - 14
     - final merge
     - spine, west end
   * - 15
     - phase alignment and MRR insertion
     - top, west end
   * - 16
     - DFI output register
     - top, west end

Launch to first beat is 7 cycles for every one of the 32 banks, inside the
specification's 9. Partitions beside the PHY pass the same register stages as
those at the east end, so no bank needs its own latency. A larger CL only
delays ``launch_valid`` in the scheduler. The SRAM samples the addresses of the
burst's four words at edges 9 to 12, and the DFI output register loads the
words at edges 16 to 19, two beats a phase. A RD whose two CA cycles fall in
one DFI cycle has one spare cycle against this case, which the scheduler
absorbs.

Each partition queues looked-up reads in an 8-entry read FIFO until their
launch. A read waits there for about 25 cycles at most, at CL 84 with both CA
cycles in one DFI cycle. The top drops a RD whose burst starts less than 8 nCK
(4 cycles) after the previous one, so at most 7 reads are ever queued and the
FIFO never fills. Its full flag, and the rule that a read pushed while full is
dropped, are kept so that the FIFO is complete on its own and a fault upstream
loses the newest read instead of overwriting queued ones. No DFI traffic,
legal or not, can set the flag, so no test reaches it.

The SRAM output is valid only in the cycle after a read, so each bank's capture
register loads in exactly that cycle. The live path then runs through the bank
mux and the error-injection XOR. A backdoor read granted beside a live read of
another bank leaves through the second mux, and a backdoor unload never picks
up a window's error pattern.

Write pipeline
--------------

Write data follows the spine in the other direction in 7 edges for both
phases. Edge 1 samples the word's first phase.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 1
     - DFI input register
     - top, west end
   * - 2
     - second phase, and a one-cycle wait for a word that starts in p0
     - top, west end
   * - 3
     - realignment into a 160-bit word
     - top, west end
   * - 4
     - spine repeater
     - spine, under the column
   * - 5
     - partition port register
     - partition
   * - 6
     - write register
     - partition, pin channel
   * - 7
     - SRAM write
     - partition, SRAM row

A word whose phases span two DFI cycles needs edge 2 to collect its second
phase, and a word that starts in p0 waits there for one cycle. Every word
therefore reaches its SRAM 6 edges after its first phase is sampled, and the
same-word ordering rules of the interface specification (section Backdoor)
follow from that figure.

Memories
--------

Each partition holds four banks, and each bank has one 256x128 SRAM for data
beats and one 256x32 SRAM for ECC beats. One SRAM word holds four beats (160
bits), so a burst is four words and a bank stores 64 bursts. The block has 64
macros in all.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Per partition
     - Clock to output
     - Power for IR analysis
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - 218 ps
     - 5 mW
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 4
     - 218 ps
     - 2 mW

The kit has only a typical timing view of these macros, so every figure that
rests on them is an estimate, and timing applies a 10% derate to them.

The kit's simulation models OR write data into the array and start at X, so a
word written with ones and then zeros still reads ones (the design review,
DR-10). The project has its own model of each macro in ``sim/models/``. It
overwrites the word on a write and gives X at the output in any cycle after one
without a read. Every simulation, of RTL and of netlists, uses these models.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation
   * - ``clk``
     - 909 ps (1.1 GHz)
     - the PHY, on the west edge
     - core clock of the top and every partition
   * - ``reg_clk``
     - 4 ns (250 MHz)
     - the host, on the north edge
     - asynchronous to ``clk``
   * - shift mode
     - 10 ns (100 MHz)
     - both clock pins
     - every clock, with ``scan_en`` and ``test_mode`` at 1

``clk`` runs from its pin on an M6 trunk with a non-default rule (0.16 um
wide, five times the least width, and double spacing) along the spine to the
centre of the die, through three BUFx24 buffers in SLVT, since each trunk
stage is mostly its buffer's own delay. A balanced tree then drives the eight partition clock
pins, which sit at the middle of each partition's spine edge, and the spine's
register clusters. The DFI registers beside the pin take their clock from the
same balanced tree and not straight from the pin, because the port budgets
count from the mean clock arrival at the port registers. SRAM clock pins hang
on the register tree inside the partition, not on a separate macro tree, to
keep the read and write paths free of skew between macro and capture
register.

The specification caps insertion at 590 ps from the ``clk`` pin to every flop
and SRAM, at every corner and in all eight placements, so that the tester's
tree can balance the four emulators with the PHY's DFI flops. The budgets
below include the 5% late derate at the slow corner (the design review,
DR-13).

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget with derate (ps)
     - Same without derate (ps)
   * - ``clk`` pin to a partition clock pin
     - 300
     - 286
   * - partition clock pin to any flop or SRAM
     - 230
     - 219
   * - total
     - 530
     - 505
   * - margin to the 590 ps cap
     - 60
     -

The longest branch from the pin to a partition clock pin is about 600 um
(325 um of trunk to the die centre, 243 um to the centre of an outer column
and 28 um across half the spine). The top's budget allows about 0.5 ps per um
of repeated M6 wire. Inside the partition the farthest sink is an SRAM at the
far edge, about 200 um from the clock pin. The top's own spine registers are
balanced to the same 530 ps as the partitions' registers. Core skew must stay
within 100 ps.

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer in the
``clk`` domain. A reset pipeline then takes it to every partition and to the
top's units through the same number of stages, so all 32 banks and the top
leave reset in one stated cycle. ``reg_rst_n`` has its own synchronizer in
``reg_clk`` and resets only the register port's ``reg_clk`` side. Every other
flip-flop uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The cycle at which each port accepts traffic again, and
what a reset of one domain does to the other, are given in the interface
specification, section Resets.

Scan and clock gating
---------------------

The design has full scan with ASAP7's SDFH flops. SDFHx1 has only an inverted
output, so the chains invert from flop to flop. Each partition has four chains
(``scan_in[3:0]`` to ``scan_out[3:0]``), stitched by location after a first
global placement. The top has ten chains. Chain *k* (0 to 7) enters at
``scan_in[k]``, passes through the four chains of ``u_bg``\ *k* in series and
leaves at ``scan_out[k]``. Chain 8 holds the top's own ``clk`` flops and chain 9
its ``reg_clk`` flops, so every chain stays within one clock domain. No chain
ends on the first stage of a synchronizer.

Clock gates are instances of the project's wrapper around
``ICGx1_ASAP7_75t_R``, with the gate's test enable (SE) on ``test_mode`` so
that gated registers shift in test mode. They gate the window-table entries,
the configuration registers, the violation log and the MR file, and each of
these gates' enable is the write strobe OR the reset. A gate enabled by the
write strobe alone passes no edge during reset, and its registers would leave
reset at X (the design review, DR-4). Gates enabled by their strobe alone hold
the entries of the read FIFO and the backdoor queue and each bank's write and
capture registers, which have no reset value and are always loaded before they
are read. The interface specification, section Test mode, gives what the
registers hold while ``test_mode`` is high.

Floorplan
---------

Partition
~~~~~~~~~

Utilization is the area of standard cells and macros over the core area,
counted at the floorplan on the scan netlist. The statement of work holds the
partition at 54% and its aspect ratio between 1.2 and 1.6.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Macro area
     - 4 x 16.72 x 84 + 4 x 8.36 x 42
     - 7,022 um2
   * - Cell area (estimate from the plan)
     - 20,000 cells at an average of 0.15 um2
     - 3,000 um2
   * - Core area
     - (7,022 + 3,000) / 0.54
     - 18,560 um2
   * - Outline at aspect 1.25
     - sqrt(18,560 x 1.25) by sqrt(18,560 / 1.25)
     - 152 x 122 um
   * - Utilization
     - 10,022 / (152 x 122)
     - 54.0%

The first synthesis replaces the cell estimate, and the flow computes the
outline from the netlist's area at the same aspect, rounded to the row height
(0.27 um) and the site width (0.054 um). Each 100 um2 of cells adds 185 um2 of
core. Note that the scan flops are large (SDFHx1 is 0.36 um2), so a partition
of about 6,000 flops can come out above the estimate. The hold buffers (about
five on each of the 720 SRAM inputs) and the clock tree are added after the
floorplan and are not in the 54%.

Two things bound the aspect. The width must hold four banks of 25.1 um of
macros and a pin channel each. The top stays within its 2.2:1 only while
the partition's aspect is at most 1.29 (see Top below). An aspect of 1.25 meets
both.

The eight SRAMs stand upright in one row along the partition's far edge, away
from the spine, banks 0 to 3 from west to east. In each bank one macro is
mirrored about the y axis, so that the pins of its 256x128 and its 256x32
face one shared pin channel, and that bank's capture and write registers sit
in the channel. Both macros have their read outputs at the spine end of their
pin edge, which keeps the read path into the capture registers short. Of the
152 um width, 100.3 um is macros and about 2 um separates the banks and the
edges, so each pin channel is about 10 um wide. A wider channel widens the
partition past the aspect of 1.29 that the top can take. The stock tap
insertion gives no taps to rows under 14 um beside a macro, so the flow taps
the pin-channel rows itself, at each end of every row.

The logic band runs along the spine edge, between the SRAM row and the spine
(about 36 um of the 122 um height), with the read mux and the port registers
at its centre near ``rd_data``. Every port is on the long edge that faces the
spine. A partition has about 820 ports, which fit on M3 and M5 over the middle
120 um of that edge at about 0.15 um apart. The lower row uses the same layout mirrored
about the x axis, so its pins face the spine too and each column's upper and
lower pins line up. The partition routes signals on M1 to M6, and its M5 and
M6 power straps are its supply pins.

Top
~~~

The top places the eight partitions in two rows of four across a central
horizontal spine. The upper row holds ``u_bg0`` to ``u_bg3`` from west to east
and the lower row ``u_bg4`` to ``u_bg7``, mirrored about the x axis.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Width
     - 4 x 152 + 3 channels x 10 + 2 ends x 6
     - 650 um
   * - Spine height
     - east-west tracks, see below
     - 55 um
   * - Height
     - 2 x 122 + 55 + 2 halos x 1 + 2 edges x 2
     - 305 um
   * - Aspect ratio
     - 650 / 305
     - 2.13

The channels between columns are 10 um, within the specification's 12 um, and
carry no logic. The 6 um at each end leaves room for the die edge's pin
access and the power grid's edge, and a halo of about 1 um keeps the spine's
cells off the partitions. In general the aspect is
(4 x 122 x *r* + 42) / 305 for a partition of aspect *r* and height 122 um, so
the top stays between 1.8 and 2.2 only for *r* up to 1.29.

The spine height is set by east-west tracks, because the partitions block
every horizontal layer up to M6. The busiest cut crosses the spine just west
of the first column, with all eight partitions beyond it.

.. list-table::
   :header-rows: 1

   * - Signals across the cut
     - Count
   * - command lanes, shared (2 x 32)
     - 64
   * - write data, shared
     - 160
   * - backdoor request, shared (write, bank, word, data)
     - 171
   * - configuration, shared (write, address, write data)
     - 42
   * - per-partition strobes (7 x 8)
     - 56
   * - read return, two merged buses (2 x 161)
     - 322
   * - backdoor response, merged like the read return (2 x 161)
     - 322
   * - configuration read data, merged (2 x 32)
     - 64
   * - credits and violations (8 x 8)
     - 64
   * - total
     - 1,265

M4 and M6 give 20.8 and 15.6 tracks per um. M2 is left to the spine cells'
own wiring. With the long buses at 65% of the M4 and M6 tracks, 1,265 signals
need 1,265 / (0.65 x 36.4) = 53.5 um. Rounded up for the clock trunk and the
M6 power straps, the spine is 55 um high. Its 35,000 um2 is far more than the
top's 16,000 cells need, so tracks and not cell area set the height.

All DFI pins, ``clk`` and ``rst_n`` lie on the west edge within the spine's
height, with ``clk`` at their centre. The integration notes give the order.
Backdoor, register and test pins lie on the north edge and reach the spine on
M7 over the upper partitions, which is free because the partitions stop at
M6. The top routes signals on M1 to M7, and M8 and M9 carry power.

Power grid and IR drop
----------------------

The specification limits static IR drop to 3% per rail. The drops of the two
levels add, so the partition is given 0.5% and the top 2.5% (3.5 mV and
17.5 mV at the typical corner's 0.7 V).

Each partition draws 60.8 mW in its own sign-off run, 52.7 mW of it in the
SRAMs, which is 86.9 mA per rail at 0.7 V. Its supply pins are 24 VDD and 25
VSS straps on M6, 0.288 um wide and 159.9 um long, one net every 5.4 um and
the two nets 2.7 um apart. Sign-off draws a partition's current at the middle
of each pin, 3.6 mA a pin, so the top must take it up from there. An M6 pin is
1.32 ohm/um (0.38 ohm per square), and on the first top grid, whose nearest
stack lay 9.3 um from the middle, the pin alone dropped about 21 mV.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Feed
   * - Partition
     - M1 and M2 rails, M5 and M6 straps
     - over its M6 straps, which are its supply pins
   * - Top, spine
     - M1 and M2 rails, M5 straps 0.312 um wide every 5.4 um, M8 straps
       1.92 um wide every 10.8 um a net, stacks from M5 to M8 of at most
       four rows of cuts
     - through M9
   * - Top, over each partition
     - a band of ten VDD and VSS pairs of M7 straps (0.288 um, 0.72 um a
       pair) centred on the pins' middle, one M7 pair every 10.908 um across
       the rest, and an M8 strap 1.6 um wide over every M6 pin
     - through M9
   * - Top, die
     - M9 straps 1.92 um wide, one net every 10.908 um, set so that every
       partition's pin middle lies halfway between a VDD and a VSS strap
     - bumps on each rail 50 um apart, each fed over its 16 um pad on the
       M9 strap under it

The derivation runs from the pin outwards. Every crossing of a band strap
with a pin of its net holds four V6 cuts (8.2 ohm each, 2.05 ohm together),
and the M7 strap meets the M8 strap above the same pin through 15 V7 cuts, so
each crossing is about 2.6 ohm from pin to M8. Ten crossings of one net within
3.6 um of the middle, with 0.95 ohm of M6 between neighbours, bring the pin's
share to about 1 ohm, 3.5 mV at 3.6 mA. The M8 strap over the pin carries the
current 2.7 um to the nearest M9 strap of its net (0.25 ohm/um at 1.6 um),
and the M9 straps, at 0.21 ohm/um, take it to the bumps. The partition pins
are 2.7 um apart, so an M8 strap of 1.6 um leaves the 1.0 um spacing that M8
straps wider than 1 um need. The pairs across the rest of the partition serve
the same pins where the partition's own grid spreads its current along them.
The band and the pairs use 13% of the M7 tracks over a partition, and none
lies under the north pins' span, whose wires cross the upper partitions on M7.

The via arrays keep to the deck: V6 and V7 cuts stand 0.34 um apart across a
strap and 0.08 um along it (the deck wants 45 nm between cuts), and the
spine's M5-to-M8 stacks have at most four rows of cuts at a 0.114 um pitch,
which keeps their M6 and M7 pads under the 0.64 um maximum width.

The flow's estimate (``make ir-top``) solves each rail with the kit's sheet
and cut resistances, feeds it at the bump pads alone, and gives each
partition the power of its own sign-off run with its supply pins on M6 only,
as sign-off does. The router's solver spreads a partition's current over its
pin nodes, where sign-off draws it at each pin's middle, so the estimate read
4.30% on the first grid where sign-off read 5.25%. With the band at the
middle the two models meet; the runs record gives both figures for each
layout.

Timing budgets
--------------

Setup is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and hold at
the slow and fast corners, with 27 ps of clock uncertainty for setup and 8 ps
for hold. Placed slow-corner timing must come within 5% of the period (45 ps)
before the first full run. SLVT cells are limited to 28% of cells, so the
critical partition stages are split to close with RVT and LVT cells.

.. list-table:: Partition stages (allocations, slow corner)
   :header-rows: 1

   * - Stage
     - Edges
     - Allocation
     - Left of 882 ps
   * - SRAM input, from the slot-encode or write register to the SRAM pin,
       through about five hold buffers
     - 8 to 9, 6 to 7
     - 250 ps of wire and buffers, 50 ps SRAM setup
     - 582 ps
   * - SRAM read, from the SRAM clock to the capture register
     - 9 to 10
     - 240 ps SRAM (218 ps and the 10% derate), 100 ps of wire and setup
     - 542 ps
   * - Bank mux, from the capture register to the output register
     - 10 to 11
     - 60 ps clock to output, 150 ps for about 100 um of wire, 200 ps for the
       4:1 mux and XOR, 40 ps setup
     - 432 ps

882 ps is the period less the setup uncertainty. These allocations are
estimates from the plan until the placed read path is reported at the slow
corner.

The top's ports are timed against the mean clock arrival at their registers,
with ``BUFx4_ASAP7_75t_R`` as the driver and 5 fF as the load. Every input and
output is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay
     - Note
   * - DFI
     - 320 ps
     - the PHY abuts the west edge
   * - Backdoor
     - 500 ps
     - the host fabric is across the die
   * - Register port
     - 1.6 ns
     - of the 4 ns ``reg_clk`` period
   * - Every port in shift mode
     - 2.5 ns
     - of the 10 ns shift period

The partition's port budgets are derived from the top's paths across the
boundary. Every partition input is launched by a spine register under its
column, and every output is caught by a column merge register or another spine
register beside the partition's edge. The top's share of such a path is about
70 ps of clock to output, up to 100 um of buffered wire across the spine (about
120 ps) and the 100 ps of skew allowed between the two levels' registers, which
is 290 ps. Rounded up to 400 ps, it leaves 909 - 27 - 400 = 482 ps inside the
partition, where each port register sits beside its pin. Inputs and outputs
take the same figure. The integration notes give the table, which is revised
once from flat timing.

The top's layout holds its side of every partition pin to these budgets. Its
flow times each partition by a budget view: the partition's slow-corner view
with each budgeted input's setup check and each output's late clock-to-output
arc set from the group's budget, less a margin of 10 ps, counted from the
reference register's clock. Timing repair therefore treats a path that needs
more than the budget as failing, however much slack the partition itself has
on it. Sign-off and the flat checks read the partition's own views and
netlist.

Window depth
------------

``WINDOW_DEPTH`` in the shared package sets the number of window entries per
bank, and with it most of the partition's logic. Each entry holds 97 bits
(valid, mode, row, first slot, length, first column, 40-bit lane mask and
16-bit beat mask), so one step of depth adds about 390 flip-flops and their
compare logic to a partition. Throughput does not depend on the depth.

The plan started at 8, and any depth from 4 to 16 builds. The partition was
synthesized at depths 8, 9 and 10 (18,674, 19,782 and 20,354 cells, run
depth-8 to depth-10 in ``runs/``), and 9 comes nearest the 20,000 cells per
partition, so ``WINDOW_DEPTH`` is 9. Entries 9 to 15 of each bank read zero
and ignore writes.

Protocol models
---------------

Two small Murphi models check the bank's message protocol and the partition's
pipeline before the arbitration RTL. You run them with ``make model``, outside
CI, in about four and a half minutes. Each case that plants a fault must end
in its own error message, so the target also shows that each model checks
something.

The messages model follows one bank and one SRAM word, cycle by cycle: DFI
commands, read due slots, write slots paired by time, and backdoor requests,
where a message that a state doesn't expect is an error. It checks ownership
of the SRAM edge, the data read against the last write in SRAM-edge order,
response order and starvation. Under legal traffic a backdoor access waits at
most 8 edges for its bank, and the model shows that bound is exact. It leaves
out other banks and groups, phase 1, CL other than 32, bank timing, refresh,
mode registers and the log, and its illegal runs have one illegal command and
one backdoor request.

The pipeline model follows the partition with two banks of one word each,
bursts of two words, one command lane and queues of two, within a budget of
three column commands and three backdoor requests. It checks that a live read
returns at its fixed latency, that a backdoor read granted beside a live read
of another bank is not lost (DR-12), that no two accesses own one SRAM edge,
that every backdoor request gets one response, and that the partition empties
within 8 edges of its last input, which stands in for a deadlock check. It
leaves out ACT, PRE, refresh, window writes, MRR, timing checks, the log,
error injection and configuration reads.

The models settled these rules, which the interface specification states:

* Every launched read holds its bank's SRAM edges, fill words included, and
  every ``wr_valid`` word holds its edge even when it hits no window. A
  dropped word frees its edge.
* The backdoor queue issues strictly in order from its head, at most once an
  edge, so a request behind a busy bank blocks those to other banks.
* A live read and a live write word on one bank in one edge can only come
  from illegal traffic (a RD 10 to 16 cycles after a WR to the same bank at
  PHY_WR_OFFSET 0, since no write-to-read turnaround is checked). The read
  wins, the write word is lost and RW_COLLISION is logged.
* Continuous illegal traffic can hold a backdoor access off without bound.

Each counterexample is a testbench case: the collision, the longest legal
backdoor wait, a backdoor held off by illegal writes, and a backdoor read
beside a live read of another bank with error injection on.

Budgets and status
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Status
   * - Cells
     - partition 20,000, top 16,000, block 176,000 (the limits' ceilings are
       twice these)
     - estimate from the plan
   * - Partition outline
     - 152 x 122 um at 54.0%
     - estimate from the plan, recomputed from the first synthesis
   * - Top outline
     - 650 x 305 um, aspect 2.13
     - estimate from the plan, recomputed with the partition
   * - Clock insertion
     - 300 ps top, 230 ps partition, 60 ps margin
     - partition 211.1 ps, met; top 254.2 to 270.7 ps to the partition
       clock pins, met; 497.8 ps to the worst flop at SS (a backdoor response
       register, one skew buffer behind its leaf) and 453.4 to 469.9 ps in
       the eight placements, under the 590 ps cap (layout held-4, run
       release-1.2.1)
   * - Core skew
     - 100 ps
     - 95.5 ps at SS, flat across both levels (layout held-4, run
       release-1.2.1)
   * - IR drop
     - 0.5% partition, 2.5% top
     - partition 0.355%, met; top 1.862% on VDD and 1.573% on VSS, met
       (sign-off, run release-1.2.1)
   * - SLVT
     - at most 28% of cells, counted by the project's own script
     - specification
   * - Hold buffers
     - about 5 per SRAM input, 720 inputs per partition
     - estimate from the plan

Speed grade DDR5-4800
---------------------

The same block also serves a DDR5-4800 subchannel as a second speed grade.
The DFI clock at 1:2 is then 1,200 MHz, so ``clk`` is 833 ps, and one 640-bit
burst every 4 cycles carries 192 Gb/s. Every cycle count in this specification
stays as it is. Launch to first beat is 7 cycles against the limit of 9, read
data returns at exactly CL down to CL 32, the write pipeline has 7 edges and a
burst takes 4 cycles. The grade uses the same RTL, testbench and reference
model as the 1,100 MHz grade. It is closed in implementation only, by threshold
voltage, sizing, placement and the clock tree, inside the outline of release
1.0. The grade lays out the 1,100 MHz grade's synthesized netlists: release
1.0's partition netlist and the top netlist with the mended violation log,
AP_n check and register bridge. A netlist synthesized again at 833 ps would
not fit that outline (see Area and closure below).

.. list-table:: Clocks and budgets of the grade
   :header-rows: 1

   * - Item
     - DDR5-4800
     - Against release 1.0
   * - ``clk`` in functional mode
     - 833 ps (1,200 MHz)
     - 909 ps
   * - ``reg_clk``
     - 4.0 ns
     - unchanged
   * - Every clock in shift mode
     - 10 ns
     - unchanged
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
     - unchanged
   * - Top input and output delays
     - DFI 320 ps, backdoor 500 ps, register port 1.6 ns
     - unchanged, because the PHY's flops and the host fabric's wires do not
       get faster with the grade
   * - Clock insertion
     - at most 590 ps from the ``clk`` pin to every flop and SRAM in all
       eight placements, planned as 300 ps to the partition clock pins and
       230 ps inside, with 60 ps margin
     - unchanged
   * - Core skew
     - at most 100 ps
     - unchanged
   * - SLVT
     - at most 28% of cells
     - release 1.0 uses 2.33%
   * - Static IR drop
     - 3% a rail, of which 0.5% partition and 2.5% top
     - unchanged
   * - Active SRAM power for IR analysis
     - 5.5 mW per 256x128, 2.2 mW per 256x32
     - 5 and 2 mW, scaled with the clock
   * - Partition die
     - 164.214 x 134.460 um
     - unchanged, with every pin position and the pin order
   * - Top die
     - 699.462 x 330.480 um
     - unchanged, with every pin position and the pin order

Because both dies, their pins and the pin order stay those of release 1.0,
the grade drops into the same place in the chip floorplan and the PHY's DFI
pin order does not change.

Timing at 833 ps
~~~~~~~~~~~~~~~~

At 833 ps with 27 ps of setup uncertainty, a register stage has 806 ps before
the 5% late derate. That is 76 ps less than at 909 ps. Taken on release 1.0's
layouts, the loss falls on these paths:

.. list-table:: Slack on release 1.0's layouts (ps)
   :header-rows: 1

   * - Path
     - At 909 ps (run closing-2)
     - At 833 ps, estimate from the plan
   * - Top, backdoor input ``bd_req_data`` to ``u_backdoor.request_data``
     - +13.3
     - about -63
   * - Top, internal (``u_checker.activation_count``, flat)
     - +37.0
     - about -39
   * - Partition, ``viol_*`` outputs against their budget
     - +41.7
     - about -34
   * - Partition, ``bd_req_*`` and ``bd_rsp_*`` against their budgets
     - +50.8
     - about -25
   * - Flat, worst path across a partition boundary
     - +119.2
     - about +43
   * - Hold at FF, both levels
     - +15.1 to +18.5
     - tighter as SLVT cells are added

The setup figures at 833 ps are release 1.0's slack less 76 ps. The run record
of the grade gives the measured figures.

The backdoor input has 833 - 27 - 500 = 306 ps inside the top, where release
1.0 used 369 ps. Its pins are on the north edge, and its wires cross the upper
partitions on 134.5 um of M7. At 12.5 ohm/um and 0.15 fF/um that wire takes
only about 15 ps, so a wider wire would save about 5 ps, and M7 is already the
top's highest signal layer. The time must come out of the spine. The
``bd_req_*`` capture registers are placed at the north edge of the spine,
directly below the pin columns. The port driver, the M7 wire, one input
buffer, the register's setup and the 5% late derate must then fit within
306 ps (the design review, DR-15).

Area and closure
~~~~~~~~~~~~~~~~

The partition keeps the outline of release 1.0 and must stay at 54%
utilization, within the two points that the floorplan check allows. Release
1.0 sits at 54.3% at its floorplan, so the grade's scan netlist can carry
about 8% more cell area than release 1.0's, and no more. Synthesis retargeted
at 833 ps is expected to add 10 to 25% of cell area, which would take the core
to 56 to 59% (the design review, DR-14). The grade therefore lays out release
1.0's synthesized netlist and closes after synthesis. SLVT swaps come first
because they keep each cell's footprint, and sizing and buffering follow after
placement. ``make GRADE=4800 check-floorplan`` checks the grade's placed
partition as it checks release 1.0's.

You apply the levers in this order:

#. SLVT on the failing cones, within the 28% cap.
#. Placement, starting with the backdoor capture registers above.
#. Sizing and buffering.
#. Useful skew where the next stage has the slack, each case with a written
   reason.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power rises with the clock and with the leakage of SLVT cells. Scaled from
release 1.0's sign-off figures, the grade stays inside both shares of the IR
drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run closing-2)
     - DDR5-4800, estimate from the plan
     - Limit
   * - Partition power
     - 61.0 mW
     - about 67 mW
     -
   * - Partition IR drop
     - 0.355%
     - about 0.39%
     - 0.5%
   * - Top IR drop
     - 1.861%
     - about 2.05%
     - 2.5%

``make GRADE=4800 ir-top`` estimates the grade's top IR drop before sign-off.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The grade's partition port budgets are derived at 833 ps from release 1.0's
flat needs (run closing-2) by release 1.0's rule: the need rounded up to 1 ps,
plus 30 ps of margin. The need does not shrink with the clock, because it is
the top's own wire and logic. The partition keeps 806 ps less the budget.

.. list-table:: Budgets outside the partition, functional mode (ps)
   :header-rows: 1

   * - Group
     - Need, release 1.0
     - Budget, release 1.0
     - Budget, DDR5-4800
     - Partition's side at 833 ps
   * - ``cmd*``
     - 512.9
     - 527
     - 543
     - 263
   * - ``launch_valid``
     - 453.9
     - 477
     - 484
     - 322
   * - ``wr_*``
     - 456.6
     - 522
     - 487
     - 319
   * - ``bd_req_*`` (inputs)
     - 533.1
     - 598
     - 564
     - 242
   * - ``cfg_*`` (inputs)
     - 495.2
     - 524
     - 526
     - 280
   * - ``rst_n``
     - 336.5
     - 415
     - 367
     - 439
   * - ``rd_*``
     - 273.2
     - 355
     - 304
     - 502
   * - ``bd_req_ready``
     - 429.0
     - 496
     - 459
     - 347
   * - ``bd_rsp_*``
     - 591.7
     - 655
     - 622
     - 184
   * - ``cfg_rdata``
     - 624.0
     - 616
     - 654
     - 152
   * - ``viol_*``
     - 633.2
     - 687
     - 664
     - 142
   * - ``scan_in*``
     - 477.7
     - 462
     - 508
     - 298
   * - ``scan_out*``
     - 585.9
     - 539
     - 616
     - 190

Because they come from the needs of the released layouts, these budgets also
cover ``cfg_rdata``, ``scan_in*`` and ``scan_out*``, whose needs exceeded
release 1.0's budgets. The budgets are revised once from the grade's own flat
timing. Both sides are held to them before the closing run, the partition by
its sign-off and the top by ``make GRADE=4800 port-budgets``, which fails
where a group's need exceeds its budget.

Building the grade
~~~~~~~~~~~~~~~~~~

You build the grade with ``make GRADE=4800 TARGET``. ``GRADE=1100`` is the
default and keeps release 1.0's inputs and folders.

.. list-table::
   :header-rows: 1

   * - Input or result
     - Partition
     - Top
   * - Build folder
     - ``build/dte_bank_group_4800``
     - ``build/dte_top_4800``
   * - Constraints
     - ``constraints/dte_bank_group_4800.func.sdc`` and ``.shift.sdc``
     - ``constraints/dte_top_4800.func.sdc`` and ``.shift.sdc``
   * - Flow settings
     - ``flow/dte_bank_group/settings_4800.tcl``, which sources release
       1.0's settings and then overrides them
     - ``flow/dte_top/settings_4800.tcl``, read last by the top's settings
   * - Sign-off configuration
     - ``signoff/dte_bank_group_4800.toml``
     - ``signoff/dte_top_4800.toml``

Each of the grade's sign-off configurations includes the specification's
limits of the grade, with die width and height goals at release 1.0's values
(the design review, DR-17). A ``[frozen]`` table holds the pins and the pin
order against the layout of release 1.0. ``make signoff`` builds both grades
and signs them off one after the other, each with its own checks.

RTL freeze
----------

The partition's RTL is frozen at commit a0ae9b9 (one spine register of the
write word for each column of partitions was its last change of logic). The
top's RTL last changed in its logic at commits 5ac069b and 6328f19, which
mend three defects of release 1.2's violation log, AP_n check and register
bridge; later commits to ``rtl/`` changed comments and assertions only, and
the synthesized netlist is the same. Both levels were taken from these
sources through routing, GDS and the full sign-off run, and the reset X check
and scan shift passed on their final netlists. From here on an RTL
change needs a reason from a report, a review or a failing test, and its
commit states that reason.

ECO 1
-----

The checker of release 1.2 does not look at tRFC, so a controller that sends
an ACT to a bank that is still refreshing goes unseen, and that is one of the
commonest refresh faults that a validation tester must catch. ECO 1 adds the
check to the 1,100 MHz grade as a functional ECO on the release top's routed
database. The result is release 1.3, with the ECO top ``dte_top_eco1``. The
interface specification, section Refresh cycle time, gives the function, the
registers ``T_RFC`` (0x012) and ``T_RFC_SB`` (0x013) and the class T_RFC
(code 30). No port, partition, pin or clock changes, and the partitions keep
their released layout. The DDR5-4800 grade keeps the content of release 1.2.

The new logic lies inside ``u_checker`` and ``u_config`` in the spine. It is
four refresh window counters of 11 bits, one per bank index, which count nCK
two a DFI cycle like the other top checks, and the two 11-bit registers. That
is 66 flops in the RTL, and synthesis of the patched top gives 512 cells more
than the release's (22,617 against 22,105). Each
counter holds the end of its bank index's window, and a refresh inside a
window keeps the later of the old and the new end, so a same-bank refresh
never shortens an all-bank window (the design review, DR-19).

Where the new logic meets the frozen logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is written so that the new logic meets the frozen logic at as
few points as possible, because every register fed from a changed point must
be copied into the routed database with its whole fan-in cone.

.. list-table::
   :header-rows: 1

   * - Point
     - Frozen logic
     - New logic
   * - Commands
     - the checker's own decoded long and short command inputs (valid, lane,
       ACT, bank, REF, RFM and all-bank bits)
     - the window counters in the new module ``dte_refresh_window``,
       instance ``u_checker.u_refresh_window``
   * - Register write
     - the configuration write path in ``u_config`` (the write strobe of the
       top's own registers, the address and the write data)
     - the load enables of ``t_rfc`` and ``t_rfc_sb`` in ``u_config``
   * - Register read
     - the read mux of the top's own registers, at the input of the
       ``access_rdata`` register
     - two new mux inputs at 0x012 and 0x013
   * - Class
     - the checker's class selection, ahead of its violation registers
     - T_RFC, last in an ACT's selection and after BAD_COMMAND on each
       one-cycle command lane
   * - Violation log
     - ``u_log``, unchanged
     -

The counters do not take the partition command lanes (``cmd0_*`` and
``cmd1_*``). Their code has no RFM, so an RFMab or RFMsb would open no window,
and they are loaded a stage after the checker decides, so an ACT that breaks
tRRD_S and tRFC would give two top entries a cycle apart (the design review,
DR-18). Decided from the checker's own inputs, T_RFC joins the lowest-code
selection of the other top checks in the same cycle. The violation log needs
no change, since it sees the new class through the checker's violation
registers.

Changed registers and cone sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gate names do not match between two syntheses, so the ECO cannot pick single
gates out of the patched netlist. It copies the fan-in cone of every register
whose next state changed. These registers are found by a register-by-register
equivalence check of the released and patched syntheses, and their fan-in
cones are counted before the ECO runs. The ECO's run record
(``runs/eco1.rst``) gives the counts of changed registers and cone cells, and
the goals set from them.

The comparison (``make eco1-registers``) finds 23 changed registers and 66
new ones, and the cones of run eco1-15 are these:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Cells in each fan-in cone
   * - ``u_checker`` ``violation_valid``, ``violation_class[3:0]``,
       ``violation_group``, ``violation_bank`` and ``violation_more``
     - 12
     - 1,355 to 1,552
   * - ``u_config.access_rdata[7:0]``
     - 8
     - 236 to 244
   * - ``u_config.access_rdata[10:8]``
     - 3
     - 60 to 65
   * - new: the four 11-bit windows and ``t_rfc`` and ``t_rfc_sb``
     - 66
     - shared with the above

The 89 cones come to 2,756 cells in all, fed from 1,435 boundary nets, and
the changed registers' cones in the release to 2,028 cells. The violation
registers sit behind every top check and ``access_rdata`` behind the whole
register read mux, so the copy is several times the new logic itself (the
design review, DR-22). ``violation_class[4]`` keeps its next state, because
class 30 and the REF_LATE default both set that bit. The log's registers,
its overflow count included, keep their next-state logic, because they see
the new class only through the checker's registers.

Clocking and scan of the new flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No released clock gate serves 0x012 or 0x013, since each configuration
register has its own gate. A new gate below a ``clk`` leaf would add 45 to
70 ps of insertion at SS to its flops. The spine has 76.8 ps left to the
590 ps cap and 16.6 ps to the 100 ps skew limit (section Budgets and status),
so a new gate could break both. The two registers therefore sit on an
ungated ``clk`` leaf and hold their value through a load-enable mux, and the
window counters, which load at every edge, sit on ungated leaves too. With no
gate, ``test_mode`` does not act on the registers, and the interface
specification, section Test mode, gives their value while it is high.

The new flops are SDFH scan flops in chain 8, the top's ``clk`` chain. The
registers belong to ``u_config``, which sits with the register bridge's
``reg_clk`` logic in the spine below the north pins, so the chain nearest by
location can be chain 9 of ``reg_clk``. The new flops never join chain 9, because every chain
must stay within one clock domain (the design review, DR-20).

Timing of the re-placed cones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copied cones are placed again among locked cells, so their paths are not
those of the release. They are repaired twice at the release's margins:
on estimated wires after placement (setup 40 ps, hold 20 ps), and on
extracted wires after routing (hold 8 ps, and setup 10 ps past zero, because
sign-off read one input path of an earlier try 1.7 ps below the flow). Only
the new cells and nets and the boundary nets are repaired, and the ports'
nets are kept. In run eco1-15 the worst setup slack at the 89 cone ends went
from -480.3 ps as placed to +10.5 ps, and hold stayed at +29.6 ps or more.

Carrying the ECO
~~~~~~~~~~~~~~~~

The frozen design's RTL and scripts stay as they are, so make still rebuilds
the four released levels, with final DEF files equal to those of release 1.2
by content hash. The released ``rtl/``, ``model/``, ``tb/``, constraints and
flow scripts are not changed. ``eco/`` holds the RTL, model and testbench
change as one patch, which make applies to a copy of the frozen sources in
``build/``. The patched RTL is synthesized with the released settings.

One scripted ECO stage then edits the release top's routed database. Make
runs it after the release top is rebuilt, in these steps:

#. Remove the fill.
#. Copy in the new cells and the fan-in cones of the changed registers from
   the synthesis of the patched RTL, where register names match, and sweep
   the gates left dead.
#. Legalize the new cells with every unchanged cell locked, so that no start
   cell moves.
#. Route incrementally, global and then detailed.
#. Repair hold and setup, then antennas.
#. Fill the rows again and write the GDS.

The hand-off views of the ECO top (GDS, LEF, Liberty, netlist, SPEF and SDC)
are written beside those of the release.

Sign-off of the ECO top
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/dte_top_eco1.toml`` signs off ``dte_top_eco1``. It includes the
specification's limits of the ECO top, which are the top's limits with the
die width and height of release 1.0 as goals. Its synthesized netlist is that
of the patched RTL. Its ``[frozen]`` table starts from the release top's
final DEF and keeps ports, pins, pin order, outline and placement. The gates
that the sweep removed are excepted, with the reason in the table, because
their function now lies in the copied cones and their removal is the change
itself. The list is written by the ECO run (``make eco1-frozen``) into
``signoff/dte_top_eco1.swept.toml``, and ``make eco1-frozen-check`` fails
when the committed list differs from the run's.

The kit's filler cells are not excepted. The final DEF is filled, and the new
cells can be legalized only after the fill is removed, so the plan first
listed the fillers as well (the design review, DR-21). Sign-off's frozen
check leaves fill out of its comparison, though, and fails on an exception
that matches no change, as run eco1-signoff-1 showed with ``FILLER_*``
listed.

The configuration also holds the ECO's own targets as goals: cells added,
removed and moved, and nets rerouted, bounded from the counted cones and not
from the new logic alone. Beside sign-off, the testbench runs on the patched
RTL and the ECO netlists, with mutants and coverage of the changed units, and
the project's own checks run on the ECO top: the scan shift simulation,
the four-state reset check, flat timing across both levels in both modes,
clock insertion in all eight placements, skew and the SLVT share.
