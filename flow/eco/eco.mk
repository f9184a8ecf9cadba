# ---------------------------------------------------------------
# eco.mk  Late kit update and the ECO of both levels
# ---------------------------------------------------------------

KIT_ECO     := build/kit_eco
ECO_ENGINE  := build/eco/rxe_engine
ECO_TOP     := build/eco/rxe_top
# Thread counts as in the runs that made each level's ECO database
ECO_THREADS     ?= 3
ECO_TOP_THREADS ?= 8

.PHONY: kit-eco eco-engine eco-engine-views signoff-engine-eco check-banned-engine-eco \
        eco-kit-top signoff-top-eco check-banned-top-eco

# eco-top is the frozen top's own timing ECO, hence the longer name.
kit-eco:          $(KIT_ECO)/kit_update.rpt
eco-engine:       $(ECO_ENGINE)/final.gds
eco-engine-views: $(ECO_ENGINE)/views/rxe_engine.lef $(foreach corner,SS TT FF,$(ECO_ENGINE)/views/rxe_engine_$(corner).lib)
eco-kit-top:      $(ECO_TOP)/final.gds

# ===============================================================
# Kit copies
# ===============================================================
# The Liberty files that the flow and sign-off read, by the names in
# flow/common/kit.tcl
KIT_LIB_NAMES := $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT, \
                     asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
                     asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
                     asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
                     asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
                     asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
KIT_ECO_FILES := $(KIT_ECO)/setRC.tcl $(KIT_ECO)/rcx_patterns.rules $(addprefix $(KIT_ECO)/lib/,$(KIT_LIB_NAMES))

$(KIT_ECO)/kit.hash: FORCE
	@flow/common/input_hash.sh $@ flow/eco/kit_update.py $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
	    $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix $(KIT_DIR)/lib/NLDM/,$(KIT_LIB_NAMES))

$(KIT_ECO)/kit_update.rpt: $(KIT_ECO)/kit.hash
	$(PYTHON) flow/eco/kit_update.py --kit $(KIT_DIR) --out $(KIT_ECO)

# ===============================================================
# Engine ECO
# ===============================================================
# The frozen engine is read as a plain input, never as a make target, so
# that no rule here can start a rebuild of it.
ECO_COMMON := flow/eco/eco.tcl $(ENGINE_SDC) $(ENGINE_COMMON) $(KIT_ECO_FILES)
ECO_RUN    := FLOW_HOME=$(FLOW_HOME) KIT_DONT_USE='$(KIT_DONT_USE)' ENGINE_BUILD=$(ENGINE) \
              KIT_ECO=$(KIT_ECO) ECO_BUILD=$(ECO_ENGINE) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)

$(ECO_ENGINE)/logs:
	mkdir -p $@

$(ECO_ENGINE)/before.hash: $(KIT_ECO)/kit_update.rpt FORCE | $(ECO_ENGINE)/logs
	@flow/common/input_hash.sh $@ $(ENGINE)/final.odb $(ENGINE)/final.spef flow/eco/engine_before.tcl $(ECO_COMMON)

$(ECO_ENGINE)/before.spef: $(ECO_ENGINE)/before.hash
	$(ECO_RUN) flow/eco/engine_before.tcl 2>&1 | tee $(ECO_ENGINE)/logs/before.log

$(ECO_ENGINE)/eco.hash: $(ECO_ENGINE)/before.spef FORCE
	@flow/common/input_hash.sh $@ $< $(ENGINE)/final.odb flow/eco/engine_eco.tcl flow/rxe_engine/loop.tcl $(ECO_COMMON)

$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/eco.hash
	$(ECO_RUN) flow/eco/engine_eco.tcl 2>&1 | tee $(ECO_ENGINE)/logs/eco.log

