Sweetgrass-DTE interface
========================

Sweetgrass-DTE answers a DDR5 memory controller through its PHY's DFI 5.0 port
at a 1:2 frequency ratio. One ``clk`` cycle (909 ps) is one DFI cycle and holds
two DRAM clocks (nCK), phase 0 (p0) first. Every timing rule below counts nCK,
where the nCK of phase *p* in DFI cycle *n* is 2\ *n* + *p*. This document
gives what you see at the ports and registers of ``dte_top`` and at the ports
of the bank-group partition ``dte_bank_group``, with the outcome wherever two
requests can meet on one address or resource.

ECO 1 adds a refresh cycle time (tRFC) check to the 1,100 MHz grade in release
1.3. The build that carries it is the ECO top ``dte_top_eco1``, which is
``dte_top`` built from the patched sources, with the same ports, partitions and
clocks. It adds the registers ``T_RFC`` and ``T_RFC_SB``, the violation class
T_RFC and the rules of section Refresh cycle time. Text marked "ECO 1 build"
applies to ``dte_top_eco1`` alone, and everything else applies to both builds.
The released ``dte_top`` and the DDR5-4800 grade do not have ECO 1. They read 0
at 0x012 and 0x013 and ignore writes there, as at every unlisted address, and
never log T_RFC.

Conventions
-----------

* An edge is a rising edge of the clock named. "Edge *e*" of ``clk`` is the
  edge at which the input registers sample the pins.
* Every input and output is registered next to its pin. An input sampled at
  edge *e* is the input of DFI cycle *e*, and the output of DFI cycle *m* is
  loaded at edge *m* - 1, so the PHY samples it at edge *m*.
* A 160-bit word holds four 40-bit beats, beat *b* in bits
  [40\ *b* + 39 : 40\ *b*]. A beat is {ECC[7:0], data[31:0]}.
* A burst (BL16) is 16 beats, four words, eight nCK, four DFI cycles.
* A 80-bit DFI phase word holds two beats, the earlier in bits [39:0].

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps, from the PHY
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``dfi_address_p0``, ``dfi_address_p1``
     - in
     - 14
     - ``clk``
     - CA[13:0] of each phase
   * - ``dfi_cs_p0``, ``dfi_cs_p1``
     - in
     - 1
     - ``clk``
     - chip select of each phase, active low
   * - ``dfi_wrdata_p0``, ``dfi_wrdata_p1``
     - in
     - 80
     - ``clk``
     - write data, two beats a phase
   * - ``dfi_wrdata_en_p0``, ``dfi_wrdata_en_p1``
     - in
     - 1
     - ``clk``
     - write data valid in that phase
   * - ``dfi_rddata_p0``, ``dfi_rddata_p1``
     - out
     - 80
     - ``clk``
     - read data, zero when not valid
   * - ``dfi_rddata_valid_p0``, ``dfi_rddata_valid_p1``
     - out
     - 1
     - ``clk``
     - read data valid in that phase
   * - ``bd_req_valid``, ``bd_req_ready``
     - in, out
     - 1
     - ``clk``
     - backdoor request handshake
   * - ``bd_req_write``
     - in
     - 1
     - ``clk``
     - 1 for a write
   * - ``bd_req_addr``
     - in
     - 13
     - ``clk``
     - {bank group[2:0], bank[1:0], SRAM word[7:0]}
   * - ``bd_req_data``
     - in
     - 160
     - ``clk``
     - write word
   * - ``bd_rsp_valid``, ``bd_rsp_ready``
     - out, in
     - 1
     - ``clk``
     - backdoor response handshake
   * - ``bd_rsp_data``
     - out
     - 160
     - ``clk``
     - read word; zero for a write's response and while ``bd_rsp_valid`` is low
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 4 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - ``reg_clk``
     - four-phase request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - ``reg_clk``
     - write and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     -
     - scan chains

Commands
--------

A command starts in a phase with ``dfi_cs_pN`` low. One-cycle commands use that
nCK alone; two-cycle commands also take the CA bits of the next nCK, in which
chip select must be high. A two-cycle command may start in p1 and end in p0 of
the next DFI cycle. Fields common to bank commands are BA = CA[7:6] and BG =
CA[10:8]; CA[13:11] (chip ID) is ignored. The block decodes these encodings
(CA[4:0] of the first nCK):

