# ---------------------------------------------------------------
# cts_mirror.tcl  Top mirroring and clock tree reports
# ---------------------------------------------------------------
# The clock tree stage's second session (cts.tcl, Detailed placement):
# mirroring on the legalized database, then the stage's reports.

source [file join [file dirname [info script]] top.tcl]

set ::clock_tree_built 1
open_top 4_1_cts_legal.odb {SS FF}
set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

# ===============================================================
# Mirroring
# ===============================================================
optimize_mirroring
check_placement -verbose

# ===============================================================
# Reports
# ===============================================================
estimate_parasitics -placement

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/4_cts_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/4_cts_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/4_cts_hold_SS.rpt
report_tns > $reports/4_cts_slack.rpt
report_wns >> $reports/4_cts_slack.rpt
report_worst_slack -max >> $reports/4_cts_slack.rpt
report_worst_slack -min >> $reports/4_cts_slack.rpt
report_clock_skew -setup -scenes SS > $reports/4_cts_skew.rpt
report_clock_skew -hold  -scenes FF >> $reports/4_cts_skew.rpt
report_clock_skew -setup -scenes SS -include_internal_latency >> $reports/4_cts_skew.rpt
report_clock_skew -hold  -scenes FF -include_internal_latency >> $reports/4_cts_skew.rpt

# Partition clock pins against the top's registers
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    report_checks -path_delay max -scenes SS -to [get_pins $engine/feed_*] \
        -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} > $reports/4_cts_feed_${engine}_SS.rpt
    report_checks -path_delay min -scenes FF -to [get_pins $engine/feed_*] \
        -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} > $reports/4_cts_feed_${engine}_FF.rpt
    report_checks -path_delay max -scenes SS -from [get_pins $engine/match_*] \
        -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} > $reports/4_cts_match_${engine}_SS.rpt
}

report_design_area

# Cells by kind, partitions, SRAMs and taps left out
set kinds {}
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match delaybuf* $name]} {
        dict incr kinds "clock tree $master"
    } elseif {[string match SDFH* $master]} {
        dict incr kinds "scan flop"
    }
    dict incr kinds "Vt [lindex [split $master _] end]"
}
set summary [open $reports/4_cts_cells.rpt w]
puts $summary [format "%-40s %8d" "cells" $cells]
foreach kind [lsort [dict keys $kinds]] {
    puts $summary [format "%-40s %8d" $kind [dict get $kinds $kind]]
}
close $summary

write_db $top_build/4_cts.odb
