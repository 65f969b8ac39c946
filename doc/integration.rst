Integration notes
=================

The analyzer top places four copies of elmali_tcm, one per probed channel. The
block is delivered as a hard macro with its GDS, an abstract LEF, Liberty
timing models for the slow and fast corners, the netlist, SPEF, the
constraints of both modes and the skew schedule. The top must be able to place
the four copies against the budgets below without reopening the block.

The database of record is the eco variant of ``make signoff 9``
(``runs/make-signoff-9.rst``), and the views were written from it by
``make views``. Every figure below comes from the sign-off run of record on
eco (``signoff run -D variant=eco``, in the chain of ``make signoff``), from
``make measure`` on the routed database, or from the views, as each table
says.

Outline, pins and layers
------------------------

.. list-table:: Outline and pins (LEF of eco)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 116.694 x 174.960 um (20,417 um2, aspect 1.4993), origin at the
       south-west corner
   * - Core
     - 114.534 x 172.800 um, 1.08 um inside the die on every side
   * - West edge, M4
     - ``cap_*``, ``trig_*``, ``core_clk`` (y = 7.98 um), ``core_rst_n``,
       132 pins from y = 7.98 to 170.89 um
   * - East edge, M4
     - ``rec_*``, 66 pins from y = 83.53 to 91.40 um
   * - North edge, M5
     - ``reg_*``, ``reg_clk`` (x = 7.98 um), ``reg_rst_n``, 79 pins from
       x = 7.98 to 101.00 um
   * - South edge, M5
     - ``scan_*``, ``scan_clk`` (x = 7.98 um), 19 pins from x = 7.98 to
       96.11 um
   * - Supply pins
     - ``VDD`` and ``VSS``, eleven M7 straps each, vertical, 0.544 um wide,
       from y = 1.07 to 173.89 um
   * - Obstruction
     - M1 to M7 and the threshold-voltage implant layers over the whole die

The top may route over a copy on M8 and M9 only, never below M8. Every signal
pin sits on a kit track in the block's own frame (M4 pins at
y = 0.012 + k x 0.048 um, M5 pins at x = 0.012 + k x 0.048 um).

The capture and trigger pins face the front end's deserializer and trigger
matrix, which sit beside the probe PHY, and the record pins face the trace
buffer. The register port is on the north edge and scan on the south edge.

Placing a copy
--------------

A copy may be placed in any orientation that keeps its M7 straps vertical,
because the chip's M8 straps run east-west and must cross them, and because
the edge pins must stay on layers in their preferred direction (M4 horizontal
on the west and east edges, M5 vertical on the north and south edges). The
rotated orientations (R90, R270, MXR90, MYR90) would turn the straps parallel
to M8 and the pins across their tracks, so they are not allowed.

A mirrored copy needs its origin off the 0.048 um grid, by the amounts below,
for its pins to land on the chip's M4 and M5 tracks, because the tracks start
0.012 um from the grid and the width is not a whole number of pitches.

.. list-table:: Allowed orientations (LEF of eco)
   :header-rows: 1

   * - Orientation
     - Capture and trigger edge
     - Origin x (mod 0.048 um)
     - Origin y (mod 0.048 um)
   * - R0
     - West
     - 0
     - 0
   * - MX
     - West
     - 0
     - 0.024
   * - MY
     - East
     - 0.018
     - 0
   * - R180
     - East
     - 0.018
     - 0.024

We ask for a placement halo of 2 um on every side of a copy, as the block
keeps around its own macros, so that no chip cell abuts the edge pins and
their escapes stay routable. Chip routing on M1 to M7 may use the halo and the
space between copies.

Clocks
------

The chip tree delivers core_clk, reg_clk and scan_clk to the pins of each copy.
All four copies are the same, so the tree balances the same insertion delay at
each of them. The port budgets count from the mean register arrival of each
clock, so the tree should be balanced against that mean. The Liberty models
carry the block's tree as the minimum and maximum clock tree path of core_clk
and reg_clk.

.. list-table:: Insertion delay from the clock pin, ``make measure`` on eco (ps)
   :header-rows: 1

   * - Clock, mode
     - Corner
     - Mean register
     - Earliest register
     - Latest register
     - Macro mean
   * - core_clk, func
     - SS
     - 267.1
     - 242.5
     - 302.3
     - 204.2
   * - core_clk, func
     - FF
     - 170.6
     - 153.2
     - 199.1
     - 126.2
   * - reg_clk, func
     - SS
     - 116.5
     - 114.7
     - 117.8
     -
   * - reg_clk, func
     - FF
     - 69.7
     - 68.3
     - 71.0
     -
   * - scan_clk to core domain, shift
     - SS
     - 292.4
     - 267.8
     - 327.6
     - 229.4
   * - scan_clk to core domain, shift
     - FF
     - 187.3
     - 169.9
     - 215.8
     - 142.9
   * - scan_clk to register domain, shift
     - SS
     - 263.3
     - 261.6
     - 264.7
     -
   * - scan_clk to register domain, shift
     - FF
     - 167.8
     - 166.4
     - 169.1
     -

