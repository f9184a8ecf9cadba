# ---------------------------------------------------------------
# rxe_engine_shift.sdc  Engine constraints, scan shift mode
# ---------------------------------------------------------------

# ===============================================================
# Clock
# ===============================================================
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===============================================================
# Mode
# ===============================================================
# Shift holds scan_en high, which selects the scan input of every flop and
# opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ===============================================================
# Ports
# ===============================================================
source [file join [file dirname [info script]] rxe_engine_ports.sdc]
