# ---------------------------------------------------------------
# local_mean.sdc  Two-flop engine, mean arrival of its own making
# ---------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]

# Stands in for a port budget helper whose register list the check
# cannot reach.
proc at_mean_arrival {clock} { return [list -clock $clock] }
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 600 [get_ports feed_valid]
set_input_delay  {*}$outside -min 0   [get_ports feed_valid]
set_output_delay {*}$outside -max 600 [get_ports match_valid]
set_output_delay {*}$outside -min 0   [get_ports match_valid]