Measured by ``scripts/clock_report.tcl`` with the flow's SPEF of eco. Every
own clock target passes: insertion at most 327.6 ps (limit 350), skew
outside the schedule 59.8 ps at SS in both modes (limit 80), capture and
trigger port registers within 16.1 ps (limit 25). Sign-off measured 22.4 ps
of core_clk port-register skew at SS (limit 55.6 ps). In shift mode the
register domain is clocked 29 ps ahead of the core domain at SS. The hold of
the crossing is met by the hold buffers that the global-route stage puts on
the core-side crossing registers in ``u_reg_core``. The worst hold at
sign-off is +0.1 ps at FF in both modes, on a scan path inside the rank
state.

The skew schedule is ``signoff/skew_schedule.csv``, and its offsets are derived
in the plan (Clocks, scan and resets, Clock skew schedule). Only the ten macros
are scheduled, and every offset is measured against the mean core_clk register
arrival: -60 ps for the eight table macros and -50 ps for the two record FIFO
macros, each to be met within 15 ps at SS. The tree stage builds to them
(``runs/tree-6.rst``, structure C).

.. list-table:: Macro clock offsets (ps)
   :header-rows: 1

   * - Macro (``u_macro`` of)
     - Designed schedule
     - Routed at SS
     - Routed at FF
   * - ``u_bank_table.u_table_w0_r0_h0``
     - -60
     - -64.9
     - -45.9
   * - ``u_bank_table.u_table_w0_r0_h1``
     - -60
     - -65.3
     - -46.3
   * - ``u_bank_table.u_table_w0_r1_h0``
     - -60
     - -64.1
     - -44.8
   * - ``u_bank_table.u_table_w0_r1_h1``
     - -60
     - -64.6
     - -45.1
   * - ``u_bank_table.u_table_w1_r0_h0``
     - -60
     - -67.2
     - -47.9
   * - ``u_bank_table.u_table_w1_r0_h1``
     - -60
     - -67.3
     - -48.1
   * - ``u_bank_table.u_table_w1_r1_h0``
     - -60
     - -63.1
     - -44.2
   * - ``u_bank_table.u_table_w1_r1_h1``
     - -60
     - -64.2
     - -45.1
   * - ``u_record_fifo.u_fifo0``
     - -50
     - -54.5
     - -38.1
   * - ``u_record_fifo.u_fifo1``
     - -50
     - -54.7
     - -38.2

The offsets are the same in both modes, because the modes share the tree
below the clock muxes. A top that balances its tree to the mean register
arrival keeps these offsets inside each copy.

Port budgets
------------

Every budget counts from the mean register arrival of the port's clock inside
the copy, not from the pin. Inputs are assumed to be driven by a
BUFx4_ASAP7_75t_R and outputs to drive 4 fF, in both modes. Clock uncertainty
is 35 ps for setup and 8 ps for hold. The budgets stand in
``constraints/elmali_tcm_func.sdc``, ``constraints/elmali_tcm_shift.sdc`` and
the ``[[timing.port]]`` entries of ``signoff/elmali_tcm.toml``.

.. list-table:: Time outside the block, each way (minimum 0)
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside the block
   * - ``cap_*`` in, ``trig_*`` out
     - func
     - core_clk
     - 720 ps
   * - ``rec_ready`` in, ``rec_valid`` and ``rec_data`` out
     - func
     - core_clk
     - 500 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack`` and ``reg_rdata`` out
     - func
     - reg_clk
     - 4.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - func
     - core_clk
     - 720 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - func
     - reg_clk
     - 720 ps
   * - Every clocked port
     - shift
     - scan_clk
     - 2.0 ns

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any time,
each alone or both. Each must be held for at least 4 cycles of its own clock.
Assertion is asynchronous at the pin. The pin presets and clears the stages
of its domain's reset synchronizers directly, so the domain's gated outputs go
low as soon as the pin falls, with no clock edge needed, and its registers are
cleared by the second clock edge while the pin is low. Each reset is released two edges
of its own clock after the pin rises. A domain whose clock is stopped keeps
its gated outputs low for as long as its pin is low, and clears its registers
once the clock runs. Inside the block the reset pins are bounded to 1111 ps in
func and 5 ns in shift on their way to the synchronizers, with no hold check,
and the path from a reset pin to a gated output is not timed, so the top needs
no timing on them beyond the pulse width. While ``scan_mode`` is high both
internal resets and the port gates are held off. The full behaviour,
including an access that meets a reset, is in the interface specification
(Resets).