.. list-table::
   :header-rows: 1

   * - Command
     - CA[4:0]
     - nCK
     - Fields
   * - ACT
     - xxx00
     - 2
     - row R[3:0] = CA[5:2] of the first nCK, R[17:4] = CA[13:0] of the second
   * - WR
     - 01101
     - 2
     - column C[10:2] = CA[8:0] of the second nCK, CA[10] of the second nCK = AP_n
   * - RD
     - 11101
     - 2
     - as WR
   * - MRW
     - 00101
     - 2
     - MRA[7:0] = CA[12:5] of the first nCK, OP[7:0] = CA[7:0] of the second
   * - MRR
     - 10101
     - 2
     - MRA[7:0] = CA[12:5] of the first nCK
   * - PREpb
     - 11011
     - 1
     - BA, BG
   * - PREab / PREsb
     - 01011
     - 1
     - CA[10] = 0 for all banks of all groups, 1 for bank BA of every group
   * - REFab / REFsb
     - 10011
     - 1
     - CA[10] = 0 for all banks, 1 for bank BA of every group
   * - RFMab / RFMsb
     - 00011
     - 1
     - CA[10] = 0 for all banks, 1 for bank BA of every group
   * - NOP
     - 11111
     - 1
     -

Any other code with a chip select is logged as BAD_COMMAND and ignored; it is
taken as one nCK long. The burst column is C[10:4]. Auto
precharge is not supported: a RD or WR with AP_n = 0 is executed without
precharge and logged as BAD_COMMAND. A chip select in the second nCK of a
two-cycle command is read as part of that command, not as a new one.

C[3:2] of a RD choose the burst's first word (critical word first): word *k*
of the transfer (beats 4\ *k* to 4\ *k* + 3) is SRAM word *k* XOR C[3:2] of the
slot, so C[3:2] = 2 returns beats 8 to 15 of the stored burst and then 0 to 7.
A WR ignores C[3:2] and stores its words in transfer order. The error-injection
beat mask counts beats in transfer order.

A command's nCK is that of its first CA cycle. A command is executed when it
is decoded, in the order of its first nCK. The block keeps one rank and stores
MR0 to MR63; MRW to any other address is ignored and MRR of it returns zero.

CAS latency
~~~~~~~~~~~

CL = 22 + 2 x MR0[6:2] nCK, and CWL = CL - 2. MR0 resets to 0x14 (CL 32). The
first beat of a RD or MRR leaves on the DFI in the nCK *t* + CL, where *t* is
the command's nCK: in DFI cycle (*t* + CL) / 2, phase (*t* + CL) mod 2. The 16
beats follow in consecutive phases. An MRR returns beats of {8'h00, OP, OP, OP,
OP}, where OP is the MR's value.

A write to MR0 takes effect for the next command decoded. Reads already
decoded keep the CL that they were decoded with. An MR0 value with CL below 32
is stored as written and MRR returns it, but the block keeps using CL 32 and
logs CL_UNSUPPORTED at the MRW.

Overlapping bursts
~~~~~~~~~~~~~~~~~~

A RD or MRR whose burst would start less than 8 nCK after the start of the
previous read burst is not executed and returns nothing; the earlier burst is
not disturbed. Likewise a WR whose write slot would start less than 8 nCK
after the previous slot is not executed and owns no slot. Such a command is
logged once: with its tCCD class when it also breaks tCCD, else with
READ_OVERLAP or WRITE_OVERLAP (after a change of CL, or with tCCD programmed
below 8).

Write data
~~~~~~~~~~

A WR with nCK *t* owns the write slot of the eight phases from nCK *s* = *t* +
CWL + PHY_WR_OFFSET. Word *k* of the burst (*k* = 0 to 3) is the two phases
*s* + 2\ *k* and *s* + 2\ *k* + 1, the earlier in bits [79:0]. A word is written
when ``dfi_wrdata_en`` is high in both of its phases; otherwise that word is
dropped. A slot in which any phase lacks ``dfi_wrdata_en`` is logged once as
WR_DATA_MISSING. A phase with ``dfi_wrdata_en`` high outside every slot is
discarded, and each DFI cycle that holds such a phase is logged once as
WR_DATA_STRAY. A burst one nCK late therefore drops word 0, writes words 1 to
3 from the phases that fall in their places, and gives one WR_DATA_MISSING and
one WR_DATA_STRAY for its last phase. Later writes are unaffected, since
pairing is by time alone.

Windows
-------

