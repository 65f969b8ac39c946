Plan of elmali_tcm
==================

elmali_tcm is the command-timing compliance monitor of one DDR4 channel in the
memory protocol analyzer. It takes two command slots per core cycle at 900 MHz,
so it keeps up with 1.8 G commands per second against the 1.6 G of DDR4-3200.
For every command it fetches the state of the addressed bank, bank group and
rank, tests every applicable minimum interval in parallel, and reports each
violating command on the trigger port and on the record stream. The analyzer
carries four copies, one per probed channel, so the block is built to be placed
four times by the chip top without being reopened.

The block is one flat ASAP7 layout with ten fakeregfile macros, built at the SS
corner (0.63 V, 100 C) and checked for hold at SS and FF. What is seen at the
ports and registers is specified in ``doc/interface.rst``. This document
explains how the block is built and where its sizes and margins come from.

Pipeline
--------

We number the pipeline registers by the core cycles after the capture port
register. The trigger leaves from the S6 register, so the latency is 6 cycles,
fixed, with 2 cycles in reserve under the limit of 8.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Work in the cycle before it
   * - S0
     - ``tcm_capture``
     - Capture port registers, each behind one input buffer
   * - S1
     - ``tcm_decode`` (two)
     - Truth table, rank, bank group, bank, rank mask, same-bank compare.
       The macros sample their read address at this edge.
   * - S2
     - ``tcm_bank_table``
     - Macro read data, live-value select, forwarding from pairs two and three
       ahead, entry age and auto-precharge bit, exact age clamp
   * - S3
     - ``tcm_state_merge``, ``tcm_rank_state``
     - The one-cycle loop: forwarding from the previous pair and from slot 0,
       64-bit state select, stamp merge, epoch clamp. Rank and bank-group file
       written here.
   * - S4
     - ``tcm_checker`` (two)
     - Every rule at once. The macros are written at this edge.
   * - S5
     - ``tcm_report``
     - Lowest violated rule, measured interval, record word, trigger class,
       counter increments
   * - S6
     - ``tcm_trigger``, ``tcm_record_fifo``
     - Trigger port registers, FIFO write

Besides the pipeline, ``tcm_rule_table`` holds the programmable intervals,
``tcm_counters`` the per-rule counters, and ``tcm_reg_port`` the register port.
Memories, clock gates, the clock mux and the synchronizers sit behind the
wrappers ``tcm_sram_64x64``, ``tcm_sram_128x64``, ``tcm_clock_gate``,
``tcm_clock_mux``, ``tcm_sync`` and ``tcm_reset_sync``.

Bank table
----------

The table has 128 entries (8 ranks by 16 banks). Each entry holds four stamps
(last ACT, PRE, RD and WR) of ``STAMP_WIDTH`` bits in a 64-bit word. Both slots
read and write it every cycle, so it is built as a live-value-table memory with
two write and two read ports. Write port w and read port r own a replica of the
whole table, and each replica is two fakeregfile_64x64 macros split on the
chip-select bit of the rank. That gives eight macros. A flop per entry (the live
value table) records which write port wrote it last. When both slots of a pair
hit one entry, only port 1 writes, with the merged value of both.

A pair P writes the macros at its S4 edge, while pair P+k samples its read
address at its own S1 edge. So P+1, P+2 and P+3 never see P in the macros. P+1
takes it from the S3 registers inside the loop, and P+2 and P+3 take it in S2
from the S3 and S4 copies. P+3 reads on the same edge on which P writes, and we
never rely on the macro's read-during-write behaviour. Address compares for
forwarding are made a cycle early and registered, so the loop holds only the
64-bit select and the merge.

Stamp width and ages
--------------------

Stored stamps keep only ``STAMP_WIDTH`` (W) bits, so a stored field must never
be read more than 2^W CK after it was taken. Let T = 2^(W-2) CK and call each
multiple of T in stamp time a tick. Every entry has a 2-bit age in flops that
counts the ticks between its last write and the command that reads it,
saturating at 3. The age is read in S2, written at the S3 edge and forwarded
with the state. An entry of age 2 or more is stale and all its fields are taken
as exactly T old.

Two clamps keep every difference exact. In S2 a subtraction against the
command's own stamp clamps every field older than T. In the loop a compare of
the top two stamp bits clamps every field whose epoch lies two or more behind.
Every field in the pipeline is then younger than 3T, and every field read from
a live entry younger than 4T = 2^W, so the checker's W-bit differences are
exact. Every interval of rules 0 to 24 must stay below T, which is 1024 CK at
W = 12. The largest default is tZQoper at 512 CK.

