# elmali-tcm

elmali-tcm is the DDR4 command-timing compliance monitor of a memory protocol
analyzer. It takes two command slots from one probed DDR4 channel every core
cycle (1.8 G commands per second at 900 MHz), checks every command against the
DDR4 minimum intervals in parallel, and reports each violating command on an
8-bit trigger port at a fixed latency of 6 cycles and as a 64-bit record on a
valid/ready stream. It is one flat ASAP7 block with ten fakeregfile macros
(eight for the two-write, two-read bank table and two for the record FIFOs),
built for 900 MHz at the SS corner. The analyzer places four copies.

![Routed layout, eco variant of make signoff 9](runs/layout.png)

**Status: signed off by `signoff` (SIGNOFF PASS) on make signoff 9's eco
variant, the layout of RTL commit 9b5907c, in both modes at SS, TT and FF
with the lock compared and the committed views equal, and every own target
passes on the same database.**

The block checks every command against 27 DDR4 rules, keeps per-bank,
per-bank-group and per-rank state for eight ranks, and signals each violation
six cycles after its pair is sampled. At SS it meets 900 MHz with +15.7 ps of
setup slack; hold slack is +0.1 ps at FF. It has 70,948 standard cells and
ten macros in a die of 116.694 x 174.960 um (62.29% utilization), and draws
84.9 mW on the workload at TT. The run record is `runs/make-signoff-9.rst`.

Open: hold at FF has only +0.1 ps, on a scan path (`primary_stamp[177]` to
`ages[25]/SI` in the rank state) that the ECO's slew repair made faster, and
the ECO has no step that re-times hold on the nets it changes (IR-21). The
path from a reset pin through the synchronizer stages' preset and clear arcs
to the gated outputs is not timed, because the timer does not follow those
arcs (IR-15).
The bench runs the RTL at STAMP_WIDTH 12 only. One uninterrupted `make
signoff NUM_CORES=12` in a fresh clone of bffb5d7 ran from the clean checkout
to SIGNOFF PASS and exit 0 in 1 h 59 min, with every sign-off and own figure
equal to the ones above. CI (`.ci/run`,
which calls `make ci`) passed in a fresh clone of 6c9f151 with an empty
environment (11 minutes at 8 threads, beside the make signoff run).

## Release 1.0

Release 1.0 is make signoff 4's `eco` variant (`runs/make-signoff-4.rst`),
built by the flow of commit 255a39c from RTL d816e3f; the tag `v1.0` marks
commit 81d00a2, whose release run ended `SIGNOFF PASS elmali_tcm: 30 passed;
not applicable: frozen, antenna, levels, faults`. Its views are those of
that tag. That RTL has the four faults that 7f53194 repairs (IR-15 to
IR-18) and the one that 9b5907c repairs (IR-20). The views in `views/` are
now make signoff 9's eco variant, from the repaired RTL.