Each bank stores 64 bursts (slots) in one 256x128 SRAM for data and one
256x32 SRAM for ECC. SRAM word {slot[5:0], k[1:0]} holds word *k* of a slot.
Each bank has ``WINDOW_DEPTH`` window entries that map (row, burst column) to
a slot:

* An entry hits a RD or WR when it is valid, its row equals the bank's open
  row, and first_column <= C[10:4] < first_column + length.
* The slot is first_slot + (C[10:4] - first_column), modulo 64.
* When several entries hit, the lowest index wins.
* The row compare is made at ACT and stored as a hit vector per bank. Writing
  any field of entry *i* clears bit *i* of its bank's hit vector, so the entry
  stops hitting until the next ACT of that bank.
* A read that hits nothing returns the fill pattern (FILL_DATA, FILL_ECC in
  every beat). A write that hits nothing is dropped without a log entry.
* A read of a closed bank returns the fill pattern and logs CLOSED_BANK. A
  write to a closed bank is dropped and logs CLOSED_BANK. Either also logs
  tRCD when it comes within tRCD of the bank's last ACT, and starts the bank's
  tRTP or tWR timer.
* Every RD or WR that reaches a partition takes exactly one entry of its read
  FIFO or write queue, whatever rule it breaks, so launches and write words
  never slip against their commands. Neither can fill: the top drops reads
  and writes less than 8 nCK apart, so at most 12 reads (at CL 84) and 13
  writes (at CWL 82 plus an offset of 15) are in flight in one partition. Every executed WR gets exactly four word
  events (``wr_valid`` or ``wr_drop``) from the top, one per word of its slot.

Error injection applies to live reads that hit an entry whose mode is not
off: beat *b* is XORed with the entry's 40-bit lane mask where beat_mask[*b*]
is 1. Mode "next read" returns to off at the lookup of the first RD that hits
the entry. Backdoor reads and MRR are never injected.

Timing checks
-------------

Checks compare nCK of commands with programmed minimums; a command that breaks
a check is still executed, except as stated above, and the check logs it.
At the top, each command gives at most one entry; when it breaks several top
checks, the lowest class code is logged. In a partition, every failed rule of
every bank is reported (an ACT that breaks tRP and tRC gives two, a PREab that
breaks tRAS on two banks gives two).

