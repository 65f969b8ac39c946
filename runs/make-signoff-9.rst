Make signoff 9: the rank state's span repair, laid out anew
============================================================

Commit 9b5907c mends the rank state's span from the last stamp before a pair
to its slot 1 (``doc/design_review.rst``, IR-20). That span holds two steps,
each of which may be nearly 2^31 CK, and it was taken as one modular
difference. Near 2^32 CK it read as a few CK, so an ACT 2^32 + 2 CK after the
last ACT of its rank reported tRRD_S at 2 CK, and an ACT 2^32 - 2 CK after its
rank's REF missed rule 25. Slot 1's ticks are now the saturated sum of the two
steps, and the far bit of the refresh compare comes from their unwrapped sum.
The bench cases of commit 5ffbdef (run ``ages``, phases 42 to 50) fail on the
RTL before the mend (first message ``trigger a8, expected 00``, then the
record 1000020244200002) and pass after it, with every other bench run
unchanged. The change is a few adders ahead of S2 flops, so the block was laid
out again from synthesis in the outline fixed at RTL freeze. Timing is in ps,
SS unless noted.

The layout was built in a fresh clone with ``build/`` a link to an empty
cache folder, beside the project's lock, all at ``NUM_CORES=12``:

1. ``make finish`` with the RTL of 9b5907c, through detailed routing and
   GDS.
2. ``make signoff`` at 5ffbdef (the bench cases added, no flow input
   changed): the flow stages stood, the finish target merged the GDS again,
   and the chain signed off the base, ran one ECO round for slew and signed
   off the eco variant, which failed only the comparison with make signoff
   8's views. Its views were committed in 6c9f151.
3. ``make signoff`` after pulling 6c9f151: the same chain again. The base,
   whose views equal the eco variant's, failed only electrical, the ECO
   round repeated itself (8 instances, 14 nets), and the eco variant passed
   (below).

Stages
------

Stage times at 12 threads: synthesis 2.0 min, floorplan 0.8, placement 4.3,
tree 4.1, global route 8.3, detailed route 28.6 (0 violations, peak 25.9
GB), finish 3.0; 51 minutes in all.

::

    synthesis      65,758 cells, 10,707.7 um2 (make signoff 8: 65,444, 10,675.4)
    floorplan      8,322.7 um2 of cells in the fixed core, 54.35% (54.19%;
                   scripts/check_floorplan.tcl in the CI run of 6c9f151,
                   since make signoff does not run it)
    tree           setup +5.7 at SS, hold +30.0 at SS and +10.0 at FF
    global route   68 shift-hold buffers on 18 register inputs (49 on 27),
                   setup +20.4 at SS (+21.2), scan_en tree 171.5 ps worst

Base: sign-off
--------------

``signoff run -D variant=base --record`` (in the chain of the second
invocation): SIGNOFF FAIL, 27 checks passed, failed electrical and rebuilt.
Setup +15.7 / +137.7 / +193.3 at SS / TT / FF in func, hold +27.7 / +12.6 /
+1.6; shift-mode hold +26.7 / +12.6 / +1.6.
Electrical: 6 pins over the slew limit at SS on logic nets (worst
``_086044_/A`` 383.1 against 320). Clock-pin slew at TT was 34.2 ps (limit
60), and the ECO's stray-leaf step found no clock buffer to copy. Rebuilt
failed because the views were of make signoff 8.

ECO round
---------

The functional step (``flow/eco_func.tcl``) ran ``repair_design``, which
inserted 8 buffers in the 6 nets over the limit. Its check of what was left
named only the output port ``scan_out[7]`` (over the step's own 300 ps
margin; sign-off passed every pin of the eco variant), which the step cannot
size and passed over. Setup and hold passed and were not repaired. The shift
step's own timer, which has no parasitics for the new nets, put shift-mode
hold at -2.0 at FF, and left it, since sign-off had passed shift-mode hold.
Its endpoint was not read. 8
instances new, 14 nets rerouted; the detailed route ended at 0 violations of
its own count.

Sign-off of eco
---------------

