# ---------------------------------------------------------------
# signoff.mk  Whole build and sign-off of every level
# ---------------------------------------------------------------

SIGNOFF_THREADS ?= 8

# SIGNOFF_RECORD=--record writes a whole run's figures to runs/signoff.csv
SIGNOFF_RECORD  ?=

include flow/common/flat.mk

.PHONY: signoff signoff-engine signoff-top

# The partition first, since the top is judged with its views, and the
# kit update ECO of both levels in the same order after the frozen build.
# Every step runs, each project check too (make -k), and the target
# fails if any level or project check fails.
signoff:
	status=0; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-engine-eco || status=1; \
	$(MAKE) signoff-top-eco || status=1; \
	exit $$status

signoff-engine: final-engine engine-views
	status=0; \
	signoff run signoff/rxe_engine.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/rxe_engine || status=1; \
	$(MAKE) -k checks-engine CHECK_ENGINE_FINAL=build/rxe_engine/final.odb || status=1; \
	exit $$status

# Flat timing reads both levels' sign-off outputs, so it runs last.
signoff-top: final-top
	status=0; \
	signoff run signoff/rxe_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/rxe_top || status=1; \
	$(MAKE) -k checks-top CHECK_TOP_FINAL=build/rxe_top/final.odb CHECK_ENGINE_FINAL=build/rxe_engine/final.odb || status=1; \
	$(MAKE) check-vt CHECK_TOP_FINAL=build/rxe_top/final.odb CHECK_ENGINE_FINAL=build/rxe_engine/final.odb || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status
