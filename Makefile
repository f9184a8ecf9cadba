# ---------------------------------------------------------------
# Makefile  Build flow of the Bukavu-RXE block
# ---------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -euo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include flow/common/asap7.mk

.PHONY: help FORCE
FORCE:

help:
	@echo "synth-engine      synthesize rxe_engine"
	@echo "floorplan-engine  outline, macros, pins, taps, scan swap and power grid"
	@echo "place-engine      global and detailed placement with the placed timing report"
	@echo "cts-engine        clock tree, timing and hold repair"
	@echo "route-engine      global route, antenna repair and detailed route"
	@echo "final-engine      fill, final database, netlist, parasitics, GDS and layout image"
	@echo "engine-views      abstract LEF and one Liberty view per corner of the final engine"
	@echo "ci-flow           engine through global placement, then the flow checks"

# ===============================================================
# Engine partition
# ===============================================================
ENGINE         := build/rxe_engine
ENGINE_THREADS ?= 8
ENGINE_JSON    := designs/rxe_engine.json
ENGINE_FILES   := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_JSON))
ENGINE_SDC     := constraints/rxe_engine_flow.sdc constraints/rxe_engine_ports.sdc
ENGINE_COMMON  := flow/common/kit.tcl flow/common/asap7.mk flow/rxe_engine/engine.tcl '=$(TOOL_VERSIONS)'
ENGINE_RUN     := FLOW_HOME=$(FLOW_HOME) KIT_DONT_USE='$(KIT_DONT_USE)' ENGINE_BUILD=$(ENGINE) \
                  $(OPENROAD) -exit -no_init -threads $(ENGINE_THREADS)

.PHONY: synth-engine floorplan-engine place-engine cts-engine route-engine final-engine engine-views ci-flow clean-engine

synth-engine:     $(ENGINE)/synth.v
floorplan-engine: $(ENGINE)/2_3_pdn.odb
place-engine:     $(ENGINE)/3_3_placed.odb
cts-engine:       $(ENGINE)/4_cts.odb
route-engine:     $(ENGINE)/5_2_route.odb
final-engine:     $(ENGINE)/final.gds $(ENGINE)/reports/final.png
engine-views:     $(ENGINE)/views/rxe_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/views/rxe_engine_$(corner).lib)

clean-engine:
	rm -rf $(ENGINE)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
ENGINE_ORFS        := $(abspath $(ENGINE)/orfs)
ENGINE_ORFS_RESULT := $(ENGINE_ORFS)/results/asap7/rxe_engine/base
ENGINE_ORFS_REPORT := $(ENGINE_ORFS)/reports/asap7/rxe_engine/base

$(ENGINE)/logs:
	mkdir -p $@

$(ENGINE)/synth.hash: FORCE | $(ENGINE)/logs
	@flow/common/input_hash.sh $@ $(ENGINE_JSON) $(ENGINE_FILES) flow/rxe_engine/config.mk \
	    flow/common/rxe_clock_gate_icg.sv flow/common/cells_adders_asap7.v $(ENGINE_SDC) $(ENGINE_COMMON) \
	    '=$(KIT_DONT_USE)'

$(ENGINE)/synth.v: $(ENGINE)/synth.hash
	rm -rf $(ENGINE_ORFS)
	mkdir -p $(ENGINE)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/rxe_engine/config.mk) WORK_HOME=$(ENGINE_ORFS) \
	    NUM_CORES=$(ENGINE_THREADS) DONT_USE_CELLS='$(KIT_DONT_USE)' $(ENGINE_ORFS_RESULT)/1_2_yosys.v
	cp $(ENGINE_ORFS_REPORT)/synth_stat.txt $(ENGINE)/reports/synth_stat.txt
	cp $(ENGINE_ORFS)/logs/asap7/rxe_engine/base/1_2_yosys.log $(ENGINE)/logs/1_2_yosys.log
	cp $(ENGINE_ORFS_RESULT)/1_2_yosys.v $@