The rank register file keeps the same age per stored stamp. Reset makes every
age stale, so the macros need no initialisation.

W is chosen within 12 to 16 from the cell count of the first synthesis. It
changes the size of the stamp fields, the checker's subtractors and the rank
file, and leaves throughput and latency unchanged.

Rank state and refresh
----------------------

Per logical rank, in flops behind one clock gate per rank, we keep the last
four ACT stamps (tFAW and tRRD_S), the last RD and WR, the last RDA and WRA,
REF, PREA, PRE of any bank, ZQCS, ZQCL and MRS, and the refresh deadline. Per
bank group we keep the last ACT, RD and WR. Each clock gate's enable includes
the synchronous reset and the tick, so reset and aging reach gated flops.

The refresh deadline is kept in full 32-bit stamp time, because the
postponement limit spans 9 tREFI (112,320 CK), far beyond any W-bit field. It
stands for a refresh debt that rises by one per tREFI, falls by one per REF and
stops at minus 8, and it is unarmed until the rank's first REF after reset, so
an idle or unpopulated rank is never flagged.

Records and the register port
-----------------------------

Slot 0 records go to one fakeregfile_128x64 FIFO and slot 1 records to the
other. A small flop queue remembers, pair by pair, which FIFO holds the next
record, so the drain sends them in pair order with slot 0 first. ``rec_ready``
drives the load enable of the port registers directly, together with the
register's own empty state, so a record is never sent twice and a receiver
that waits for ``rec_valid`` is never stuck.

The register port runs on reg_clk. A four-phase level handshake crosses into
the core domain through two-flop synchronizers, with the address and data held
stable while the levels cross. Each domain's reset state is synchronized into
the other, so neither side acts on a half-finished exchange.

Clocks, scan and resets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1.111 ns
     - Pipeline, FIFOs, record and trigger ports, core side of the register
       port
   * - ``reg_clk``
     - 10 ns
     - Register port, asynchronous to core_clk
   * - ``scan_clk``
     - 5 ns
     - Scan shift only

Each domain has its own ``tcm_clock_mux``, which selects scan_clk when
``scan_mode`` is high. Each mux is one strong gate (the SLVT AO22x2) held
beside its clock pins. The core mux sits in the south-west corner, where
core_clk enters the west edge near its south end and scan_clk the south edge
near its west end. The register mux sits below reg_clk at the west end of the
north edge. scan_clk runs to both corners, so it gets a BUFx12f port buffer at
its pin. The buffer is held, so that repair in functional mode, where scan_clk
is no clock, does not take it for a data buffer.

Clock gates sit on the rank register file and the counters, with ``scan_en``
as their test enable. A rank gate alone would drive about 400 flops spread over
the rank state, so before the tree is built the flow clones every gate, with
the same enable and test enable, once for each group of at most 16 nearby flops
whose box spans at most 30 um (width plus height). Each clone is placed at the
centre of its group. After the tree is built, a gate whose subtree holds at most
32 flops and only buffers drives its flops directly, and a gate whose flops see
more than 45 ps of clock slew at SS takes the strongest gate (ICGx8DC).

In shift mode scan_clk clocks both domains. The register domain has a small
tree, so its flops come about 100 ps ahead of the core flops that take their
write data (96 ps at SS on eco2 of ``make signoff 1``). That broke hold on those
paths in shift mode (56 ps short at SS on the base variant of the same run).
The tree stage therefore puts delay buffers on the scan_clk input of the
register clock mux, which act in shift mode only, until the worst hold slack at
FF is about the same in both directions across the two domains.

Full scan uses SDFHx1 flops, which have only an inverted output, so chains
invert. Eight chains run on the south edge, seven in the core domain and one in
the register domain, stitched by placement. No chain ends on a synchronizer's
first stage. ASAP7 scan flops have no asynchronous reset, so every flop resets
synchronously. ``tcm_reset_sync`` makes each domain's reset from its port in
two DFFASRHQNx1 stages, which the port presets and clears directly and which
stay off the chains. The reset is therefore asserted at once and released two
edges after the port rises, and it is held inactive while ``scan_mode`` is
high. The registers take it at the first clock edge while the port is low, or
at the second when the port falls within the reset tree's delay of the first.

