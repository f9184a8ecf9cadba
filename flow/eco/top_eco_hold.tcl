# ---------------------------------------------------------------
# top_eco_hold.tcl  Hold repair on the extracted top after the kit ECO
# ---------------------------------------------------------------

source [file join [file dirname [info script]] eco_top.tcl]
source_procs [file join [file dirname [info script]] engine_eco.tcl]
source [file join [file dirname [info script]] .. common top_closure.tcl]
source [file join [file dirname [info script]] .. common hold_chains.tcl]
source [file join [file dirname [info script]] .. rxe_top gated_split.tcl]

# The ECO's hold repair timed its new nets from estimates, which OpenSTA
# keeps for the first corner only, and the 5,000 cells that the one-site
# gaps moved were rerouted after it. The frozen top's own ECO read hold
# 84 ps lower once extracted than in its session (run top-eco-5). This
# stage repairs hold again on the ECO's extraction at both corners, with
# RVT BUF cells, adds one repeater that flat timing asks for, and routes
# only the nets that it changes.
#
# As on the frozen top, the stage runs in passes (flow/common/hold_loop.sh)
# until a pass's extracted hold meets the target (flow/common/
# top_closure.tcl, design specification section 6.6). A later pass finds
# the repeaters of an earlier one by their connections and adds none.
set ::clock_tree_built 1
set pass [closure::hold_pass]
set out  $::env(HOLD_OUT)
set tag  [file tail $out]
open_eco_top $::env(HOLD_IN_ODB) {SS FF}
foreach corner {SS FF} {
    read_spef -corner $corner $::env(HOLD_IN_SPEF)
}
read_top_sdc

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $eco_build/reports
file mkdir $reports

set summary [list "pass $pass, from [file tail $::env(HOLD_IN_ODB)]" [slack_header] \
    [slack_lines "at the start, extracted" {SS FF}]]
set counts  [dict create]

report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/${tag}_FF_before.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/${tag}_SS_before.rpt

proc write_hold_report {path} {
    global summary counts
    set file [open $path w]
    puts $file "Timing at the new capacitance (ps)"
    puts $file [join $summary \n]
    puts $file ""
    foreach key [lsort [dict keys $counts]] {
        puts $file [format "%-48s %8d" $key [dict get $counts $key]]
    }
    close $file
}

proc one_site_gaps {block} {
    llength [lsearch -all -exact -index 2 [row_gaps $block] 1]
}

# Same adjustments as the top's global route, and the incremental route
# is opened before any change, so that untouched nets keep their guides.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ===============================================================
# Repeater on the scan_in[6] wire
# ===============================================================
# Flat timing of the frozen build read -73.8 ps at SS in the functional
# mode from scan_in[6] into u_engine3 (run top-eco-5), where the top and
# its sign-off, reading the partition's timing view, had the path met.
# The wire from the last repeater at the west hub to u_engine3's
# scan_in[0] pin runs about 330 um, 175 um of it on M2 and M3, and its
# slow edge at the pin costs the partition's first buffer more than the
# view's fixed setup value allows for. One BUFx4 where the route turns
# east, in the channel north of u_engine2, splits the wire in two halves.
# The frozen top's own hold stage adds the same repeater, and a frozen
# database built with it keeps it. Buffer insertion appends a number to
# the name that it is given (the frozen top of release 1.0 holds
# eco_scan_in6_repeater19815), so the repeater is found by its
# connection: the driver of the pin's net. Release 1.0 looked for the
# name without the number and added a second BUFx4 beside the first.
set engine_pin [[$block findInst u_engine3] findITerm {scan_in[0]}]
set scan_wire  [$engine_pin getNet]
if {[llength [$scan_wire getITerms]] != 2} {
    error "the net to u_engine3/scan_in\[0\] has [llength [$scan_wire getITerms]] pins, not a driver and the pin"
}
set scan_driver ""
foreach pin [$scan_wire getITerms] {
    if {[$pin isOutputSignal]} {
        set scan_driver [[$pin getInst] getName]
    }
}
if {[string match eco_scan_in6_repeater* $scan_driver]} {
    dict set counts "repeaters added" 0
} else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$scan_wire getName]] \
        -location {259.4 180.0} -buffer_name eco_scan_in6_repeater -net_name eco_scan_in6_wire
    dict set counts "repeaters added" 1
}

