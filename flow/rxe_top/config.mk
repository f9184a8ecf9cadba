# ---------------------------------------------------------------
# config.mk  ORFS synthesis settings of the top level
# ---------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = rxe_top
export PLATFORM    = asap7

# ===============================================================
# Sources
# ===============================================================
# The file list is the one in the design description. rxe_engine is a
# hardened block here: slang reads its units, but elaborates only its ports.
# The clock-gate wrapper is replaced by the version on the kit's ICG cell.
TOP_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/rxe_top.json)

export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/common/rxe_clock_gate.sv,$(TOP_FILES))) \
                          $(PROJECT_ROOT)/flow/common/rxe_clock_gate_icg.sv
export SYNTH_BLACKBOXES = rxe_engine
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/rxe_top/synth_blackbox.tcl
export SDC_FILE         = $(PROJECT_ROOT)/constraints/rxe_top_flow.sdc

# ===============================================================
# Kit
# ===============================================================
# RVT logic from ABC, LVT flops from dfflibmap, as in the engine. The
# engine's SRAM views only declare the macros that its units instantiate.
export CORNER          = WC
export ASAP7_USE_VT    = RVT
export DFF_LIB_FILE    = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDITIONAL_LIBS = $(DFF_LIB_FILE) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# ===============================================================
# Synthesis
# ===============================================================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          = $(PROJECT_ROOT)/flow/common/cells_adders_asap7.v
export ABC_CLOCK_PERIOD_IN_PS  = 1111
