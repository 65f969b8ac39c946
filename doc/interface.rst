Interface of elmali_tcm
=======================

elmali_tcm watches the command bus of one DDR4 channel. Every core cycle the
front end hands it two command slots, each a 28-bit command word and a 32-bit
CK stamp. Each command is checked against every minimum interval that applies
to it, and each violating command is reported twice: on the trigger port at a
fixed latency, and as a 64-bit record on the record stream. This document is
what a testbench is written from. Internal structure is in the plan
(``doc/plan.rst``).

The command truth table, the timing parameter set and the refresh postponement
limit follow the open DRAM controller gram (its DFI timing checker, its DDR4
module timings and its refresher, in the initial commit of that project).

Ports
-----

All functional ports are synchronous. In functional mode ``scan_mode`` and
``scan_en`` are low.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - West
     - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - West
     - ``core_rst_n``
     - in
     - 1
     -
     - Core domain reset, active low, asynchronous assertion at the port
   * - West
     - ``cap_valid``
     - in
     - 2
     - core_clk
     - Bit i qualifies slot i
   * - West
     - ``cap_ca0``, ``cap_ca1``
     - in
     - 28 each
     - core_clk
     - Command word of slot 0 and slot 1
   * - West
     - ``cap_stamp0``, ``cap_stamp1``
     - in
     - 32 each
     - core_clk
     - CK stamp of slot 0 and slot 1
   * - West
     - ``trig_flag``
     - out
     - 1
     - core_clk
     - A command of the pair violated a rule
   * - West
     - ``trig_class``
     - out
     - 7
     - core_clk
     - Rule and slot of the first violation, see below
   * - East
     - ``rec_valid``, ``rec_data``
     - out
     - 1 + 64
     - core_clk
     - Record stream
   * - East
     - ``rec_ready``
     - in
     - 1
     - core_clk
     - Record stream ready
   * - North
     - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to core_clk
   * - North
     - ``reg_rst_n``
     - in
     - 1
     -
     - Register domain reset, active low, asynchronous assertion at the port
   * - North
     - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - reg_clk
     - Request and its direction (1 writes)
   * - North
     - ``reg_addr``
     - in
     - 10
     - reg_clk
     - Word address
   * - North
     - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - North
     - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Access done, high for one reg_clk cycle
   * - North
     - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high
   * - South
     - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 200 MHz
   * - South
     - ``scan_mode``
     - in
     - 1
     -
     - Selects scan_clk for both domains and holds the internal resets off
   * - South
     - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable
   * - South
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk
     - Scan chains (``scan_out`` is low until the chains are stitched)

Slot 0 is the earlier command of a pair. Stamps count CK modulo 2^32 and rise
strictly from slot 0 to slot 1 and from pair to pair. Consecutive slots with
``cap_valid`` high, NOPs and deselects included, must lie less than 2^31 CK
apart, because stamps are compared by the sign of their modular difference.
A slot with ``cap_valid`` low is ignored, and its stamp need not rise.

Command word
------------

The word carries the DDR4 command and address pins of one CK, sampled by the
front end, with the chip selects and the 3DS chip ID. Active-low pins are
carried as on the bus.

.. list-table::
   :header-rows: 1

   * - Bits
     - Pin
   * - 27
     - ``PAR`` (ignored)
   * - 26:25
     - ``CS_n[1:0]``
   * - 24:22
     - ``C[2:0]`` (3DS chip ID)
   * - 21
     - ``ACT_n``
   * - 20
     - ``RAS_n`` / ``A16``
   * - 19
     - ``CAS_n`` / ``A15``
   * - 18
     - ``WE_n`` / ``A14``
   * - 17:16
     - ``BG[1:0]``
   * - 15:14
     - ``BA[1:0]``
   * - 13:0
     - ``A[13:0]`` (``A10`` is ``AP``)

The logical rank is ``{cs, C[1:0]}``, three bits, where ``cs`` is the index of
an asserted chip select. ``C[2]`` is ignored, so a stack of at most four dies
per chip select is supported. Eight logical ranks of 16 banks (4 bank groups of
4 banks) are tracked.

