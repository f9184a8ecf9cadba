# ---------------------------------------------------------------
# top_eco.tcl  Top ECO for the late kit update
# ---------------------------------------------------------------

source [file join [file dirname [info script]] eco_top.tcl]
source_procs [file join [file dirname [info script]] engine_eco.tcl]
source [file join [file dirname [info script]] .. common top_closure.tcl]

# Wall time of each step, for the stage report
set step_start [clock seconds]
set step_times {}
proc step_done {name} {
    global step_start step_times
    set now [clock seconds]
    lappend step_times [list $name [expr {$now - $step_start}]]
    puts "step $name: [expr {$now - $step_start}] s"
    set step_start $now
}

set ::clock_tree_built 1
open_eco_top $top_build/final.odb {SS FF}
foreach corner {SS FF} {
    read_spef -corner $corner $eco_build/before.spef
}
read_top_sdc

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $eco_build/reports
file mkdir $reports

set summary [list [slack_header] [slack_lines "before the ECO" {SS FF}]]
set counts  [dict create "banned cells resized" 0 "cells resized" 0 "cells moved" 0 \
    "antenna repair rounds" 0]

proc write_eco_report {path} {
    global summary counts step_times
    set file [open $path w]
    puts $file "Timing at the new capacitance (ps)"
    puts $file [join $summary \n]
    puts $file ""
    foreach key [lsort [dict keys $counts]] {
        puts $file [format "%-48s %8d" $key [dict get $counts $key]]
    }
    puts $file ""
    foreach step $step_times {
        puts $file [format "%-48s %8d s" {*}$step]
    }
    close $file
}

# A trial run outside make can stop after the global route
# (ECO_LAST_STEP=global_route), ahead of the detailed route, which takes
# about 25 GB and two hours at the top.
set last_step [expr {[info exists ::env(ECO_LAST_STEP)] ? $::env(ECO_LAST_STEP) : "final"}]

# The fill is left out, since it is all removed below.
set frozen {}
foreach inst [$block getInsts] {
    if {[regexp {^FILLER_\d+$} [$inst getName]]} continue
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
step_done "open and read the parasitics"

# Same adjustments as the top's global route, so that the new guides
# follow its plan. The incremental route is opened before the edits, as
# the repair needs it: without it, repair_timing -setup stopped with a
# segmentation fault in RepairSetup::repairEndpoint (top-kit-eco-3).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
global_route -start_incremental
step_done "incremental global route start"

# ===============================================================
# Fill
# ===============================================================
# As in the engine ECO: the fill named FILLER_<n> goes, and so does the
# one-site master, so that the legalizer leaves no one-site gap.
foreach inst [$block getInsts] {
    if {[regexp {^FILLER_\d+$} [$inst getName]]} {
        dict incr counts "fill removed [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLERxp5_* [$master getName]]} {
            odb::dbMaster_destroy $master
        }
    }
}
step_done "fill removal"

# ===============================================================
# Banned drives
# ===============================================================
set banned {xp(33|5|67)_|^HB[1-4]}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $banned [$master getName]]} continue
    set target [allowed_drive $db $master $banned]
    if {$target eq ""} {
        error "no allowed drive for [$inst getName] ([$master getName])"
    }
    puts "[$inst getName]: [$master getName] to [$target getName]"
    $inst swapMaster $target
    dict incr counts "banned cells resized"
}

# ===============================================================
# One-site gaps
# ===============================================================
# The engine ECO's shifts: each gap is closed from the side whose
# abutting run holds fewer clocked cells, then the shorter one.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc one_site_gaps {block} {
    llength [lsearch -all -exact -index 2 [row_gaps $block] 1]
}
dict set counts "one-site gaps without fill" [one_site_gaps $block]

set clocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        dict set clocked [[$pin getInst] getName] 1
    }
}

set shifted {}
set cells [row_cells $block]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $cells [$box yMin]]} continue
    set inside {}
    foreach cell [dict get $cells [$box yMin]] {
        if {[lindex $cell 0] >= [$box xMin] && [lindex $cell 1] <= [$box xMax]} {
            lappend inside $cell
        }
    }
    lappend shifted {*}[close_row_gaps $inside [$box xMin] [$box xMax] $site_width]
}
set shifted [lsort -unique $shifted]
dict set counts "cells shifted into one-site gaps" [llength $shifted]
foreach inst $shifted {
    if {[dict exists $clocked [$inst getName]]} {
        dict incr counts "shifted cells on a clock net"
    }
}
dict set counts "one-site gaps after the shifts" [one_site_gaps $block]
step_done "banned drives and one-site gaps"

# ===============================================================
# Timing repair
# ===============================================================
# Setup is repaired by sizing alone and hold by BUF cells, both RVT. The
# setup margin is that of the top's timing ECO, because each resized
# cell reroutes its nets. The res_ready stem is held from hold repair,
# as in the top flow.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}

repair_timing -setup -setup_margin 5 -sequence sizeup -skip_last_gasp

# Hold buffers go only where 40 ps of setup slack is left. With no guard,
# one BUFx2 behind an old hold buffer of the res_ready paths cost 34 ps,
# where the repair had allowed for less than the 25 ps that the path
# had, and left -9 ps at SS (trial on the database of run top-eco-2).
hold_input_stems 1
repair_timing -hold -hold_margin 10 -setup_margin 40 -max_buffer_percent 5
hold_input_stems 0

unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_kit_dont_use
connect_supplies
lappend summary [slack_lines "after repair" {SS FF}]
step_done "timing repair"

set changed {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $frozen $name]} {
        if {![string match BUF*_ASAP7_75t_R $master]} {
            error "repair added $name as $master, which is not an RVT BUF cell"
        }
        dict incr counts "buffers added $master"
        lappend changed $inst
    } elseif {[lindex [dict get $frozen $name] 0] ne $master} {
        lappend changed $inst
    }
}
foreach name [dict keys $frozen] {
    if {[$block findInst $name] eq "NULL"} {
        error "repair removed $name, whose nets this stage cannot find again"
    }
}

# ===============================================================
# Legalization
# ===============================================================
# Only new and resized cells move.
set changed_names {}
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A one-site gap would only stop the fill after the detailed route, so
# it stops the stage here.
set gaps [one_site_gaps $block]
if {$gaps} {
    error "legalization left $gaps one-site gaps"
}

# Moved, resized and new cells against the frozen database
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name]} {
        lappend touched $inst
        continue
    }
    lassign [dict get $frozen $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts "cells resized"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts "cells moved"
    }
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend touched $inst
    }
}
step_done "legalization"

# ===============================================================
# Reroute
# ===============================================================
# Run top-kit-eco-2, on the database of top-eco-5, destroyed the
# wires of the touched nets only and kept the rest with their guides. Its detailed route began with 18,465 violations after the
# first pass and stopped with DRT-1231 in the third pass of two attempts
# in a row, each time on the scan input of a flop that no edit had moved,
# whose net the router had ripped up with its neighbours. As in the frozen
# top's ECO (run top-eco-5, 59 minutes, no violation after the sixth
# pass), every signal wire is destroyed and the whole top is routed
# again from a new global route.
set rerouted [signal_nets $touched]
destroy_wires $rerouted
global_route -end_incremental
set signal {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend signal $net
    }
}
destroy_wires $signal
dict set counts "nets with wires destroyed" [llength $signal]
global_route -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt
step_done "global route"

if {$last_step eq "global_route"} {
    write_db $eco_build/eco_global_route.odb
    write_eco_report $reports/eco_global_route.rpt
    exit
}

route_until_clean $block $reports eco_route
step_done "detailed route"

# Antenna repair, each round with its own detailed route
set rounds 0
while {[check_antennas -report_file $reports/eco_antennas.rpt]} {
    if {[incr rounds] > 3} {
        error "antenna violations remain after three repair rounds"
    }
    repair_antennas -iterations 5 -ratio_margin 10
    route_until_clean $block $reports eco_route_antenna_$rounds
}
dict set counts "antenna repair rounds" $rounds

if {![design_is_routed]} {
    error "the top has unrouted nets after the ECO"
}
dict set counts "nets rerouted" [llength $signal]
dict set counts "nets touched by the edits" [llength [lsort -unique [lmap net $rerouted {$net getName}]]]
step_done "antennas"

# ===============================================================
# Fill
# ===============================================================
# Even gaps take FILLER and odd ones one TAPCELL_WITH_FILLER more.
set filler  [$db findMaster FILLER_ASAP7_75t_R]
set filler3 [$db findMaster TAPCELL_WITH_FILLER_ASAP7_75t_R]
set index   0
foreach gap [row_gaps $block] {
    lassign $gap row x sites
    if {$sites == 1} {
        error "one-site gap left in row [$row getName] at x = $x"
    }
    set masters {}
    if {$sites % 2} {
        lappend masters $filler3
        incr sites -3
    }
    lappend masters {*}[lrepeat [expr {$sites / 2}] $filler]
    foreach master $masters {
        set inst [odb::dbInst_create $block $master FILLER_[incr index]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        dict incr counts "fill placed [$master getName]"
    }
}
if {[llength [row_gaps $block]]} {
    error "[llength [row_gaps $block]] row gaps left after fill"
}

connect_supplies
check_placement -verbose
step_done "fill"

# ===============================================================
# Final database
# ===============================================================
# Written before extraction, which drops the router's patches. The
# database takes its name only once the reports are written, so that a
# failed report keeps the routed database. The netlist leaves out the
# fill, about 1.6 million instances.
write_db      $eco_build/eco_routed.odb
write_def     $eco_build/final.def
write_verilog -remove_cells [list [$filler getName] [$filler3 getName]] $eco_build/final.v
step_done "final database"

extract_eco $eco_build/final.spef {SS FF}
read_top_sdc
lappend summary [slack_lines "after the ECO" {SS FF}]
step_done "extraction"

# ===============================================================
# Reports
# ===============================================================
report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/eco_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/eco_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/eco_hold_SS.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_clock_skew -setup -scenes SS -include_internal_latency > $reports/eco_skew.rpt
report_clock_skew -hold  -scenes FF -include_internal_latency >> $reports/eco_skew.rpt

write_eco_report $reports/eco.rpt
report_design_area

closure::check_eco_setup
file rename -force $eco_build/eco_routed.odb $eco_build/final.odb
