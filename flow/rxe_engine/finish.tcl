# ---------------------------------------------------------------
# finish.tcl  Engine fill, final database and parasitics
# ---------------------------------------------------------------

source [file join [file dirname [info script]] engine.tcl]

set ::clock_tree_built 1
open_engine 5_2_route.odb {SS FF}

set block   [ord::get_db_block]
set reports $engine_build/reports

# ===============================================================
# Fill
# ===============================================================
# Even gaps take FILLER (two sites) and odd ones one TAPCELL_WITH_FILLER
# (three sites) more, which keeps FILLERxp5 to the one-site gaps. The
# legalizer leaves those whenever the library has a one-site master, and
# FILLERxp5 is one, though the late kit update bans it. The ECO closes
# them when it removes FILLERxp5, so the count is kept in the fill report.
proc row_spans {block} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

proc row_gaps {block} {
    set spans [row_spans $block]
    set gaps {}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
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
    set site  [[$row getSite] getWidth]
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

connect_supplies
check_placement -verbose

# ===============================================================
# Final database
# ===============================================================
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $engine_build/final.odb
write_def     $engine_build/final.def
write_verilog $engine_build/final.v

# ===============================================================
# Parasitics
# ===============================================================
# ASAP7 has one extraction rule set, read back for each corner so that
# the fast corner is not timed with the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $engine_build/final.spef
read_spef -corner SS $engine_build/final.spef
read_spef -corner FF $engine_build/final.spef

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
report_clock_skew -setup -scenes SS > $reports/6_final_skew.rpt
report_clock_skew -hold  -scenes FF >> $reports/6_final_skew.rpt

# DFA loop of each pass
foreach pass {forward reverse} {
    set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128 && full_name =~ *${pass}*"]
    report_checks -path_delay max -scenes SS \
        -through [get_pins -of_objects $banks -filter "direction == output"] \
        -to [get_pins -of_objects $banks -filter "name =~ addr_in*"] \
        -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} > $reports/6_final_loop_${pass}_SS.rpt
}

report_design_area