A bank command (ACT, RD, RDA, WR, WRA, PRE) addresses one rank. When both chip
selects are low it goes to chip select 0. A rank command (PREA, REF, MRS, ZQCS,
ZQCL) addresses every rank whose chip select is low, with the same ``C[1:0]``.
It is checked against the state of each of those ranks and updates each of
them.

Truth table
-----------

With ``CS_n = 11`` the slot is a deselect and is ignored.

.. list-table::
   :header-rows: 1

   * - ACT_n
     - RAS_n
     - CAS_n
     - WE_n
     - A10
     - Command
     - Code
   * - 0
     - x
     - x
     - x
     - x
     - ACT
     - 0
   * - 1
     - 1
     - 0
     - 1
     - 0
     - RD
     - 1
   * - 1
     - 1
     - 0
     - 1
     - 1
     - RDA
     - 2
   * - 1
     - 1
     - 0
     - 0
     - 0
     - WR
     - 3
   * - 1
     - 1
     - 0
     - 0
     - 1
     - WRA
     - 4
   * - 1
     - 0
     - 1
     - 0
     - 0
     - PRE
     - 5
   * - 1
     - 0
     - 1
     - 0
     - 1
     - PREA
     - 6
   * - 1
     - 0
     - 0
     - 1
     - x
     - REF
     - 7
   * - 1
     - 0
     - 0
     - 0
     - x
     - MRS
     - 8
   * - 1
     - 1
     - 1
     - 0
     - 0
     - ZQCS
     - 9
   * - 1
     - 1
     - 1
     - 0
     - 1
     - ZQCL
     - 10
   * - 1
     - 1
     - 1
     - 1
     - x
     - NOP
     - 15
   * - 1
     - 0
     - 1
     - 1
     - x
     - reserved
     - 15

NOP, reserved codes and deselects are neither checked nor stored. Burst chop
(``A12``) is timed as BL8. CKE is not carried, so power-down and self refresh
are not modelled.

Rules
-----

A rule names an earlier command, a later command and a minimum interval in CK.
A later command violates it when its stamp minus the earlier command's stamp is
below the interval. A difference equal to the interval is legal. Every rule
applies independently, so one command can violate several. An interval of 0
disables a rule.

Bank rules compare against the same bank's last command of that kind. Rank
rules compare against the rank's last command of that kind, and bank-group
rules against the last such command to the same bank group of the same rank.
The short rules (8, 11, 13) count from the rank's last command in any bank
group, which is harmless because each long rule is at least as strict. A command
that was never seen, or was seen more than ``2^(STAMP_WIDTH-2)`` CK before, is
too old to violate anything.

The reset values are for DDR4-3200 (tCK 0.625 ns, CL 22, CWL 16, BL/2 = 4) and
an 8 Gb x8 device. Where gram's DDR4 module MT40A1G8 gives a figure (tRP, tRCD,
tWR, tRAS, tRFC, tFAW, tRRD, tWTR, tCCD, tZQCS, tREFI), it is converted at tCK
0.625 ns and rounded up. The rest come from the DDR4-3200 speed bin. Note that
gram's checker adds only BL/2 - 1 to tWR and tWTR, while the write rules here
count from the write command, so they add CWL + BL/2.

