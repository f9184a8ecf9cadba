# ---------------------------------------------------------------
# rxe_engine_func.sdc  Engine constraints, functional mode
# ---------------------------------------------------------------

# ===============================================================
# Clock
# ===============================================================
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===============================================================
# Mode
# ===============================================================
# Shift is off in functional operation, which leaves the scan inputs of
# every flop and the test enables of the clock gates untimed.
set_case_analysis 0 [get_ports scan_en]

# ===============================================================
# Ports
# ===============================================================
source [file join [file dirname [info script]] rxe_engine_ports.sdc]