# Same stream as the frozen engine's GDS: the technology file's LEF paths
# count from the ECO's folder, and the DEF goes through a copy with the
# short wire ends apart.
$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_ENGINE)/klayout.lyt --reference-dir $(ECO_ENGINE) --lef-files $(ENGINE_GDS_LEFS)
	$(PYTHON) flow/common/split_wire_ends.py $(ECO_ENGINE)/final.def $(ECO_ENGINE)/final_stream.def $(ENGINE_GDS_LEFS) \
	    2>&1 | tee $(ECO_ENGINE)/logs/gds.log
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=rxe_engine \
	    -rd in_def=$(ECO_ENGINE)/final_stream.def \
	    -rd in_files="$(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(ECO_ENGINE)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(ECO_ENGINE)/logs/gds.log
	awk '/Joining path/ { joined = 1; print } END { exit joined }' $(ECO_ENGINE)/logs/gds.log

# ===============================================================
# Views for the top
# ===============================================================
# One corner to a session, as for the frozen views
$(ECO_ENGINE)/views.hash: $(ECO_ENGINE)/final.odb FORCE
	@flow/common/input_hash.sh $@ $< $(ECO_ENGINE)/final.spef flow/eco/engine_views.tcl $(ECO_COMMON)

$(ECO_ENGINE)/views/rxe_engine.lef: $(ECO_ENGINE)/views.hash
	mkdir -p $(ECO_ENGINE)/views
	VIEW=lef $(ECO_RUN) flow/eco/engine_views.tcl 2>&1 | tee $(ECO_ENGINE)/logs/views_lef.log

$(ECO_ENGINE)/views/rxe_engine_%.lib: $(ECO_ENGINE)/views.hash
	mkdir -p $(ECO_ENGINE)/views
	VIEW=$* $(ECO_RUN) flow/eco/engine_views.tcl 2>&1 | tee $(ECO_ENGINE)/logs/views_$*.log

# ===============================================================
# Top ECO
# ===============================================================
# The frozen top is read as a plain input, and the engine ECO's views
# and GDS are hashed but are not prerequisites, so that no rule here
# starts the frozen top flow or the engine ECO.
ECO_TOP_VIEWS  := $(ECO_ENGINE)/views/rxe_engine.lef $(foreach corner,SS TT FF,$(ECO_ENGINE)/views/rxe_engine_$(corner).lib)
ECO_TOP_COMMON := flow/eco/eco.tcl flow/eco/eco_top.tcl flow/rxe_engine/engine.tcl $(TOP_SDC) $(TOP_COMMON) \
                  $(KIT_ECO_FILES) $(ECO_TOP_VIEWS)
ECO_TOP_RUN    := FLOW_HOME=$(FLOW_HOME) KIT_DONT_USE='$(KIT_DONT_USE)' ENGINE_BUILD=$(ENGINE) \
                  TOP_BUILD=$(TOP) ENGINE_VIEWS=$(ECO_ENGINE)/views KIT_ECO=$(KIT_ECO) ECO_BUILD=$(ECO_TOP) \
                  $(OPENROAD) -exit -no_init -threads $(ECO_TOP_THREADS)

$(ECO_TOP)/logs:
	mkdir -p $@

$(ECO_TOP)/before.hash: $(KIT_ECO)/kit_update.rpt FORCE | $(ECO_TOP)/logs
	@flow/common/input_hash.sh $@ $(TOP)/final.odb $(TOP)/final.spef flow/eco/top_before.tcl $(ECO_TOP_COMMON)

$(ECO_TOP)/before.spef: $(ECO_TOP)/before.hash
	$(ECO_TOP_RUN) flow/eco/top_before.tcl 2>&1 | tee $(ECO_TOP)/logs/before.log