The core reset is a deep buffer tree, so the trigger port and the record port
each have a reset synchronizer of their own with a short net. It drives the
port gates (``tcm_port_gate``, a NAND2 and an inverter in place of the port
buffer) that hold ``trig_flag``, ``trig_class`` and ``rec_valid`` low from
the fall of ``core_rst_n``, and it stops the record port registers from
loading. ``reg_ack`` has the same gate on the register domain's reset. With a
stopped clock the gated outputs stay low while the port is low, and the
registers are cleared once the clock runs.

The insertion delay target is 350 ps. We budget about 40 ps for the mux,
50 ps for a clock gate and 230 ps for the tree, with LVT clock buffers and
clock nets on M5 and M6, which leaves 30 ps of margin. Skew is held to 80 ps
outside scheduled offsets. The capture and trigger port registers sit on one
subtree with no offset and within 25 ps of each other. The only scheduled
offsets are on the ten macro clock pins, where the read and write paths meet.

Clock skew schedule
~~~~~~~~~~~~~~~~~~~

Every register file is clocked ahead of the core_clk flops through its own
BUFx12f (SLVT) at its pin face. The macros of one offset and one pin face
share a trunk buffer, which drives their column through a binary fan-out of
buffers at the midpoints of their two loads, so that every clock net below the
trunk has two loads at equal distance. The tree stage (``flow/cts_post.tcl``)
taps each trunk on a tree net within 40 um of it whose arrival gives the offset
in ``signoff/skew_schedule.csv``; a trunk that no near net serves is fed through
repeaters at most 30 um apart from the nearest tree net that is early enough,
and delay buffers before the trunk take up what it comes early. No clock net
of the macro trunks is long, because a long clock net's wire delay differed by
up to 36 ps between the placement estimate and the router (``runs/tree-6.rst``).
The schedule file holds the offsets below with their reasons. An offset is measured at the macro clock pins (rclk and wclk arrive
within 1 ps of each other) against the mean arrival at the core_clk register
clock pins, each pin taken halfway between its early and late arrival. A
negative offset means that the macro clock comes early. The own clock report
(``scripts/clock_report.tcl``) holds the routed tree to the schedule within
15 ps in both modes and every offset to at most 150 ps. Both modes share the
tree, so one schedule serves func and shift.

An early macro clock gives the read path out of the macro more setup slack, and
the paths into it (address, enables, write data and mask) lose the same amount.
For hold it works the other way round, so the read path loses hold and the
input paths gain it. The tree is slower at SS, so an offset drawn at SS shrinks
at FF to about 0.7 of its value (0.63 to 0.78 per macro on the eco2 tree).

We took the slacks of eco2 of ``make signoff 1`` with the sign-off parasitics,
libraries and derates, and subtracted the offset that each macro had on that
tree to get its slack at zero offset.

.. list-table:: Macro paths at zero offset, eco2 of make signoff 1 (ps)
   :header-rows: 1

   * - Group
     - Worst read setup (SS)
     - Worst input setup (SS)
     - Worst read hold (FF)
     - Worst input hold (FF)
   * - Table macros (8)
     - -31.9 (w1_r0_h0)
     - 524.6 (w1_r1_h0)
     - 243.5 (w0_r0_h0)
     - -9.7 (w0_r1_h0)
   * - Record FIFO macros (2)
     - 503.8 (fifo0)
     - 411.4 (fifo0)
     - 219.1 (fifo1)
     - -19.3 (fifo0)

For the table macros the read through the live-value select into
``fetch_state`` is the limit. At zero offset the worst of them (w1_r0_h0) is
32 ps short of setup at SS. We schedule -60 ps for all eight. That leaves the
read path 28 ps of setup margin, and still 13 ps if the routed tree lands 15 ps
short of the schedule, while the address, enable and write inputs keep 465 ps
of setup slack. At FF the offset is about 42 ps. The read path gives up that
much hold and keeps at least 201 ps, and the input paths gain it, which they
need, because three table macros would be 4 to 10 ps short of hold at FF with
no offset. We use one value for both halves, because the spread comes from
placement and not from the half. At zero offset the h0 macros range from -31.9
to 39.1 ps of read slack and the h1 macros from -25.2 to 41.7 ps.

