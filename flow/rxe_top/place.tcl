# ---------------------------------------------------------------
# place.tcl  Top repair, detailed placement and timing
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

open_top 3_2_scan_stitch.odb {SS FF}

set block   [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

# ===============================================================
# Repair
# ===============================================================
# The output stage registers, held in the spine during global placement,
# are released.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] &&
        ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Repair buffers stay RVT here, as in the engine.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}

estimate_parasitics -placement
buffer_ports -outputs
repair_design

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ===============================================================
# Detailed placement
# ===============================================================
detailed_placement
optimize_mirroring
check_placement -verbose

# ===============================================================
# Timing
# ===============================================================
estimate_parasitics -placement

set timing $top_build/3_3_placed_flow.rpt
report_tns -digits 1 > $timing
report_wns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} >> $timing

report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/3_3_hold_FF.rpt

# Feed bus to each partition, and record words back to the merge
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    report_checks -path_delay max -scenes SS -to [get_pins $engine/feed_*] \
        -fields {slew capacitance fanout input_pin} > $reports/3_3_feed_$engine.rpt
    report_checks -path_delay max -scenes SS -from [get_pins $engine/match_*] \
        -fields {slew capacitance fanout input_pin} > $reports/3_3_match_$engine.rpt
}

# ===============================================================
# Cells
# ===============================================================
# The top's own logic, by module and threshold voltage. Partitions, SRAMs
# and taps are left out.
set dbu [$block getDbUnitsPerMicron]
set by_module {}
set by_vt {}
set cells 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    if {[string match SDFH* $master]} {
        incr flops
    }
    dict incr by_module [lindex [split [$inst getName] /] 0]
    dict incr by_vt [lindex [split $master _] end]
}
set summary [open $reports/3_3_cells.rpt w]
puts $summary [format "%-32s %8d" "cells" $cells]
puts $summary [format "%-32s %8d" "scan flops" $flops]
puts $summary [format "%-32s %8.0f" "cell area um2" $area]
dict for {vt count} $by_vt {
    puts $summary [format "%-32s %8d  %5.1f%%" "Vt $vt" $count [expr {100.0 * $count / $cells}]]
}
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $by_module] {
    if {$count >= 20} {
        puts $summary [format "%-32s %8d" $module $count]
    }
}
close $summary

write_db $top_build/3_3_placed.odb