# The stage takes its procs from the engine ECO's script. It writes
# final.*, which take the ECO's name here, since two closing stages follow.
$(ECO_TOP)/eco.hash: $(ECO_TOP)/before.spef FORCE
	@flow/common/input_hash.sh $@ $< $(TOP)/final.odb flow/eco/top_eco.tcl flow/eco/engine_eco.tcl \
	    flow/common/top_closure.tcl $(ECO_TOP_COMMON)

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.hash
	$(ECO_TOP_RUN) flow/eco/top_eco.tcl 2>&1 | tee $(ECO_TOP)/logs/eco.log
	for ext in def v spef odb; do mv $(ECO_TOP)/final.$$ext $(ECO_TOP)/eco.$$ext; done

$(ECO_TOP)/eco.def $(ECO_TOP)/eco.v $(ECO_TOP)/eco.spef: $(ECO_TOP)/eco.odb ;

# Hold repaired again on the ECO's extraction, with only the changed nets
# routed again, in passes until the extracted hold meets the target, as
# on the frozen top (flow/common/hold_loop.sh).
$(ECO_TOP)/hold.hash: $(ECO_TOP)/eco.odb FORCE
	@flow/common/input_hash.sh $@ $< $(ECO_TOP)/eco.spef flow/eco/top_eco_hold.tcl flow/eco/engine_eco.tcl \
	    flow/rxe_top/gated_split.tcl \
	    $(TOP_CLOSURE) $(ECO_TOP_COMMON) '=$(TOP_HOLD_PASSES)'

$(ECO_TOP)/hold.odb: $(ECO_TOP)/hold.hash
	flow/common/hold_loop.sh $(TOP_HOLD_PASSES) $(ECO_TOP)/eco.odb $(ECO_TOP)/eco.spef $(ECO_TOP)/hold \
	    $(ECO_TOP)/logs/hold.log $(ECO_TOP)/hold.hash env $(ECO_TOP_RUN) flow/eco/top_eco_hold.tcl

$(ECO_TOP)/hold.spef: $(ECO_TOP)/hold.odb ;

# Threshold swap for the last setup and slew misses; it changes no wire
# and writes the final files.
$(ECO_TOP)/vt.hash: $(ECO_TOP)/hold.odb FORCE
	@flow/common/input_hash.sh $@ $< $(ECO_TOP)/hold.spef flow/eco/top_eco_vt.tcl flow/common/top_closure.tcl \
	    $(ECO_TOP_COMMON)

$(ECO_TOP)/final.odb: $(ECO_TOP)/vt.hash
	$(ECO_TOP_RUN) flow/eco/top_eco_vt.tcl 2>&1 | tee $(ECO_TOP)/logs/vt.log

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;

# The frozen top's stream, with the engine ECO's abstract and GDS: the
# DEF goes through a copy with the short wire ends apart, the engine is
# streamed as an empty cell and its GDS is merged afterwards.
ECO_TOP_GDS_LEFS := $(subst $(ENGINE)/views/,$(ECO_ENGINE)/views/,$(TOP_GDS_LEFS))

$(ECO_TOP)/gds.hash: $(ECO_TOP)/final.def FORCE
	@flow/common/input_hash.sh $@ $< $(ECO_TOP_GDS_LEFS) $(TOP_GDS_IN) $(ECO_ENGINE)/final.gds \
	    flow/common/split_wire_ends.py flow/rxe_top/merge_gds.py '=$(TOOL_VERSIONS)'

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.hash
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_TOP)/klayout.lyt --reference-dir $(ECO_TOP) --lef-files $(ECO_TOP_GDS_LEFS)
	$(PYTHON) flow/common/split_wire_ends.py $(ECO_TOP)/final.def $(ECO_TOP)/final_stream.def $(ECO_TOP_GDS_LEFS) \
	    2>&1 | tee $(ECO_TOP)/logs/gds.log
	GDS_ALLOW_EMPTY='fakeram.*|rxe_engine' klayout -zz -rd design_name=rxe_top \
	    -rd in_def=$(ECO_TOP)/final_stream.def -rd in_files="$(TOP_GDS_IN)" \
	    -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(ECO_TOP)/klayout.lyt -rd out_file=$(ECO_TOP)/final_shell.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(ECO_TOP)/logs/gds.log
	awk '/Joining path/ { joined = 1; print } END { exit joined }' $(ECO_TOP)/logs/gds.log
	klayout -zz -rd top_gds=$(ECO_TOP)/final_shell.gds -rd engine_gds=$(ECO_ENGINE)/final.gds \
	    -rd out_gds=$@ -r flow/rxe_top/merge_gds.py 2>&1 | tee -a $(ECO_TOP)/logs/gds.log

