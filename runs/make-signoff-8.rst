Make signoff 8: the repaired RTL, laid out anew
=================================================

The RTL of commit 7f53194 repairs four faults found after make signoff 7
(``doc/design_review.rst``, IR-15 to IR-18): reset assertion at the pins,
the tREFI reset value, refresh deadlines after a long idle, and bank ages
across 2^32 stamp walks. Each has a bench case that fails on the RTL before
it. The change adds eight reset synchronizer stages (DFFASRHQNx1, off the
chains), port gates on ``trig_*``, ``rec_valid`` and ``reg_ack``, 25 flops of
refresh state and 14 of tick counts, so the block was laid out again from
synthesis. The outline is the one fixed at RTL freeze (commit 3d6e510 makes
the floorplan take it as it is). Timing is in ps, SS unless noted.

``make signoff NUM_CORES=12`` ran in a fresh clone of 7f53194 beside the
project's lock, with ``build/`` a link to an empty cache folder, three times
in the same build:

1. From synthesis to the sign-off of the routed base, which failed clock-pin
   slew (below). The ECO had no step for that, so the invocation was stopped
   by hand in its ECO round, and commit f4207f3 added one.
2. After pulling f4207f3 (commit 1b7c136 with two more bench cases came
   along): the flow stages stood, the finish target merged the GDS again, so
   the base was signed off again with the same verdict and figures, and one
   ECO round gave the eco variant, which failed only the comparison with the
   committed views. Its views were committed in a0d4a4d.
3. After pulling a0d4a4d: the same chain again, ending at the eco variant
   (below).

Stages
------

Stage times at 12 threads: synthesis 2.2 min, floorplan 0.9, placement 3.6,
tree 3.3, global route 13.9, detailed route 32.7 (0 violations, 727,743 um of
wire, peak 26.5 GB), finish 3.1.

::

    synthesis      65,444 cells, 10,675.4 um2 (make signoff 7: 65,448, 10,639.4)
    floorplan      8,290.4 um2 of cells in the fixed core, 54.19% (54.01%)
    tree           setup +5.9 at SS, hold +27.8 at SS and +10.0 at FF
    global route   49 shift-hold buffers on 27 register inputs (87 on 26),
                   setup +21.2 at SS (+18.9), scan_en tree 166.9 ps worst

Base: sign-off
--------------

``signoff run -D variant=base --record`` (in the chain): SIGNOFF FAIL, 26
checks passed, failed clocks, electrical and rebuilt. Setup +4.8 / +210.6 /
+245.0 at SS / TT / FF in func, hold +28.3 / +15.0 / +6.7; shift-mode hold
+27.8 / +15.0 / +6.7. Electrical: 11 pins over the slew limit at SS on logic
nets (worst ``_078366_/A1`` 334.4 against 320). Clocks: 8 reg_clk pins over
60 ps of clock-pin slew at TT, worst 168.9 ps at
``u_reg_port.u_core_reset_sync.first_stage``. That flop sat at the south
edge, 129 um from the rest of its leaf: the placer had put it with the record
port's reset stages, which share its D net (``core_rst_n``), and the tree
builder hung it on a leaf of eight flops at the north edge. The long leaf
slowed all its flops. Rebuilt failed because the views were of make signoff 7.

ECO round
---------

The functional step (``flow/eco_func.tcl``) copied the leaf buffer
``clkbuf_3_0__f_host_clk`` onto its own input net as
``clkbuf_3_0__f_host_clk_stray`` at the stray flop (178.0 ps at SS before),
inserted 15 buffers in the 10 logic nets over the limit and gave one inverter
its SLVT twin. Setup and hold passed and were not repaired, and shift-mode
hold, which sign-off had passed, was left alone. 16 instances new or resized,
1 threshold swap kept on its wires, 28 nets rerouted; the detailed route
ended at 0 violations of its own count and did not stop on DRT-1231.

Sign-off of eco: the run of record
----------------------------------