# ---------------------------------------------------------------
# Floorplan, scan swap and power grid
# ---------------------------------------------------------------
$(ENGINE)/floorplan.hash: $(ENGINE)/synth.v FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/floorplan.tcl $(ENGINE_SDC) $(ENGINE_COMMON)

$(ENGINE)/2_1_floorplan.odb: $(ENGINE)/floorplan.hash
	$(ENGINE_RUN) flow/rxe_engine/floorplan.tcl 2>&1 | tee $(ENGINE)/logs/2_1_floorplan.log

$(ENGINE)/scan_swap.hash: $(ENGINE)/2_1_floorplan.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/scan_swap.tcl $(ENGINE_COMMON)

$(ENGINE)/2_2_scan_swap.odb: $(ENGINE)/scan_swap.hash
	$(ENGINE_RUN) flow/rxe_engine/scan_swap.tcl 2>&1 | tee $(ENGINE)/logs/2_2_scan_swap.log

$(ENGINE)/pdn.hash: $(ENGINE)/2_2_scan_swap.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/pdn.tcl $(ENGINE_COMMON)

$(ENGINE)/2_3_pdn.odb: $(ENGINE)/pdn.hash
	$(ENGINE_RUN) flow/rxe_engine/pdn.tcl 2>&1 | tee $(ENGINE)/logs/2_3_pdn.log

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
$(ENGINE)/global_place.hash: $(ENGINE)/2_3_pdn.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/global_place.tcl $(ENGINE_SDC) $(ENGINE_COMMON)

$(ENGINE)/3_1_global_place.odb: $(ENGINE)/global_place.hash
	$(ENGINE_RUN) flow/rxe_engine/global_place.tcl 2>&1 | tee $(ENGINE)/logs/3_1_global_place.log

$(ENGINE)/scan_stitch.hash: $(ENGINE)/3_1_global_place.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/scan_stitch.tcl $(ENGINE_COMMON)

$(ENGINE)/3_2_scan_stitch.odb: $(ENGINE)/scan_stitch.hash
	$(ENGINE_RUN) flow/rxe_engine/scan_stitch.tcl 2>&1 | tee $(ENGINE)/logs/3_2_scan_stitch.log

$(ENGINE)/place.hash: $(ENGINE)/3_2_scan_stitch.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/place.tcl $(ENGINE_SDC) $(ENGINE_COMMON)

$(ENGINE)/3_3_placed.odb: $(ENGINE)/place.hash
	$(ENGINE_RUN) flow/rxe_engine/place.tcl 2>&1 | tee $(ENGINE)/logs/3_3_place.log

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
$(ENGINE)/cts.hash: $(ENGINE)/3_3_placed.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/cts.tcl flow/rxe_engine/loop.tcl $(ENGINE_SDC) $(ENGINE_COMMON)

$(ENGINE)/4_cts.odb: $(ENGINE)/cts.hash
	$(ENGINE_RUN) flow/rxe_engine/cts.tcl 2>&1 | tee $(ENGINE)/logs/4_cts.log

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# Global route stops the flow on overflow, so detailed routing starts only
# from a clean global route.
$(ENGINE)/global_route.hash: $(ENGINE)/4_cts.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/global_route.tcl flow/rxe_engine/loop.tcl $(ENGINE_SDC) $(ENGINE_COMMON)

$(ENGINE)/5_1_global_route.odb: $(ENGINE)/global_route.hash
	$(ENGINE_RUN) flow/rxe_engine/global_route.tcl 2>&1 | tee $(ENGINE)/logs/5_1_global_route.log

$(ENGINE)/route.hash: $(ENGINE)/5_1_global_route.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/route.tcl $(ENGINE_COMMON)

$(ENGINE)/5_2_route.odb: $(ENGINE)/route.hash
	$(ENGINE_RUN) flow/rxe_engine/route.tcl 2>&1 | tee $(ENGINE)/logs/5_2_route.log

