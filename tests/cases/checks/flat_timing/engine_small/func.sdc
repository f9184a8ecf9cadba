# ---------------------------------------------------------------
# func.sdc  Two-flop engine, budgets from the mean arrival
# ---------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 600 [get_ports feed_valid]
set_input_delay  {*}$outside -min 0   [get_ports feed_valid]
set_output_delay {*}$outside -max 600 [get_ports match_valid]
set_output_delay {*}$outside -min 0   [get_ports match_valid]