A deeper table offset would buy read margin the block does not need, and the
floorplan makes it dear. The spine stands about 130 um from the core clock mux,
and the earliest tree net near it gives about -55 ps at the macros. On the
first tree built to a schedule of -100 ps, a trunk fed from the mux output
itself came out at -54.6 ps (placement parasitics, ``runs/tree-5.rst``),
because the long wire cost what the skipped tree buffers gained.

For the record FIFO macros the drain read into the prefetch buffer has over
500 ps of setup slack at zero offset, so it needs no offset. The write data and
read address do need one, for hold at FF, where they would be 19.3 ps (fifo0)
and 12.6 ps (fifo1) short. We schedule -50 ps for both. At FF that is about
35 ps, which leaves the inputs 16 ps of hold margin, and 5 ps if the tree lands
15 ps short. The inputs keep 361 ps of setup slack at SS, and the read path
keeps at least 184 ps of hold at FF.

.. list-table:: Designed offsets and their margins, from eco2 of make signoff 1 (ps)
   :header-rows: 1

   * - Group
     - Offset
     - Read setup margin (SS)
     - Input setup slack (SS)
     - Read hold (FF)
     - Input hold (FF)
   * - Table macros
     - -60
     - 28
     - 465
     - 201
     - 32
   * - Record FIFO macros
     - -50
     - 554
     - 361
     - 184
     - 16

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. The
capture inputs arrive 720 ps after the clock, which leaves 391 ps of the
1111 ps period for the one input buffer, the wire and the register's setup,
less 35 ps of uncertainty. The trigger outputs have the same 720 ps outside,
so clock-to-output, the output buffer and the wire share 356 ps. The record
port to the adjacent trace buffer has 500 ps each way, and ``rec_ready`` feeds
the port register's load enable directly with about 575 ps to spare. The
register port has 4.0 ns each way on reg_clk.

Floorplan
---------

The data flows in from the west edge (capture), through the state logic in the
centre, back to the west (trigger) and east to the records.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - Capture and trigger port registers and their port buffers beside their
       pins, on one clock subtree. Decode.
   * - Centre
     - The eight table macros as a spine of two columns back to back, four
       high. Read port 0 replicas face west to the slot 0 logic and read port 1
       replicas face east to the slot 1 logic. Merge, rank file and checkers
       around them.
   * - East
     - The two FIFO macros, drain and record port registers near ``rec_*``
   * - North
     - Register port, synchronizers, rule table and counters near ``reg_*``
   * - South
     - Scan ports

The die is a rectangle 1.5 times as tall as wide. It is sized for 54%
utilization ((synthesized standard-cell area + macro area) / core area) at the
first floorplan, and fixed at RTL freeze. The macros take 2,435 um2 (eight of
234 um2 and two of 281 um2). The frozen RTL synthesizes to 8,255 um2 of
standard cells by the floorplan's count, so the core needs (8,255 + 2,435) /
0.54 = 19,796 um2. On the placement grid that is a core of 114.534 by 172.800
um (19,791 um2, 54.01%), and with a 1.08 um margin on every side the die is
116.694 by 174.960 um (20,417 um2, aspect 1.4993). The repaired RTL of commit
9b5907c synthesizes to 8,323 um2 by the same count, which fills the fixed core
to 54.35%. The plan's first estimate
of 5,500 um2 of cells (a die near 100 by 150 um) was low, mainly because the
rank register file holds about half the flops. For the same reason the planned
size is about 65,000 instances and not the first estimate of 48,000. The frozen
RTL synthesizes to 65,448 cells at STAMP_WIDTH 12, the narrowest width that the
rule intervals allow (sign-off size check of ``make signoff 1``), and the rank
file alone took 5,311 flops in the first synthesis at width 14.

Macros sit on the routing grid with a 2 um halo. Their pin faces look straight
into the logic they serve, so we reserve no empty channel, and a partial
placement blockage a few um deep at each pin cluster keeps the pin escapes
routable.

Signals use M1 to M7. M8 and M9 belong to the chip grid, so the block grid ends
with M7 straps that the chip grid can drop onto.

Power grid
----------

Static IR drop is limited to 3% of the supply per rail. The chip grid's own drop
adds to the block's, so we design the block grid for at most 1.5%, fed at the
points where the chip's M8 straps would drop onto our M7 straps, and leave the
other half to the chip. The macro powers are estimates (1.2 mW per 64x64 and
1.8 mW per 128x64). The table spine is the densest load, 9.6 mW in about 17 by
112 um, and gets denser straps.