.. list-table:: One domain reset alone
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n``
     - Bank, rank and refresh state, counters, LOST and both FIFOs are cleared
       and INTERVAL returns to its reset values. ``trig_flag``, ``trig_class``
       and ``rec_valid`` are low from the fall of the pin, and slots are
       ignored until the reset ends.
       A register access in progress stays pending with ``reg_ack`` low and
       completes after the reset.
   * - ``reg_rst_n``
     - ``reg_ack`` is low from the fall of the pin and no new access reaches
       the core. An access in progress is abandoned and never acknowledged.
       The core domain keeps checking, with its registers unchanged.

Scan
----

With ``scan_mode`` high both clock muxes select scan_clk and the internal
resets are held off. With ``scan_en`` high every flop takes its scan input and
every clock gate is open. scan_clk runs at 200 MHz. Each flop has only an
inverted output, so a chain of odd length inverts. The chains below are those of
``build/elmali_tcm/scan_chains.txt`` of ``make signoff 9``, and the scan shift
simulation of ``make measure`` on the routed netlist passes on all eight.

.. list-table:: Scan chains (9,049 flops)
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Inverts
   * - 0 to 5
     - core
     - 1,280 each
     - no
   * - 6
     - core
     - 1,281
     - yes
   * - 7
     - register
     - 88
     - no

Power
-----

The sign-off run of record on eco gives 84.9 mW for one copy on the workload
run of the testbench (func mode, TT, core_clk at 1.112 ns), 63.0 mW of it in
the ten macros. The macro figure is no real estimate. The kit's fakeregfile
Liberty is a placeholder that gives each macro about 5.0 mW on the workload
(``power/instances.tsv`` of the run), and the sign-off configuration adds the
requirements' estimate of 1.2 mW per 64x64 and 1.8 mW per 128x64 macro on top.
The activity comes from a simulation without cell delays, so glitch power is
left out.

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - Figure
     - One copy
     - Four copies
   * - Sign-off run of record on eco
     - 84.9
     - 339.8
   * - Of it, the ten macros
     - 63.0
     - 252.0
   * - Standard cells of that run plus the requirements' macro power
       (13.2 mW per copy), an estimate
     - 35.1
     - 140.6

Power grid
----------

The block's grid ends with M7 straps, and the block is fed only where the
chip's M8 straps cross them. The static IR-drop limit of 3% per rail covers
the chip grid and the block grid together, because their drops add at the
cells. We designed the block grid for 1.5% and leave the rest to the chip.

The block's drop was computed with the chip's M8 running east-west, VDD and
VSS alternating every 10.8 um (21.6 um per net), in the block's own frame:

.. list-table:: Assumed chip M8 straps and feed points (``[power]`` of ``signoff/elmali_tcm.toml``)
   :header-rows: 1

   * - Net
     - M8 straps at y (um)
     - Block M7 straps at x (um)
   * - VDD
     - 10.8 + k x 21.6, k = 0 to 7 (10.8 to 162.0)
     - 4.168 + k x 10.8, k = 0 to 10
   * - VSS
     - 21.6 + k x 21.6, k = 0 to 7 (21.6 to 172.8)
     - 3.080 + k x 10.8, k = 0 to 10

That gives 88 feed points per net. A copy should be placed so that the chip's
straps cross it at these heights in its own frame, whatever its orientation.

.. list-table:: Static drop of the block, worst point, at TT on the workload
   :header-rows: 1

   * - Macro power
     - VDD
     - VSS
     - Left to the chip grid
     - Run
   * - Kit placeholder Liberty plus the requirements' estimate (63.0 mW in
       the macros)
     - 2.35% (16.4 mV, ``u_table_w1_r1_h0``)
     - 2.47% (17.3 mV, ``u_table_w0_r1_h1``)
     - 0.65% VDD, 0.53% VSS
     - Sign-off run of record on eco
   * - Requirements' estimate alone (1.2 and 1.8 mW per macro)
     - 0.80% (5.60 mV, ``clkbuf_macro_3``)
     - 0.76% (5.30 mV, ``clkbuf_macro_3``)
     - 2.20% VDD, 2.24% VSS
     - ``make ir-design`` on eco (own PSM run, in ``make measure``)

Both worst points of the first row lie at the table macros. In the voltage
maps of the same run every standard cell stays within 1.32% on VDD and 1.21%
on VSS, so the first row is set by the placeholder macro power. The share left
to the chip is 3% less the block's drop on the same rail. The second row is
the one that the chip grid should be designed against.
