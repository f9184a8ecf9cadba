# ---------------------------------------------------------------
# rxe_top.mk  Build flow of the top level
# ---------------------------------------------------------------

TOP         := build/rxe_top
# Thread counts are pinned for each stage, so that a rebuild repeats its
# runs exactly. The stages before detailed route share the machine with the
# partition's kit ECO (three threads); the routed stages run alone.
TOP_THREADS       ?= 8
TOP_ROUTE_THREADS ?= 12
TOP_ECO_THREADS   ?= 12
TOP_FINAL_THREADS ?= 12
TOP_JSON    := designs/rxe_top.json
TOP_FILES   := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
TOP_SDC     := constraints/rxe_top_flow.sdc constraints/rxe_top_func.sdc
TOP_VIEWS   := $(ENGINE)/views/rxe_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/views/rxe_engine_$(corner).lib)
TOP_COMMON  := flow/common/kit.tcl flow/common/asap7.mk flow/rxe_top/top.tcl '=$(TOOL_VERSIONS)'
TOP_RUN_AT  := FLOW_HOME=$(FLOW_HOME) KIT_DONT_USE='$(KIT_DONT_USE)' TOP_BUILD=$(TOP) ENGINE_VIEWS=$(ENGINE)/views \
               $(OPENROAD) -exit -no_init -threads
TOP_RUN     := $(TOP_RUN_AT) $(TOP_THREADS)

.PHONY: help-top synth-top floorplan-top place-top ir-sources-top check-ir-sources-top clean-top

help-top:
	@echo "synth-top         synthesize rxe_top with the engines as hardened blocks"
	@echo "floorplan-top     outline, partitions, SRAMs, pins, taps, scan swap and power grid"
	@echo "place-top         global and detailed placement with the placed timing report"
	@echo "ir-sources-top    rewrite flow/rxe_top/ir_sources.toml from the power grid"
	@echo "cts-top           clock trees, SRAM clock buffers, setup and hold repair"
	@echo "groute-top        global route with setup and hold repair"
	@echo "route-top         antenna repair and detailed route"
	@echo "eco-top           extraction, repairs and reroute, hold repair on the extraction, threshold swap"
	@echo "final-top         fill, final database, netlist, parasitics, GDS and picture"
	@echo "handoff           hand-off sets of the frozen and the ECO databases of both levels"
	@echo "handoff-frozen    GDS, netlist, SPEF, SDC, pin order and limits from the frozen databases"
	@echo "handoff-eco       the same of the late kit update ECO databases"

synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/2_3_pdn.odb
place-top:     $(TOP)/3_3_placed.odb $(TOP)/3_3_placed_func.rpt $(TOP)/3_3_placed_shift.rpt check-ir-sources-top

clean-top:
	rm -rf $(TOP)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
TOP_ORFS        := $(abspath $(TOP)/orfs)
TOP_ORFS_RESULT := $(TOP_ORFS)/results/asap7/rxe_top/base
TOP_ORFS_REPORT := $(TOP_ORFS)/reports/asap7/rxe_top/base

$(TOP)/synth.hash: FORCE
	@flow/common/input_hash.sh $@ $(TOP_JSON) $(TOP_FILES) flow/rxe_top/config.mk flow/rxe_top/synth_blackbox.tcl \
	    flow/common/rxe_clock_gate_icg.sv flow/common/cells_adders_asap7.v $(TOP_SDC) $(TOP_COMMON) \
	    '=$(KIT_DONT_USE)'

$(TOP)/synth.v: $(TOP)/synth.hash
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/rxe_top/config.mk) WORK_HOME=$(TOP_ORFS) \
	    NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(KIT_DONT_USE)' $(TOP_ORFS_RESULT)/1_2_yosys.v
	cp $(TOP_ORFS_REPORT)/synth_stat.txt $(TOP)/reports/synth_stat.txt
	cp $(TOP_ORFS)/logs/asap7/rxe_top/base/1_2_yosys.log $(TOP)/logs/1_2_yosys.log
	cp $(TOP_ORFS_RESULT)/1_2_yosys.v $@

