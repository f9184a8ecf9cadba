# ---------------------------------------------------------------
# flat.mk  Flat timing of rxe_top with its engine copies
# ---------------------------------------------------------------

FLAT_DESIGN     ?= rxe_top
FLAT_TOP_OUT    ?= build/signoff/rxe_top
FLAT_ENGINE_OUT ?= build/signoff/rxe_engine
FLAT_CORNERS    ?= SS FF
FLAT_MODES      ?= func shift
FLAT_BUILD      ?= build/flat
FLAT_TIMEOUT    ?= 1800
FLAT_CASES      := tests/cases/checks/flat_timing
FLAT_CHECK      := env FLOW_HOME=$(FLOW_HOME) python3 checks/flat_timing.py

.PHONY: flat-timing check-selftest-flat

# ===============================================================
# Flat timing
# ===============================================================
# Sessions run one after another with two threads each, one corner and
# one mode per session.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	$(FLAT_CHECK) --design $(FLAT_DESIGN) --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	    --top-out $(FLAT_TOP_OUT) --engine-out $(FLAT_ENGINE_OUT) \
	    --work $(FLAT_BUILD) --timeout $(FLAT_TIMEOUT) --threads 2 \
	    > $(FLAT_BUILD)/$(FLAT_DESIGN).log 2>&1 && status=0 || status=$$?; \
	cat $(FLAT_BUILD)/$(FLAT_DESIGN).log; exit $$status

# ===============================================================
# Self-test on bad inputs
# ===============================================================
FLAT_SELF := $(FLAT_BUILD)/selftest

check-selftest-flat:
	@rm -rf $(FLAT_SELF)
	@status=0; \
	checks/expect_fail.sh $(FLAT_SELF)/negative_slack.log \
	    'FAIL +rxe_engine SS func setup +-12.4 ps' 'FAIL +rxe_engine SS func setup tns +-31.7 ps, 4 failing' \
	    'FAIL +rxe_engine SS func crossing rxe_engine input hold +-3.1 ps' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --parse $(FLAT_CASES)/negative_slack.txt || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/truncated.log \
	    'FAIL +error +CheckError: .*report truncated' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --parse $(FLAT_CASES)/truncated.txt || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/unparsed.log \
	    "FAIL +error +CheckError: .*line 9: unparsed 'crossing rxe_engine output setup slack 233,3" \
	    'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --parse $(FLAT_CASES)/unparsed.txt || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/missing_section.log \
	    'FAIL +rxe_engine SS func inside rxe_engine hold section missing' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --parse $(FLAT_CASES)/missing_section.txt || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/missing_loop.log \
	    'FAIL +rxe_engine SS func DFA loop +section missing' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --parse $(FLAT_CASES)/missing_loop.txt || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/reference_in_partition.log \
	    'FAIL +rxe_top SS func reference clk +mean .*, inside u_engine2' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --parse $(FLAT_CASES)/reference_in_partition.txt || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/missing_report.log \
	    'FAIL +error +CheckError: missing input .*absent.txt' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --parse $(FLAT_CASES)/absent.txt || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/missing_spef.log \
	    'FAIL +rxe_engine SS func inputs +missing .*engine_no_spef/parasitics/SS.spef' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --design rxe_engine --corners SS --modes func \
	    --engine-out $(FLAT_CASES)/engine_no_spef --work $(FLAT_SELF)/no_spef || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/empty_spef.log \
	    'FAIL +rxe_engine SS func inputs +no D_NET in .*engine_empty_spef/parasitics/SS.spef' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --design rxe_engine --corners SS --modes func \
	    --engine-out $(FLAT_CASES)/engine_empty_spef --work $(FLAT_SELF)/empty_spef || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/missing_top.log \
	    'FAIL +rxe_top FF shift inputs +missing .*absent_top/layout/final.v' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --design rxe_top --corners FF --modes shift \
	    --top-out $(FLAT_CASES)/absent_top --engine-out $(FLAT_ENGINE_OUT) \
	    --work $(FLAT_SELF)/no_top || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/crash.log \
	    'FAIL +rxe_engine SS func session +exit 1: FLAT-ERROR' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --design rxe_engine --corners SS --modes func \
	    --engine-out $(FLAT_CASES)/engine_broken --work $(FLAT_SELF)/crash || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/local_mean.log \
	    'FAIL +rxe_engine SS func session +exit 1: FLAT-ERROR the port budget helper has no' \
	    'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --design rxe_engine --corners SS --modes func \
	    --engine-out $(FLAT_CASES)/engine_small --sdc $(FLAT_CASES)/engine_small/local_mean.sdc \
	    --work $(FLAT_SELF)/local_mean || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/no_tables.log \
	    'FAIL +rxe_engine SS func session +exit 1: FLAT-ERROR no table SRAM pins in u_forward_pass' \
	    'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --design rxe_engine --corners SS --modes func \
	    --engine-out $(FLAT_CASES)/engine_small --sdc $(FLAT_CASES)/engine_small/func.sdc \
	    --work $(FLAT_SELF)/no_tables || status=1; \
	checks/expect_fail.sh $(FLAT_SELF)/timeout.log \
	    'FAIL +rxe_engine SS func session +time-out after 1 s' 'CHECK flat_timing FAIL' -- \
	    $(FLAT_CHECK) --design rxe_engine --corners SS --modes func \
	    --engine-out $(FLAT_CASES)/engine_broken --timeout 1 --work $(FLAT_SELF)/timeout || status=1; \
	exit $$status
