# ---------------------------------------------------------------
# asap7.mk  ASAP7 kit settings shared by every level
# ---------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
PYTHON    ?= python3

# ===============================================================
# Cells kept out of synthesis and repair
# ===============================================================
# The sub-x1 drives (xp33, xp5, xp67) and the HB hold cells are banned by the
# late kit update. DFFHQx4 has no scan twin. SDF and ICG cells are placed only
# by the scan swap and the clock-gate wrapper. ORFS overwrites this list from
# the platform, so it is passed on make's command line.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* HB1x* HB2x* HB3x* HB4x* DFFHQx4_ASAP7* SDF* ICG*

# ===============================================================
# Tools
# ===============================================================
OPENROAD ?= openroad
YOSYS    ?= yosys
TOOL_VERSIONS := $(shell $(OPENROAD) -version 2>/dev/null) $(shell $(YOSYS) -V 2>/dev/null)