# ---------------------------------------------------------------
# Floorplan, scan swap and power grid
# ---------------------------------------------------------------
# The outline follows the size of the engine's abstract. The engine views
# are hashed as inputs but are not prerequisites, so that the top never
# starts the engine flow: a missing view stops the stamp.
$(TOP)/floorplan.hash: $(TOP)/synth.v FORCE
	@flow/common/input_hash.sh $@ $< $(TOP_VIEWS) flow/rxe_top/floorplan.tcl $(TOP_SDC) $(TOP_COMMON)

$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.hash
	$(TOP_RUN) flow/rxe_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_1_floorplan.log

$(TOP)/scan_swap.hash: $(TOP)/2_1_floorplan.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/scan_swap.tcl $(TOP_COMMON)

$(TOP)/2_2_scan_swap.odb: $(TOP)/scan_swap.hash
	$(TOP_RUN) flow/rxe_top/scan_swap.tcl 2>&1 | tee $(TOP)/logs/2_2_scan_swap.log

$(TOP)/pdn.hash: $(TOP)/2_2_scan_swap.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/pdn.tcl $(TOP_COMMON)

$(TOP)/2_3_pdn.odb: $(TOP)/pdn.hash
	$(TOP_RUN) flow/rxe_top/pdn.tcl 2>&1 | tee $(TOP)/logs/2_3_pdn.log

# ---------------------------------------------------------------
# IR sources for sign-off
# ---------------------------------------------------------------
# The committed copy is compared with the one from the current grid, and a
# stale copy stops place-top.
$(TOP)/ir_sources.toml: $(TOP)/2_3_pdn.odb flow/rxe_top/ir_sources.tcl
	IR_SOURCES=$@ $(TOP_RUN) flow/rxe_top/ir_sources.tcl 2>&1 | tee $(TOP)/logs/ir_sources.log

ir-sources-top: $(TOP)/ir_sources.toml
	cp $< flow/rxe_top/ir_sources.toml

check-ir-sources-top: $(TOP)/ir_sources.toml
	@cmp -s $< flow/rxe_top/ir_sources.toml || \
	    { echo "flow/rxe_top/ir_sources.toml differs from the power grid: run make ir-sources-top"; exit 1; }

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
$(TOP)/global_place.hash: $(TOP)/2_3_pdn.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/global_place.tcl $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON)

$(TOP)/3_1_global_place.odb: $(TOP)/global_place.hash
	$(TOP_RUN) flow/rxe_top/global_place.tcl 2>&1 | tee $(TOP)/logs/3_1_global_place.log

$(TOP)/scan_stitch.hash: $(TOP)/3_1_global_place.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/scan_stitch.tcl $(TOP_COMMON)

$(TOP)/3_2_scan_stitch.odb: $(TOP)/scan_stitch.hash
	$(TOP_RUN) flow/rxe_top/scan_stitch.tcl 2>&1 | tee $(TOP)/logs/3_2_scan_stitch.log

$(TOP)/place.hash: $(TOP)/3_2_scan_stitch.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/place.tcl $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON)

$(TOP)/3_3_placed.odb: $(TOP)/place.hash
	$(TOP_RUN) flow/rxe_top/place.tcl 2>&1 | tee $(TOP)/logs/3_3_place.log

# The placed database timed with each sign-off SDC, one session a mode
$(TOP)/3_3_placed_%.rpt: $(TOP)/3_3_placed.odb constraints/rxe_top_%.sdc flow/rxe_top/timing.tcl
	MODE=$* $(TOP_RUN) flow/rxe_top/timing.tcl 2>&1 | tee $(TOP)/logs/3_3_timing_$*.log

# ---------------------------------------------------------------
# Clock tree and global route
# ---------------------------------------------------------------
.PHONY: cts-top groute-top

cts-top:    $(TOP)/4_cts.odb
groute-top: $(TOP)/5_1_global_route.odb