# ===============================================================
# Clock repeaters at the far partitions' clock pins
# ===============================================================
# Flat timing of the ECO build (runs top-kit-eco-6 and 7) read 13 hold
# misses at FF inside u_engine3, down to -2.5 ps, on a path that the
# partition's own sign-off reads at +8.8 ps. The top's clock wires to the
# far partitions, u_engine0 and u_engine3, reach the partition's first
# two clock buffers with 190 to 290 ps of slew at FF in the flat run,
# against 30 ps when the partition is timed alone with its clk port
# driven by a BUFx4; the slow edge made the capture branch of that path
# 31 ps later than its launch branch, against 3 ps in the partition
# alone. The near partitions' pins see 26 to 45 ps. A BUFx12f next to
# each partition clock pin with more than 60 ps of slew at either corner
# drives the pin with the edge that the partition was built for.
set clock_repeaters [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set inst  [$block findInst $engine]
    set iterm [$inst findITerm clk]
    set slew  [expr {max([get_property [get_pins $engine/clk] slew_max_rise], \
                         [get_property [get_pins $engine/clk] slew_max_fall])}]
    set slew_ps [expr {[sta::time_ui_sta $slew] * 1e12}]
    puts "clock pin $engine/clk: [format %.1f $slew_ps] ps of slew"
    dict set counts "clock pin slew $engine (ps)" [expr {round($slew_ps)}]
    if {$slew_ps <= 60} continue
    foreach pin [[[[$block findInst $engine] findITerm clk] getNet] getITerms] {
        if {[$pin isOutputSignal] && [string match *eco_${engine}_clk_repeater [[$pin getInst] getName]]} {
            error "$engine/clk has $slew_ps ps of slew behind the repeater of an earlier pass"
        }
    }
    # Two microns outside the partition edge that holds the pin
    set pin_box  [$iterm getBBox]
    set part_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {2 * $dbu}]
    set sides [list \
        [expr {abs($x - [$part_box xMin])}] west \
        [expr {abs($x - [$part_box xMax])}] east \
        [expr {abs($y - [$part_box yMin])}] south \
        [expr {abs($y - [$part_box yMax])}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
    switch $side {
        west  { set x [expr {[$part_box xMin] - $gap}] }
        east  { set x [expr {[$part_box xMax] + $gap}] }
        south { set y [expr {[$part_box yMin] - $gap}] }
        north { set y [expr {[$part_box yMax] + $gap}] }
    }
    set clock_net [$iterm getNet]
    # The frozen top's hold stage names its own repeaters the same way.
    set name      eco_${engine}_clk_repeater
    set net_name  eco_${engine}_clk
    if {[$block findInst $name] ne "NULL"} {
        set name     kit_$name
        set net_name kit_$net_name
    }
    set repeater  [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    set new_net   [odb::dbNet_create $block $net_name]
    $new_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $new_net
    [$repeater findITerm A] connect $clock_net
    [$repeater findITerm Y] connect $new_net
    $repeater setOrient R0
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    dict set clock_repeaters $name $engine
    puts "clock repeater $name on the $side side of $engine at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
dict set counts "clock repeaters added" [dict size $clock_repeaters]

# ===============================================================
# Gated clock nets
# ===============================================================
# The kit ECO routes the whole top again, the entry gates' clock nets
# too, so a gated net that came out longer is split here on the ECO's
# extraction, as in the frozen top's hold stage and with its guard
# (flow/rxe_top/gated_split.tcl). The gates' nets and the new halves are
# nets of changed cells, so they are routed again below.
set gated_guard_ss 64.0
set gated_report [open $reports/${tag}_gated_clocks.rpt w]
puts $gated_report [format "%-64s %6s %10s" "gate" "flops" "SS slew"]
lassign [split_gated_nets $block $gated_guard_ss kit_gated_split_p$pass $gated_report] \
    gated_worst gated_buffers gated_changed
puts $gated_report "$gated_buffers buffers; guard $gated_guard_ss ps at SS"
close $gated_report
if {$gated_buffers} {
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(HOLD_IN_SPEF)
    }
}
dict set counts "gated clock slew at SS (ps)" [expr {round($gated_worst)}]
dict set counts "gated clock buffers" $gated_buffers

# ===============================================================
# Slew
# ===============================================================
# The threshold swap after this stage keeps each cell's layout, so a
# driver that is SLVT already cannot help a pin over the 320 ps limit
# there. In run top-kit-eco-5 one such pin was left: place10171/A at
# 321.2 ps at SS, 176 um from its BUFx3 driver. Here, where cells can
# still move and their nets are routed again, each buffer or inverter
# that drives a pin over the limit takes the next drive of its own
# family and threshold, ahead of the hold repair, which then sees the
# faster edge.
proc slew_violators {} {
    global reports tag
    set path $reports/${tag}_slew.rpt
    report_check_types -max_slew -violators > $path
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    set pins {}
    foreach line $lines {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                error "slew report names a pin that is not found: $name"
            }
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "slew report line not read: $line"
        }
    }
    return $pins
}

