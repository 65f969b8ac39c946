# elmali-tcm

elmali-tcm is the DDR4 command-timing compliance monitor of a memory protocol
analyzer. It takes two command slots from one probed DDR4 channel every core
cycle (1.8 G commands per second at 900 MHz), checks every command against the
DDR4 minimum intervals in parallel, and reports each violating command on an
8-bit trigger port at a fixed latency of 6 cycles and as a 64-bit record on a
valid/ready stream. It is one flat ASAP7 block with ten fakeregfile macros
(eight for the two-write, two-read bank table and two for the record FIFOs),
built for 900 MHz at the SS corner. The analyzer places four copies.

![Routed layout, eco variant of make signoff 8](runs/layout.png)

**Status: signed off by `signoff` (SIGNOFF PASS) on make signoff 8's eco
variant, the layout of the repaired RTL (commit 7f53194), in both modes at
SS, TT and FF with the lock compared and the committed views equal, and
every own target passes on the same database.**

The RTL of commit 7f53194 repairs four faults found after make signoff 7,
each with a bench case that fails before the repair (`doc/design_review.rst`,
IR-15 to IR-18): a reset now asserts at the fall of its pin, with
`trig_flag`, `trig_class`, `rec_valid` and `reg_ack` low from then on, also
with a stopped clock; tREFI resets to 12500 CK; a refresh deadline stays
passed however long a rank is idle; and steps that add up to 2^32 CK no
longer make an old bank entry fresh. The hold-buffer share now counts the
hold buffers of every step (IR-19), and the interface specification settles
ten cases that it had left open.

Make signoff 8 (`runs/make-signoff-8.rst`) laid the repaired RTL out from
synthesis in the outline fixed at RTL freeze, with `make signoff
NUM_CORES=12` in a fresh clone of 7f53194 beside the lock. Its routed base
met setup and hold at every corner in both modes (+4.8 ps setup at SS,
+6.7 ps hold at FF) and failed 11 logic pins over the slew limit at SS and
clock-pin slew at TT on one reg_clk leaf (168.9 ps against 60), whose
register-port synchronizer had been placed 129 um from the rest of the leaf.
The ECO had no step for the second, so that invocation was stopped by hand,
commit f4207f3 added one (a copy of the leaf buffer drives the stray flop),
and `make signoff` ran on in the same build: one ECO round (17 instances, 28
nets rerouted, 0 router violations) gave the eco variant, which passed every
check but the comparison with make signoff 7's views. Its views were
committed in a0d4a4d, and `make signoff NUM_CORES=12` once more in the
same build, after pulling a0d4a4d, repeated the same ECO round and ended
with exit 0: `SIGNOFF PASS elmali_tcm: 29 passed; not applicable: frozen,
antenna, levels, faults, record` (lock compared, the three committed views
equal to the ones just built), with every figure of the eco variant and of
`make measure` equal to the second invocation's.

Open: no single invocation of `make signoff` ran from a clean checkout to
the verdict of record this time (above); the path from a reset pin through
the synchronizer stages' preset and clear arcs to the gated outputs is not
timed, because the timer does not follow those arcs (IR-15); setup margin is
+4.8 ps at SS on the rank state's deadline loop and hold +4.8 ps at FF on a
register-port scan path. The ECO router's own count (IR-14) ended at 0 in
make signoff 8. CI (`.ci/run`, which calls `make ci`) passed in a fresh
clone of f4207f3 with an empty environment (about 10 minutes at 8 threads,
beside the make signoff run).

## Release 1.0

