# ---------------------------------------------------------------
# rxe_top_func.sdc  rxe_top constraints, functional mode
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================
create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===============================================================
# Mode
# ===============================================================
# scan_mode low keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# scan_en low selects the functional input of every flop. The layout flow
# leaves it free, so that repair also sees the shift paths.
if {![info exists ::rxe_scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ===============================================================
# Derates
# ===============================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# fakeram has a typical view only, and its delays carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ===============================================================
# Drive and load
# ===============================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ===============================================================
# Ingress, clk
# ===============================================================
set core [at_mean_arrival clk]

set ingress_in [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tuser[*] in_tvalid}]
set_input_delay  {*}$core -max 445 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 445 [get_ports in_tready]
set_output_delay {*}$core -min 0   [get_ports in_tready]

# ===============================================================
# Results, clk
# ===============================================================
set results_out [get_ports {res_data[*] res_last res_valid}]
set_output_delay {*}$core -max 555 $results_out
set_output_delay {*}$core -min 0   $results_out
set_input_delay  {*}$core -max 555 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]

# ===============================================================
# Scan, clk
# ===============================================================
# The scan ports carry no functional data. Inputs get the shift budget of
# 40% as a fraction of the core period. scan_out is read only in shift
# mode, where it has 40% of 10 ns; here it keeps 10% of the core period,
# so that the chain tails stay bounded without a false path.
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -max 444 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 111 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

# Five chains end on pclk registers of the APB corner, so their scan_out
# would fall under the one-cycle crossing bound below. It carries no data
# in this mode, so it is bounded like an APB output instead.
set_max_delay 4500 -ignore_clock_latency -from [get_clocks pclk] -to [get_ports {scan_out[*]}]

# ===============================================================
# APB3, pclk
# ===============================================================
set apb [at_mean_arrival pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb -max 4500 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in

set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ===============================================================
# Resets
# ===============================================================
# rst_n is asserted without a clock and released through rxe_reset_sync.
# One core cycle bounds its arrival at the synchronizers and at the gating
# of in_tready and res_valid.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer settles a release near the clock edge, so rst_n has no
# removal bound.
set_false_path -hold -from [get_ports rst_n]

# apb_presetn is asserted without a clock and released through
# rxe_reset_sync on pclk. It is bounded like an APB input.
set_max_delay 4500 -ignore_clock_latency -from [get_ports apb_presetn]
# The synchronizer settles a release near the clock edge, so apb_presetn
# has no removal bound.
set_false_path -hold -from [get_ports apb_presetn]

# ===============================================================
# Crossings between clk and pclk
# ===============================================================
# Load words and commands cross with a request that is synchronized on clk,
# and the word is held until the request is answered. One core cycle bounds
# the skew across the word, well inside the two-flop synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Only the synchronized request decides when the word is taken, so the
# crossing has no hold bound.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status, answers and counter snapshots cross back in the same way, and
# get the same bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Only the synchronized answer decides when the snapshot is taken, so the
# crossing has no hold bound.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
