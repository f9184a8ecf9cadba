# ---------------------------------------------------------------
# handoff.mk  Hand-off views of the engine and the top
# ---------------------------------------------------------------

HANDOFF         := build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
ECO_TOP         ?= build/eco/rxe_top
STA             ?= sta

.PHONY: handoff handoff-frozen handoff-eco

handoff:        handoff-frozen handoff-eco
handoff-frozen: $(HANDOFF)/frozen/manifest.sha256
handoff-eco:    $(HANDOFF)/eco/manifest.sha256

# ===============================================================
# Builds
# ===============================================================
# The databases and views of each build are read as plain inputs, never
# as make targets, so that no rule here can start a flow stage. These are
# recursive variables because eco.mk is read after this file.
handoff_frozen_rxe_engine = $(ENGINE)
handoff_frozen_rxe_top    = $(TOP)
handoff_eco_rxe_engine    = $(ECO_ENGINE)
handoff_eco_rxe_top       = $(ECO_TOP)

handoff_frozen_config_rxe_engine = signoff/rxe_engine.toml
handoff_frozen_config_rxe_top    = signoff/rxe_top.toml
handoff_eco_config_rxe_engine    = signoff/rxe_engine_eco.toml
handoff_eco_config_rxe_top       = signoff/rxe_top_eco.toml

handoff_frozen_label = frozen
handoff_eco_label    = ECO

# Standard cell Liberty and extraction rules of each build, and the
# partition views that the engine delivers and the top is timed with
handoff_frozen_libs  = $(KIT_DIR)/lib/NLDM
handoff_eco_libs     = $(KIT_ECO)/lib
handoff_frozen_rcx   = $(KIT_DIR)/rcx_patterns.rules
handoff_eco_rcx      = $(KIT_ECO)/rcx_patterns.rules
handoff_frozen_views = $(ENGINE)/views
handoff_eco_views    = $(ECO_ENGINE)/views

# ===============================================================
# Hand-off set
# ===============================================================
handoff_level_files = $(1).gds $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_pins.csv $(1).limits.toml
handoff_engine_files = rxe_engine.lef $(foreach corner,$(HANDOFF_CORNERS),rxe_engine_$(corner).lib)

handoff_set = $(addprefix $(HANDOFF)/$(1)/rxe_engine/,$(call handoff_level_files,rxe_engine) $(handoff_engine_files)) \
              $(addprefix $(HANDOFF)/$(1)/rxe_top/,$(call handoff_level_files,rxe_top))

handoff_inputs = $(addprefix $(handoff_$(1)_$(2))/,final.odb final.v final.gds) \
                 $(handoff_$(1)_views)/rxe_engine.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(handoff_$(1)_views)/rxe_engine_$(corner).lib) \
                 $(handoff_$(1)_config_$(2)) signoff/$(2).limits.toml \
                 $(handoff_$(1)_rcx) $(addprefix $(handoff_$(1)_libs)/,$(KIT_LIB_NAMES))

# Session of the SDC generator: build, level and mode. It is read on the
# database that sign-off exported and extracted, whose names are those of
# the delivered SPEF.
handoff_sdc_env = FLOW_HOME=$(FLOW_HOME) HANDOFF_DESIGN=$(2) HANDOFF_SDC=constraints/$(2)_$(3).sdc \
                  HANDOFF_ODB=$(HANDOFF_WORK)/$(1)/$(2)/signoff/layout/final.odb \
                  HANDOFF_SOURCE=$(handoff_$(1)_$(2))/final.odb \
                  HANDOFF_LIBS=$(handoff_$(1)_libs) HANDOFF_ENGINE_VIEWS=$(handoff_$(1)_views) \
                  HANDOFF_SPEFS=$(HANDOFF)/$(1)/$(2) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v \
                  HANDOFF_OUT=$(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc HANDOFF_WORK_DIR=$(HANDOFF_WORK)/$(1)/$(2)/sdc_$(3)

# ===============================================================
# Rules of one level in one build
# ===============================================================
# The stamp names the database first, so that a build that was never
# made says so. The per-corner SPEF files are sign-off's own extraction,
# from a parasitics run in a folder of its own.
define handoff_level
$(HANDOFF_WORK)/$(1)/$(2)/database.hash: FORCE
	@test -f $$(handoff_$(1)_$(2))/final.odb || \
	    { echo "handoff: the $(handoff_$(1)_label) $(2) database $$(handoff_$(1)_$(2))/final.odb is missing"; exit 1; }
	@test -f $$(handoff_$(1)_config_$(2)) || \
	    { echo "handoff: the sign-off configuration $$(handoff_$(1)_config_$(2)) of the $(handoff_$(1)_label) $(2) is missing"; exit 1; }
	@flow/common/input_hash.sh $$@ $$(call handoff_inputs,$(1),$(2))

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF_WORK)/$(1)/$(2)/database.hash
	mkdir -p $$(@D)
	cp $$(handoff_$(1)_$(2))/final.gds $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF_WORK)/$(1)/$(2)/database.hash
	mkdir -p $$(@D)
	cp $$(handoff_$(1)_$(2))/final.v $$@

