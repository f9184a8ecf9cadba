# ---------------------------------------------------------------
# config_bad.tcl  Routing layers above the partition's limit
# ---------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