# Mirroring and the reports run in a session of their own, in which the
# mirroring repeats (flow/rxe_top/cts.tcl, Detailed placement).
$(TOP)/cts.hash: $(TOP)/3_3_placed.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/cts.tcl flow/rxe_top/cts_mirror.tcl $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON)

$(TOP)/4_cts.odb: $(TOP)/cts.hash
	$(TOP_RUN) flow/rxe_top/cts.tcl 2>&1 | tee $(TOP)/logs/4_cts.log
	$(TOP_RUN) flow/rxe_top/cts_mirror.tcl 2>&1 | tee $(TOP)/logs/4_cts_mirror.log

# Global route stops the flow on overflow, so detailed routing starts only
# from a clean global route.
$(TOP)/global_route.hash: $(TOP)/4_cts.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/global_route.tcl $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON)

$(TOP)/5_1_global_route.odb: $(TOP)/global_route.hash
	$(TOP_RUN) flow/rxe_top/global_route.tcl 2>&1 | tee $(TOP)/logs/5_1_global_route.log

# ---------------------------------------------------------------
# Detailed route, ECO and finish
# ---------------------------------------------------------------
.PHONY: route-top eco-top final-top

route-top: $(TOP)/5_2_route.odb
eco-top:   $(TOP)/5_4_vt.odb
final-top: $(TOP)/final.gds $(TOP)/reports/final.png

$(TOP)/route.hash: $(TOP)/5_1_global_route.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/route.tcl $(TOP_VIEWS) $(TOP_COMMON)

$(TOP)/5_2_route.odb: $(TOP)/route.hash
	$(TOP_RUN_AT) $(TOP_ROUTE_THREADS) flow/rxe_top/route.tcl 2>&1 | tee $(TOP)/logs/5_2_route.log

$(TOP)/eco.hash: $(TOP)/5_2_route.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/eco.tcl flow/rxe_top/clock_branch.tcl flow/common/top_closure.tcl \
	    $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON)

$(TOP)/5_3_eco.odb: $(TOP)/eco.hash
	$(TOP_RUN_AT) $(TOP_ECO_THREADS) flow/rxe_top/eco.tcl 2>&1 | tee $(TOP)/logs/5_3_eco.log

# Hold is repaired again on the ECO's extraction, with only the changed
# nets routed again, in passes until the extracted hold meets the target
# (flow/common/hold_loop.sh).
TOP_HOLD_PASSES ?= 4
TOP_CLOSURE     := flow/common/top_closure.tcl flow/common/hold_chains.tcl flow/common/hold_loop.sh

$(TOP)/hold.hash: $(TOP)/5_3_eco.odb FORCE
	@flow/common/input_hash.sh $@ $< $(TOP)/5_3_eco.spef flow/rxe_top/eco_hold.tcl flow/rxe_top/gated_split.tcl $(TOP_CLOSURE) \
	    $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON) '=$(TOP_HOLD_PASSES)'

$(TOP)/5_3_hold.odb: $(TOP)/hold.hash
	flow/common/hold_loop.sh $(TOP_HOLD_PASSES) $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef $(TOP)/5_3_hold \
	    $(TOP)/logs/5_3_hold.log $(TOP)/hold.hash env $(TOP_RUN_AT) $(TOP_ECO_THREADS) flow/rxe_top/eco_hold.tcl

$(TOP)/5_3_hold.spef: $(TOP)/5_3_hold.odb ;

# The threshold swap keeps every cell's layout, so it needs no new route.
$(TOP)/vt.hash: $(TOP)/5_3_hold.odb FORCE
	@flow/common/input_hash.sh $@ $< $(TOP)/5_3_hold.spef flow/rxe_top/eco_vt.tcl flow/common/top_closure.tcl \
	    $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON)

$(TOP)/5_4_vt.odb: $(TOP)/vt.hash
	$(TOP_RUN_AT) $(TOP_ECO_THREADS) flow/rxe_top/eco_vt.tcl 2>&1 | tee $(TOP)/logs/5_4_vt.log

