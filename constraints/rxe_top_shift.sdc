# ---------------------------------------------------------------
# rxe_top_shift.sdc  rxe_top constraints, scan shift mode
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================
# The tester drives both clocks in phase during shift. They are timed
# together, which times the lockup latches between the domains.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===============================================================
# Mode
# ===============================================================
# scan_en high selects the scan input of every flop and opens every clock
# gate.
set_case_analysis 1 [get_ports scan_en]
# scan_mode high bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets high through shift. An edge there would
# only reach the synchronizer flops, which are on no chain.
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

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
# Ports on clk
# ===============================================================
# Every port gets 40% of the shift period each way.
set core [at_mean_arrival clk]

set core_in [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tuser[*] in_tvalid res_ready scan_in[*] rst_n}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in

set core_out [get_ports {in_tready res_data[*] res_last res_valid scan_out[0] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ===============================================================
# Ports on pclk
# ===============================================================
set apb [at_mean_arrival pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in

set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# Chains 1 to 5 end on pclk flops behind their lockup latches, so their
# scan outputs are launched by pclk and counted from its tree. Against the
# clk tree, which arrives about 0.4 ns later at SS, their hold read -0.20 ns
# (run top-eco-5).
set apb_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$apb -max 4000 $apb_scan_out
set_output_delay {*}$apb -min 0    $apb_scan_out

# ===============================================================
# Crossings from pclk to clk
# ===============================================================
# With scan_en high every flop takes its scan input and every clock gate
# is open, so the functional crossings from the APB side capture nothing
# during shift, and the clk tree arrives 0.5 ns after the pclk tree (run
# top-route-1). Their hold is left out here and their bound is timed in the
# func mode. The chains cross the other way, from clk to pclk through
# lockup latches on clk, and keep both checks.
set apb_crossing [get_cells {u_apb_regs/load_kind* u_apb_regs/load_addr* u_apb_regs/load_data* u_apb_regs/ctrl_pause* u_table_load/request_q* u_table_load/request_kind_q*}]
set_false_path -hold -from $apb_crossing -to [get_clocks clk]
