Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review added the cases R-1 to R-6.
Each row gives the failing case against the plan as first written, the fix now
in the specification, and the test or run that covers it. Test names are the
testbench runs of ``doc/verification.rst``, the models of ``doc/models.rst`` and
the flow and sign-off steps of the README.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Entry ages read at S1 but cleared at the S4 write: after reset, ACT
       then RD to one bank in consecutive pairs misses tRCD, and a tick crossed
       between read and write flags a legal PRE.
     - serious
     - Age counts ticks up to the reader's stamp, read in S2, written at S3,
       forwarded with the state. Stale from 2. Exact clamp in S2, epoch clamp
       in the loop.
     - pipeline model; bench run ``ages``; unit runs at STAMP_WIDTH 12 and 16
   * - DR-2
     - RDA, WRA and ZQCL had no rules: ACT 1000, RDA 1060, ACT 1080 passes.
     - serious
     - A10 decoded, auto-precharge bit per entry, rules 6, 7, 18, 19, 21, 22.
     - bench run ``rules``
   * - DR-3
     - A single-gap refresh test misses steady postponement (REF every
       2 tREFI), flags the first REF after reset and aliases after 2^17 CK.
     - serious
     - 32-bit refresh deadline per rank, unarmed until the first REF.
     - bench run ``refresh``
   * - DR-4
     - Toggle handshake: a core reset mid-crossing acks a write never done, a
       register reset replays an access.
     - serious
     - Four-phase level handshake, each domain's reset synchronized into the
       other.
     - handshake model; bench run ``resets``
   * - DR-5
     - A registered ``rec_ready`` sends a record twice.
     - serious
     - ``rec_ready`` drives the port registers' load enable directly.
     - bench run ``records``; input timing of ``rec_ready``
   * - DR-6
     - Clock-gated flops never see the synchronous reset, so the first ACT
       compares against X.
     - moderate
     - Every gate's enable includes its domain's reset.
     - four-state reset simulation; bench run ``registers`` (counters read 0)
   * - DR-7
     - Rank ages froze behind per-rank clock gates: a false tZQCS after a rank
       idles for three ticks.
     - moderate
     - The tick is in every gate's enable.
     - bench run ``ages``
   * - DR-8
     - Reset rule values can't be taken from the reference at DDR4-3200, and
       its checker under-states the write rules (WR 1000, PRE 1030 passes).
     - moderate
     - Each reset value tabulated with its formula in the interface
       specification.
     - model test of the defaults; bench run ``rules``
   * - DR-9
     - Stamps wrap at 2^32: a magnitude compare sends slot 1's record first.
     - moderate
     - Modular stamps everywhere, records ordered by pair and slot.
     - bench run ``ages`` (stamp wrap)
   * - DR-10
     - The block took the whole 3% IR-drop limit that the chip grid adds to.
     - serious
     - Block grid designed for 1.5%, fed at the chip's M8 drop points.
     - sign-off ``ir`` with power sources at those points
   * - DR-11
     - Insertion delay over 350 ps with an AO22 mux and ICGx1 gates.
     - serious
     - 40 ps mux, 50 ps gate, 230 ps tree, ICGx4 high in the tree, LVT
       buffers, M5/M6 clock RC.
     - own insertion and skew script on the routed database
   * - DR-12
     - Reserved 10 um macro channels took a fifth of the core.
     - moderate
     - No empty channel, 2 um halo, partial blockages at pin clusters.
     - floorplan check in CI; global route overflow
   * - DR-13
     - No buffer allowed between ports and port registers, which fails the
       electrical check.
     - moderate
     - Exactly one buffer per port, counted in the port budgets.
     - sign-off ``electrical``; own port-register skew script
   * - R-1
     - PREA is not checked for tRAS, tRTP and write recovery in other banks:
       ACT bank 5 at 1000, PREA at 1010 passes.
     - serious
     - PREA checks rules 2, 4 and 5 against the rank's last ACT, RD and WR.
     - bench run ``rank``
   * - R-2
     - One pair-sequence bit cannot order the two FIFOs (A0, B0, C1 against
       A0, A1, B0 give the same bits).
     - serious
     - A flop queue of which FIFO holds the next record.
     - bench run ``records``
   * - R-3
     - A receiver that waits for ``rec_valid`` before raising ``rec_ready``
       hangs the stream.
     - serious
     - The port registers load when ``rec_valid`` is low or ``rec_ready`` is
       high.
     - bench run ``records``
   * - R-4
     - After one long refresh gap the debt stays high, so a later gap is never
       flagged.
     - moderate
     - A reported rank is unarmed, and its next REF arms it again.
     - bench run ``refresh``
   * - R-5
     - A REF sent to both chip selects updates one rank only, so the other
       misses tRFC.
     - serious
     - Rank commands decode a rank mask and check and update every rank in it.
     - bench run ``rank``
   * - R-6
     - REF after RDA passes before the held-back auto-precharge ends: ACT 0,
       RDA 22, REF 56.
     - moderate
     - Rule 20 (ACT to REF, tRC) from the rank's last ACT.
     - bench run ``rank``

