# ---------------------------------------------------------------
# rxe_engine_flow.sdc  Engine constraints for synthesis and layout
# ---------------------------------------------------------------

# ===============================================================
# Clock
# ===============================================================
# Functional period with scan_en left free, so that repair sees the
# functional paths and the shift paths in one session.
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===============================================================
# Ports
# ===============================================================
source [file join [file dirname [info script]] rxe_engine_ports.sdc]