# ===============================================================
# Sign-off
# ===============================================================
CHECK_ENGINE_ECO ?= $(ECO_ENGINE)

check-banned-engine-eco:
	@mkdir -p $(CHECK_BUILD)
	$(call check_logged,$(CHECK_BUILD)/banned_engine_eco_netlist.log, \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_ENGINE_ECO)/final.v)
	$(call check_logged,$(CHECK_BUILD)/banned_engine_eco_final.log, \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_ENGINE_ECO)/final.odb)

signoff-engine-eco: eco-engine eco-engine-views
	status=0; \
	signoff run signoff/rxe_engine_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/rxe_engine_eco || status=1; \
	$(MAKE) check-banned-engine-eco || status=1; \
	$(MAKE) check-scan-engine CHECK_ENGINE_FINAL=$(ECO_ENGINE)/final.odb CHECK_BUILD=$(CHECK_BUILD)/eco || status=1; \
	exit $$status

CHECK_TOP_ECO ?= $(ECO_TOP)

check-banned-top-eco:
	@mkdir -p $(CHECK_BUILD)
	$(call check_logged,$(CHECK_BUILD)/banned_top_eco_netlist.log, \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_TOP_ECO)/final.v)
	$(call check_logged,$(CHECK_BUILD)/banned_top_eco_final.log, \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_TOP_ECO)/final.odb)

# The Vt share and the scan shift simulation of the ECO databases write
# to a folder of their own. Flat timing reads both levels' ECO sign-off
# outputs, so it runs last.
signoff-top-eco: eco-kit-top
	status=0; \
	signoff run signoff/rxe_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/rxe_top_eco || status=1; \
	$(MAKE) check-banned-top-eco || status=1; \
	$(MAKE) check-vt CHECK_TOP_FINAL=$(ECO_TOP)/final.odb CHECK_ENGINE_FINAL=$(ECO_ENGINE)/final.odb \
	    CHECK_BUILD=$(CHECK_BUILD)/eco || status=1; \
	$(MAKE) check-scan-top CHECK_TOP_FINAL=$(ECO_TOP)/final.odb CHECK_ENGINE_FINAL=$(ECO_ENGINE)/final.odb \
	    CHECK_BUILD=$(CHECK_BUILD)/eco || status=1; \
	$(MAKE) flat-timing FLAT_TOP_OUT=build/signoff/rxe_top_eco FLAT_ENGINE_OUT=build/signoff/rxe_engine_eco \
	    FLAT_BUILD=build/flat_eco || status=1; \
	exit $$status

# ===============================================================
# Picture
# ===============================================================
# The frozen top's floorplan picture, drawn from the ECO's GDS and DEF
$(ECO_TOP)/reports/floorplan.png: $(ECO_TOP)/final.gds $(ECO_TOP)/final.def flow/common/floorplan_picture.py
	klayout -zz -rd gds=$< -rd def=$(ECO_TOP)/final.def -rd layers=$(KIT_DIR)/KLayout/asap7.lyp \
	    -rd lefs="$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_128x64,$(KIT_DIR)/lef/$(sram).lef)" \
	    -rd partitions=rxe_engine -rd channel_label=spine -rd quarter_label=hub \
	    -rd metals="2 3 4 5 6 7" -rd image=$@ -r flow/common/floorplan_picture.py 2>&1 | tee $(ECO_TOP)/logs/floorplan.log