.. list-table::
   :header-rows: 1

   * - Id
     - Rule
     - Earlier command
     - Later command
     - Formula
     - Reset (CK)
   * - 0
     - tRCD
     - ACT, same bank
     - RD, RDA, WR, WRA
     - 13.32 ns
     - 22
   * - 1
     - tRP
     - PRE, same bank; PREA, same rank
     - ACT
     - 13.32 ns
     - 22
   * - 2
     - tRAS
     - ACT, same bank (PRE); ACT, same rank (PREA)
     - PRE, PREA
     - 32 ns
     - 52
   * - 3
     - tRC
     - ACT, same bank
     - ACT
     - tRAS + tRP
     - 74
   * - 4
     - tRTP
     - RD or RDA, same bank (PRE); RD or RDA, same rank (PREA)
     - PRE, PREA
     - max(4 nCK, 7.5 ns)
     - 12
   * - 5
     - write recovery
     - WR or WRA, same bank (PRE); WR or WRA, same rank (PREA)
     - PRE, PREA
     - CWL + BL/2 + 15 ns
     - 44
   * - 6
     - RDA to ACT
     - RDA, same bank
     - ACT
     - tRTP + tRP
     - 34
   * - 7
     - WRA to ACT
     - WRA, same bank
     - ACT
     - CWL + BL/2 + tWR + tRP
     - 66
   * - 8
     - tRRD_S
     - ACT, same rank
     - ACT
     - max(4 nCK, 2.5 ns)
     - 4
   * - 9
     - tRRD_L
     - ACT, same bank group
     - ACT
     - max(4 nCK, 6.4 ns)
     - 11
   * - 10
     - tFAW
     - fourth previous ACT, same rank
     - ACT
     - max(20 nCK, 25 ns)
     - 40
   * - 11
     - tCCD_S
     - RD, RDA, WR or WRA, same rank
     - RD, RDA, WR, WRA
     - 4 nCK
     - 4
   * - 12
     - tCCD_L
     - RD, RDA, WR or WRA, same bank group
     - RD, RDA, WR, WRA
     - max(5 nCK, 5 ns)
     - 8
   * - 13
     - tWTR_S
     - WR or WRA, same rank
     - RD, RDA
     - CWL + BL/2 + max(2 nCK, 2.5 ns)
     - 24
   * - 14
     - tWTR_L
     - WR or WRA, same bank group
     - RD, RDA
     - CWL + BL/2 + max(4 nCK, 7.5 ns)
     - 32
   * - 15
     - RD to WR
     - RD or RDA, same rank
     - WR, WRA
     - CL + BL/2 + 2 - CWL
     - 12
   * - 16
     - tRFC
     - REF, same rank
     - any command
     - 350 ns
     - 560
   * - 17
     - PRE to REF
     - PRE or PREA, same rank
     - REF
     - tRP
     - 22
   * - 18
     - RDA to REF
     - RDA, same rank
     - REF
     - tRTP + tRP
     - 34
   * - 19
     - WRA to REF
     - WRA, same rank
     - REF
     - CWL + BL/2 + tWR + tRP
     - 66
   * - 20
     - ACT to REF
     - ACT, same rank
     - REF
     - tRC
     - 74
   * - 21
     - tZQCS
     - ZQCS, same rank
     - any command
     - 128 nCK
     - 128
   * - 22
     - tZQoper
     - ZQCL, same rank
     - any command
     - 512 nCK
     - 512
   * - 23
     - tMRD
     - MRS, same rank
     - MRS
     - 8 nCK
     - 8
   * - 24
     - tMOD
     - MRS, same rank
     - any command but MRS
     - max(24 nCK, 15 ns)
     - 24
   * - 25
     - refresh postponement
     - REF, same rank
     - any command
     - see below (interval is tREFI)
     - 12500
   * - 26
     - same bank, same pair
     - slot 0 bank command
     - slot 1 bank command to the same bank
     - enable bit
     - 1

For PREA, rules 2, 4 and 5 use the rank's last ACT, last RD or RDA, and last WR
or WRA to any bank, because PREA closes every bank. Rule 20 closes the gap of an
auto-precharge that the DRAM holds back until tRAS has passed. ACT after PREA
is checked by rule 1 against the rank's last PREA, besides the bank's own PRE,
and the record's interval is measured from the later of the two.

Rules 6 and 7 count from the bank's last column command, and only when it
carried auto-precharge. A RD or WR that follows a RDA or WRA to the same bank
without an ACT in between (itself illegal) replaces it, so the later ACT is then
checked against tRC and tRP alone.

Rules 16, 21, 22 and 24 apply to every checked command to the rank. Rule 21
also applies to a ZQCS that follows a ZQCS, and so on, so no command is exempt.

Rule 26 flags slot 1 when both slots hold bank commands to one bank of one
rank. The slot 1 command is still checked against slot 0's command as the
bank's previous command.

Intervals of rules 0 to 24 must be below ``2^(STAMP_WIDTH-2)`` CK (1024 at
the smallest width), because older fields are taken as too old.

Refresh postponement
--------------------

