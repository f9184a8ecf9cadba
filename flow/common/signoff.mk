# ---------------------------------------------------------------
# signoff.mk  Whole build and sign-off of every level
# ---------------------------------------------------------------

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-engine signoff-top

# The partition first, since the top is judged with its views. Every
# step runs, and the target fails if any level or project check fails.
signoff:
	status=0; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) signoff-top || status=1; \
	exit $$status

signoff-engine: final-engine engine-views
	signoff run signoff/rxe_engine.toml -j $(SIGNOFF_THREADS) --out build/signoff/rxe_engine
	$(MAKE) checks-engine CHECK_ENGINE_FINAL=build/rxe_engine/final.odb

# The top is placed but not routed yet: its sign-off run reports the
# missing final database, as signoff/pending lists.
signoff-top: place-top
	signoff run signoff/rxe_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/rxe_top
	$(MAKE) checks-top
