Route 1: tree 4 routed, finished, signed off, then the timing ECO
==================================================================

RTL d816e3f (frozen), the tree 4 database of ``runs/tree-4.rst`` (``4_cts.odb``
of 2026-12-20, unchanged), 12 threads for global and detailed routing.
Timing is in ps unless noted.

Clock leaf nets on default rules
--------------------------------

The tree's nets all carried the CTS non-default rule, double spacing on every
layer from M1 up (318 nets). The 40 violations that the earlier detailed route
of tree 4 could not clear after twelve passes were nearly all M2 spacing
between a clock leaf net and a flop pin or a rail (its ``5_route_drc.rpt`` at
pass 10: 39 metal spacing, 2 shorts, all but three on ``clknet_clone_*`` or
``gated_clk`` nets). A leaf net reaches up to 16 flop clock pins among dense
signal pins, where double spacing leaves the router no room.
``flow/route_pre.tcl`` (9ebb029) now takes the rule off every net whose loads
are all registers or macros (312 nets) and keeps it on the six trunk nets.

Global route, with the M2 0.35, M3 0.30 and M4 to M7 0.20 derating::

    M2   52.70%   M3   69.48%   total 46.48%, no overflow
    route_post: 0 buffers on 0 register inputs
    route_post: slow corner, setup WNS 4.9 ps, hold WNS 28.7 ps
    route_post: fast corner, setup WNS 223.4 ps, hold WNS 10.0 ps

Detailed route::

    pass   violations   elapsed
    0      26,354       11:41   (tree 4 with the rule on every net: 44,618, 38 min at 8 threads)
    1       5,087       14:02
    2       4,254       11:02
    3         117        5:49
    4          11        0:37
    5           0        0:09
    total                43:25, peak 25.8 GB

``check_antennas`` found no violation; utilization 61%. Finish (fill, final
report, GDS merge) took 5 minutes.

Sign-off of the routed base variant
-----------------------------------

``signoff run signoff/elmali_tcm.toml --out build/signoff/elmali_tcm -j 10``
(signoff 1.6d, 15 minutes) gave SIGNOFF FAIL: 24 checks passed, among them
drc, lvs, routing, antenna (no rules in the kit), ir, power, gatesim, equiv,
rtl, structure, parasitics, corners, constrained, sdc, exceptions, bench,
coverage and mutants. Failed::

    crossings   other/core_rst_n: matches no crossing (the shift-mode entry for the reset pins)
    electrical  slew/func/SS: 537 pins over; worst u_reg_clock_mux.u_cell/B2 0.5633 ns (at most 0.32)
                slew/func/TT: 9 pins over; slew/func/FF: 1 pin over (same in shift)
                port_buffers: scan_clk meets logic with no buffer or pad between
    slack       setup/func/SS: -0.058342 ns, u_state_merge.check_stamp[34] to
                g_checker[1].u_checker.violation[20]; 102 endpoints, -1.437 ns
                hold/shift/SS: -0.056011 ns, u_reg_port.access_wdata[30] to
                u_reg_core.write_data[30]; 26 endpoints (TT -0.043891, FF -0.044215)
    clocks      slew/func/TT: 77.166 ps (at most 60) at u_counters.g_counter[24].count[21]/CLK;
                39 of 9014 pins over (same in shift)
    record      no row in runs/signoff.csv yet

Figures: cell area 9,551.5 um2, wire 716,110 um, power 83.7 mW, setup slack
-0.058 ns, hold slack -0.056 ns.

Own scripts on the same database (``make measure``, routed SPEF of the final
report):

- Clock, func: register insertion max 319.3 ps at SS (mean 267.4), skew
  outside the schedule 80.8 ps (limit 80: miss), port-register window 18.3 ps;
  reg_clk 123.4 ps, 2.5 ps skew. The macro offsets came out -107.3, -67.7,
  -78.9, -108.4, -70.9, -37.7, -75.2 and -15.8 ps against scheduled -108.0,
  -63.5, -77.2, -108.5, -66.3, -35.6, -73.2 and -18.3, all within 15 ps.
- Clock, shift: core insertion max 356.2 ps at SS (limit 350: miss), skew
  80.8 ps (miss), port window 18.3 ps. The extra 37 ps over func comes from
  scan_clk, which ran unbuffered from the south-west port to both clock muxes
  (0.22 ns slew at the north-west mux).
- Cells: 69,867 standard cells, 9,551.55 um2; hold buffers 787, 0.60% of cell
  area; SLVT 16.93%; utilization 61.00%; die 116.69 x 174.96 um (aspect 1.4993).
