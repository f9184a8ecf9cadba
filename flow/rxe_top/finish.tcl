# ---------------------------------------------------------------
# finish.tcl  Top fill, final database and parasitics
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]

set ::clock_tree_built 1
open_top 5_4_vt.odb {SS FF}

set block   [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

# ===============================================================
# Fill
# ===============================================================
# The engine's fill. Even gaps take FILLER (two sites) and odd ones one
# TAPCELL_WITH_FILLER (three sites) more, so FILLERxp5 goes only into
# one-site gaps, which the legalizer leaves because the library still has
# a one-site master. Its count is kept in the fill report.
proc row_spans {block} {
    set spans {}
    set rows  [$block getRows]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock]} {
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
            continue
        }

        # A partition or SRAM covers every row that it overlaps
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
                dict lappend spans [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $spans
}

proc row_gaps {block} {
    set spans [row_spans $block]
    set gaps {}
    foreach row [$block getRows] {
        set box   [$row getBBox]
        set site  [[$row getSite] getWidth]
        set cells [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
        set x [$box xMin]
        foreach span [lsort -integer -index 0 $cells] {
            lassign $span left right
            if {$right <= $x || $left >= [$box xMax]} continue
            if {$left > $x} {
                lappend gaps [list $row $x [expr {($left - $x) / $site}]]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < [$box xMax]} {
            lappend gaps [list $row $x [expr {([$box xMax] - $x) / $site}]]
        }
    }
    return $gaps
}

set db      [ord::get_db]
set filler  [$db findMaster FILLER_ASAP7_75t_R]
set filler3 [$db findMaster TAPCELL_WITH_FILLER_ASAP7_75t_R]
set filler1 [$db findMaster FILLERxp5_ASAP7_75t_R]
set fill_count {}
set index 0

foreach gap [row_gaps $block] {
    lassign $gap row x sites
    set masters {}
    if {$sites == 1} {
        lappend masters $filler1
    } elseif {$sites % 2} {
        lappend masters $filler3
        incr sites -3
    }
    if {$sites > 1} {
        lappend masters {*}[lrepeat [expr {$sites / 2}] $filler]
    }
    foreach master $masters {
        set inst [odb::dbInst_create $block $master FILLER_[incr index]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        dict incr fill_count [$master getName]
    }
}

set left [row_gaps $block]
set summary [open $reports/6_fill.rpt w]
dict for {master count} $fill_count {
    puts $summary [format "%-36s %8d" $master $count]
}
puts $summary [format "%-36s %8d" "gaps left" [llength $left]]
close $summary
if {[llength $left]} {
    error "[llength $left] row gaps left after fill, the first at [lrange [lindex $left 0] 1 end]"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ===============================================================
# Final database
# ===============================================================
# The database and DEF are written ahead of extraction, which drops the
# router's patch shapes from the block. The netlist leaves out the fill,
# which has no devices and is about 1.6 million instances at the top.
write_db  $top_build/final.odb
write_def $top_build/final.def
write_verilog -remove_cells [dict keys $fill_count] $top_build/final.v

# ===============================================================
# Parasitics
# ===============================================================
# One extraction, read back for each corner so that the fast corner is
# not timed with the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_build/final.spef
read_spef -corner SS $top_build/final.spef
read_spef -corner FF $top_build/final.spef

# ===============================================================
# Reports
# ===============================================================
report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/6_final_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/6_final_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/6_final_hold_SS.rpt
report_tns > $reports/6_final_slack.rpt
report_wns >> $reports/6_final_slack.rpt
report_worst_slack -max >> $reports/6_final_slack.rpt
report_worst_slack -min >> $reports/6_final_slack.rpt
report_clock_skew -setup -scenes SS -include_internal_latency > $reports/6_final_skew.rpt
report_clock_skew -hold  -scenes FF -include_internal_latency >> $reports/6_final_skew.rpt

# Partition pins against the top's registers
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    report_checks -path_delay max -scenes SS -to [get_pins $engine/feed_*] \
        -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} > $reports/6_final_feed_${engine}_SS.rpt
    report_checks -path_delay min -scenes FF -to [get_pins $engine/feed_*] \
        -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} > $reports/6_final_feed_${engine}_FF.rpt
    report_checks -path_delay max -scenes SS -from [get_pins $engine/match_*] \
        -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} > $reports/6_final_match_${engine}_SS.rpt
}

report_design_area