Partition checks, per bank: tRCD (ACT to RD or WR), tRP (PRE to ACT), tRAS
(ACT to PRE), tRC (ACT to ACT), tRTP (RD to PRE), tWR (WR to PRE, as the
register T_WR_PRE from the WR's nCK), CLOSED_BANK (RD or WR to a closed bank),
OPEN_BANK (ACT to an open bank, which then opens the new row) and REF_OPEN
(REFab with any bank open, REFsb with that bank open). PRE of a closed bank is
legal and does nothing.

Top checks: tRRD_S and tRRD_L (ACT to ACT in another or the same bank group),
tFAW (an ACT less than tFAW after the fourth ACT before it), tCCD_S and tCCD_L
(RD to RD, or WR to WR, in another or the same bank group) and tCCD_L_WR (WR
to WR in the same bank group; tCCD_L then does not apply). An MRR has no bank
group, so only tCCD_S applies between an MRR and a RD or MRR. A RD or WR that
is dropped for an overlap still counts for later tCCD checks.
tCCD is checked at the top only. REF_LATE: every T_REFI nCK each bank index
owes one more refresh; REFab pays one for all, REFsb one for its bank index;
an entry is logged when a debt goes from REF_POSTPONE to REF_POSTPONE + 1.
Debts stay within 0 to 15, and a refresh with no debt is not credited.
Debts grow in steps. The first step after a core reset is due T_REFI - 6 nCK
after the first nCK of DFI cycle *E* + 6, and each later one T_REFI nCK after
the one before. A step falls in the first DFI cycle that starts at or after
the nCK at which it is due, after the refreshes of that cycle. A write to
T_REFI does not restart the count, and the steps after a write of a value at
or below the nCK counted since the last step was due are not defined.
RFM_LATE: each ACT adds one to its bank's count (up to 255), REFab and REFsb
take RAA_REF_DEC off (not below zero), RFMab and RFMsb clear it; an entry is
logged when an ACT takes a count from RAA_MMT to RAA_MMT + 1. PRE of a closed
bank does not restart its tRP, and PREab and PREsb act only on open banks.

Refresh cycle time (ECO 1 build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO 1 build the top also checks that no bank is used while it
refreshes. A REF or RFM with nCK *r* opens a refresh window on each bank index
that it covers, and the window ends at nCK *r* plus the programmed length:

.. list-table::
   :header-rows: 1

   * - Command
     - Bank indices covered
     - Length
   * - REFab, RFMab
     - 0 to 3
     - ``T_RFC``
   * - REFsb, RFMsb
     - BA
     - ``T_RFC_SB``

There is one refresh window per bank index, shared by all eight bank groups,
because a refresh acts on that bank in every group. A command with nCK *t* is
inside a window that ends at nCK *x* when *t* < *x*, so a command exactly
``T_RFC`` nCK after a REFab is legal. These commands are logged as T_RFC when
they are inside the window of a bank index:

* an ACT to that bank index in any bank group. The entry carries the ACT's
  bank group and bank.
* a REF or RFM that covers that bank index. The entry carries the command's
  BG and BA fields.

A refresh that is logged is still executed, and it opens its own windows.
Each bank index that it covers then keeps the later of its old end and the new
one, so a REFsb inside a REFab's window never shortens it. For example, with
the reset values, a REFab at nCK 0 and a REFsb of bank index 1 at nCK 100 (which
is logged) leave bank index 1's window ending at nCK 649. An ACT to bank index
1 at nCK 400 is then logged, and one at nCK 649 is not. A REFsb of another
bank index inside a same-bank window is legal. No other command is checked
against the windows.

T_RFC is decided in the same cycle as the other top checks and takes part in
the one-entry rule above. Its code is the highest of the top's classes, so
T_RFC is logged only when the command breaks no other top check. An ACT that
breaks tRRD_S and tRFC gives one entry, tRRD_S. A refresh breaks no other top
check, so T_RFC is its only top class.

A refresh takes the length programmed when it is decoded, and a later write
to ``T_RFC`` or ``T_RFC_SB`` does not move a window that is already open. A
core reset closes every window. You program ``T_RFC`` with the device's tRFC1,
or with tRFC2 when the controller uses fine granularity refresh, and
``T_RFC_SB`` with tRFCsb, each in nCK.

Live read and write on one bank
-------------------------------

Only an illegal sequence can bring a live read and a live write word to one
bank in one cycle. The read takes the SRAM, the write word is lost, and the
partition logs RW_COLLISION. This holds for every ``wr_valid`` word that
meets a live read, also one that hits no window or belongs to a WR to a
closed bank.

Backdoor
--------

A request transfers at an edge where ``bd_req_valid`` and ``bd_req_ready`` are
both high. Every request, read or write, gets one response, in request order.
A write's response carries zero data. Backdoor accesses use SRAM words
directly: no window, fill pattern or error injection applies.

``bd_req_ready`` is high at most every other cycle. The backdoor serves one
bank group at a time: a request to another group waits at the top until every
response of the current group has reached the top, and at most four requests
are outstanding. A request counts as outstanding until the host has taken
its response. ``bd_rsp_valid`` and ``bd_rsp_data`` hold, unchanged, while
``bd_rsp_ready`` is low, and a response is shown once. So that it can, the
output register's load select is the one input that is not registered first:
``bd_rsp_ready`` passes one multiplexer level into the registers beside the
pins.

A backdoor access takes its bank's SRAM in a cycle in which that bank has no
live read or write, so it never moves a live return. A bank counts as busy
for every word of a launched read, fill words included, and for every
``wr_valid`` word of a write queued to it, even one that hits no window.
Accesses to one SRAM word take effect in the order of their SRAM edges. A
live read reads its transfer word *k* at edge L + *k*, where
L = (*t* + CL) / 2 - 8 for a RD with nCK *t*, so the DFI output register
loads the first beat at edge L + 7, one edge before its DFI cycle. A live
write word is written 6 edges after the edge that samples its first phase. A
backdoor request that transfers at edge *b* while no other backdoor request
is outstanding reaches the SRAM at edge *b* + 6 when its bank is free then,
and at the first free edge after otherwise. With other requests outstanding
it reaches the SRAM later, after those ahead of it, and the order against a
live access to the same word from edge *b* + 6 on is free: the backdoor read
returns either version, and the word ends with either write. A backdoor
access and a live access that would share an edge do not: the live one goes
first.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable; the block raises ``reg_ack`` when the access is done,
with ``reg_rdata`` valid while ``reg_ack`` is high and zero while it is low. The host then drops
``reg_req`` and the block drops ``reg_ack``. A new request may start once
``reg_ack`` is low. Registers are read and written in the ``clk`` domain,
and a write takes effect there before ``reg_ack`` rises. A command decoded
while the access is in flight sees the old or the new value. FILL_DATA and
FILL_ECC take effect word by word, so a fill read in flight can return the
old pattern in its first words and the new one in the rest.

.. list-table:: Register map (word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 0x44544501
     - read only
   * - 0x001
     - CONTROL
     - 0
     - write bit 0 = 1 to clear the violation log and its overflow count.
       Violations already held in the sources or pending in the partitions
       are kept and logged after the clear
   * - 0x004
     - PHY_WR_OFFSET
     - 0
     - [3:0], nCK added to CWL for the write slot
   * - 0x008
     - T_RRD_S
     - 8
     - [7:0] nCK
   * - 0x009
     - T_RRD_L
     - 11
     -
   * - 0x00A
     - T_FAW
     - 32
     -
   * - 0x00B
     - T_CCD_S
     - 8
     -
   * - 0x00C
     - T_CCD_L
     - 11
     -
   * - 0x00D
     - T_CCD_L_WR
     - 22
     -
   * - 0x00E
     - T_REFI
     - 8580
     - [15:0] nCK
   * - 0x00F
     - REF_POSTPONE
     - 4
     - [3:0]
   * - 0x010
     - RAA_MMT
     - 96
     - [7:0]
   * - 0x011
     - RAA_REF_DEC
     - 32
     - [7:0]
   * - 0x012
     - T_RFC
     - 649
     - ECO 1 build only. [10:0] nCK, refresh window of REFab and RFMab (the
       reset value is tRFC1 of a 16 Gb device, 295 ns)
   * - 0x013
     - T_RFC_SB
     - 286
     - ECO 1 build only. [10:0] nCK, refresh window of REFsb and RFMsb
       (130 ns)
   * - 0x020
     - LOG_STATUS
     - 0
     - [3:0] entries held, [31:16] overflow count (saturates)
   * - 0x021
     - LOG_TIME
     - 0
     - DFI cycle count at which the oldest entry was logged
   * - 0x022
     - LOG_INFO
     - 0
     - oldest entry: [4:0] class, [7:5] bank group, [9:8] bank
   * - 0x023
     - LOG_POP
     -
     - a write removes the oldest entry
   * - 0x040 to 0x07F
     - MR0 to MR63
     - MR0 0x14, others 0
     - read only, [7:0]
   * - 0x100
     - T_RCD
     - 36
     - [7:0] nCK. Partition registers (0x100 to 0x107) are written to all
       bank groups, and reads give group 0's
   * - 0x101
     - T_RP
     - 36
     -
   * - 0x102
     - T_RAS
     - 71
     -
   * - 0x103
     - T_RC
     - 107
     -
   * - 0x104
     - T_RTP
     - 17
     -
   * - 0x105
     - T_WR_PRE
     - 104
     -
   * - 0x106
     - FILL_DATA
     - 0
     - [31:0]
   * - 0x107
     - FILL_ECC
     - 0
     - [7:0]
   * - 0x800 to 0xFFF
     - window entries
     - 0
     - group = addr[10:8], bank = addr[7:6], entry = addr[5:2], field = addr[1:0]

Window entry fields: field 0 = {valid[31], mode[30:29], row[17:0]}, field 1 =
{first_slot[21:16], length[14:8], first_column[6:0]}, field 2 = lane mask
[31:0], field 3 = {beat_mask[23:8], lane mask [39:32] in [7:0]}. Mode 0 is
off, 1 injects every read, 2 injects the next read, and 3 acts as 1. An entry
index at or above ``WINDOW_DEPTH`` reads zero and ignores writes, as does every
unlisted address. Bits outside the listed fields read zero (LOG_STATUS
[15:4], for example), and so do CONTROL and LOG_POP.

Violation log
-------------

The log holds 8 entries, oldest first. Each source (the top's checker, write
path and scheduler, and each partition) holds one violation for the log. In
each cycle the log takes every held violation that it has room for, the top's
sources first, then bank groups 0 to 7. A new violation is lost only when the
log has no room for it: when the log is full in its cycle, or when its source
still holds a violation that the log had no room for. A lost violation is not
logged and adds one to the overflow count. Held violations wait for room
while the log is full. Inside a partition, each
(bank, class) pair has one pending bit. A failed rule sets its bit; the
partition reports one pending violation a cycle, lowest bank first and then
lowest class code, and clears that bit. A rule that fails while its bit is
still pending (for example the same rule on both command lanes in one cycle)
is reported as code LOST, which adds one to the overflow count and is not
logged. The timestamp of an entry is the DFI cycle count at which the log
takes it, counted from 0 at edge *E* + 6 after the core reset, so it trails
the command by the pipeline and by any wait for room. Within one
top source, when several violations arise in one cycle, the one of the
earliest command is held and the rest add to the overflow count. Entries of
top violations carry the command's bank group and bank. Entries that have no
bank (MRW, MRR, WR_DATA_STRAY, CL_UNSUPPORTED) carry bank group 0 and bank 0.
REF_LATE carries bank group 0 and the lowest bank index whose debt went from
REF_POSTPONE to REF_POSTPONE + 1 in that step. A BAD_COMMAND of an unknown
code carries CA[10:8] and CA[7:6] of its nCK as bank group and bank.

Codes 1 to 10 come from the partitions and codes 16 and above from the top.

.. list-table:: Class codes
   :header-rows: 1

   * - Code
     - Class
   * - 1
     - tRCD
   * - 2
     - tRP
   * - 3
     - tRAS
   * - 4
     - tRC
   * - 5
     - tRTP
   * - 6
     - tWR
   * - 7
     - CLOSED_BANK
   * - 8
     - OPEN_BANK
   * - 9
     - REF_OPEN
   * - 10
     - RW_COLLISION
   * - 16
     - tRRD_S
   * - 17
     - tRRD_L
   * - 18
     - tFAW
   * - 19
     - tCCD_S
   * - 20
     - tCCD_L
   * - 21
     - tCCD_L_WR
   * - 22
     - REF_LATE
   * - 23
     - RFM_LATE
   * - 24
     - WR_DATA_MISSING
   * - 25
     - WR_DATA_STRAY
   * - 26
     - CL_UNSUPPORTED
   * - 27
     - READ_OVERLAP
   * - 28
     - WRITE_OVERLAP
   * - 29
     - BAD_COMMAND
   * - 30
     - T_RFC (ECO 1 build only)

Resets
------

``rst_n`` resets the whole ``clk`` domain, top and partitions alike. Let *E*
be the first ``clk`` edge that samples ``rst_n`` high. Commands whose first
nCK lies in DFI cycles sampled before edge *E* + 6 are ignored, and those from
edge *E* + 6 on are executed. ``bd_req_ready`` is low until edge *E* + 6 and
no response is given for requests from before the reset. ``dfi_rddata_valid``
is low throughout the reset. Every register returns to its reset value, the
log empties, and all banks are closed. The assertion of ``rst_n`` acts on the
outputs at the first ``clk`` edge after it, so the ``bd_req_ready``,
``bd_rsp_valid`` and ``dfi_rddata_valid`` loaded before it are still sampled
at that edge. A backdoor request that transfers at that edge is lost with the
reset and gets no response.

While the core is in reset, ``reg_ack`` is given only for an access that the
core completed before the reset, a read with the value from before the reset.
A register access that is waiting for the ``clk`` domain, or in flight when ``rst_n`` falls, is
performed after the core leaves reset, against the reset values, and then
acknowledged. A write that the core had already performed before the reset is
lost with the reset, and the same write may be performed again after it, so a
write in flight when ``rst_n`` falls may or may not survive the reset. A
read that the core had already performed before ``rst_n`` fell is acknowledged
with the value from before the reset, so a read in flight when ``rst_n`` falls
returns either that value or the reset value. Write data phases sampled before
edge *E* + 6 are ignored and not logged.

``reg_rst_n`` resets only the register port's ``reg_clk`` side. ``reg_ack``
clears at the first ``reg_clk`` edge after ``reg_rst_n`` falls and stays low
during the reset, and a request is accepted from the third
``reg_clk`` edge that samples ``reg_rst_n`` high. An access in flight is
either completed in the ``clk`` domain or not performed; no ``reg_ack`` is
given for it.

Test mode
---------

``test_mode`` is the scan test input, and you hold it low in functional
operation. It drives the test enable of every clock gate in the block, at the
top and in all eight partitions. While it is high, every gate passes every
``clk`` edge, so each register behind a gate loads its input at every edge
instead of only when it is written, and the scan chains can shift through it.
The registers that you can read back then hold these values:

.. list-table::
   :header-rows: 1

   * - Registers
     - Value while ``test_mode`` is high
   * - PHY_WR_OFFSET to RAA_REF_DEC (0x004 to 0x011), and T_RCD to FILL_ECC
       (0x100 to 0x107) in every bank group
     - the ``reg_wdata`` word of the latest register-port request, read or
       write, cut to the register's width
   * - fields 0 to 3 of every window entry below ``WINDOW_DEPTH``, in every
       bank and bank group
     - the same word, placed as the field is read (field 0 takes valid and
       row, field 1 first slot, length and first column, field 2 the lane mask
       [31:0], field 3 the beat mask and lane mask [39:32]). The mode bits
       of field 0 are not gated and keep their value.
   * - MR0 to MR63
     - bits of the CA inputs, so their values are not defined
   * - ``T_RFC`` and ``T_RFC_SB`` (0x012 and 0x013), ECO 1 build only
     - their own value, changed only by a register-port write to their
       address

In the ECO 1 build, ``T_RFC`` and ``T_RFC_SB`` are not behind a clock gate.
They sit on the ungated ``clk`` and hold their value through a load enable,
so ``test_mode`` does not act on them, unlike the gated registers above. Like
every scan flop, they take the chain's data while ``scan_en`` is high.

The violation log's entries, the read FIFO, the backdoor queue and the banks'
write and capture registers also load at every edge, so the contents of the
log and any read or backdoor request queued while ``test_mode`` is high are
not defined. When ``test_mode`` falls, each register keeps the value that it
loaded last. Give the core a reset with ``rst_n`` after scan test and before
any functional use. The gates pass the reset whatever ``test_mode`` is, so the
reset returns every register to the value given in the register map.

Partition ports
---------------

All partition ports are registered at the partition's edge. Each partition
receives only its own bank group's commands; PREab, PREsb, REFab and REFsb go
to all eight.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmd0_valid``, ``cmd1_valid``
     - in
     - 1
     - a command whose last CA cycle is in p0 (lane 0) or p1 (lane 1)
   * - ``cmdN_code``
     - in
     - 3
     - 0 ACT, 1 RD, 2 WR, 3 PRE (one bank), 4 PREA, 5 REF (all banks), 6 REFB (one bank)
   * - ``cmdN_bank``
     - in
     - 2
     -
   * - ``cmdN_row``
     - in
     - 18
     - ACT only
   * - ``cmdN_column``
     - in
     - 9
     - C[10:2], RD and WR only (``cmdN_column[10:2]``)
   * - ``launch_valid``
     - in
     - 1
     - read the next burst of the read FIFO
   * - ``rd_valid``, ``rd_data``
     - out
     - 1, 160
     - one word a cycle, zero when not valid
   * - ``wr_valid``, ``wr_drop``, ``wr_data``
     - in
     - 1, 1, 160
     - the next word of the oldest queued write: write it, or drop it
   * - ``bd_req_valid``
     - in
     - 1
     - a backdoor request for this group
   * - ``bd_req_ready``
     - out
     - 1
     - one pulse for each backdoor queue entry freed (a credit)
   * - ``bd_req_write``, ``bd_req_bank``, ``bd_req_word``, ``bd_req_data``
     - in
     - 1, 2, 8, 160
     -
   * - ``bd_rsp_valid``, ``bd_rsp_data``
     - out
     - 1, 160
     - one response a request, in order, without back pressure
   * - ``cfg_select``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 9, 32
     - one-cycle configuration access; cfg_addr[8] = 0 window table, 1 partition registers
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid from the third edge after the select and held until the next read
   * - ``viol_valid``, ``viol_code``, ``viol_bank``
     - out
     - 1, 4, 2
     - one violation a cycle
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is synchronous here, from the top's reset pipeline
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     -

The nCK of a command's first CA cycle is 2\ *n* + *N* for one-cycle commands
on lane *N*, and 2\ *n* + *N* - 1 for two-cycle ones, where *n* is the DFI
cycle of the lane. A RD reaches the port no later than its ``launch_valid``.
``launch_valid`` at the port register at edge P reads transfer words 0 to 3 of
the oldest read at edges P + 3 to P + 6, and the words leave ``rd_data`` at edges
P + 5 to P + 8. The backdoor queue holds four requests; the top starts with
four credits per partition.

.. list-table:: Partition latencies, in ``clk`` edges from the port register
   :header-rows: 1

   * - Event at the port register, edge X
     - Result
   * - RD or WR on a command lane
     - looked up and queued by edge X + 2
   * - ``launch_valid``
     - SRAM reads at X + 3 to X + 6, ``rd_valid`` at X + 5 to X + 8
   * - ``wr_valid``
     - SRAM write at X + 2
   * - ``bd_req_valid``
     - SRAM access at X + 2 at the earliest, ``bd_rsp_valid`` two edges after the access
   * - ``cfg_select``
     - ``cfg_rdata`` from X + 3; a write takes effect at X + 2
   * - a command that fails a rule
     - ``viol_valid`` at X + 3 when nothing is pending, further rules one a cycle after

At the top, the word whose first phase is sampled at edge *e* reaches the
partition port register at edge *e* + 4, and a backdoor request that transfers
at edge *b* reaches it at edge *b* + 4.

Testbench
---------

The testbench drives ``dte_top`` at its ports and compares every DFI read
phase, backdoor response, register read and log entry with the reference
model in every cycle. A read phase must be valid exactly at the nCK that the
model gives (the command's nCK plus CL) and carry the model's data, so every
beat of every read is checked at exactly CL. Each run ends with
``BENCH PASS`` or ``BENCH FAIL``. You build and run all of them in Verilator
with ``make bench``, and in the simulator with ``make bench-sim``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - sustained mixed traffic with backdoor reads and ``bd_rsp_ready`` low a
       quarter of the time; its activity gives the power figure
   * - ``throughput``
     - reads only, writes only and a mixed stream of 256 bursts each across
       all bank groups, each timed at the DFI over its steady part
   * - ``cl_backdoor``
     - reads of all 32 banks at CL 32 with error injection, while
       ``bd_req_valid`` is high in every cycle
   * - ``registers``
     - the register map, mode registers, and test mode. ``T_REFI`` and
       ``REF_POSTPONE`` are written and read back first, behind a refresh
       hold-off: the first write sets ``T_REFI`` to its largest value while
       the refresh count is still below the reset ``T_REFI``, and both are
       restored before the count can reach any ``T_REFI`` written in the
       run. The run does not measure the phase of the refresh count, so it
       can't predict a ``REF_LATE``; it ends with a bench error when the
       writes took long enough for a refresh step to fall while
       ``REF_POSTPONE`` held a written value. ``refresh`` measures the phase
       and checks ``REF_LATE``
   * - ``timing``, ``refresh``
     - every timing rule of the partitions and the top, refresh and RFM
   * - ``writes``, ``windows``
     - write data timing and masks, and the window table at every entry
   * - ``hazards``, ``cases``, ``log_hold``
     - commands that share a cycle, bank or SRAM word, and the violation log
       when it fills and when several sources report in consecutive cycles
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after
       each reset ends, and a register read across 400 ps core resets started
       every 250 ps around the core's completion of the read
   * - ``refresh_cycle`` (ECO 1 build)
     - every rule of section Refresh cycle time at the limit and one nCK
       under it, in both phases, for REFab, REFsb, RFMab and RFMsb, at the
       reset lengths and at random ones, with ``T_RFC`` and ``T_RFC_SB`` read
       back and a core reset inside an open window

In the ECO 1 build every released run keeps its checks. Run ``refresh`` also
runs the cases of ``refresh_cycle`` after its own, behind a core reset,
because sign-off takes at most 12 runs. Its own part writes 4 to ``T_RFC``
and ``T_RFC_SB`` after ``T_REFI``, because it pays
refresh debt with refreshes as close as 4 nCK apart, and its log must hold
its REF_LATE and RFM_LATE entries. In ``hazards``, ``cases`` and ``timing``
the refreshes that fall inside a window are predicted by the model and logged
as T_RFC.

The acceptance items of the statement of work are shown by these runs:

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Pass condition
   * - every bank returns read data at exactly CL, at CL 32, under full
       backdoor load
     - ``cl_backdoor``
     - at least two window reads of each of the 32 banks, and no cycle of the
       reads without a backdoor request
   * - one burst every 4 cycles for reads, writes and mixed traffic
     - ``throughput``
     - ``FIGURE burst_interval_cycles_read``, ``_write`` and ``_mixed`` each
       at most 4.02
   * - each reset alone, in mid-traffic, with an access in the first cycle
       after it
     - ``resets``
     - an MRR at edge *E* + 6 returns its data, one at *E* + 5 is ignored,
       and a register write held from the release of ``reg_rst_n`` is
       acknowledged and reads back
   * - launch to first beat, equal for all 32 banks
     - ``launch``, with ``make launch-to-beat``
     - at most 9 cycles in every bank, measured on a trace of the run