Each rank keeps a refresh deadline in full 32-bit stamp time. The deadline is
where the rank's refresh debt would pass 8, the postponement limit of gram's
refresher. A debt counts one for each tREFI that passes and minus one for each
REF, and can fall to minus 8 (eight refreshes pulled in).

* A rank is unarmed after reset. Its first REF arms it with a deadline of the
  REF's stamp plus 9 tREFI.
* Each later REF moves the deadline tREFI later, but never beyond the REF's
  stamp plus 17 tREFI (a debt of minus 8).
* A command to an armed rank whose stamp is at or past the deadline violates
  rule 25. The rank is then unarmed, so the violation is reported once. The
  record's interval field holds the stamp minus the deadline. A deadline once
  passed stays passed however long the rank is idle, even when the stamps have
  run 2^31 CK or more beyond it.
* A REF that violates rule 25 arms the rank again from its own stamp. Any other
  REF to an unarmed rank does the same.

An idle or unpopulated rank is never flagged. For example, with tREFI = 12480
and REF every 25,000 CK from stamp 0, the deadline in force when the REF at
25000k arrives is 112320 + 12480(k - 1). The REF at 175,000 is still early
(deadline 187,200), and the REF at 200,000 is the first to reach it (deadline
199,680), with nine refreshes postponed.

Trigger
-------

``trig_flag`` and ``trig_class`` change exactly 6 core cycles after the edge
that sampled the pair at the capture ports, and hold for one cycle. With no
violation in the pair, both are 0.

.. list-table::
   :header-rows: 1

   * - Bit of trig_class
     - Meaning
   * - 4:0
     - Lowest violated rule id of the reported slot
   * - 5
     - Reported slot: slot 0 if it violated, else slot 1
   * - 6
     - Both slots violated

Records
-------

A violating command yields exactly one record. It names the lowest violated
rule id. A rank command to two ranks reports the lower rank that gives that
rule.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - Stamp of the violating command
   * - 31:27
     - Rule id
   * - 26
     - Slot
   * - 25:23
     - Logical rank
   * - 22:21
     - Bank group (0 for a rank command)
   * - 20:19
     - Bank (0 for a rank command)
   * - 18:15
     - Command code
   * - 14
     - Lost: records were dropped since the previous record written
   * - 13:0
     - Measured interval in CK, saturated at 16383 (0 for rule 26)

Records leave in the order of their pairs, and slot 0 before slot 1 within a
pair. Each slot has a 128-entry FIFO, and up to three more records wait in
the drain (the port register and a two-entry prefetch buffer) once they have
left their FIFO. A record that finds its FIFO holding 128 records is dropped
and counted in ``LOST``, and the next record kept carries the lost bit, which
can be slot 1's record of the same pair. For example, with ``rec_ready`` low
from reset and records in slot 0 only, 131 records are kept before the first
drop.

The stream is valid/ready. A record is transferred on each core_clk edge with
``rec_valid`` and ``rec_ready`` both high. ``rec_valid`` never falls without a
transfer, and ``rec_data`` holds while ``rec_valid`` is high and ``rec_ready``
low. ``rec_valid`` does not wait for ``rec_ready``, so a receiver may wait for
``rec_valid`` before it raises ``rec_ready``. The first record of a pair
appears on the stream 8 cycles after the pair was sampled when no record waits
ahead of it, and never earlier.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted addresses read 0 and
ignore writes. Unused bits read 0. Every register is in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x54434D31
     - Block identifier
   * - 0x001
     - ``CONFIG``
     - RO
     - see meaning
     - [4:0] STAMP_WIDTH, [12:8] number of rules (27)
   * - 0x002
     - ``LOST``
     - RW
     - 0
     - Records dropped on full FIFOs, wraps at 2^32; a write sets it
   * - 0x100 + n
     - ``INTERVAL[n]``
     - RW
     - rule table
     - Interval of rule n (n = 0 to 26); 10 bits for n up to 24, 16 bits
       for n = 25 (tREFI), 1 bit for n = 26
   * - 0x200 + n
     - ``COUNT[n]``
     - RW
     - 0
     - Commands that violated rule n (n = 0 to 26), wraps at 2^32; a write
       sets it

