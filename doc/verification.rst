Verification of elmali_tcm
==========================

The block is checked against a Python reference model written from the
interface specification (``doc/interface.rst``), not from the RTL. The model
(``model/tcm_model.py``) takes the input pairs in order and gives, for every
pair, the trigger value and the records, and it keeps the counters, ``LOST``
and the register map. It tracks stamps in unbounded time, rebuilt from the
32-bit stamps by their modular differences, so its outcomes are the same at
every ``STAMP_WIDTH`` from 12 to 16. Hand-worked cases for the model, among
them every example of the specification, are in ``model/test_model.py``.

``model/gen_cases.py`` drives the model with directed sequences and with a
traffic generator, and writes each run's steps and expected records to
``tests/cases/``. The traffic generator keeps a state machine per bank (ACT,
column commands, then PRE or an auto-precharge), a refresh schedule per rank,
and a shadow model that tells it whether a candidate command is legal, so it
can aim at a chosen share of violations.

The testbench (``tb/elmali_tcm_tb.sv``, top ``elmali_tcm_tb``) reads the
files with ``$readmemh`` and plays them cycle by cycle. It checks:

* ``trig_flag`` and ``trig_class`` in every core cycle, against the pair
  sampled exactly 6 cycles earlier, and it measures the latency of each
  reported pair independently of that check;
* every record exactly once and in order, with ``rec_valid`` and
  ``rec_data`` held while ``rec_ready`` is low;
* every register access (one-cycle ``reg_ack``, ``reg_rdata`` of 0 for a
  write, no ``reg_ack`` without a request, and the access times of the
  register port section);
* ``trig_flag``, ``trig_class`` and ``rec_valid`` low 20 ps after every fall
  of ``core_rst_n`` and after every core_clk edge while it is low, no record
  taken while it is low, and ``reg_ack`` likewise for ``reg_rst_n``. Both
  reset pins start high and fall at 0.1 ns, before the first clock edge, so
  that the power-up reset is a fall in every simulator and from every start
  state. Nothing is judged before that fall;
* the counters and ``LOST`` read back at the end of every run.

A run passes when its last line is ``BENCH PASS``. The watchdog ends a run at
400 us of simulated time, and a missing or unreadable case file fails the run.

Running
-------

The cases are regenerated and the model is tested with::

   python3 model/gen_cases.py
   python3 -m pytest model

The sign-off command builds the bench with Verilator and runs every entry of
the bench list in ``design.json`` from the repository root::

   signoff run signoff/elmali_tcm.toml --only design,bench

