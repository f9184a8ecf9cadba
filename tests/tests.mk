# ---------------------------------------------------------------
# tests.mk  Engine bench at other CONTEXTS values
# ---------------------------------------------------------------

PYTHON    ?= python3
VERILATOR ?= verilator

# ===============================================================
# Engine bench at 4, 12 and 16 contexts
# ===============================================================
# The bench reads tests/cases/engine from its working directory, so
# each size runs from its own folder with the vectors placed there.
CONTEXTS_SIZES   := 4 12 16
CONTEXTS_RUNS    := basic history order captures overlap reset random
CONTEXTS_BUILD   := build/contexts
CONTEXTS_JOBS    ?= 3
CONTEXTS_PERIOD  := 1.111
CONTEXTS_JSON    := designs/rxe_engine.json
CONTEXTS_SOURCES := $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                      models = [path for macro in design["macros"] for path in macro["model"]]; \
                      print(" ".join(design["files"] + models + design["bench"]["files"]))' $(CONTEXTS_JSON))
CONTEXTS_EXPECT  := $(words $(foreach size,$(CONTEXTS_SIZES),$(CONTEXTS_RUNS)))

.PHONY: engine-contexts FORCE

engine-contexts: $(foreach size,$(CONTEXTS_SIZES),$(CONTEXTS_BUILD)/$(size)/runs.txt)
	@cat $^
	@test "$$(cat $^ | grep -c '^PASS ')" -eq $(CONTEXTS_EXPECT)

FORCE:

# Runs that fail are written down here and judged above, so that every
# size is run before the target stops.
$(CONTEXTS_BUILD)/%/runs.txt: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	test -n "$(filter rtl/common/rxe_pkg.sv,$(CONTEXTS_SOURCES))"
	$(PYTHON) model/gen_cases.py --contexts $* --out $(@D)/tests/cases/engine > $(@D)/gen_cases.log 2>&1 \
	    || { tail -n 20 $(@D)/gen_cases.log; exit 1; }

	sed -E 's/^(  localparam int CONTEXTS +=) [0-9]+;/\1 $*;/' rtl/common/rxe_pkg.sv > $(@D)/rxe_pkg.sv
	grep -Eq '^  localparam int CONTEXTS += $*;' $(@D)/rxe_pkg.sv

	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -j $(CONTEXTS_JOBS) \
	    --top-module rxe_engine_tb -Mdir $(@D)/obj -o rxe_engine_tb \
	    $(@D)/rxe_pkg.sv $(filter-out rtl/common/rxe_pkg.sv,$(CONTEXTS_SOURCES)) > $(@D)/build.log 2>&1 \
	    || { tail -n 20 $(@D)/build.log; exit 1; }

	cd $(@D) && for run in $(CONTEXTS_RUNS); do \
	    obj/rxe_engine_tb +test=$$run +period_ns=$(CONTEXTS_PERIOD) > $$run.log 2>&1 || true; \
	    if grep -qx 'BENCH PASS' $$run.log && ! grep -q 'BENCH FAIL' $$run.log; then \
	        echo "PASS  contexts $*  $$run"; \
	    else \
	        echo "FAIL  contexts $*  $$run  $$(grep -m1 'BENCH FAIL' $$run.log || tail -n1 $$run.log)"; \
	    fi; \
	done > runs.tmp
	mv $(@D)/runs.tmp $@