Release 1.0 is make signoff 4's `eco` variant (`runs/make-signoff-4.rst`),
built by the flow of commit 255a39c from RTL d816e3f; the tag `v1.0` marks
commit 81d00a2, whose release run ended `SIGNOFF PASS elmali_tcm: 30 passed;
not applicable: frozen, antenna, levels, faults`. Its views are those of
that tag. That RTL has the four faults that 7f53194 repairs (IR-15 to
IR-18). The views in `views/` are now make signoff 8's eco variant, from the
repaired RTL.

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
signoff 8 (`runs/make-signoff-8.rst`; RTL 7f53194, flow f4207f3, views
a0d4a4d): the sign-off run of record on the `eco` variant (`signoff run -D
variant=eco --record` in `scripts/signoff_chain.sh`, `runs/signoff.csv`),
and `make measure` and `make four-copy` on the same database, run by the
chain.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 commands per cycle | 2 | sign-off bench |
| Trigger latency, fixed | at most 8 cycles, spread 0 | 6 cycles, spread 0 | sign-off bench |
| Function: bench, coverage, mutants, gate-level simulation, equivalence | pass | pass; lines 99.0%, branches 97.9%, mutants 96.7% and control mutants 95.0% (survivors in `doc/verification.rst`) | sign-off run of record |
| Setup, func, SS / TT / FF | slack at least 0 | +4.8 / +210.8 / +245.1 ps (worst in the rank state's deadline loop) | same |
| Hold, func, SS / TT / FF | slack at least 0 | +27.7 / +14.6 / +4.8 ps | same |
| Setup, shift, SS / TT / FF | slack at least 0 | +2539.4 / +2663.2 / +2733.4 ps | same |
| Hold, shift, SS / TT / FF | slack at least 0 | +27.7 / +14.6 / +4.8 ps (worst on the scan path `access_wdata[26]` to `access_wdata[25]`) | same |
| Clock-pin slew at TT | at most 60 ps | 31.2 ps | same |
| Slew, capacitance | Liberty's limits | 0 pins over at any corner; worst slew 286.6 ps at SS (`_087398_/A1`, limit 320), worst load 17.15 fF (limit 23.04) | same |
| Port-register skew | sign-off's per-clock limits | core_clk 22.8 ps at SS (limit 55.6), reg_clk 30.9 ps (limit 500), scan_clk 41.7 ps (limit 250) | same |
| DRC, LVS, routing | clean | DRC 0 markers in 258 rules (44 of 216 windows; 23,618 markers of the 16 rules that stock blocks break are not judged); LVS 0 of 71,104 nets open, 0 shorts, 0 of 298 ports unlabelled; routing 0 violations, 0 opens; the kit has no antenna rules | same |
| Static IR drop | at most 3% per rail | 2.35% VDD, 2.48% VSS, at table macros whose power in the run is about five times the requirements' estimate | same |
| Grid design figure | at most 1.5% per rail at the requirements' macro powers | 0.74% VDD, 0.76% VSS (5.18 and 5.29 mV) | `make ir-design` (`scripts/ir_design.tcl`) on the same database |
| Power | reported | 85.1 mW on the workload at TT (kit placeholder Liberty of the macros plus the requirements' estimate) | sign-off run of record |
| Outline | die 20,410 to 20,420 um2, aspect 1.49 to 1.51 | 20416.8 um2, aspect 1.4993 | same (goals) |
| Insertion delay | at most 350 ps | 308.5 ps func, 332.0 ps shift (SS); 203.4 and 218.7 at FF | `scripts/clock_report.tcl` (`make measure`), flow SPEF |
| Skew outside the schedule | at most 80 ps | 65.7 ps (SS, both modes) | same |
| Designed skew schedule | offsets at most 150 ps, each with a reason; routed tree within 15 ps | table macros (-60): -63.8 to -69.1; FIFO macros (-50): -52.0 and -53.9 (SS, both modes) | same |
| Capture and trigger port registers | within 25 ps | 11.2 ps (SS) | same |
| Hold buffers | under 8% of cell area | 0.62% (836 cells: 783 of hold repair, 53 load-pin buffers of the global-route repair) | `scripts/cell_report.tcl` |
| SLVT | at most 28% of instances | 16.58% | same |
| Starting utilization | 54% | 54.19% at the floorplan in the fixed outline; 62.43% routed | `scripts/check_floorplan.tcl`, `scripts/cell_report.tcl` |
| Instances | about 65,000 planned (ceiling 96,000) | 65,444 synthesized, 70,908 standard cells routed | sign-off `size`, `scripts/cell_report.tcl` |
| Routing layers | M1 to M7 | M2 to M7 | `flow/config.mk`, sign-off routing |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the routed netlist (243 cycles) | `make xreset`, `make xreset-netlist` |
| Scan shift | every chain loads and unloads | 8 chains (9,049 flops) pass on the routed netlist; the eight reset synchronizer stages are the only flops off the chains | `scripts/scan_shift.sh` |
| Four copies from the views | legal, supplies on straps, port budgets met at SS and FF, model arcs equal to the block's | pass; worst port slack 10.9 ps setup (trigger outputs, SS) and 12.2 ps hold (capture inputs, FF) with the block's arcs; 259 model arcs compared at each corner | `make four-copy` |

Open items stand in `signoff/pending`; it is empty at this commit, since
nothing fails on the variant of record. STAMP_WIDTH is 12, the narrowest the
rule intervals allow, because the block exceeds its planned instance count
even there (`runs/synthesis-size.rst`). The layout picture is the routed
block of record, drawn by `scripts/layout_picture.py` from its DEF.

## RTL freeze

The RTL was frozen at commit d816e3f. An RTL change since then needs a
reason from a report, a review or a failing test, and is recorded in `runs/`
with its cause. Commit 7f53194 is the one such change: four faults (reset
assertion, the tREFI reset value, refresh deadlines after a long idle, bank
ages across 2^32 stamp walks; `doc/design_review.rst`, IR-15 to IR-18), each
with a bench case that fails before it. The outline is fixed with the
freeze: core 114.534 x 172.800 um, die 116.694 x 174.960 um (20,417 um2,
aspect 1.4993), and the floorplan takes it as it is, so the repaired RTL
moved the utilization at the floorplan from 54.01% to 54.19%
(`doc/plan.rst`, Floorplan).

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
| `make signoff` | Every stage from a clean checkout, then `scripts/signoff_chain.sh`: the sign-off run of each variant (after its views), an ECO round on what it failed, until a variant passes, a round changes nothing, a variant fails only the comparison with the committed views, or four rounds have run; then the four-copy check and `make measure` on the variant of record (make signoff 7 took 2 h 3 min at `NUM_CORES=12`; the flow alone about 60 min; a detailed route needs about 27 GB, so run nothing else that routes beside it). On a routed build it starts again at the base's sign-off, since the finish target merges the GDS anew |

`build/` may be a link to a cache folder. Every result is rebuilt from
committed files by `make signoff`.
