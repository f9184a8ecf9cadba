# ---------------------------------------------------------------
# ci.mk  Landing checks
# ---------------------------------------------------------------

CI_STEP    := flow/common/ci_step.sh
CI_THREADS ?= 4

.PHONY: ci ci-summary

# Every step runs even when an earlier one failed, and the summary then
# fails the target. After the vectors, four lanes run side by side, each
# on its own build folders: the top's function checks, which take longest,
# the engine's function checks and self-tests, the engine flow, and the
# top's synthesis.
CI_FUNCTION_THREADS ?= 6
CI_FLOW_THREADS     ?= 4

ci:
	rm -rf build/ci
	mkdir -p build/ci
	$(CI_STEP) vectors          bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'
	( $(CI_STEP) function-top     signoff run signoff/rxe_top.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out build/ci/signoff-function-top ) & \
	( $(CI_STEP) function-engine  signoff run signoff/rxe_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/ci/signoff-function-engine; \
	  $(CI_STEP) engine-contexts  $(MAKE) engine-contexts; \
	  $(CI_STEP) xcheck           bash tests/xcheck/run.sh; \
	  $(CI_STEP) staging-order    bash tests/staging/run.sh; \
	  $(CI_STEP) check-selftest   $(MAKE) check-selftest; \
	  $(CI_STEP) flat-selftest    $(MAKE) check-selftest-flat ) & \
	( $(CI_STEP) flow-engine      $(MAKE) ci-flow ENGINE_THREADS=$(CI_FLOW_THREADS); \
	  $(CI_STEP) early-engine     signoff run signoff/rxe_engine.toml --early build/rxe_engine/3_2_scan_stitch.odb -j $(CI_THREADS) --out build/ci/signoff-early-engine; \
	  $(CI_STEP) floorplan-engine $(MAKE) check-floorplan-engine-global; \
	  $(CI_STEP) banned-engine    $(MAKE) check-banned-engine CHECK_ENGINE_FINAL=build/rxe_engine/3_2_scan_stitch.odb ) & \
	( $(CI_STEP) synth-top        $(MAKE) synth-top TOP_THREADS=$(CI_FLOW_THREADS); \
	  $(CI_STEP) early-top        signoff run signoff/rxe_top.toml --early build/rxe_top/synth.v -j $(CI_THREADS) --out build/ci/signoff-early-top; \
	  $(CI_STEP) banned-top       $(MAKE) check-banned-top CHECK_TOP_FINAL=build/rxe_top/synth.v ) & \
	wait
	$(MAKE) --no-print-directory ci-summary

ci-summary:
	@passed=$$(grep -c '^PASS' build/ci/verdicts || true); \
	failed=$$(grep -c '^FAIL' build/ci/verdicts || true); \
	echo; cat build/ci/verdicts; echo; \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0
