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

What was not checked here: the setup miss after the hold buffers has not been
traced to its path, and no detailed routing, extraction or sign-off check had
run on tree 4 when this record was written.
