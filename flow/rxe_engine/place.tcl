# ---------------------------------------------------------------
# place.tcl  Engine repair, detailed placement and timing
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

open_engine 3_2_scan_stitch.odb {SS FF}

set block   [ord::get_db_block]
set reports $engine_build/reports
file mkdir $reports

# ===============================================================
# Repair
# ===============================================================
# Repair buffers stay RVT here. SLVT is kept for timing repair after the
# clock tree, where the share is counted.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}

estimate_parasitics -placement
buffer_ports -outputs
repair_design

connect_supplies

# ===============================================================
# Detailed placement
# ===============================================================
detailed_placement
optimize_mirroring
check_placement -verbose

# ===============================================================
# Reports
# ===============================================================
estimate_parasitics -placement

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/3_3_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/3_3_hold_FF.rpt
report_tns > $reports/3_3_slack.rpt
report_wns >> $reports/3_3_slack.rpt
report_worst_slack -max >> $reports/3_3_slack.rpt
report_worst_slack -min >> $reports/3_3_slack.rpt

# DFA loop of each pass
foreach pass {forward reverse} {
    set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128 && full_name =~ *${pass}*"]
    report_checks -path_delay max -scenes SS \
        -through [get_pins -of_objects $banks -filter "direction == output"] \
        -to [get_pins -of_objects $banks -filter "name =~ addr_in*"] \
        -fields {slew capacitance fanout input_pin} > $reports/3_3_loop_${pass}_SS.rpt
}

report_design_area

# Cells by module and threshold voltage, taps left out
set by_module {}
set by_vt {}
set cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match SDFH* $master]} {
        incr flops
    }
    set path [split [$inst getName] /]
    dict incr by_module [expr {[llength $path] > 1 ? [lindex $path 0] : "top level"}]
    dict incr by_vt [lindex [split $master _] end]
}
set summary [open $reports/3_3_cells.rpt w]
puts $summary [format "%-32s %8d" "cells" $cells]
puts $summary [format "%-32s %8d" "scan flops" $flops]
dict for {vt count} $by_vt {
    puts $summary [format "%-32s %8d  %5.1f%%" "Vt $vt" $count [expr {100.0 * $count / $cells}]]
}
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $by_module] {
    if {$count >= 20} {
        puts $summary [format "%-32s %8d" $module $count]
    }
}
close $summary

write_db $engine_build/3_3_placed.odb