- Scan shift: 8 chains (7 x 1,274-1,275, 1 x 90) load and unload with no
  mismatch. Four-state reset on the netlist: pass, 243 cycles checked.

Causes read from the reports:

- Slew. Liberty's 320 ps limit was broken where the flow's repair had judged
  by estimates. The worst pins are the clock muxes' select inputs: the
  ``scan_mode`` port buffer (BUFx2 at the south edge) drives both muxes, one of
  them at the north-west corner 170 um away, and the functional select does
  the same. Both nets are constant under case analysis in either mode, so the
  flow's repair_design never looked at them.
- Clock-pin slew at TT. Fourteen clock gates (ICGx4) drive 12 to 16 flops over
  long leaves; g_counter[24]'s reached 98.6 ps at SS and 77.2 ps at TT, and it
  also gave the latest register clock, so it sets the skew.
- Setup. 102 endpoints behind ``u_state_merge.check_stamp`` into the checkers,
  58 ps short with the sign-off parasitics.
- Shift hold. In shift mode scan_clk clocks the reg side about 100 ps before
  the core side, so the register write data crossing into the core misses
  hold there. The functional mode bounds that crossing by set_max_delay and
  has no hold check on it, so the flow never repaired it.
- Crossings. The configuration listed the reset pins for shift mode as well,
  where they reach no register; the entry matched nothing. It is removed.

Timing ECO
----------

``make eco`` (flow/eco_func.tcl, then flow/eco.tcl, with the sign-off SPEF of
the base variant) takes every fix above into one routing step:

- a BUFx12f port buffer on scan_clk;
- ICGx8DC on every clock gate whose flops see more than 65 ps at SS (14 gates);
- repair_design with a 10% slew and capacitance margin, with the case
  analysis on scan_mode lifted for that repair only (240 nets, 297 buffers,
  66 resized);
- repair_timing for setup and hold in the functional mode, then hold in
  shift mode with a 10 ps margin;
- legalization of new and resized cells only, rerouting of their nets.

A first run extracted parasitics with OpenRCX before writing the database.
OpenRCX reorders every net's wires and drops the router's patch shapes: the
sign-off run of that database found 17,249 M2 minimum-area errors, 6,471 M3
corner-spacing errors and 14,983 V1 enclosure errors across the die, on
nets that the ECO had not touched (the wire of ``_000004_`` held 10 patch
rectangles before ``extract_parasitics`` and none after, read on the base
database). ``flow/eco.tcl`` now writes the database before any extraction.

The second run (the order above: functional repair first, so that the shift
hold repair sees the scan_clk port buffer) stopped in detailed routing with
DRT-0206 on net ``_021873_`` (one pin not reached): repair_timing had swapped
the inputs of two unchanged cells, whose nets kept their old wires.
``flow/eco.tcl`` now also reroutes every net whose pins changed (four nets).

The third run routed clean by the router's count (8,894 / 543 / 413 / 33 / 0
violations) and gave, with the scan_clk port buffer, shift hold of -94.9 ps
at SS before its repair (569 hold buffers, then +28.5 ps SS, +10.1 ps FF).
Its sign-off run (``--out build/signoff/eco``) passed drc, crossings, setup
(+2.1 ps at SS) and 22 checks in all, and failed on:

- 123 open nets: every net that ``flow/eco_func.tcl`` had created got no
  wire. The incremental global route started from the guides stored in the
  routed database, so nets made before it started had none, and the router
  skipped them without a warning.
- ``clknet_clone_259``: rerouted on lower layers, 26 fF and 137.7 ps of
  clock-pin slew at TT against 17 fF and about 55 ps before; its 13 flops
  span 54 x 24 um. The hold misses at TT and FF (-19.0 ps, on the SI input
  of ``g_rank[7].ages[6]``) sit behind that leaf.
- 12 slew misses at SS, on the inputs of buffers whose nets were open.

``flow/eco.tcl`` now runs a fresh global route after the changes, so that
every net has a guide and clock nets stay on M5 and M6; the router keeps the
wires of the nets that are not rerouted.