Implementation review
---------------------

Make signoff 1 reached SIGNOFF PASS only after the timing ECO had repaired,
on the routed database, what the flow before it left. Reading its runs, the
flow and the sign-off configuration gave the findings below. Each row names
the cause, the fix and the stage that now carries it, and the run that shows
the result. Figures are at SS unless noted; the run records give the
before-and-after by class. IR-15 to IR-19 are faults of the RTL and of an
own measurement found after make signoff 7, IR-20 a fault of the RTL
found after make signoff 8, and IR-21 a weakness of the ECO seen in make
signoff 9. Each RTL fault has a bench case that fails on the
RTL before its fix and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Id
     - Finding
     - Fix, stage
     - Shown by
   * - IR-1
     - The skew schedule was written back from the built tree, so the 15 ps
       match measured the tree against itself and the reasons could not
       explain offsets of 18 to 109 ps for macros of one role.
     - Designed offsets, derived from the slack they buy and the hold they
       cost (Plan of elmali_tcm, Clock skew schedule): table macros -60 ps,
       record FIFO macros -50 ps. The tree stage builds to them; the own
       check compares the routed tree with the designed file.
     - ``runs/make-signoff-2.rst``, ``runs/tree-6.rst``,
       ``runs/make-signoff-4.rst``
   * - IR-2
     - Clock gates were cloned by sink count only, so one gate drove 16
       flops spread over more than 30 um, which set the skew (88.2 ps) and
       the shift insertion (352.9 ps).
     - Clones per group of at most 16 flops within 30 um, and ICGx8DC on a
       gate over 45 ps of leaf slew, in the tree stage.
     - ``runs/tree-5.rst``, ``runs/make-signoff-2.rst``
   * - IR-3
     - scan_clk ran unbuffered from its pin to both clock muxes.
     - Port buffer at the pin in the tree stage.
     - ``runs/make-signoff-2.rst``
   * - IR-4
     - The clock-mux selects, constant under case analysis, were never
       repaired (563 ps of slew).
     - Repair with the case analysis lifted, before global route
       (``flow/grt_pre.tcl``).
     - ``runs/make-signoff-2.rst``
   * - IR-5
     - Shift-mode hold across the register and core domains missed by 56 ps:
       the register side was clocked about 100 ps earlier.
     - Delay buffers on the register mux's scan_clk input until the crossing
       hold is balanced, in the tree stage; then, at the end of global route,
       load-pin buffers on register inputs short of 10 ps of hold in shift
       mode (``flow/route_post.tcl``).
     - ``runs/tree-5.rst``, ``runs/make-signoff-2.rst`` (-3.8 ps at FF on
       the routed base); ``runs/make-signoff-4.rst`` (-22.8 ps at FF on
       the routed base, repaired by the ECO); ``runs/route-2.rst`` (-24.1
       to +10.1 ps at FF at global route); ``runs/make-signoff-6.rst`` and
       ``runs/make-signoff-7.rst`` (routed base +3.4 ps at FF, no ECO
       repair of shift-mode hold).
   * - IR-6
     - Setup at global route (+4.9 ps) did not predict sign-off of the routed
       base (-58.3 ps).
     - Layer RC fitted to the sign-off extraction and a 1.5 net-delay derate
       for repair at global route (``flow/rc.tcl``, ``flow/grt_pre.tcl``).
     - ``runs/correlation-1.rst``, ``runs/make-signoff-2.rst``
   * - IR-7
     - A fixed number of ECO rounds, and rounds that repaired endpoints that
       already passed.
     - Each repair only where sign-off fails; the chain stops at the first
       passing variant, at a round that changes nothing, at a variant that
       fails only the comparison with the committed views, or after four
       (``scripts/signoff_chain.sh``). A cell that only takes its
       other-threshold twin keeps its wires (``flow/eco.tcl``).
     - ``runs/make-signoff-4.rst``; ``runs/make-signoff-6.rst`` (15
       instances changed, 28 nets rerouted, against 155 and 286)
   * - IR-8
     - The grid's 1.5% design figure was measured with macro power five
       times the requirements' estimate.
     - Own static-drop run at the requirements' macro powers
       (``scripts/ir_design.tcl``); the sign-off check stays at 3%.
     - ``runs/ir-design-1.rst``, ``runs/make-signoff-4.rst``
   * - IR-9
     - The planned size of about 48,000 instances was low.
     - Plan corrected to about 65,000 from the synthesis breakdown.
     - ``runs/synthesis-size.rst``
   * - IR-10
     - An RTL change after freeze needs a reason from a report.
     - None made: the repeat offenders closed in the flow.
     - ``runs/make-signoff-4.rst``
   * - IR-11
     - The slew repair of global route was undone in part by the timing
       repair after it: 34 pins over the limit at global route, 186 at
       sign-off of the routed base.
     - A second repair of slew and capacitance at the end of global route,
       to 80% and 90% of the Liberty limits.
     - ``runs/make-signoff-4.rst``
   * - IR-12
     - The long scan_en branches behind the strongest buffers (BUFx16f with
       26 and 50 SE loads) came out at 1.5 times their global-route slew once
       routed (246.5 ps to 365.8 ps at ``clkgate_clone_243/SE``), past the
       20% margin of the repair at global route; 27 clock-gate SE pins were
       over the limit on the routed base. A driver swap cannot mend them.
     - At the end of global route, repair_design on the scan_en tree alone
       (every other net held) to 45% under the slew limit
       (``flow/route_post.tcl``). The ECO's net split
       (``flow/eco_func.tcl``) stays for what routing leaves.
     - ``runs/make-signoff-4.rst`` (eco variant: no pin over the limit,
       worst 287.3 ps); ``runs/route-2.rst`` (246.6 to 175.0 ps at global
       route); ``runs/make-signoff-6.rst`` and ``runs/make-signoff-7.rst``
       (routed base: no scan_en pin over the limit, worst 303.2 ps at TT)
   * - IR-13
     - The ECO's shift-mode step repaired hold by its own reading, which
       read 8 ps below sign-off's at FF: the SDC was read before the
       parasitics, so the port delays were referred to another register
       clock pin, and OpenSTA leaves the registers behind clock gates with
       scan_en held untimed, so they drop out of the mean arrival. 54 hold
       buffers went on capture inputs that sign-off passed.
     - The chain passes the failed items of the sign-off run to the ECO;
       the shift step repairs only a failed shift-mode hold item; both
       steps read the parasitics first (commit bb12117).
     - ``runs/make-signoff-6.rst`` (first and second round)
   * - IR-14
     - The ECO's detailed route ends above zero violations of its own count
       (380 in make signoff 4, 133 and 99 in make signoff 6), where sign-off
       finds no routing violation and LVS no short.
     - Open. Read so far: none of the router's shorts has both of its nets
       drawn at the marker in the written DEF (an own probe); the spacing
       markers were not probed. The rounds of make signoff 8 and 9, on the
       repaired RTL's layouts, ended at 0.
     - ``runs/make-signoff-6.rst``, ``runs/make-signoff-8.rst``,
       ``runs/make-signoff-9.rst``
   * - IR-15
     - A reset acted only at the third clock edge after its pin fell: the pin
       reached only the D input of a plain two-flop synchronizer, so
       ``trig_flag``, ``trig_class``, ``rec_valid`` and ``reg_ack`` kept
       running for two edges (records were taken after the fall), showed
       their power-up contents, and a domain with a stopped clock was not
       reset at all.
     - Reset synchronizers of two DFFASRHQNx1 stages that the pin presets and
       clears, port resets of their own for the trigger and record ports,
       and port gates that hold the four outputs low from the fall (RTL).
       The path from a pin through the stages' preset and clear arcs is not
       timed, since the timer does not follow those arcs.
     - bench run ``resets``
   * - IR-16
     - ``INTERVAL[25]`` reset to 12480 CK (7.8 us), where gram's MT40A1G8
       tREFI of 7812.5 ns gives 12500 CK.
     - 12500 in the RTL package, the model and the rule table.
     - bench run ``registers``
   * - IR-17
     - A refresh deadline 2^31 CK or more behind the stamps read as ahead,
       so a rank idle that long was never flagged.
     - A passed and a wrapped bit per rank, updated from the last stamp of
       every pair, read by rule 25 with its own compare (RTL).
     - bench run ``refresh``
   * - IR-18
     - Steps between pairs that add up to 2^32 CK aliased an old bank entry
       to fresh, because the ticks since an entry was written were one
       modular difference over three steps.
     - Saturated tick counts per step, summed for every span, forwarded
       paths included (RTL).
     - bench run ``ages``
   * - IR-19
     - The hold-buffer share counted only the resizer's buffers and left out
       the load-pin buffers of the global-route repair.
     - ``scripts/cell_report.tcl`` counts every step's hold buffers by name,
       with a figure for each class.
     - ``runs/make-signoff-8.rst``
   * - IR-20
     - A pair whose steps to slot 0 and on to slot 1 were each nearly 2^31 CK
       put slot 1 nearly 2^32 CK after the last stamp before it, and the rank
       state took that span as one modular difference. An ACT 2^32 + 2 CK
       after the last ACT of its rank reported tRRD_S at 2 CK, and an ACT
       2^32 - 2 CK after its rank's REF missed rule 25.
     - Slot 1's ticks are the saturated sum of its two steps, and the far
       bit of the refresh compare is decided from their unwrapped sum (RTL).
     - bench run ``ages``
   * - IR-21
     - The ECO's slew repair moves the far loads of a net behind a new
       buffer and can leave a scan input alone on the driver, which speeds
       that hold path. Nothing re-times it: the round's own timer has no
       parasitics for the new nets, and its hold steps act only on what
       sign-off failed. In make signoff 9 this took ``primary_stamp[177]`` to
       ``ages[25]/SI`` from +38.5 to +0.1 ps at FF.
     - Open. A hold check with margin on the load pins of every net that a
       round changes, ahead of its reroute, would cover it.
     - ``runs/make-signoff-9.rst``