$(HANDOFF)/$(1)/$(2)/$(2).limits.toml: signoff/$(2).limits.toml
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_pins.csv: $(HANDOFF_WORK)/$(1)/$(2)/database.hash flow/common/pin_order.py
	mkdir -p $$(@D)
	$(OPENROAD) -python -no_splash -exit flow/common/pin_order.py $$(handoff_$(1)_$(2))/final.odb $$@ \
	    2>&1 | tee $(HANDOFF_WORK)/$(1)/$(2)/pins.log

# A failed parasitics item listed as pending leaves the run OPEN with
# exit 0, so the check's own line must say PASS.
$(HANDOFF_WORK)/$(1)/$(2)/parasitics.done: $(HANDOFF_WORK)/$(1)/$(2)/database.hash
	signoff run $$(handoff_$(1)_config_$(2)) --only parasitics -j $(HANDOFF_THREADS) \
	    --out $(HANDOFF_WORK)/$(1)/$(2)/signoff 2>&1 | tee $(HANDOFF_WORK)/$(1)/$(2)/signoff.log
	@grep -q '^PASS  *parasitics ' $(HANDOFF_WORK)/$(1)/$(2)/signoff.log || \
	    { echo "handoff: the parasitics check of $$(handoff_$(1)_config_$(2)) did not pass"; exit 1; }
	touch $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(HANDOFF_WORK)/$(1)/$(2)/parasitics.done
	mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/$(1)/$(2)/signoff/parasitics/$$*.spef $$@

# Written on the database, then read back in sta on the delivered
# netlist without the sign-off helper
$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
                                 $(HANDOFF)/$(1)/$(2)/$(2).v constraints/$(2)_%.sdc $(wildcard constraints/$(2)_ports.sdc) \
                                 flow/common/handoff_sdc.tcl flow/common/kit.tcl
	HANDOFF_STEP=write $$(call handoff_sdc_env,$(1),$(2),$$*) \
	    $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/common/handoff_sdc.tcl \
	    2>&1 | tee $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$*_write.log
	HANDOFF_STEP=verify $$(call handoff_sdc_env,$(1),$(2),$$*) \
	    $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/handoff_sdc.tcl \
	    2>&1 | tee $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$*_verify.log
endef

define handoff_engine_views
$(HANDOFF)/$(1)/rxe_engine/rxe_engine.lef: $(HANDOFF_WORK)/$(1)/rxe_engine/database.hash
	mkdir -p $$(@D)
	cp $$(handoff_$(1)_views)/rxe_engine.lef $$@

$(HANDOFF)/$(1)/rxe_engine/rxe_engine_%.lib: $(HANDOFF_WORK)/$(1)/rxe_engine/database.hash
	mkdir -p $$(@D)
	cp $$(handoff_$(1)_views)/rxe_engine_$$*.lib $$@
endef

# One line a file, in the format that sha256sum -c reads
define handoff_manifest
$(HANDOFF)/$(1)/manifest.sha256: $(call handoff_set,$(1))
	cd $$(@D) && sha256sum $$(patsubst $$(@D)/%,%,$$^) > $$(@F)
endef

$(foreach build,frozen eco, \
    $(eval $(call handoff_level,$(build),rxe_engine)) \
    $(eval $(call handoff_level,$(build),rxe_top)) \
    $(eval $(call handoff_engine_views,$(build))) \
    $(eval $(call handoff_manifest,$(build))))
