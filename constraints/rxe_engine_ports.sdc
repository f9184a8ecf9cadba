# ---------------------------------------------------------------
# rxe_engine_ports.sdc  Engine port budgets for every mode
# ---------------------------------------------------------------

# ===============================================================
# Port groups
# ===============================================================
set feed_inputs  [get_ports {rst_n feed_valid feed_kind* feed_context* feed_count* feed_addr* feed_data* match_ready}]
set hub_outputs  [get_ports {stat_credit_valid stat_credit_context* stat_idle stat_scanned match_valid match_last match_data*}]
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# ===============================================================
# Drive and load
# ===============================================================
# Timing views are written with no driving cell, because write_timing_model
# would add its delay to every arc of the view.
if {![info exists ::rxe_timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ===============================================================
# Derates
# ===============================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# fakeram has a typical view only, so its delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_*]

# ===============================================================
# Port delays
# ===============================================================
# Every engine pin is registered on both sides, so a pin path is a register
# in the top, the wire across the top and a register beside the pin here.
# The longest wire runs about 350 um along the spine (u_engine3 to the
# result merge). With BUFx12f repeaters every 100 um on M5 it takes about
# 200 ps at SS, or 300 ps with the launch, the capture setup and the
# uncertainty. The engine side takes about 150 ps (port buffer, a short wire
# and the register). The top gets 60% of the period and the engine 40%,
# which leaves the top about 370 ps and the engine about 290 ps of margin.
# No hold credit is taken from the top: its launch clock-to-output at FF is
# below the port-register skew that it may have against the engine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period  [get_property [get_clocks clk] period]

set_input_delay  {*}$outside -max [expr {0.60 * $period}] $feed_inputs
set_input_delay  {*}$outside -min 0                       $feed_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $hub_outputs
set_output_delay {*}$outside -min 0                       $hub_outputs

# Scan ports get 40% of the period on the outside.
set_input_delay  {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay  {*}$outside -min 0                       $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0                       $scan_outputs
