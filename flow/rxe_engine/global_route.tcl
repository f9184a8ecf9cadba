# ---------------------------------------------------------------
# global_route.tcl  Engine global route and repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]
source [file join [file dirname [info script]] loop.tcl]

set ::clock_tree_built 1
open_engine 4_cts.odb {SS FF}
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}

set block   [ord::get_db_block]
set reports $engine_build/reports

# ===============================================================
# Layer adjustments
# ===============================================================
# With the stock 25% on every layer the first global route had no
# overflow, and used 26% of M2, 37% of M3 and under 10% of M4 to M6. M2
# and M3 carry every cell pin's access, so more of them is kept back and
# the long nets go up to the nearly empty M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25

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
# The DFA loop nets are held during hold repair, as after the tree.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20

set loop_nets [dfa_loop_nets $block]
foreach net $loop_nets {
    $net setDoNotTouch 1
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 15
foreach net $loop_nets {
    $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_post_repair.rpt
connect_supplies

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

set summary [open $reports/5_1_cells.rpt w]
puts $summary [format "%-40s %8d" "hold buffers" [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {(^|/)hold\d+$}]]]
puts $summary [format "%-40s %8d" "hold buffers on the DFA loop" [loop_hold_buffers $block]]
close $summary

report_design_area

write_db $engine_build/5_1_global_route.odb
