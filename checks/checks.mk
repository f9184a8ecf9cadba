# ---------------------------------------------------------------
# checks.mk  Project checks beyond the sign-off command
# ---------------------------------------------------------------

CHECK_RUN    := openroad -python -no_splash -exit
CHECK_BUILD  := build/checks
CHECK_CASES  := tests/cases/checks
CHECK_EXPECT := checks/expect_fail.sh

# The log is written first and shown after, so that the check's own exit
# status reaches make whatever shell runs the recipe.
check_logged = $(2) > $(1) 2>&1 && status=0 || status=$$?; cat $(1); exit $$status

# ===============================================================
# Inputs
# ===============================================================
CHECK_ENGINE_DIR    ?= build/rxe_engine
CHECK_ENGINE_SYNTH  ?= $(CHECK_ENGINE_DIR)/synth.v
CHECK_ENGINE_GLOBAL ?= $(CHECK_ENGINE_DIR)/3_2_scan_stitch.odb
CHECK_ENGINE_PLACED ?= $(CHECK_ENGINE_DIR)/3_3_placed.odb
CHECK_ENGINE_FINAL  ?= $(CHECK_ENGINE_PLACED)
CHECK_ENGINE_CONFIG ?= flow/rxe_engine/engine.tcl

CHECK_TOP_DIR    ?= build/rxe_top
CHECK_TOP_SYNTH  ?= $(CHECK_TOP_DIR)/synth.v
CHECK_TOP_PLACED ?= $(CHECK_TOP_DIR)/3_3_placed.odb
CHECK_TOP_FINAL  ?= $(CHECK_TOP_PLACED)
CHECK_TOP_CONFIG ?= flow/rxe_top/top.tcl

FORCE:

.PHONY: checks checks-engine checks-top check-selftest \
        check-floorplan-engine check-floorplan-engine-global check-floorplan-top check-vt \
        check-banned-engine check-banned-top check-scan-engine check-scan-top

checks: checks-engine checks-top check-vt

checks-engine: check-floorplan-engine check-banned-engine check-scan-engine

checks-top: check-floorplan-top check-banned-top check-scan-top

# ===============================================================
# Floorplan and scan targets
# ===============================================================
check-floorplan-engine:
	@mkdir -p $(CHECK_BUILD)
	$(call check_logged,$(CHECK_BUILD)/floorplan_engine.log, \
	    $(CHECK_RUN) checks/floorplan.py $(CHECK_ENGINE_PLACED) --stage detailed \
	    --config $(CHECK_ENGINE_CONFIG) --synth $(CHECK_ENGINE_SYNTH))

# CI stops at the stitched global placement.
check-floorplan-engine-global:
	@mkdir -p $(CHECK_BUILD)
	$(call check_logged,$(CHECK_BUILD)/floorplan_engine_global.log, \
	    $(CHECK_RUN) checks/floorplan.py $(CHECK_ENGINE_GLOBAL) --stage global \
	    --config $(CHECK_ENGINE_CONFIG) --synth $(CHECK_ENGINE_SYNTH))

check-floorplan-top:
	@mkdir -p $(CHECK_BUILD)
	$(call check_logged,$(CHECK_BUILD)/floorplan_top.log, \
	    $(CHECK_RUN) checks/floorplan.py $(CHECK_TOP_PLACED) --stage detailed \
	    --config $(CHECK_TOP_CONFIG))

# ===============================================================
# Cells
# ===============================================================
check-vt:
	@mkdir -p $(CHECK_BUILD)
	$(call check_logged,$(CHECK_BUILD)/vt_share.log, \
	    $(CHECK_RUN) checks/vt_share.py $(CHECK_TOP_FINAL) $(CHECK_ENGINE_FINAL))

check-banned-engine:
	@mkdir -p $(CHECK_BUILD)
	$(call check_logged,$(CHECK_BUILD)/banned_engine_synth.log, \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_ENGINE_SYNTH))
	$(call check_logged,$(CHECK_BUILD)/banned_engine_final.log, \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_ENGINE_FINAL))

check-banned-top:
	@mkdir -p $(CHECK_BUILD)
	$(call check_logged,$(CHECK_BUILD)/banned_top_synth.log, \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_TOP_SYNTH))
	$(call check_logged,$(CHECK_BUILD)/banned_top_final.log, \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_TOP_FINAL))