A counter adds 0, 1 or 2 each cycle, for the slots whose command violated the
rule, whether or not the record was kept. A rank command that violates one rule
at two ranks counts once. A command is counted, and a dropped record enters
``LOST``, at the seventh core_clk edge after the edge that sampled its pair.

Register port
-------------

The host holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
steady from the cycle it raises ``reg_req`` until the cycle after ``reg_ack``.
It lowers ``reg_req`` in the cycle after ``reg_ack`` and keeps it low for at
least one cycle before the next request. ``reg_ack`` is high for exactly one
reg_clk cycle per access, and ``reg_rdata`` is valid in that cycle (0 for a
write). An access takes 4 reg_clk cycles, counted from the cycle in which
``reg_req`` rises to the cycle of ``reg_ack``, and 7 at the rated clocks when it
follows the previous access at the minimum spacing. The bounds below are
counted the same way. An access takes at most 8 when neither domain has been in
reset during the access or the one before it, and at most 16 after the end of
a core reset that interrupted the access before. Otherwise it takes at most 16
after the last reset ends.

An INTERVAL write lands in the core domain before ``reg_ack`` rises. Every
command sampled after the cycle of ``reg_ack`` is checked with the new value.
A command sampled while the access is in progress may be checked with the old
or the new value, and both outcomes are correct. A COUNT or LOST write during traffic sets the
value, and the increments of that core cycle are lost.

Resets
------

``core_rst_n`` and ``reg_rst_n`` may be asserted at any time, each alone or
both. Each is held at least 4 cycles of its own clock. Assertion is
asynchronous. From the fall of a reset port, the outputs of its domain that
the table below names are low without waiting for a clock edge, so no record
is transferred once ``core_rst_n`` is low. The registers of the domain are
cleared by the second rising edge of its clock while the port is low. The
reset is released synchronously, two edges after the port rises.

If the clock of a domain is stopped while its reset port is low, the outputs
stay low and the registers are cleared at the first edges once the clock runs
again. The 4 cycles of the minimum reset count running cycles.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset
     - Bank, rank and refresh state forgotten (every earlier command is too
       old), counters, LOST and the pending lost bit zero, INTERVAL at reset
       values, FIFOs empty.
       ``rec_valid``, ``trig_flag`` and ``trig_class`` are low from the fall
       of ``core_rst_n``. Commands in flight are dropped. Slots are ignored
       until the reset ends.
   * - Register reset
     - ``reg_ack`` low from the fall of ``reg_rst_n``. No new access reaches
       the core. The core domain keeps running, with its registers unchanged.
   * - Core reset during an access
     - The access stays pending with ``reg_ack`` low. After the core reset ends
       it is performed on the reset registers, and acknowledged. If the core
       performed the access before the reset, a read returns the value from
       before the reset, even when ``reg_ack`` comes after the reset ends, and
       ``reg_ack`` can come without waiting for the reset to end. The access is performed once more after the reset
       ends, so a written value stands whenever ``core_rst_n`` falls before
       the end of the ``reg_ack`` cycle. A core reset that falls later can
       clear it. ``reg_ack`` can rise up to two reg_clk cycles after
       ``core_rst_n`` falls, because of the synchronizer.
   * - Register reset during an access
     - The access is abandoned and never acknowledged. A write that already
       reached the core may have landed. Reads and writes have no side effect
       beyond the written value, so software repeats the access. This holds
       also when a core reset falls during the same access.
   * - First cycle after a reset ends
     - A request raised in the first reg_clk cycle after ``reg_rst_n`` rises
       is accepted and completes. A domain's reset ends after the second
       rising edge of its clock at which its reset port is high. Slots sampled
       at that second edge and later are checked, and slots sampled earlier
       are ignored.

Scan
----

In shift mode (``scan_mode`` and ``scan_en`` high) every flip-flop shifts on
``scan_clk`` through 8 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 hold the core domain and chain 7 the register domain. Chain lengths and
order are written by the flow to ``build/elmali_tcm/scan_chains.txt``.

In shift mode every clocked port, functional ones included, is timed against
``scan_clk`` with 2.0 ns (40% of its period) outside the block each way.
