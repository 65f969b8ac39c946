# Tests, models, CI and sign-off around the flow targets of the root Makefile
PYTHON ?= /usr/bin/python3
SIGNOFF_CORES ?= 6
PLACED = $(WORK)/results/asap7/elmali_tcm/base/3_place.odb

.PHONY: test-model xreset model ci signoff-function signoff-early signoff

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

xreset:
	scripts/xreset.sh build/xreset

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath build/murphi)

signoff-function:
	signoff run signoff/elmali_tcm.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function -j $(SIGNOFF_CORES)

signoff-early:
	signoff run signoff/elmali_tcm.toml --early $(PLACED) --out build/signoff/early -j $(SIGNOFF_CORES)

# The function checks run beside the flow, which has its own thread count.
ci: test-model xreset
	@mkdir -p build/ci
	@( $(MAKE) --no-print-directory signoff-function > build/ci/function.log 2>&1; echo $$? > build/ci/function.rc ) & \
	$(MAKE) --no-print-directory place; place=$$?; \
	wait; cat build/ci/function.log; \
	test $$place -eq 0 && test "$$(cat build/ci/function.rc)" = 0
	$(MAKE) --no-print-directory signoff-early

# Every stage from the RTL to GDS, two rounds of the timing ECO, the full
# sign-off run and the own checks. The sign-off runs on the base and eco
# variants give the next ECO round its parasitics (parasitics/SS.spef and
# FF.spef); their misses are what that round repairs, so only a run that
# leaves no parasitics stops the target. The verdict is the run on eco2. A
# third round (eco2 to eco3) was tried in make signoff 1
# (runs/make-signoff-1.rst): it changed 5 cells and left setup 0.3 ps short
# where eco2 passed, so the chain stops after two. A miss in one check does
# not stop the others; the target fails at the end.
ECO_ODB = $(WORK)/results/asap7/elmali_tcm/eco2/6_final.odb
signoff:
	$(MAKE) --no-print-directory finish
	signoff run signoff/elmali_tcm.toml -D variant=base --out build/signoff/elmali_tcm -j $(NUM_CORES) || \
		test -f build/signoff/elmali_tcm/parasitics/SS.spef
	$(MAKE) --no-print-directory eco
	signoff run signoff/elmali_tcm.toml -D variant=eco --out build/signoff/eco -j $(NUM_CORES) || \
		test -f build/signoff/eco/parasitics/SS.spef
	$(MAKE) --no-print-directory eco ECO_FROM=eco ECO_VARIANT=eco2 ECO_SPEF_DIR=build/signoff/eco/parasitics
	status=0; \
	signoff run signoff/elmali_tcm.toml -D variant=eco2 --out build/signoff/eco2 -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k measure xreset MEASURE_ODB=$(ECO_ODB) || status=1; \
	exit $$status
