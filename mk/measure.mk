# Own measurements of the built block: clock tree, cell mix and outline, scan shift
MEASURE_DIR = $(WORK)/measure
MEASURE_ODB ?= $(WORK)/results/asap7/elmali_tcm/base/6_final.odb
MEASURE_THREADS ?= 4
MEASURE_OPENROAD = openroad -exit -no_init -threads $(MEASURE_THREADS)

# Prints a log's figures and verdict, and is false unless the log passed.
measure_verdict = grep -E "^(FIGURE|MISS|PASS|FAIL)" $(1); \
	grep -qx PASS $(1) || { grep -q "^FAIL" $(1) || echo "FAIL: stopped, see $(1)"; false; }

.PHONY: measure clock-report cell-report scan-shift xreset-netlist

measure: clock-report cell-report scan-shift xreset-netlist

# Both modes run, and the target fails if either misses.
clock-report:
	@mkdir -p $(MEASURE_DIR)
	@status=0; \
	for mode in func shift; do \
		log=$(MEASURE_DIR)/clock_$$mode.log; \
		TCM_MODE=$$mode TCM_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
		$(call measure_verdict,$$log) || status=1; \
	done; \
	exit $$status

cell-report:
	@mkdir -p $(MEASURE_DIR)
	@TCM_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) scripts/cell_report.tcl > $(MEASURE_DIR)/cell.log 2>&1; \
	status=$$?; \
	$(call measure_verdict,$(MEASURE_DIR)/cell.log) && exit $$status

scan-shift:
	@mkdir -p $(MEASURE_DIR)
	@TCM_ODB=$(MEASURE_ODB) TCM_CHAINS=$(WORK)/scan_chains.txt scripts/scan_shift.sh $(MEASURE_DIR)/scan \
		> $(MEASURE_DIR)/scan.log 2>&1; \
	status=$$?; \
	$(call measure_verdict,$(MEASURE_DIR)/scan.log) && exit $$status

# Skew schedule from the tree as built
# The offsets are the func-mode figures of the tree at 4_cts.odb (placement
# parasitics); the clock report on the routed database then holds the routed
# tree to them within 15 ps.
SCHEDULE_SOURCE = $(WORK)/results/asap7/elmali_tcm/base/4_cts.odb
.PHONY: skew-schedule
skew-schedule:
	@mkdir -p $(MEASURE_DIR)
	-TCM_MODE=func TCM_ODB=$(SCHEDULE_SOURCE) $(MEASURE_OPENROAD) scripts/clock_report.tcl > $(MEASURE_DIR)/schedule_source.log 2>&1
	$(PYTHON) scripts/skew_schedule.py $(MEASURE_DIR)/schedule_source.log signoff/skew_schedule.csv \
		"the func-mode clock report of 4_cts.odb"

# Four-state reset simulation of the built netlist, with the netlist and
# cell models that scan-shift writes
xreset-netlist:
	@XRESET_NETLIST=$(MEASURE_DIR)/scan/elmali_tcm_scan.v XRESET_CELLS=$(MEASURE_DIR)/scan/cells.v \
		scripts/xreset.sh $(MEASURE_DIR)/xreset
