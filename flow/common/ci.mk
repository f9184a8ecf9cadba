# ---------------------------------------------------------------
# ci.mk  Landing checks
# ---------------------------------------------------------------

CI_STEP    := flow/common/ci_step.sh
CI_THREADS ?= 4

.PHONY: ci ci-summary

# Every step runs even when an earlier one failed, and the summary then
# fails the target.
ci:
	rm -rf build/ci
	mkdir -p build/ci
	$(CI_STEP) vectors          bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'
	$(CI_STEP) function-engine  signoff run signoff/rxe_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/ci/signoff-function-engine
	$(CI_STEP) function-top     signoff run signoff/rxe_top.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/ci/signoff-function-top
	$(CI_STEP) engine-contexts  $(MAKE) engine-contexts
	$(CI_STEP) xcheck           bash tests/xcheck/run.sh
	$(CI_STEP) flow-engine      $(MAKE) ci-flow
	$(CI_STEP) early-engine     signoff run signoff/rxe_engine.toml --early build/rxe_engine/3_2_scan_stitch.odb -j $(CI_THREADS) --out build/ci/signoff-early-engine
	$(CI_STEP) floorplan-engine $(MAKE) check-floorplan-engine-global
	$(CI_STEP) banned-engine    $(MAKE) check-banned-engine CHECK_ENGINE_FINAL=build/rxe_engine/3_2_scan_stitch.odb
	$(CI_STEP) synth-top        $(MAKE) synth-top
	$(CI_STEP) early-top        signoff run signoff/rxe_top.toml --early build/rxe_top/synth.v -j $(CI_THREADS) --out build/ci/signoff-early-top
	$(CI_STEP) banned-top       $(MAKE) check-banned-top CHECK_TOP_FINAL=build/rxe_top/synth.v
	$(CI_STEP) check-selftest   $(MAKE) check-selftest
	$(CI_STEP) flat-selftest    $(MAKE) check-selftest-flat
	$(MAKE) --no-print-directory ci-summary

ci-summary:
	@passed=$$(grep -c '^PASS' build/ci/verdicts || true); \
	failed=$$(grep -c '^FAIL' build/ci/verdicts || true); \
	echo; cat build/ci/verdicts; echo; \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0