Hand-off views of the block of record: `views/elmali_tcm.lef` (abstract,
47,194 bytes), `views/elmali_tcm_slow.lib` and `views/elmali_tcm_fast.lib`
(timing models at SS and FF, 216,990 and 216,400 bytes), committed; the GDS,
netlist, SPEF of SS, TT and FF, constraints of both modes and skew schedule
are rebuilt into `build/elmali_tcm/views` by `make signoff` (or, on a routed
build, `make views` and the chain's SPEF copy). `make four-copy` checks
them in a trial chip of four copies.

## Targets

Sign-off items are judged by `signoff run` (SS, TT and FF, modes `func` and
`shift`); the rest by the own scripts named. Every figure is from make
signoff 9 (`runs/make-signoff-9.rst`; RTL 9b5907c, flow f4207f3, views
6c9f151): the sign-off run of record on the `eco` variant (`signoff run -D
variant=eco --record` in `scripts/signoff_chain.sh`, `runs/signoff.csv`),
and `make measure` and `make four-copy` on the same database, run by the
chain.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 commands per cycle | 2 | sign-off bench |
| Trigger latency, fixed | at most 8 cycles, spread 0 | 6 cycles, spread 0 | sign-off bench |
| Function: bench, coverage, mutants, gate-level simulation, equivalence | pass | pass; lines 99.05%, branches 97.96%, mutants 96.7% and control mutants 95.0% (survivors in `doc/verification.rst`) | sign-off run of record |
| Setup, func, SS / TT / FF | slack at least 0 | +15.7 / +137.9 / +193.0 ps (worst in the rank state's deadline loop at SS, at the trigger outputs at TT) | same |
| Hold, func, SS / TT / FF | slack at least 0 | +15.4 / +7.0 / +0.1 ps (worst on the scan path `primary_stamp[177]` to `ages[25]/SI`) | same |
| Setup, shift, SS / TT / FF | slack at least 0 | +2539.0 / +2671.5 / +2745.0 ps | same |
| Hold, shift, SS / TT / FF | slack at least 0 | +15.4 / +7.0 / +0.1 ps (the same path) | same |
| Clock-pin slew at TT | at most 60 ps | 34.2 ps | same |
| Slew, capacitance | Liberty's limits | 0 pins over at any corner; worst slew 287.9 ps at SS (`_085209_/A`, limit 320), worst load 17.65 fF (limit 23.04) | same |
| Port-register skew | sign-off's per-clock limits | core_clk 22.4 ps at SS (limit 55.6), reg_clk 1.7 ps (limit 500), scan_clk 30.5 ps (limit 250) | same |
| DRC, LVS, routing | clean | DRC 0 markers in 258 rules (44 of 216 windows; 21,762 markers of the 16 rules that stock blocks break are not judged); LVS 0 of 71,169 nets open, 0 shorts, 0 of 298 ports unlabelled; routing 0 violations, 0 opens; the kit has no antenna rules | same |
| Static IR drop | at most 3% per rail | 2.35% VDD, 2.47% VSS, at table macros whose power in the run is about five times the requirements' estimate | same |
| Grid design figure | at most 1.5% per rail at the requirements' macro powers | 0.80% VDD, 0.76% VSS (5.60 and 5.30 mV) | `make ir-design` (`scripts/ir_design.tcl`) on the same database |
| Power | reported | 84.9 mW on the workload at TT (kit placeholder Liberty of the macros plus the requirements' estimate) | sign-off run of record |
| Outline | die 20,410 to 20,420 um2, aspect 1.49 to 1.51 | 20416.8 um2, aspect 1.4993 | same (goals) |
| Insertion delay | at most 350 ps | 302.3 ps func, 327.6 ps shift (SS); 199.1 and 215.8 at FF | `scripts/clock_report.tcl` (`make measure`), flow SPEF |
| Skew outside the schedule | at most 80 ps | 59.8 ps (SS, both modes) | same |
| Designed skew schedule | offsets at most 150 ps, each with a reason; routed tree within 15 ps | table macros (-60): -63.1 to -67.3; FIFO macros (-50): -54.5 and -54.7 (SS, both modes) | same |
| Capture and trigger port registers | within 25 ps | 16.1 ps (SS) | same |
| Hold buffers | under 8% of cell area | 0.59% (792 cells: 716 of hold repair, 74 load-pin buffers of the global-route repair, 2 shift-clock delay buffers) | `scripts/cell_report.tcl` |
| SLVT | at most 28% of instances | 17.19% | same |
| Starting utilization | 54% | 54.35% at the floorplan in the fixed outline; 62.29% routed | `scripts/check_floorplan.tcl`, `scripts/cell_report.tcl` |
| Instances | about 65,000 planned (ceiling 96,000) | 65,758 synthesized, 70,948 standard cells routed | sign-off `size`, `scripts/cell_report.tcl` |
| Routing layers | M1 to M7 | M2 to M7 | `flow/config.mk`, sign-off routing |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the routed netlist (243 cycles) | `make xreset`, `make xreset-netlist` |
| Scan shift | every chain loads and unloads | 8 chains (9,049 flops) pass on the routed netlist; the eight reset synchronizer stages are the only flops off the chains | `scripts/scan_shift.sh` |
| Four copies from the views | legal, supplies on straps, port budgets met at SS and FF, model arcs equal to the block's | pass; worst port slack 9.3 ps setup (trigger outputs, SS) and 8.9 ps hold (capture inputs, FF) with the block's arcs; 259 model arcs compared at each corner | `make four-copy` |

Open items stand in `signoff/pending`; it is empty at this commit, since
nothing fails on the variant of record. STAMP_WIDTH is 12, the narrowest the
rule intervals allow, because the block exceeds its planned instance count
even there (`runs/synthesis-size.rst`). The layout picture is the routed
block of record, drawn by `scripts/layout_picture.py` from its DEF.

## RTL freeze

The RTL was frozen at commit d816e3f. An RTL change since then needs a
reason from a report, a review or a failing test, and is recorded in `runs/`
with its cause. There are two such changes, each fault with a bench case
that fails before it (`doc/design_review.rst`): commit 7f53194 mends four
faults (reset assertion, the tREFI reset value, refresh deadlines after a
long idle, bank ages across 2^32 stamp walks; IR-15 to IR-18), and commit
9b5907c mends the rank state's span across the two steps of one pair
(IR-20). The outline is fixed with the freeze: core 114.534 x 172.800 um,
die 116.694 x 174.960 um (20,417 um2, aspect 1.4993), and the floorplan
takes it as it is (`doc/plan.rst`, Floorplan).

## Hand-off views

`make views` writes the views of the variant of record into
`build/elmali_tcm/views`: a Liberty timing model for the slow and the fast
corner, each from an OpenROAD session of its own, the abstract LEF, the
netlist, the constraints of both modes, the skew schedule and the GDS; the
chain adds the SPEF of SS, TT and FF from the sign-off run of record. The
abstract LEF and the two Liberty models are committed in `views/` (generated
by `flow/views.tcl`, which names itself in each), and `[[rebuilt]]` of
`signoff/elmali_tcm.toml` has `signoff` compare them with the ones just
built. `make four-copy` places four copies of the views in a trial chip and
times them (`runs/four-copy-1.rst`). The integration notes are in
`doc/integration.rst`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro models |
| `tb/`, `tests/` | Testbench, generated cases (`tests/cases/`), unit tests, four-state reset test |
| `model/` | Python reference model and case generator; `model/murphi/` the two Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl hooks (floorplan, pins, macros, power grid, scan, clock tree, routing, timing ECO, hand-off views) |
| `scripts/` | Own checks: floorplan targets, clock tree, cell shares, scan shift, four-state reset, IR drop at the design powers, four-copy check; the sign-off chain, the layout picture, and two probes for reading an ECO round (router shorts against the written wires, shift-mode hold against sign-off) |
| `signoff/` | Sign-off configuration, locked limits, pending list, skew schedule |
| `views/` | Published hand-off views of the block of record: abstract LEF and the Liberty models of the slow and fast corner (generated by `flow/views.tcl`) |
| `doc/` | Specification (`plan.rst`, `interface.rst`), verification, models, design review, integration notes |
| `runs/` | Run table, run records, layout picture |

## Tools

The project needs the machine's installed tools and nothing downloaded at build
time: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 with pytest (Debian `python3-pytest`), rumur (Debian
package, for `make model` only) and the sign-off command `signoff`, which is the
project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | Synthesis, floorplan, power grid and placement in `build/elmali_tcm` |
| `make model` | The two Murphi models (outside CI, about 3 minutes) |
| `make cts`, `make grt`, `make route`, `make finish` | The back-end stages; each keeps its database in `build/elmali_tcm/results` |
| `make xreset` | The four-state reset simulation of the RTL |
| `make measure` | Own checks on the routed database: clock report in both modes, cell shares and outline, scan shift, four-state reset of the netlist |
| `make eco` | Timing ECO on a routed database with the sign-off parasitics (`ECO_FROM`, `ECO_VARIANT`, `ECO_SPEF_DIR`): clock gates, clock buffers with a stray flop, slew (driver swaps and net splits), setup and hold where sign-off fails them, hold in shift mode where sign-off fails it (`ECO_FAILED`, the failed items of that run), then one incremental route, the final report and GDS of the new variant |
| `make views` | Hand-off views of the variant of record in `build/elmali_tcm/views`: Liberty for each corner in a session of its own, abstract LEF, netlist, SDC, skew schedule and GDS (the chain adds the SPEF of each corner) |
| `make four-copy` | Four copies of the views in a trial chip: legality, supply pins on the chip's M8 straps, port budgets at SS and FF through the models, and the model's arcs against the routed block |
| `make ir-design` | Static IR drop at the requirements' macro powers (part of `make measure`) |
| `make signoff` | Every stage from a clean checkout, then `scripts/signoff_chain.sh`: the sign-off run of each variant (after its views), an ECO round on what it failed, until a variant passes, a round changes nothing, a variant fails only the comparison with the committed views, or four rounds have run; then the four-copy check and `make measure` on the variant of record (in make signoff 9, 1 h 59 min at `NUM_CORES=12` from a clean checkout, the flow about an hour of it; a detailed route needs about 27 GB, so run nothing else that routes beside it). On a routed build it starts again at the base's sign-off, since the finish target merges the GDS anew |

`build/` may be a link to a cache folder. Every result is rebuilt from
committed files by `make signoff`.
