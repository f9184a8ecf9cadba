# ---------------------------------------------------------------
# top_before.tcl  Frozen top extracted with the updated kit
# ---------------------------------------------------------------

source [file join [file dirname [info script]] eco_top.tcl]

set ::clock_tree_built 1
open_eco_top $top_build/final.odb {SS FF}

set reports $eco_build/reports
file mkdir $reports
set summary [list [slack_header]]

# ===============================================================
# Frozen parasitics
# ===============================================================
foreach corner {SS FF} {
    read_spef -corner $corner $top_build/final.spef
}
read_top_sdc
lappend summary [slack_lines "frozen, kit capacitance" {SS FF}]

# ===============================================================
# New capacitance
# ===============================================================
# Extraction drops the router's patches from the block in memory, so it
# runs in a session of its own and the ECO reads the SPEF.
extract_eco $eco_build/before.spef {SS FF}
read_top_sdc
lappend summary [slack_lines "frozen, new capacitance" {SS FF}]

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/before_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/before_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/before_hold_SS.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/before_electrical.rpt

set file [open $reports/before_slack.rpt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