# ---------------------------------------------------------------
# Finish
# ---------------------------------------------------------------
$(ENGINE)/finish.hash: $(ENGINE)/5_2_route.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/finish.tcl $(ENGINE_SDC) $(ENGINE_COMMON)

$(ENGINE)/final.odb: $(ENGINE)/finish.hash
	$(ENGINE_RUN) flow/rxe_engine/finish.tcl 2>&1 | tee $(ENGINE)/logs/6_final.log

# The technology file is a run-time copy whose LEF paths count from the
# build folder, where the DEF is. Read from anywhere else, KLayout drops
# the vias with only a warning. The DEF is streamed from a copy with the
# short wire ends apart, as for the top (see flow/common/split_wire_ends.py).
ENGINE_GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef

$(ENGINE)/final.gds: $(ENGINE)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	    --output $(ENGINE)/klayout.lyt --reference-dir $(ENGINE) --lef-files $(ENGINE_GDS_LEFS)
	$(PYTHON) flow/common/split_wire_ends.py $(ENGINE)/final.def $(ENGINE)/final_stream.def $(ENGINE_GDS_LEFS) \
	    2>&1 | tee $(ENGINE)/logs/6_gds.log
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=rxe_engine \
	    -rd in_def=$(ENGINE)/final_stream.def \
	    -rd in_files="$(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(ENGINE)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(ENGINE)/logs/6_gds.log
	awk '/Joining path/ { joined = 1; print } END { exit joined }' $(ENGINE)/logs/6_gds.log

$(ENGINE)/reports/final.png: $(ENGINE)/final.gds flow/rxe_engine/layout_image.py
	klayout -zz -rd gds=$< -rd layers=$(KIT_DIR)/KLayout/asap7.lyp -rd image=$@ \
	    -rd metals="2 3 4 5 6" -r flow/rxe_engine/layout_image.py 2>&1 | tee $(ENGINE)/logs/6_image.log

$(ENGINE)/reports/floorplan.png: $(ENGINE)/final.gds $(ENGINE)/final.def flow/common/floorplan_picture.py
	klayout -zz -rd gds=$< -rd def=$(ENGINE)/final.def -rd layers=$(KIT_DIR)/KLayout/asap7.lyp \
	    -rd lefs="$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef" -rd metals="2 3 4 5 6" \
	    -rd image=$@ -r flow/common/floorplan_picture.py 2>&1 | tee $(ENGINE)/logs/6_floorplan.log

# ---------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------
# Each corner is written in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output.
$(ENGINE)/views.hash: $(ENGINE)/final.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_engine/views.tcl $(ENGINE_SDC) $(ENGINE_COMMON)

$(ENGINE)/views/rxe_engine.lef: $(ENGINE)/views.hash
	mkdir -p $(ENGINE)/views
	VIEW=lef $(ENGINE_RUN) flow/rxe_engine/views.tcl 2>&1 | tee $(ENGINE)/logs/views_lef.log

$(ENGINE)/views/rxe_engine_%.lib: $(ENGINE)/views.hash
	mkdir -p $(ENGINE)/views
	VIEW=$* $(ENGINE_RUN) flow/rxe_engine/views.tcl 2>&1 | tee $(ENGINE)/logs/views_$*.log

# ---------------------------------------------------------------
# CI
# ---------------------------------------------------------------
# Each mode is read in a session of its own, so that every SDC is judged
# on its own names and endpoints.
ci-flow: $(ENGINE)/3_2_scan_stitch.odb
	failed=0; \
	for mode in flow func shift; do \
	    CHECK_MODE=$$mode $(ENGINE_RUN) flow/rxe_engine/ci_checks.tcl 2>&1 | tee $(ENGINE)/logs/ci_$$mode.log || failed=1; \
	done; \
	exit $$failed

# ===============================================================
# Top level
# ===============================================================
-include flow/rxe_top/rxe_top.mk
-include flow/rxe_top/handoff.mk

-include flow/common/ci.mk
-include checks/checks.mk
-include tests/tests.mk
-include flow/common/signoff.mk
-include flow/eco/eco.mk
