make signoff 1: every stage from a clean checkout, three ECO rounds
===================================================================

``make signoff NUM_CORES=12`` in a fresh clone, with an empty ``build/``.
RTL d816e3f (frozen). Timing is in ps unless noted; sign-off figures are
from ``report.json`` of each ``signoff run`` of the chain.

How the run went
----------------

The first invocation, on commit 05e4d11, built synthesis, floorplan,
placement, the clock tree and global routing, and was stopped by the kernel
(signal 9) in the second pass of detailed routing: a timing ECO routed in
the working tree at the same time, and the two routers together (24.9 GB
and 23.5 GB) exceeded the machine's 47 GB. The clone was then moved to
commit 69fdbcf, which changes only the ECO step (``flow/eco_func.tcl``),
the chain in ``mk/project.mk`` (a third ECO round), comments of the sign-off
configuration and the pending list, none of them read before the ECO. The
second invocation of ``make signoff NUM_CORES=12`` continued from
``5_1_grt.odb`` to the end; nothing else ran beside it.

The build reproduced route 1 (``runs/route-1.rst``): the netlist equals
route 1's apart from the source paths in its attributes; placement ended at
575,990.9 um of HPWL and the legalized HPWL after the tree and at global
route was 606,668.4 um, as in route 1; detailed routing went 26,354 /
5,087 / 4,254 / 117 / 11 / 0 violations to 716,106 um of wire, as in route 1.

Sign-off on the routed base variant (for its parasitics):
setup -58.3 func SS, hold -56.0 shift SS, clock-pin slew 77.2 at TT,
macro power 63.0 of 83.7 mW.

ECO step changes (69fdbcf)
--------------------------

- Leaf buffer. The second round of route 1 printed its line for
  ``clkgate_clone_259`` and made no buffer. Its log holds the cause: six
  STA-0363 warnings, the load pins not found, then RSZ-3015 (no loads). The
  names were passed to ``get_pins`` as one Tcl list of escaped names, whose
  string form doubled the backslashes. The step now looks each pin up on
  its own and stops with an error if ``insert_buffer`` makes no cell. The
  flops that go behind the buffer are those farther from the gate than half
  the farthest one.