A single run can also be built by hand from the files in ``design.json``, the
macro models in ``rtl/models/`` and simulation models of the few kit cells that
the RTL instantiates, and selected by its plusargs
(``+test=rules +period_ns=1.111``). ``+period_ns`` sets the core_clk period
(1.111 ns by default). reg_clk runs at 10 ns, and ``scan_mode`` and
``scan_en`` stay low. Either clock can be stopped by a step. Each run takes
well under a second of wall time.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
     - Findings
   * - ``+test=workload``
     - 4,000 pairs of DDR4-like traffic, two valid commands in every cycle,
       about 2% of commands violating, ``rec_ready`` high 15 cycles in 16.
       Prints ``FIGURE commands_per_cycle`` and ``FIGURE
       trigger_latency_cycles``, and gives the switching activity for power.
     - DR-5
   * - ``+test=rules``
     - Every rule one CK below its bound and exactly at it, in bank, bank-group
       and rank scope, with the earlier command in the same pair, in the
       previous pair or up to four cycles earlier. The same again with each
       rule's interval programmed to 1023, 682, 341 and other values, so that
       every bit of the 10-bit compare is set in some probe.
     - DR-2, DR-8
   * - ``+test=refresh``
     - REF every two tREFI, pull-in then postponement, a debt crossing the
       limit (reported once, re-armed by the next REF), a 20 tREFI gap then a
       12 tREFI gap, REF on both chip selects, a rank that never refreshes.
       Then REF storms on three ranks at a time, with tREFI from 1 to 65535
       and stamps placed so that deadlines cross 2^31 and 2^32: REF pulled in
       up to the limit, pairs of REF to one rank, REF timed so that the moved
       deadline and the REF's stamp plus 17 tREFI lie 1 CK apart, and every
       deadline probed 1 CK before it and at or past it (up to 2^30 CK past).
       The run programs tREFI 12480 first. Four long idles of one rank
       (2^31 + 200,000, 3 x 2^30, 2^32 + 50,000 and 2^32 - 3,000 CK, with
       commands to the other ranks less than 2^30 + 2^20 CK apart), each
       ended by an ACT that must report rule 25 with interval 16383, then the
       early REF that re-arms the rank and its next deadline at 9 tREFI.
       Then every rank with its late ACT 2^32 + 50 to 2^32 + 7,050 CK past
       its deadline (odd ranks stepping and ending in slot 1 behind another
       rank's command), each reporting 16383.
     - DR-3, IR-17
   * - ``+test=ages``
     - First ACT then RD after reset and to a long-idle bank, legal and early
       PRE across the tick of every stamp width, long same-bank pair chains,
       ranks idle for more than three ticks, the 2^32 stamp wrap with
       violations in both slots. For every stamp width, every stored field
       (rank, bank group and bank) at every rank is probed 1 CK inside its
       rule with other commands to the rank in between, and again at its
       bound, one to three ticks plus a few CK later, just under and over four
       ticks, and eight ticks later, with the ticks passed in one pair or one
       at a time. Pairs whose slot 0 ends tick 2^j - 1 (for every j) and whose
       slot 1 follows 0 to 4 ticks later. Fifteen walks of 2^32 CK or more in
       three or four consecutive pairs (ACT steps, NOP steps, two steps of
       0x7FFFFFF0 and a short one), ending in an ACT 0, 20 or 73 CK or a RD 10
       or 21 CK past the first ACT's stamp modulo 2^32, none of which may
       violate, after positive controls of the same shape within one tick.
       Pairs whose two steps are each nearly 2^31 CK: rank and bank-group
       fields read 2^32 + 2 to 2^32 + 200 CK after they were written, and
       refresh deadlines passed by nearly 2^32 CK, with the later command in
       slot 1 of that pair or in slot 0 of the next, at offsets across a tick.
     - DR-1, DR-7, DR-9, IR-18, IR-20
   * - ``+test=records``
     - Random ``rec_ready``, a receiver that raises ``rec_ready`` only after it
       sees ``rec_valid``, records of several pairs held back and drained in
       pair order, overflow of each FIFO with the lost bit and ``LOST``. The
       order queue is filled deep from slot 0 only, slot 1 only and both
       slots, filled completely (both FIFOs holding 128 records), swept from
       deep to empty and grown from empty while records leave and arrive in
       the same cycles.
     - DR-5, DR-9
   * - ``+test=resets``
     - Core reset alone in mid-traffic (with a violation in flight and slots
       ignored during the reset and at the first edge after it), core reset
       during a read and late in a write, register reset alone in mid-access
       with traffic running, a write to ``INTERVAL[2]`` and one to ``LOST``
       raised in the reg_clk cycle in which ``reg_rst_n`` falls (the register
       side still takes them, and neither may land), both resets together, a
       pair in the first checked core cycle and a register access in the first
       reg_clk cycle after each reset. Six core resets amid traffic in which
       every pair violates, with records queued and then draining, falling
       40 to 940 thousandths of a cycle after an edge; a core reset with
       core_clk stopped while ``trig_flag`` and ``rec_valid`` are high; 24
       register resets during a read, spread over one reg_clk cycle; a
       register reset with reg_clk stopped in the ``reg_ack`` cycle. The run
       opens with two core resets at stamps below 4096: ACT, RD and WR to
       every rank, then after the reset RD and REF a few CK later, which
       would break tWTR_L and ACT to REF against them; REF to every rank,
       then after the reset ACT 10 CK later (tRFC) and past 9 tREFI (rule
       25). None may report.
     - DR-4, DR-6, IR-15
   * - ``+test=registers``
     - ID, CONFIG, reset values, read-only and unmapped addresses, interval
       widths, LOST and COUNT writes and wrap, every COUNT and LOST written
       with its own value while idle and read back, counters written while
       other counters count and while they count themselves, tRCD written
       during traffic and used from the first command after ``reg_ack``, rules
       disabled by 0, programmed intervals under traffic. ``INTERVAL[25]``
       reads 12500 after reset, and a deadline probe at 9 x 12500 CK shows
       that value in use.
     - DR-6, DR-8, IR-16
   * - ``+test=rank``
     - PRE-all against the rank's last ACT, RD and WR to another bank, ACT after
       PRE-all, REF on both chip selects, ACT at 0, RDA at 22 and REF at 56
       (rule 20), rank commands counted once over two ranks, chip-select
       mapping of bank commands. Every rule that a rank command checks, with
       the earlier command at the upper rank alone, so that the record gives
       that rank's exact distance, from both slots.
     - DR-2
   * - ``+test=pairs``
     - Every pair of bank commands to one bank in one pair, slot 1 checked
       against slot 0, runs of same-bank pairs. RDA and WRA to every bank
       table entry from each slot, read back from the table by an ACT 1 CK
       inside and at the bound of rules 6 and 7. Every entry first written
       from each slot after a long idle. RD, WR, RDA, WRA and ACT after RDA or
       WRA to the same bank, in one pair, in consecutive pairs and a few
       cycles apart.
     - DR-1
   * - ``+test=random +seed=1``
     - Dense violations and rank commands, across the 2^32 stamp wrap.
     - DR-9
   * - ``+test=random +seed=2``
     - Two ranks and four banks with long gaps across the ticks of every stamp
       width, with the receiver that waits for ``rec_valid``.
     - DR-1, DR-7
   * - ``+test=random +seed=3``
     - Programmed intervals and a tREFI of 700 CK, so refresh deadlines fall
       often.
     - DR-3

Cycle-dependent outcomes
------------------------

The model works on commands, not cycles, so a few outcomes are pinned by the
way a run is built. Each overflow starts from an empty stream with
``rec_ready`` low, so exactly 131 records are kept (128 in the FIFO and 3 in
the drain) and the next 9 are dropped. The run that fills both FIFOs starts
the same way and stops at 128 records in each. Where records arrive while
the stream drains at an unknown rate, the run waits (a partial drain step)
until at most 240 records are outstanding, so no FIFO can fill. A COUNT
write to a counter that is counting at the time is checked in its upper 12
bits only, since the cycle in which it lands is not known. Before every core reset the stream is
drained and the last 8 pairs are legal, except one violating pair sampled in
the last cycle before the reset, which must never report. Traffic that runs
while an interval is written never depends on that interval (the generator
checks this against a second model), and the first command after ``reg_ack``
uses the new value.

Not covered here
----------------

The bench runs the RTL at its default ``STAMP_WIDTH`` only, because a sign-off
bench does not override parameters. Scan shift, the four-state reset
simulation and gate-level runs are separate checks.

Two mutants that the sign-off mutation check draws survive because no input
sequence that the specification pins down makes them change an output. Letting
the second-push write of the record order queue (``rtl/tcm_record_fifo.sv``)
fire in a cycle that pushes fewer than two records writes only the entry just
past the last queued record, which a later push overwrites before the drain
can read it. Holding the core side's copy of the register reset released
(``u_reg_reset_sync`` in ``rtl/tcm_reg_core.sv``) changes only an access
raised before ``reg_rst_n`` fell, since the register side accepts no request
after the fall. For such an access the specification lets a write land or
not and gives a read no effect.

Random traffic never sends a column command to a bank within 66 CK after an
RDA or WRA to it, because such a sequence is illegal in DDR4. The directed
cases of the ``pairs`` run cover it, following the rule that RD or WR after
RDA or WRA replaces it.

Own checks
----------

Some targets are not measured by the sign-off command, so short scripts of
our own measure them. Each was seen to fail once on a broken input.

.. list-table::
   :header-rows: 1

   * - Script
     - What it measures
     - Broken input that made it fail
   * - ``scripts/xreset.sh``
     - Four-state (Icarus) run of the elaborated RTL from an all-unknown
       start: no control output unknown after reset
     - the record FIFO, or the bank table, without its reset
   * - ``scripts/check_floorplan.tcl``
     - Utilization, outline, pin edges, macro orientation, halos, layers
     - a macro turned to R0, a port moved to the wrong edge
   * - ``scripts/clock_report.tcl``
     - Insertion delay, skew outside the schedule, the schedule against the
       tree, the capture-to-trigger window, per mode and corner
     - a schedule row 20 ps off, a row that matches nothing
   * - ``scripts/cell_report.tcl``
     - Hold-buffer share of cell area (the hold buffers of every step, by
       name), SLVT share of instances, utilization, outline
     - a third of the RVT cells swapped to SLVT, a misnamed hold buffer, a
       NAND2 named as a load-pin hold buffer (``hold_pin_99999``)
   * - ``scripts/scan_shift.sh``
     - A pattern shifted through every chain of the netlist and compared
     - one flop's scan enable tied low