``signoff run signoff/elmali_tcm.toml -D variant=eco --out build/signoff/eco
-j 12 --record`` (in the chain). In the second invocation it failed only
rebuilt (1,180 slow and 1,086 fast Liberty entries and the LEF differed from
make signoff 8's views), and 28 checks passed::

    mode   corner   setup (ps)   hold (ps)
    func   SS       +15.7        +15.4
    func   TT       +137.9       +7.0
    func   FF       +193.0       +0.1
    shift  SS       +2539.0      +15.4
    shift  TT       +2671.5      +7.0
    shift  FF       +2745.0      +0.1
    slew          0 pins over at any corner (worst 287.9 ps at SS, _085209_/A)
    capacitance   0 pins over (worst 17.65 fF at FF, limit 23.04)
    clock pins    34.2 ps at TT (limit 60)
    port skew     core_clk 22.4 ps at SS (limit 55.6), reg_clk 1.7 (limit 500),
                  scan_clk 30.5 (limit 250)
    routing       0 violations, 0 shorts, 0 of 71,167 signal nets open
    drc           258 rules, no marker (44 of 216 windows; 21,762 markers of
                  16 rules that stock blocks break are not judged)
    lvs           0 opens of 71,169 nets, 0 shorts, 0 of 298 ports unlabelled
    ir            VDD 2.35%, VSS 2.47% (at most 3), at table macros
    power         84.9 mW on the workload at TT
    function      bench 17 of 17, coverage lines 99.05% and branches 97.96%,
                  mutants 29 of 30 and 19 of 20 control

The worst setup path at SS is the rank state's deadline loop
(``s2_stamp[2]`` to ``due[89]``), +15.7 where make signoff 8 had +4.8; at TT
it is the trigger output ``trig_class[4]`` through its port gate.

The worst hold at FF, +0.1 ps in both modes, is the scan path
``u_rank_state.primary_stamp[177]`` QN to ``g_rank[2].ages[25]/SI``. On the
base it had +38.5: the flop's QN net carried 22.4 fF and slewed at 119 ps.
The ECO's slew repair moved the far loads behind a new buffer and left the
SI pin alone on QN (3.5 fF, 25 ps slew), which took 33 ps off the data path.
Sign-off still passes it, so no round followed. The ECO's hold steps repair
only what sign-off failed, and its own timer has no parasitics for the nets
that a round makes (``doc/design_review.rst``, IR-21).

The third invocation ended with exit 0::

    SIGNOFF PASS elmali_tcm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock was compared, the three committed views (6c9f151) equal the ones
just built (LEF equal, 0 Liberty entries differ), and every slack, power,
drop and cell figure of the run equals the second invocation's.

One invocation from a clean checkout
------------------------------------

With the views committed, ``make signoff NUM_CORES=12`` ran once more in a
second fresh clone, of bffb5d7, with ``build/`` a link to an empty cache
folder, and ended with exit 0 after 1 h 59 min (flow 61 min, then the
chain): the detailed route wrote a database of the same checksum as in the
first clone, the
base failed only electrical, the same ECO round (8 instances) gave eco, and
eco passed with 29 checks, every figure of its report, ``runs/signoff.csv``
and ``make measure`` equal to the ones above.

Own checks on eco
-----------------

The chain's ``make measure`` on eco (flow SPEF, and the sign-off run's
workload powers), all PASS:

- register insertion at SS 302.3 ps func and 327.6 ps shift (limit 350); at
  FF 199.1 and 215.8;
- skew outside the schedule 59.8 ps at SS in both modes (limit 80);
- designed schedule: table macros -63.1 to -67.3 ps against -60, FIFO
  macros -54.5 and -54.7 against -50 (within 15 at SS);
- capture and trigger port registers within 16.1 ps (limit 25);
- 70,948 standard cells; hold buffers 0.59% of cell area (792 cells: 716 of
  the resizer's hold repair, 74 load-pin buffers of the global-route repair
  and 2 shift-clock delay buffers); SLVT 17.19%; utilization 62.29%;
- scan shift on all 8 chains (9,049 flops), four-state reset on the routed
  netlist and on the RTL (243 cycles);
- grid design figure at the requirements' macro powers 0.80% VDD and 0.76%
  VSS (limit 1.5%).

``make four-copy`` passed on the new views: placement, supplies, port
budgets at SS and FF with the block's arcs (worst 9.3 ps setup at the
trigger outputs at SS, 8.9 ps hold at the capture inputs at FF), and 259
model arcs compared at each corner.

Before and after by class
-------------------------

.. list-table:: Sign-off of the variant of record (ps, SS unless noted)
   :header-rows: 1

   * - Class
     - Make signoff 8
     - Make signoff 9
   * - Setup, func
     - +4.8
     - +15.7
   * - Hold, FF, func / shift
     - +4.8 / +4.8
     - +0.1 / +0.1 (+1.6 on the base)
   * - Clock-pin slew at TT (limit 60)
     - 31.2
     - 34.2
   * - Skew outside the schedule (limit 80)
     - 65.7
     - 59.8
   * - Shift-mode insertion (limit 350)
     - 332.0
     - 327.6
   * - Hold buffers
     - 0.62% (836)
     - 0.59% (792)
   * - Four-copy trigger setup, capture hold
     - 10.9, 12.2
     - 9.3, 8.9
   * - ECO size (instances changed, nets rerouted)
     - 17, 28
     - 8, 14

What failed or went unchecked: in the first clone the flow stages and the
first ``make signoff`` ran as separate invocations, and the views had to be
committed before the verdict; the second clone's single invocation repeated
it. Hold at FF has +0.1 ps, made by the ECO's
own slew repair; the ECO has no step that re-times hold on the nets it
changes. The bench runs the RTL at STAMP_WIDTH 12 only. The path from a reset
pin through the synchronizer stages' preset and clear arcs is not timed
(IR-15).