proc next_drive {master_name} {
    global db
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive f vt]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp "^${family}x(\\d+)(f?)_ASAP7_75t_${vt}\$" [$master getName] -> other]} continue
            if {$other <= $drive} continue
            if {$best eq "" || $other < $best_drive} {
                set best $master
                set best_drive $other
            }
        }
    }
    return $best
}

# The guard: drivers are sized up for every pin over 90% of the 320 ps
# Liberty limit, not only for pins over it, so that a pin that sign-off's
# own extraction of the final layout reads a little slower than this
# stage's extraction still passes. The session's design-wide limit below
# is tighter than the Liberty one, so the slew report names those pins.
# The SDC that sign-off reads is unchanged.
set_max_transition 288 [current_design]
set slew_before [llength [slew_violators]]
set slew_sized {}
foreach pin [slew_violators] {
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $slew_sized [$inst getName]]} continue
    set bigger [next_drive [[$inst getMaster] getName]]
    if {$bigger eq ""} continue
    dict set slew_sized [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $bigger
}
dict set counts "slew violations before sizing" $slew_before
dict set counts "drivers sized up for slew" [dict size $slew_sized]
dict set counts "slew violations after sizing" [llength [slew_violators]]

# ===============================================================
# Hold repair
# ===============================================================
# As in the ECO: RVT BUF cells, only where 40 ps of setup is left, and
# the res_ready stem held as in the top flow.

set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
#
# The partition's timing view gives its clock-to-output arcs the delays
# of the partition timed alone. Flat timing of top-kit-eco-7 read the
# path from u_engine1's clk pin to its match_data[10] pin at 180 ps at
# FF, where the view gives 191 ps, and six merge registers fed from
# u_engine1 missed hold by up to 1.5 ps where the top read +7.2 ps. For
# the hold repair alone the partitions' arcs take an early derate of
# 0.88 in place of 0.95, 14 ps on a 200 ps arc, so that the repair sees
# those paths no later than flat timing does; sign-off keeps the SDC's.
set partition_cells [get_cells {u_engine0 u_engine1 u_engine2 u_engine3}]
set_timing_derate -early 0.88 -cell_delay $partition_cells
set hold_margin [closure::hold_repair_margin 10.0]
dict set counts "hold repair margin (ps)" [expr {round($hold_margin)}]
hold_input_stems 1
repair_timing -hold -hold_margin $hold_margin -setup_margin 40 -max_buffer_percent 5
# Endpoints that the repair leaves under its margin take a buffer chain
# (flow/common/hold_chains.tcl).
lassign [closure::hold_chains $hold_margin 8 64] chain_buffers chained chain_skipped
dict set counts "hold chain buffers" $chain_buffers
dict set counts "hold chain endpoints" [dict size $chained]
dict set counts "hold chain endpoints left" [dict size $chain_skipped]
dict for {pin reason} $chain_skipped {
    puts "no hold chain at $pin: $reason"
}
hold_input_stems 0
set_timing_derate -early 0.95 -cell_delay $partition_cells
unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_kit_dont_use

