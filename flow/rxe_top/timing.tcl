# ---------------------------------------------------------------
# timing.tcl  Placed timing of one mode at SS
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

# The sign-off SDC of the mode is read here, where the flow reads its own.
# In functional mode scan_en is held low, so the shift paths that the flow
# times at the core period drop out.
set mode $::env(MODE)

read_top_libs SS
read_db $top_build/3_3_placed.odb
read_sdc constraints/rxe_top_$mode.sdc
set_kit_parasitics
set_grid_resistance
estimate_parasitics -placement

set report $top_build/3_3_placed_$mode.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "Mode $mode at SS: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst setup slack"