# ===============================================================
# Scan shift
# ===============================================================
$(CHECK_BUILD)/netlists/rxe_engine.v: FORCE
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_ENGINE_FINAL) CHECK_NETLIST=$@ openroad -no_init -exit checks/write_netlist.tcl

$(CHECK_BUILD)/netlists/rxe_top.v: FORCE
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_TOP_FINAL) CHECK_NETLIST=$@ openroad -no_init -exit checks/write_netlist.tcl

check-scan-engine: $(CHECK_BUILD)/netlists/rxe_engine.v
	$(call check_logged,$(CHECK_BUILD)/scan_engine.log, \
	    $(CHECK_RUN) checks/scan_shift.py $< --work $(CHECK_BUILD)/scan_shift)

check-scan-top: $(CHECK_BUILD)/netlists/rxe_top.v $(CHECK_BUILD)/netlists/rxe_engine.v
	$(call check_logged,$(CHECK_BUILD)/scan_top.log, \
	    $(CHECK_RUN) checks/scan_shift.py $^ --top rxe_top --work $(CHECK_BUILD)/scan_shift)

# ===============================================================
# Self-test on bad inputs
# ===============================================================
# Each check runs on an input that it must reject, and passes here only
# if it exits non-zero with the messages listed.
CHECK_SELF := $(CHECK_BUILD)/selftest
CHECK_FP   := $(CHECK_CASES)/floorplan