``signoff run signoff/elmali_tcm.toml -D variant=eco --out build/signoff/eco
-j 12 --record`` (in the chain). In the second invocation it failed only
rebuilt (1,380 slow and 1,316 fast Liberty entries and the LEF differed from
make signoff 7's views), and 28 checks passed::

    mode   corner   setup (ps)   hold (ps)
    func   SS       +4.8         +27.7
    func   TT       +210.8       +14.6
    func   FF       +245.1       +4.8
    shift  SS       +2539.4      +27.7
    shift  TT       +2663.2      +14.6
    shift  FF       +2733.4      +4.8
    slew          0 pins over at any corner (worst 286.6 ps at SS, _087398_/A1)
    capacitance   0 pins over (worst 17.15 fF at FF, limit 23.04)
    clock pins    31.2 ps at TT (limit 60)
    port skew     core_clk 22.8 ps at SS (limit 55.6), reg_clk 30.9 (limit 500),
                  scan_clk 41.7 (limit 250)
    routing       0 violations, 0 shorts, 0 of 71,102 signal nets open
    drc           258 rules, no marker (44 of 216 windows; 23,618 markers of
                  16 rules that stock blocks break are not judged)
    lvs           0 opens of 71,104 nets, 0 shorts, 0 of 298 ports unlabelled
    ir            VDD 2.35%, VSS 2.48% (at most 3), at table macros
    power         85.1 mW on the workload at TT
    function      bench 17 of 17, gatesim 24 of 24 (RTL-level synthesis and
                  final netlist, three random starts and all ones), coverage
                  lines 99.0% and branches 97.9%, mutants 29 of 30 and 19 of
                  20 control, equiv and rtl pass, crossings 7 of 7

The worst setup path is the rank state's deadline loop (``due[39]`` to
``due[111]``), +4.8 ps at SS where make signoff 7 had +13.8. The worst hold
at FF, +4.8 ps in both modes, is the scan path ``access_wdata[26]`` to
``access_wdata[25]/SI`` in the register port.

The third invocation repeated the base's sign-off and the same ECO round
(17 instances, 28 nets, 0 router violations) and ended with exit 0::

    SIGNOFF PASS elmali_tcm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock was compared, the three committed views (a0d4a4d) equal the ones
just built (LEF equal, 0 Liberty entries differ), and every item text of the
run and every figure of ``make measure`` equal the second invocation's.

Own checks on eco
-----------------

The chain's ``make measure`` on eco (flow SPEF, the run of record for the
workload powers), all PASS:

- register insertion at SS 308.5 ps func and 332.0 ps shift (limit 350); at
  FF 203.4 and 218.7;
- skew outside the schedule 65.7 ps at SS in both modes (limit 80);
- designed schedule: table macros -63.8 to -69.1 ps against -60, FIFO
  macros -52.0 and -53.9 against -50 (within 15 at SS);
- capture and trigger port registers within 11.2 ps (limit 25);
- 70,908 standard cells; hold buffers 0.62% of cell area (836 cells: 783 of
  the resizer's hold repair and 53 load-pin buffers of the global-route
  repair, now counted); SLVT 16.58%; utilization 62.43%;
- scan shift on all 8 chains (9,049 flops), four-state reset on the routed
  netlist and on the RTL (243 cycles);
- grid design figure at the requirements' macro powers 0.74% VDD and 0.76%
  VSS (limit 1.5%).

``make four-copy`` passed on the new views: placement, supplies, port
budgets at SS and FF with the block's arcs (worst 10.9 ps setup at the
trigger outputs at SS, where make signoff 7 had 28.4, since the port gate is
slower than the buffer it replaced; 12.2 ps hold at the capture inputs at
FF), and 259 model arcs compared at each corner.

Before and after by class
-------------------------

.. list-table:: Sign-off of the variant of record (ps, SS unless noted)
   :header-rows: 1

   * - Class
     - Make signoff 7
     - Make signoff 8
   * - Setup, func
     - +13.8
     - +4.8
   * - Hold, FF, func / shift
     - +5.2 / +3.2
     - +4.8 / +4.8
   * - Clock-pin slew at TT (limit 60)
     - 33.7
     - 31.2 (168.9 on the base)
   * - Skew outside the schedule (limit 80)
     - 62.1
     - 65.7
   * - Shift-mode insertion (limit 350)
     - 327.4
     - 332.0
   * - Hold buffers
     - 0.49% (655, load-pin buffers not counted)
     - 0.62% (836, all counted)
   * - ECO size (instances changed, nets rerouted)
     - 15, 28
     - 17, 28

What failed or went unchecked: the first invocation was stopped by hand and
the ECO step was added between invocations, so no single invocation ran from
a clean checkout to the verdict of record. The path from a reset pin through
the stages' preset and clear arcs is not timed (IR-15). Setup margin fell to
+4.8 ps on the rank state's deadline loop, which the refresh repair widened.
