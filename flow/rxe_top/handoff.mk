# ---------------------------------------------------------------
# handoff.mk  Hand-off views of the engine and the top
# ---------------------------------------------------------------

HANDOFF := build/handoff

.PHONY: handoff

handoff: $(HANDOFF)/manifest.sha256

# ===============================================================
# Engine partition
# ===============================================================
# finish.tcl writes these after the database
$(ENGINE)/final.v $(ENGINE)/final.spef: $(ENGINE)/final.odb ;

HANDOFF_ENGINE := $(addprefix $(HANDOFF)/rxe_engine/, \
                      rxe_engine.gds rxe_engine.lef rxe_engine_SS.lib rxe_engine_TT.lib rxe_engine_FF.lib \
                      rxe_engine.v rxe_engine.spef rxe_engine_func.sdc rxe_engine_shift.sdc)

$(HANDOFF)/rxe_engine/rxe_engine.gds:       $(ENGINE)/final.gds
$(HANDOFF)/rxe_engine/rxe_engine.lef:       $(ENGINE)/views/rxe_engine.lef
$(HANDOFF)/rxe_engine/rxe_engine_SS.lib:    $(ENGINE)/views/rxe_engine_SS.lib
$(HANDOFF)/rxe_engine/rxe_engine_TT.lib:    $(ENGINE)/views/rxe_engine_TT.lib
$(HANDOFF)/rxe_engine/rxe_engine_FF.lib:    $(ENGINE)/views/rxe_engine_FF.lib
$(HANDOFF)/rxe_engine/rxe_engine.v:         $(ENGINE)/final.v
$(HANDOFF)/rxe_engine/rxe_engine.spef:      $(ENGINE)/final.spef
$(HANDOFF)/rxe_engine/rxe_engine_func.sdc:  constraints/rxe_engine_func.sdc
$(HANDOFF)/rxe_engine/rxe_engine_shift.sdc: constraints/rxe_engine_shift.sdc

# ===============================================================
# Top level
# ===============================================================
HANDOFF_TOP := $(addprefix $(HANDOFF)/rxe_top/, \
                   rxe_top.gds rxe_top.v rxe_top.spef rxe_top_func.sdc rxe_top_shift.sdc)

$(HANDOFF)/rxe_top/rxe_top.gds:       $(TOP)/final.gds
$(HANDOFF)/rxe_top/rxe_top.v:         $(TOP)/final.v
$(HANDOFF)/rxe_top/rxe_top.spef:      $(TOP)/final.spef
$(HANDOFF)/rxe_top/rxe_top_func.sdc:  constraints/rxe_top_func.sdc
$(HANDOFF)/rxe_top/rxe_top_shift.sdc: constraints/rxe_top_shift.sdc

# ===============================================================
# Copies and manifest
# ===============================================================
$(HANDOFF_ENGINE) $(HANDOFF_TOP):
	mkdir -p $(@D)
	cp $< $@

# One line a file, in the format that sha256sum -c reads
$(HANDOFF)/manifest.sha256: $(HANDOFF_ENGINE) $(HANDOFF_TOP)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > $(@F)
