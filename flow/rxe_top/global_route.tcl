# ---------------------------------------------------------------
# global_route.tcl  Top global route and repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

set ::clock_tree_built 1
open_top 4_cts.odb {SS FF}
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}

set block   [ord::get_db_block]
set reports $top_build/reports

# ===============================================================
# Layer adjustments
# ===============================================================
# The engine's settings, with M7 added. The first global route of the top
# had no overflow with them and used under 15% of any layer, because the
# partitions hold most of the logic.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

# ===============================================================
# Global route
# ===============================================================
# Without -allow_congestion an overflow stops the stage here.
pin_access
global_route -congestion_iterations 30 \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_slack_pre_repair.rpt
report_worst_slack -min >> $reports/5_1_slack_pre_repair.rpt

# ===============================================================
# Repair
# ===============================================================
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
# Hold buffers only where 40 ps of setup slack is left (clock tree stage)
hold_input_stems 1
repair_timing -hold -hold_margin 10 -setup_margin 40 -max_buffer_percent 15
hold_input_stems 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_post_repair.rpt

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ===============================================================
# Reports
# ===============================================================
estimate_parasitics -global_routing

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_1_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_1_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_1_hold_SS.rpt
report_tns > $reports/5_1_slack.rpt
report_wns >> $reports/5_1_slack.rpt
report_worst_slack -max >> $reports/5_1_slack.rpt
report_worst_slack -min >> $reports/5_1_slack.rpt
report_clock_skew -setup -scenes SS -include_internal_latency > $reports/5_1_skew.rpt
report_clock_skew -hold  -scenes FF -include_internal_latency >> $reports/5_1_skew.rpt

set summary [open $reports/5_1_cells.rpt w]
puts $summary [format "%-40s %8d" "hold buffers" [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {(^|/)hold\d+$}]]]
close $summary

report_design_area

write_db $top_build/5_1_global_route.odb