set changed {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        if {[dict exists $clock_repeaters $name]} {
            lappend changed $inst
            continue
        }
        if {![string match BUF*_ASAP7_75t_R $master]} {
            error "repair added $name as $master, which is not an RVT BUF cell"
        }
        dict incr counts "buffers added $master"
        lappend changed $inst
    } elseif {[dict get $before $name] ne $master} {
        dict incr counts "cells resized"
        lappend changed $inst
    }
}
if {[llength [$block getInsts]] < [dict size $before]} {
    error "the hold repair removed cells, whose nets this stage cannot find again"
}
lappend summary [slack_lines "after hold repair" {SS FF}]
set session_hold [sta::worst_slack -min]
dict set counts "cells added or resized" [llength $changed]

connect_supplies

# ===============================================================
# Legalization
# ===============================================================
# The fill goes, only the new and resized cells move, and the one-site
# gaps that they leave are closed as in the ECO, by shifting the
# abutting run with fewer clocked cells by a site.
foreach inst [$block getInsts] {
    if {[regexp {^FILLER_\d+$} [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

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

set clocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        dict set clocked [[$pin getInst] getName] 1
    }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict set counts "one-site gaps after legalization" [one_site_gaps $block]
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
check_placement -verbose
set gaps [one_site_gaps $block]
if {$gaps} {
    error "legalization left $gaps one-site gaps"
}

# ===============================================================
# Reroute
# ===============================================================
set rerouted [signal_nets [concat $changed $shifted]]
destroy_wires $rerouted
# The few nets of a pass are routed into a finished top, where one gcell
# edge can stay over by a track (one M2 edge over by 1 on 14 nets in the
# first pass after the kit update). The detailed route clears such an edge,
# so the overflow is reported and the stage goes on.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt

# A trial outside make can stop here (ECO_LAST_STEP=global_route).
if {[info exists ::env(ECO_LAST_STEP)] && $::env(ECO_LAST_STEP) eq "global_route"} {
    write_hold_report $reports/${tag}_global_route.rpt
    exit
}

route_until_clean $block $reports ${tag}_route

set rounds 0
while {[check_antennas -report_file $reports/${tag}_antennas.rpt]} {
    if {[incr rounds] > 3} {
        error "antenna violations remain after three repair rounds"
    }
    repair_antennas -iterations 5 -ratio_margin 10
    route_until_clean $block $reports ${tag}_route_antenna_$rounds
}
dict set counts "antenna repair rounds" $rounds
if {![design_is_routed]} {
    error "the top has unrouted nets after the hold reroute"
}
dict set counts "nets rerouted" [llength [lsort -unique [lmap net $rerouted {$net getName}]]]

# ===============================================================
# Fill
# ===============================================================
# As in the ECO: even gaps take FILLER and odd ones one
# TAPCELL_WITH_FILLER more.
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
    }
}
if {[llength [row_gaps $block]]} {
    error "[llength [row_gaps $block]] row gaps left after fill"
}
connect_supplies
check_placement -verbose

# Written before extraction, which drops the router's patch shapes. The
# database takes its name once the reports are written.
write_db ${out}_routed.odb

extract_eco $out.spef {SS FF}
read_top_sdc
lappend summary [slack_lines "extracted" {SS FF}]

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/${tag}_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/${tag}_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/${tag}_hold_SS.rpt

dict set counts "hold target (ps)" [expr {round($closure::hold_target)}]
write_hold_report $reports/$tag.rpt
closure::write_status $session_hold
file rename -force ${out}_routed.odb $out.odb