check-selftest:
	@rm -rf $(CHECK_SELF)
	@status=0; \
	$(CHECK_EXPECT) $(CHECK_SELF)/vt_share_engine.log \
	    'FAIL +rxe_engine slvt_share +SLVT 1 of 3 = 33.3%' 'CHECK vt_share FAIL' -- \
	    $(CHECK_RUN) checks/vt_share.py $(CHECK_CASES)/vt_share/top_rvt.v \
	    $(CHECK_CASES)/vt_share/engine_slvt_heavy.v || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/vt_share_missing_level.log \
	    'FAIL +block +rxe_top holds rxe_engine, which was not given' 'CHECK vt_share FAIL' -- \
	    $(CHECK_RUN) checks/vt_share.py $(CHECK_CASES)/vt_share/top_rvt.v || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/vt_share_unparsed.log \
	    'FAIL +error +NetlistError: .*unparsed' 'CHECK vt_share FAIL' -- \
	    $(CHECK_RUN) checks/vt_share.py $(CHECK_CASES)/vt_share/unparsed.v || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/vt_share_missing_file.log \
	    'FAIL +error +CheckError: missing input' 'CHECK vt_share FAIL' -- \
	    $(CHECK_RUN) checks/vt_share.py $(CHECK_CASES)/vt_share/absent.odb || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/banned_cells.log \
	    'INFO +rxe_engine HAxp5 +1 instances' 'FAIL +rxe_engine HB1xp67_ASAP7_75t_R' \
	    'FAIL +rxe_engine FILLERxp5_ASAP7_75t_R' 'FAIL +rxe_engine NAND2xp33_ASAP7_75t_R' \
	    'FAIL +rxe_engine banned +6 instances' 'CHECK banned_cells FAIL' -- \
	    $(CHECK_RUN) checks/banned_cells.py $(CHECK_CASES)/banned_cells/banned.v || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/floorplan_engine.log \
	    'FAIL +aspect_ratio +3.00:1' 'FAIL +utilization' 'FAIL +pins south .*wrong: clk' \
	    'FAIL +macro forward_bank0 .*pins face west' 'FAIL +macro history' \
	    'FAIL +keepout u_forward/u_bank0/u_macro' 'FAIL +routing layer signal +M7' \
	    'FAIL +chain count +2 \(target 4\)' 'FAIL +flops on chains .*u_store/state_q\[1\]' \
	    'CHECK floorplan FAIL' -- \
	    $(CHECK_RUN) checks/floorplan.py $(CHECK_FP)/engine_bad.def --stage detailed \
	    --config $(CHECK_FP)/config_bad.tcl --synth $(CHECK_FP)/engine_synth_bad.v || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/floorplan_top.log \
	    'FAIL +channel u_engine1 u_engine3 +63.00 um' 'FAIL +pins west' 'FAIL +pins east below notch' \
	    'FAIL +macro engine2 .*R0 \(target MX\)' 'FAIL +macro engine3 .*not inside' \
	    'FAIL +notch rows' 'FAIL +notch routing' 'FAIL +notch empty .*u_stray' \
	    'FAIL +routing layer signal +M8' 'FAIL +partition chains +1 of 16' \
	    'FAIL +chain ends +ends on u_table_load/u_go_sync/first_stage\[0\]' 'CHECK floorplan FAIL' -- \
	    $(CHECK_RUN) checks/floorplan.py $(CHECK_FP)/top_bad.def --stage detailed \
	    --config $(CHECK_FP)/config_top_bad.mk --lef $(CHECK_FP)/rxe_engine_abstract.lef || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/scan_shift.log \
	    'FAIL +chain 0 +19 bits out after 3 flops, 19 wrong' 'PASS +chain 1' 'SCAN FAIL' -- \
	    $(CHECK_RUN) checks/scan_shift.py $(CHECK_CASES)/scan_shift/gate_tied.v \
	    --work $(CHECK_SELF)/scan_shift || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/hold_loop_unmet.log \
	    'pass 3: extracted hold 6.90 ps, target met 0' 'hold 6.90 ps is under the target after 3 passes' -- \
	    env FAKE_HOLDS='-2.40 4.00 6.90' $(HOLD_LOOP_CASE) || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/hold_loop_no_status.log \
	    'pass 1 wrote no status file' -- \
	    env FAKE_HOLDS='8.00' FAKE_STATUS=none $(HOLD_LOOP_CASE) || status=1; \
	$(CHECK_EXPECT) $(CHECK_SELF)/hold_loop_unread.log \
	    'no met line read' -- \
	    env FAKE_HOLDS='8.00' FAKE_STATUS=nomet $(HOLD_LOOP_CASE) || status=1; \
	if env FAKE_HOLDS='-2.40 7.20 9.00' $(HOLD_LOOP_CASE) > $(CHECK_SELF)/hold_loop_met.log 2>&1 \
	    && grep -qx 'database of pass 2' $(CHECK_SELF)/hold_loop/hold.odb \
	    && grep -qx 'met 1' $(CHECK_SELF)/hold_loop/hold.status \
	    && ! grep -q 'pass 3' $(CHECK_SELF)/hold_loop_met.log; then \
	    echo "SELFTEST hold_loop_met PASS (pass 2 taken)"; \
	else \
	    echo "SELFTEST hold_loop_met FAIL"; status=1; \
	fi; \
	if env FAKE_HOLDS='-2.40 7.20 9.00' FAKE_STATUS=none $(HOLD_LOOP_AGAIN) stage-a \
	        > $(CHECK_SELF)/hold_loop_reused.log 2>&1 \
	    && grep -q 'pass 2: files of an earlier run of the same inputs taken' $(CHECK_SELF)/hold_loop_reused.log \
	    && grep -qx 'database of pass 2' $(CHECK_SELF)/hold_loop/hold.odb; then \
	    echo "SELFTEST hold_loop_reused PASS (passes 1 and 2 taken, none run)"; \
	else \
	    echo "SELFTEST hold_loop_reused FAIL"; status=1; \
	fi; \
	$(CHECK_EXPECT) $(CHECK_SELF)/hold_loop_new_hash.log \
	    'pass 1 wrote no status file' -- \
	    env FAKE_HOLDS='-2.40 7.20 9.00' FAKE_STATUS=none $(HOLD_LOOP_AGAIN) stage-b || status=1; \
	exit $$status

# The hold loop driven by a stand-in pass, each case in a fresh folder
HOLD_LOOP_CASE = bash -c 'rm -rf $(CHECK_SELF)/hold_loop && mkdir -p $(CHECK_SELF)/hold_loop && \
    echo stage-a > $(CHECK_SELF)/hold_loop/hold.hash && $(HOLD_LOOP_RUN)'
# The same loop again on the folder that a case left, with the stage hash
# given as the first argument
HOLD_LOOP_AGAIN = bash -c 'echo $$0 > $(CHECK_SELF)/hold_loop/hold.hash && $(HOLD_LOOP_RUN)'
HOLD_LOOP_RUN = exec flow/common/hold_loop.sh 3 $(CHECK_CASES)/hold_loop/start.odb $(CHECK_CASES)/hold_loop/start.spef \
    $(CHECK_SELF)/hold_loop/hold $(CHECK_SELF)/hold_loop/hold.log $(CHECK_SELF)/hold_loop/hold.hash \
    $(CHECK_CASES)/hold_loop/fake_pass.sh