$(TOP)/finish.hash: $(TOP)/5_4_vt.odb FORCE
	@flow/common/input_hash.sh $@ $< flow/rxe_top/finish.tcl $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON)

$(TOP)/final.odb: $(TOP)/finish.hash
	$(TOP_RUN_AT) $(TOP_FINAL_THREADS) flow/rxe_top/finish.tcl 2>&1 | tee $(TOP)/logs/6_final.log

# finish.tcl writes these after the database
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# The engine's GDS is hashed as an input but is not a prerequisite, so
# that the top never starts the engine flow. The technology file is a
# run-time copy whose LEF paths count from the DEF's folder, because
# KLayout drops the vias of a DEF read from elsewhere with only a warning.
# No fakeram macro has a layout in the kit, so their cells stay empty. The
# engine is streamed as an empty cell and merged afterwards, because
# def2stream adds a second copy of every kit cell that the engine's GDS
# also holds.
#
# KLayout joins a short wire end that has its own extension, such as the
# router's ( x y 0 ) points, with the segment before it, and the joined
# path loses the overhang that the database draws at the joint. The DEF
# is streamed from a copy that holds those ends as separate statements,
# and a join still reported in the log stops the rule.
TOP_GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_128x64.lef \
                $(ENGINE)/views/rxe_engine.lef
TOP_GDS_IN   := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/gds.hash: $(TOP)/final.def FORCE
	@flow/common/input_hash.sh $@ $< $(TOP_GDS_LEFS) $(TOP_GDS_IN) $(ENGINE)/final.gds \
	    flow/common/split_wire_ends.py flow/rxe_top/merge_gds.py '=$(TOOL_VERSIONS)'

$(TOP)/final.gds: $(TOP)/gds.hash
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	    --output $(TOP)/klayout.lyt --reference-dir $(TOP) --lef-files $(TOP_GDS_LEFS)
	$(PYTHON) flow/common/split_wire_ends.py $(TOP)/final.def $(TOP)/final_stream.def $(TOP_GDS_LEFS) \
	    2>&1 | tee $(TOP)/logs/6_gds.log
	GDS_ALLOW_EMPTY='fakeram.*|rxe_engine' klayout -zz -rd design_name=rxe_top \
	    -rd in_def=$(TOP)/final_stream.def -rd in_files="$(TOP_GDS_IN)" \
	    -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$(TOP)/final_shell.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(TOP)/logs/6_gds.log
	awk '/Joining path/ { joined = 1; print } END { exit joined }' $(TOP)/logs/6_gds.log
	klayout -zz -rd top_gds=$(TOP)/final_shell.gds -rd engine_gds=$(ENGINE)/final.gds \
	    -rd out_gds=$@ -r flow/rxe_top/merge_gds.py 2>&1 | tee -a $(TOP)/logs/6_gds.log

$(TOP)/reports/final.png: $(TOP)/final.gds flow/rxe_engine/layout_image.py
	klayout -zz -rd gds=$< -rd layers=$(KIT_DIR)/KLayout/asap7.lyp -rd image=$@ \
	    -rd metals="2 3 4 5 6 7" -r flow/rxe_engine/layout_image.py 2>&1 | tee $(TOP)/logs/6_image.log

# The engine SRAMs are drawn from the engine cell, and are listed first
# so that every kind keeps its colour in both pictures.
$(TOP)/reports/floorplan.png: $(TOP)/final.gds $(TOP)/final.def flow/common/floorplan_picture.py
	klayout -zz -rd gds=$< -rd def=$(TOP)/final.def -rd layers=$(KIT_DIR)/KLayout/asap7.lyp \
	    -rd lefs="$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_128x64,$(KIT_DIR)/lef/$(sram).lef)" \
	    -rd partitions=rxe_engine -rd channel_label=spine -rd quarter_label=hub \
	    -rd metals="2 3 4 5 6 7" -rd image=$@ -r flow/common/floorplan_picture.py 2>&1 | tee $(TOP)/logs/6_floorplan.log