With the fresh global route (1,728 nets rerouted; 10,830 / 729 / 520 / 27 / 0
violations) the sign-off run of the eco variant
(``signoff run signoff/elmali_tcm.toml -D variant=eco --out build/signoff/eco
-j 10 --record``) passed 25 checks, among them drc, lvs, routing, crossings,
parasitics, ir, power, gatesim, equiv and the function checks, and failed
three::

    slack       setup/func/SS: -0.0001 ns, u_rank_state.s2_stamp[0] to u_rank_state.due[70]; 1 endpoint
                hold/func/TT: -0.002629 ns, hold/func/FF: -0.005979 ns (same in shift),
                u_state_merge.check_stamp[34] to u_rank_state.g_rank[6].stamps[155]/SI; 1 endpoint
    clocks      slew/func/TT: 69.36 ps (at most 60) at u_rank_state.g_rank[7].ages[5]/CLK;
                10 of 9014 pins over (clknet_clone_259, same in shift)
    electrical  slew/func/SS: 9 pins over; worst _102559_/A2 0.3349 ns (at most 0.32)

Figures: cell area 9,623 um2, wire 715,994 um, power 83.8 mW (runs/signoff.csv).
``scripts/cell_report.tcl`` on it: 70,734 cells, hold buffers 1,356 (1.03% of
cell area), SLVT 16.82%, utilization 61.36%.

Second ECO round (eco2)
-----------------------

``make eco ECO_FROM=eco ECO_VARIANT=eco2 ECO_SPEF_DIR=build/signoff/eco/parasitics``
started from the eco variant with its sign-off parasitics, which the first
step reproduced exactly (setup -0.1 ps at SS, hold -6.0 ps at FF). It
upsized one more clock gate (g_counter[19], 66.9 ps at SS), inserted 24
slew buffers, resized one cell, swapped
the inputs of one, and added 3 hold buffers (functional) and 4 (shift).
34 cells changed and 73 nets were rerouted; detailed routing went 1,097 / 98
/ 82 / 8 / 8 / 5 / 5 and cleared the last five in a stubborn-tiles pass.

Its sign-off run (``-D variant=eco2 --out build/signoff/eco2 -j 11``) passed
26 checks, setup and hold among them::

    mode   corner   setup (ns)   hold (ns)
    func   SS       +0.003515    +0.026492
    func   TT       +0.19664     +0.016704
    func   FF       +0.23528     +0.005789
    shift  SS       +2.5131      +0.026492
    shift  TT       +2.6497      +0.016704
    shift  FF       +2.7253      +0.005789

    drc    deck: 258 rules, no marker; gds/wires and gds/cells: 0
    lvs    0 opens of 71,035 nets, 0 shorts, 0 of 298 ports unlabelled
    ir     VDD 2.3491%, VSS 2.4744% (at most 3)
    power  83.8 mW on the workload at TT

It failed on the five pending rows for slack, which no longer had anything
under them, and left open::

    clocks      slew/func/TT: 69.375 ps (at most 60) at u_rank_state.g_rank[7].ages[5]/CLK; 10 of 9014 pins
    electrical  slew/func/SS: 3 pins over; worst _102559_/A2 0.335 ns (at most 0.32)

The step meant to put the six farthest of the 13 flops of
``clkgate_clone_259`` (75.2 ps at SS) behind a BUFx8 at their centroid
printed its line but left no buffer: the 34 changed cells are the others
listed above, and in ``6_0_eco_func.odb`` and ``6_final.odb`` of eco2 all 13
flops are still on ``clknet_clone_259``. Why ``insert_buffer`` made no change
is not yet read. The ten slow flops are the group at x = 32 to 35 um, 36 um
from the gate at x = 69.8 um, so a buffer or a second gate there remains the
fix. The three slew pins were not repaired by repair_design at a 10% margin
with the same parasitics; why is not yet read either.

``make measure`` on eco2: register insertion 310.9 ps func and 335.3 ps shift
at SS, skew outside the schedule 70.1 ps, port-register window 19.5 ps, the
macro offsets within 3.6 ps of the schedule, 70,765 standard cells, hold
buffers 1.03% of cell area, SLVT 16.83%, utilization 61.38%, scan shift and
the netlist reset check pass.

With the pending list brought up to date (the slack rows removed), the run of
record (``signoff run signoff/elmali_tcm.toml -D variant=eco2 --out
build/signoff/eco2-final -j 13 --record``) ended::

    SIGNOFF OPEN elmali_tcm (not signed off): 26 passed; open: clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``.

Later: make signoff 1
---------------------

``runs/make-signoff-1.rst`` rebuilt this route from a clean checkout,
identical up to detailed routing, with the ECO step of 69fdbcf (leaf buffer
made, slew step). Its eco2 passes every sign-off check and is the variant of
record since.
