Clock tree 4 and global route
=============================

Tree 3 missed the insertion target (412 ps, limit 350) because of the rank
state. Each of the eight rank clock gates drives 397 flops spread over a
large part of the die, so the tree builder put two or three buffer levels
under each gate, and those flops arrived last. Tree 4 was built from a fresh
placement of the same RTL (d816e3f) with these changes:

* Every gate with more than 16 sinks is cloned in ``flow/cts_pre.tcl``. The
  sinks are halved along the longer side of their box until each group has
  16 or fewer, and a clone with the same enable and test enable sits at each
  group's centre (276 clones, 312 gates in all).
* After the tree is built, ``flow/cts_post.tcl`` removes the buffers and dummy
  loads under each gate, so that the gate drives its flops itself.
* The tree buffers, the clock muxes and the gates take their SLVT cells. The
  LVT clock mux alone took 73 ps.
* The gates now stay where the tree builder put them. Moving them up the tree
  by their enable slack, as on tree 3, hung some 300 gate clock pins on the
  upper tree nets and made every leaf about 50 ps later.

The attempts on the way, all on the same placement, at SS with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Register insertion, max
     - Skew outside the schedule
     - Source
   * - Tree 3 (eight gates, lifted)
     - 412 ps
     - 79.7 ps
     - ``scripts/clock_report.tcl``
   * - Clones of up to 48 sinks, lifted
     - 398.9 ps
     - 115.1 ps
     - ``scripts/clock_report.tcl``
   * - Clones of up to 16 sinks, collapsed, lifted
     - 373 ps (latest rising arrival)
     - not measured
     - direct STA query
   * - Tree 4: clones of up to 16 sinks, collapsed, not lifted
     - 340.9 ps (mean 295.3 ps)
     - 72.7 ps
     - ``scripts/clock_report.tcl``

Tree 4 gives a capture-to-trigger port-register window of 15.3 ps. The reg_clk
tree has 137.2 ps of insertion and 1.7 ps of skew. The ten macros are clocked
18 to 108 ps ahead of the mean flop through their own buffers, and
``signoff/skew_schedule.csv`` now holds these offsets. It is written by
``make skew-schedule``.

Global route
------------

Global routing reached no overflow after 12 extra congestion iterations
(281 s), with M3 at 70.5% and 876 mm of wire. Repair at global-route
parasitics then gave::

    final | ... |    5.281 |   -31337.2 | ... | u_bank_table.fetch_state\[90\]$_DFF_P_/D
    final | ... | -140.159 | -3019.455 | u_rank_state.g_rank[0].stamps[98]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``flow/route_post.tcl`` then added 374 buffers on 49 register inputs, most of
them scan inputs inside the rank state, and left::

    route_post: slow corner, setup WNS -19.8 ps, hold WNS 25.1 ps
    route_post: fast corner, setup WNS 225.1 ps, hold WNS 1.1 ps

One scan input (``g_rank[0].stamps[98]/SI``) stayed at -33.9 ps after its
12 buffers before the last legalization. ``scripts/cell_report.tcl`` on this
database gave 70,791 cells, 0.90% of cell area in hold buffers, 16.7% SLVT
and 61.4% utilization.

The setup miss after the hold buffers sits on one path, from
``u_rank_state.primary_stamp[172]`` into ``g_checker[0].u_checker.measured[168]``.
The flop's QN takes 248 ps into a heavily loaded net and the XNOR behind it
another 358 ps, so a resize or a buffer on that net should recover it in the
ECO after routing.

Detailed routing
----------------

Detailed routing of this database (8 threads) was slow to converge::

    [INFO DRT-0199]   Number of violations = 44618.     (pass 0, 38 min)
    [INFO DRT-0199]   Number of violations = 10440.     (pass 1, 58 min)
    [INFO DRT-0199]   Number of violations = 9575.      (pass 2, 45 min)
    [INFO DRT-0199]   Number of violations = 1008.      (pass 3, 35 min)
    [INFO DRT-0199]   Number of violations = 338.       (pass 4, 9 min)

Later passes took 4 to 7 minutes each and went 136, 116, 75, 52, 50, 41 and
40 by pass 11 (about four hours after the start), all of them spacing and
shorts on M2 and M3, scattered over the die. The router was still running
when this record was written, so there is no routed database yet.

The first pass left most of its violations on M2 and M3 (M2 end-of-line
keep-out 10,257, M3 spacing 5,139, shorts 3,853 on M2 and 2,909 on M3), where
pin access and the local wiring meet. Global routing had put 52% of M2 and 70%
of M3 to use while M4, M6 and M7 stayed between 24 and 35%.

To move wiring off M2 and M3, a copy of the tree 4 database was globally
routed with the layer derating raised from the platform's 0.25 to 0.45 on
M2 and 0.40 on M3, and set to 0.20 on M4 to M7 (4 threads)::

    Layer   Usage, platform derating   Usage, raised on M2 and M3
    M2      51.6%                      56.0% (175 k of 313 k, demand -23%)
    M3      70.5%                      73.3% (348 k of 474 k, demand -20%)
    M4      35.1%                      41.9%
    M5      55.0%                      60.6%
    M6      23.6%                      28.4%
    M7      31.2%                      40.1%

The first global route reached no overflow after 14 extra iterations, with
0.7% more wire. The incremental route after the repair then stopped with
GRT-0116 (congestion), so these values are too tight for the repair that
follows.

A milder setting (0.35 on M2, 0.30 on M3, 0.20 on M4 to M7, also 4 threads)
passed every step of global routing. It moved less (M2 demand 196 k against
226 k, M3 399 k against 436 k), but the repair at global-route parasitics
closed hold within its margin, so ``flow/route_post.tcl`` had nothing left to
do::

    final | ... |    5.333 |   -31264.4 | ... | u_bank_table.fetch_state\[103\]$_DFF_P_/D
    final | ... |   10.075 |      0.000 | u_capture.capture_stamp1[20]$_DFF_P_/D
    route_post: 0 buffers on 0 register inputs
    route_post: slow corner, setup WNS 5.3 ps, hold WNS 24.8 ps
    route_post: fast corner, setup WNS 223.7 ps, hold WNS 10.1 ps

That global route had 69,881 cells against 70,791. This setting is now in
``flow/route_pre.tcl`` for the next run. Its detailed routing has not been
tried, and the run with the platform setting above was made before the change.