- Slew. ``repair_design`` reads no SPEF in the ECO (EST-0027) and judges
  routed nets by wire load models, so a pin whose slew comes from its wire
  stays over. After it, each pin over 300 ps at SS by the sign-off
  parasitics (20 ps under Liberty's limit) has its driver swapped to the
  SLVT twin (same footprint) or, if it is SLVT, to the next drive strength
  that is not on the don't-use list, up to four times. On route 1's eco2
  database this cleared the three pins of its run of record
  (``_102559_/A2`` 335 ps to 242 ps). ``scan_out[7]``, a port, is over
  300 ps and under 320 ps; the step has no driver lookup for a port and
  says so in the log.

Round 1 (base to eco)
---------------------

Functional step: 14 clock gates to ICGx8DC; one leaf buffer, for the 16
flops of ``g_counter[24]`` (65.7 ps at SS), all farther than half the
farthest from their gate; ``repair_design`` 240 slew violations, 297
buffers in 238 nets and 66 cells resized; the slew step swapped 18 drivers
(37 pins), leaving ``scan_out[7]``; setup repair 61 endpoints. Setup +6.6,
hold +28.1 SS and +7.4 FF by the sign-off parasitics of the base variant.
Shift step: 570 hold buffers (hold -94.9 to +28.5 SS, -83.6 to +10.1 FF).
985 new or resized instances, 1,778 nets rerouted; detailed routing 10,675 /
741 / 478 / 26 / 1 / 1 / 0 (stubborn tiles).

Sign-off on eco: setup -0.8 (one endpoint, func SS), hold -5.4 (one
endpoint, FF, both modes), clock-pin slew 49.4 at TT (limit 60: passes
for the first time), 10 pins over 320 ps at SS (worst 424 ps, at
``_093665_/A1`` and the scan input ``u_reg_core.interval_pick[13]/SI``).

Round 2 (eco to eco2)
---------------------

Functional step: one more clock gate upsized (``g_counter[19]``, 66.3 ps);
no leaf buffer; ``repair_design`` 24 slew violations, 31 buffers in 24
nets; the slew step found only ``scan_out[7]``; setup repair 6 endpoints, 1
hold buffer. Shift step: 5 hold buffers. 42 new or resized instances, 89
nets rerouted; detailed routing 1,347 / 70 / 38 / 6 / 6 / 0 (stubborn
tiles).

Sign-off on eco2 (``-D variant=eco2 --out build/signoff/eco2 -j 12``)::

    mode   corner   setup (ns)   hold (ns)
    func   SS       +0.002022    +0.027914
    func   TT       +0.186068    +0.016701
    func   FF       +0.232327    +0.007052
    shift  SS       +2.512867    +0.027212
    shift  TT       +2.649653    +0.016701
    shift  FF       +2.725293    +0.007052

    clock-pin slew 49.0 ps at TT; no pin over Liberty's limits
    ir     2.47% (at most 3)

26 checks passed. It failed only on the four pending rows for clock-pin
slew and pin slew, which had nothing left under them (the run says: remove
the row); lock was not applicable in the clone, which has no lock to
compare with.

Round 3 (eco2 to eco3), then dropped
------------------------------------

As committed in 69fdbcf, the chain ran a third round. Functional step:
``repair_design`` 4 slew violations, 3 buffers; setup repair 5 endpoints
(setup +2.0 to +6.8 by the eco2 parasitics); shift step 1 hold buffer. 5 new
or resized instances, 12 nets rerouted; detailed routing 146 / 13 / 8 / 0.
Its sign-off run (``--out build/signoff/eco3``) left setup 0.345 ps short
at func SS on one endpoint (``u_rank_state.s2_stamp[0]`` to ``due[70]``, the
endpoint that round 1 also left short), hold +7.1 FF, and the rest as on
eco2. The ECO's own estimate after the round, +6.8 ps, did not survive the
reroute of the neighbouring nets. Since eco2 passes and eco3 does not, the
chain in ``mk/project.mk`` now stops after two rounds, with its verdict on
eco2, as before 69fdbcf; ``make measure`` in the chain ran on eco3.

Run of record
-------------

With the four pending rows that eco2 no longer needs removed (clock-pin slew
and pin slew, both modes), from the working tree with ``build/`` on this
run's build folder::

    signoff run signoff/elmali_tcm.toml -D variant=eco2 --out build/signoff/eco2-final -j 10 --record

    SIGNOFF PASS elmali_tcm: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    drc    258 rules, no marker (the deck ran on 44 of 216 windows; 23,271
           markers in 15 rules that stock blocks break too are not judged)
    lvs    0 opens of 71,043 nets, 0 shorts, 0 of 298 ports unlabelled
    slew   worst 293.7 ps at SS (limit 320); clock pins 49.0 ps at TT (limit 60)
    ir     VDD 2.349%, VSS 2.475% (at most 3), both at table macros
    power  83.8 mW on the workload at TT, 63.0 mW of it in the ten macros

It wrote ``runs/signoff.csv``.

Own checks on eco2
------------------

``make measure MEASURE_ODB=.../eco2/6_final.odb MEASURE_DIR=.../measure-eco2``:

- register insertion 328.4 ps func and 352.9 ps shift at SS (limit 350:
  shift misses); skew outside the schedule 88.2 ps in both modes (limit 80:
  misses). The latest register is ``u_counters.g_counter[24].count[0]``
  (328.4 ps func), one of the 16 flops behind round 1's leaf buffer; the
  earliest is ``u_rank_state.deadline_seen0[6]`` (240.2 ps). Route 1's eco2,
  whose ECO made no leaf buffer, measured 70.1 ps of skew and 335.3 ps of
  shift insertion. The leaf rule trades clock-pin slew for about 17 ps of
  insertion; for a gate that stands away from all its flops, moving the gate
  to them would shorten the leaf without a stage.
- macro offsets within 3.6 ps of ``signoff/skew_schedule.csv``; port-register
  window 19.8 ps; reg_clk skew 2.6 ps.
- 70,773 standard cells, hold buffers 1.03% of cell area (1,363 cells),
  SLVT 16.86%, utilization 61.38%, die 116.694 x 174.960 um (1.4993).
- scan shift passes on all 8 chains (9,014 flops); the four-state reset
  passes on the RTL and on the routed netlist (243 cycles).

On eco3 the chain's ``make measure`` gave the same picture: skew 87.3 ps,
func insertion 327.5 ps.

``make views`` (2 threads) wrote the hand-off views of eco2: Liberty for the
fast and slow corner, each in a session of its own, abstract LEF, netlist,
SPEF, SDC and GDS.

Time: the second invocation took 3 h 17 min at 12 threads from global route
to the end of the chain, with three ECO rounds and four sign-off runs
(detailed route 40 min at a peak of 26.6 GB, each sign-off run about 15
min); the first took 40 min from synthesis to global route.

After the run: the leaf buffer replaced by a split gate (eco3m)
---------------------------------------------------------------

The ECO step now splits a gate with a slow leaf in place of buffering it: a
copy of the gate on the same clock, enable and test enable drives the
farther half of its flops from their centroid, so no stage is added; a leaf
buffer left by an earlier round is taken out first and its gate split. One
scripted round from this run's eco2 (``make eco ECO_FROM=eco2
ECO_VARIANT=eco3m ECO_SPEF_DIR=build/signoff/eco2-final/parasitics
NUM_CORES=12``) removed the buffer before ``g_counter[24]`` and put 8 of its
16 flops on ``u_counters.g_counter[24].u_clock_gate.u_cell_split``. The rest
of the round did what round 3 did: 3 slew buffers in 4 nets, one cell to
another threshold voltage for setup, 1 hold buffer in each mode; 7 new or
resized instances, 19 nets rerouted, detailed routing 276 / 40 / 22 / 0.

``make measure`` on eco3m: skew outside the schedule 69.9 ps in both modes,
register insertion 310.1 ps func and 334.5 ps shift, port-register window
18.8 ps: the two own misses of eco2 are met. Its sign-off run
(``-D variant=eco3m --out build/signoff/eco3m-final -j 12``) failed setup at
func SS by 0.345 ps on the same endpoint as eco3
(``u_rank_state.s2_stamp[0]`` to ``due[70]``); the rest is listed below. The
miss is the same to the femtosecond on eco3 and eco3m, which share the
round's slew and setup changes but not the split, so it comes from those
changes, made where setup already passed (+2.0 ps): the round repairs
against a 5 ps margin and the reroute then costs more than it gained. Not
yet tried: a round that leaves setup alone where sign-off passes it. eco2
stays the variant of record; the ECO step of the commit that brought this
record splits gates, which make signoff has not yet run from a clean
checkout.

eco3m sign-off run: SIGNOFF FAIL, 27 passed, failed: slack (setup -0.345 ps
func SS, one endpoint). Hold +26.2 ps SS, +16.7 ps TT, +7.1 ps FF; setup
+186.7 ps TT, +231.6 ps FF, +2.51 ns shift SS; clock-pin slew 49.0 ps at
TT; DRC no marker, LVS 0 opens of 71,048 nets and 0 shorts; IR 2.47%;
83.8 mW. Its ``--record`` wrote ``runs/signoff.csv``, which was put back
to the eco2 record.
