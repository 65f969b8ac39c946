# elmali-tcm

elmali-tcm is the DDR4 command-timing compliance monitor of a memory protocol
analyzer. It takes two command slots from one probed DDR4 channel every core
cycle (1.8 G commands per second at 900 MHz), checks every command against the
DDR4 minimum intervals in parallel, and reports each violating command on an
8-bit trigger port at a fixed latency of 6 cycles and as a 64-bit record on a
valid/ready stream. It is one flat ASAP7 block with ten fakeregfile macros
(eight for the two-write, two-read bank table and two for the record FIFOs),
built for 900 MHz at the SS corner. The analyzer places four copies.

![Layout after global route, tree 4](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit d816e3f (see below).
The RTL, testbench, models and the flow through placement pass CI (`make ci`
in a fresh clone of b6e1241 with an empty environment, 17 minutes at 4
threads). Clock tree 4 meets its insertion, skew and port-register targets at
the tree's own parasitic estimates. Detailed routing of tree 4 is converging
slowly (40 violations after twelve passes, about four hours) and had not
finished when these figures were written, so no routed database, GDS or full
`signoff` run exists, and no sign-off item beyond the function checks and the
early checks has been judged. Figures below name the run or commit that gave
them.

## RTL freeze

The RTL was frozen at commit d816e3f (the last change to `rtl/`). The runs
after it called for no RTL change: the worst placed path (the registered double
of tREFI in the rank state) was closed by repair after the tree. From here on
an RTL change needs a reason from a report, a review or a failing test, and
is recorded in `runs/` with its cause. The outline is fixed with it: core
114.534 x 172.800 um, die 116.694 x 174.960 um (20,417 um2, aspect 1.4993),
54.01% utilization at the floorplan (`doc/plan.rst`, Floorplan).

## Targets

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 commands per cycle | 2.0 | bench run `workload` (`make signoff-function` at 12ad111) |
| Trigger latency, fixed | at most 8 cycles, spread 0 | 6 cycles, spread 0 | every bench run that measures it |
| Function: bench, coverage, mutants | pass | pass; mutants 29 of 30 and 19 of 20 (two survivors shown equivalent in `doc/verification.rst`) | `signoff --only lock,design,bench,coverage,mutants` on 67f24de |
| Setup at SS, func | slack at least 0 | +5.3 ps after repair at global route, -19.8 ps after the hold buffers of `flow/route_post.tcl` (flow estimates) | `runs/tree-4.rst` |
| Hold at SS and FF | slack at least 0 | +25.1 ps SS, +1.1 ps FF at global route (flow estimate, scan_en free) | `runs/tree-4.rst` |
| Insertion delay | at most 350 ps | 340.9 ps at SS (tree 4, placement parasitics); not yet on the routed tree | `scripts/clock_report.tcl`, `runs/tree-4.rst` |
| Skew outside the schedule | at most 80 ps | 72.7 ps at SS (tree 4, placement parasitics) | same |
| Scheduled offsets | at most 150 ps each, with a reason; routed tree within 15 ps | macros 18 to 108 ps early (`signoff/skew_schedule.csv`, from tree 4); not yet compared with a routed tree | `make skew-schedule` |
| Capture and trigger port registers | within 25 ps | 15.3 ps (tree 4) | `scripts/clock_report.tcl` |
| Hold buffers | under 8% of cell area | 0.90% | `scripts/cell_report.tcl` on the tree 4 global route |
| SLVT | at most 28% of instances | 16.7% | same |
| Starting utilization | 54% | 54.01% | `scripts/check_floorplan.tcl`, tree 4 placement |
| Outline | 1.5 times as tall as wide | 116.694 x 174.960 um (1.4993) | same |
| Routing layers | M1 to M7 | M2 to M7 | `runs/tree-4.rst` |
| Static IR drop | at most 3% per rail (block grid designed for 1.5%) | 0.8% (OpenROAD estimate, no tree) | placement run before `placement-1` |
| Instances | about 48,000 (ceiling 96,000) | 65,458 synthesized, 70,791 at global route | `runs/tree-4.rst` |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the tree 4 netlist | `make xreset`, `make xreset-netlist` |
| Scan shift | every chain loads and unloads | 8 chains pass on the tree 4 netlist | `scripts/scan_shift.sh` |

Open items stand in `signoff/pending`. STAMP_WIDTH is 12, the narrowest the
rule intervals allow, because the block exceeds its planned instance count
even there (`runs/synthesis-size.rst`). The layout picture is of tree 4 after
global route (placed cells, macros and power grid, no signal wires), drawn by
`scripts/layout_picture.py`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro models |
| `tb/`, `tests/` | Testbench, generated cases (`tests/cases/`), unit tests, four-state reset test |
| `model/` | Python reference model and case generator; `model/murphi/` the two Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl hooks (floorplan, pins, macros, power grid, scan, clock tree, routing, timing ECO, hand-off views) |
| `scripts/` | Own checks: floorplan targets, clock tree, cell shares, scan shift, four-state reset, skew schedule, layout picture |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `doc/` | Specification (`plan.rst`, `interface.rst`), verification, models, design review |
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
| `make skew-schedule` | Writes the macro offsets of `signoff/skew_schedule.csv` from the built tree |
| `make eco` | Timing ECO on the routed database, as the flow variant `eco` (written, not yet run) |
| `make views` | Hand-off views: Liberty for each corner in a session of its own, abstract LEF, netlist, SPEF, SDC and GDS (written, not yet run) |
| `make signoff` | Every stage from a clean checkout, the full sign-off run and the own checks |

`build/` may be a link to a cache folder. Every result is rebuilt from
committed files by `make signoff`.
