# ---------------------------------------------------------------
# eco.tcl  Top timing ECO on the routed database
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] clock_branch.tcl]
source [file join [file dirname [info script]] .. common top_closure.tcl]

# The SDC is read once the wires are extracted. Its port budgets count from
# the register nearest the mean clock arrival, and chosen without wires
# that register sat 66 ps from the mean.
set ::clock_tree_built 1
read_top_libs {SS FF}
read_db $top_build/5_2_route.odb
set_kit_parasitics
set_grid_resistance
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

# ASAP7 has one extraction rule set. It is read back for each corner so
# that the fast corner is not timed with the slow corner's annotation.
define_process_corner -ext_model_index 0 X

proc extract_corners {spef} {
    global kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner SS $spef
    read_spef -corner FF $spef
}

# Slacks come in the session's time unit, which is ps in this kit.
proc slack_line {label} {
    format "%-28s %10.1f %10.1f %10.1f %10.1f" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]
}

# The summary is flushed line by line, so that it keeps what was reached if
# the stage stops.
set summary [open $reports/5_3_eco.rpt w]
fconfigure $summary -buffering line
puts $summary [format "%-28s %10s %10s %10s %10s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]

# ===============================================================
# Routed timing
# ===============================================================
extract_corners $top_build/5_3_eco_routed.spef
read_sdc constraints/rxe_top_flow.sdc

report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_3_setup_SS_pre_eco.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/5_3_hold_FF_pre_eco.rpt
puts $summary [slack_line "routed (ps)"]

set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss  [expr {[sta::worst_slack -min] < 0}]
puts $summary [format "%-28s %10d" "slew violations, routed" [sta::max_slew_violation_count]]

# ===============================================================
# Repair
# ===============================================================
# Setup is repaired by resizing alone and hold by BUF cells, both RVT.
# The HB delay cells and every sub-x1 drive stay out through the kit list.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Same adjustments as at global route, so the new guides follow its plan
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

# ===============================================================
# Output stage clock branch
# ===============================================================
# New nets are estimated from placement and the rest read back from the
# routed extraction, so that the tap is chosen on routed arrivals.
proc refresh_parasitics {spef} {
    estimate_parasitics -placement
    read_spef -corner SS $spef
    read_spef -corner FF $spef
}

set dbu_eco [$block getDbUnitsPerMicron]
set east_x [expr {440 * [$block getDbUnitsPerMicron]}]
set hold_x [expr {380 * [$block getDbUnitsPerMicron]}]
set branch_report [open $reports/5_3_clock_branch.rpt w]
set removed_by_eco [east_clock_branch $block $east_x 90 SS $branch_report \
    [list refresh_parasitics $top_build/5_3_eco_routed.spef]]
set surplus [east_hold_buffers $block $east_x $hold_x]
puts $branch_report "[llength $surplus] hold buffers on the output stage's inputs removed"
close $branch_report
if {[llength $surplus]} {
    remove_buffers {*}[lmap inst $surplus {$inst getName}]
    incr removed_by_eco [llength $surplus]
}
refresh_parasitics $top_build/5_3_eco_routed.spef
puts $summary [slack_line "clock branch (ps)"]

# ===============================================================
# Gated clock nets
# ===============================================================
# Each entry gate of the staging lists drives its 16 flops itself (clock
# tree stage, flow/rxe_top/cts.tcl). On a long routed net the far flops'
# edge is set by the wire more than by the gate, and sign-off bounds the
# slew at every register clock pin at 60 ps at TT. A gated net whose
# worst register clock pin reads more than the guard below at SS on the
# routed extraction is split: its flops are halved along the longer side
# of their box, and each half hangs on a BUFx12f (LVT, as the trees) at
# its own centre, which the gate drives. Each wire is then about half as
# long, and the gate drives two pins in place of 16. The whole top is
# routed again below. The guard is read at SS, the slow corner of this
# session: on the global route of the current top the entry gates' worst
# pins read 1.23 to 1.45 times their TT slew at SS, so 64 ps at SS
# leaves an unsplit net at about 52 ps at TT or less. On the same
# database, estimated from placement, a BUFx4 left a split half at 55 ps
# at SS and a BUFx12f at 24 ps.
set gated_guard_ss 64.0

proc gated_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net    [$output getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach pin [$net getITerms] {
            if {$pin eq $output} continue
            set sta_pin [get_pins [$pin getName]]
            if {![get_property $sta_pin is_register_clock]} {
                set loads {}
                break
            }
            lappend loads $pin
        }
        if {[llength $loads] >= 2} {
            lappend nets $inst $net $loads
        }
    }
    return $nets
}

proc worst_pin_slew {loads} {
    set worst 0.0
    foreach pin $loads {
        set sta_pin [get_pins [$pin getName]]
        set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
        set worst [expr {max($worst, [sta::time_ui_sta $slew] * 1e12)}]
    }
    return $worst
}

set gated_report [open $reports/5_3_gated_clocks.rpt w]
puts $gated_report [format "%-64s %6s %10s" "gate" "flops" "SS slew"]
set gated_split 0
set gated_worst 0.0
foreach {gate net loads} [gated_nets $block] {
    set worst [worst_pin_slew $loads]
    set gated_worst [expr {max($gated_worst, $worst)}]
    if {$worst <= $gated_guard_ss} continue
    puts $gated_report [format "%-64s %6d %10.1f" [$gate getName] [llength $loads] $worst]
    # Halves along the longer side of the flops' box
    set xs [lmap pin $loads {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $loads {lindex [[$pin getInst] getLocation] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set sx 0
        set sy 0
        foreach pin $group {
            lassign [[$pin getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / double([llength $group]) / $dbu_eco}]
        set cy [expr {$sy / double([llength $group]) / $dbu_eco}]
        set name eco_gated_split_$gated_split
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
            -load_pins [lmap pin $group {get_pins [$pin getName]}] \
            -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the names it is given, so the
        # new net is found through a flop of the group
        [[lindex $group 0] getNet] setSigType CLOCK
        incr gated_split
    }
}
puts $gated_report "[expr {$gated_split / 2}] gated nets split, $gated_split buffers; guard $gated_guard_ss ps at SS"
close $gated_report
refresh_parasitics $top_build/5_3_eco_routed.spef
puts $summary [format "%-28s %10.1f" "gated clock slew SS (ps)" $gated_worst]
puts $summary [format "%-28s %10d" "gated clock buffers" $gated_split]
puts $summary [slack_line "gated nets split (ps)"]

# scan_mode is held by case analysis in the flow, so neither buffer_ports
# nor repair_design touches its net. It runs from the south edge to the
# reset synchronizers at the west (20 um away) and at the east output
# stage (520 um of wire, 1.98 ns slew at SS in run top-eco-2, where one
# buffer at the port drove it and the repair saw the new net without
# parasitics). It gets a buffer at the port and a chain of repeaters to
# each far synchronizer, one for every started 80 um of Manhattan length,
# each placed on the straight line at the spot of the nearest top cell so
# that legalization moves it little.
set repeater_pitch 80.0

proc driven_net {inst} {
    return [[$inst findITerm Y] getNet]
}

proc driver_of {sta_pin} {
    set pin [sta::sta_to_db_pin $sta_pin]
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "no driver on the net of [get_full_name $sta_pin]"
}

proc repeater_chain {block port cell pitch} {
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    insert_buffer -buffer_cell $cell -net $port \
        -location [list [expr {$px / 1000.0}] 2.0] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
    # insert_buffer appends a number to the names it is given, so the new
    # cells are found through their nets
    set port_net [[$block findBTerm $port] getNet]
    set stem [driven_net [[lindex [$port_net getITerms] 0] getInst]]
    set far {}
    foreach pin [$stem getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        if {abs($x - $px) + abs($y - $py) > $pitch * 1000} {
            dict lappend far [expr {round($x / 20000)}],[expr {round($y / 20000)}] $pin
        }
    }
    set count 0
    dict for {spot pins} $far {
        lassign [[[lindex $pins 0] getInst] getLocation] sx sy
        set hops [expr {int(ceil((abs($sx - $px) + abs($sy - $py)) / ($pitch * 1000)))}]
        set loads [lmap pin $pins {
            get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
        }]
        # From the far end back to the port, so that each new buffer
        # drives the previous one
        for {set hop [expr {$hops - 1}]} {$hop >= 1} {incr hop -1} {
            set fx [expr {$px + ($sx - $px) * $hop / double($hops)}]
            set fy [expr {$py + ($sy - $py) * $hop / double($hops)}]
            lassign [nearest_top_cell $block $fx $fy] lx ly
            set name ${port}_repeater_${count}
            insert_buffer -buffer_cell $cell -load_pins $loads \
                -location [list [expr {$lx / 1000.0}] [expr {$ly / 1000.0}]] \
                -buffer_name $name -net_name ${name}_net
            set repeater [driver_of [lindex $loads 0]]
            set loads [get_pins [$repeater getName]/A]
            incr count
        }
    }
    return $count
}

unset_case_analysis [get_ports scan_mode]
set scan_mode_repeaters [repeater_chain $block scan_mode BUFx4_ASAP7_75t_R $repeater_pitch]
puts "scan_mode: port buffer and $scan_mode_repeaters repeaters"

# The hold stage's repeater on the scan_in[6] wire goes in here, ahead of
# this stage's extraction floor. A top whose global route left that wire
# at -215.5 ps of setup into u_engine3 (run record staging-descriptors)
# would otherwise stop here, and the hold stage finds the repeater by its
# connection and adds none.
set engine_pin  [[$block findInst u_engine3] findITerm {scan_in[0]}]
set scan_wire   [$engine_pin getNet]
set scan_driver ""
foreach pin [$scan_wire getITerms] {
    if {[$pin isOutputSignal]} {
        set scan_driver [[$pin getInst] getName]
    }
}
if {![string match eco_scan_in6_repeater* $scan_driver]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$scan_wire getName]] \
        -location {259.4 180.0} -buffer_name eco_scan_in6_repeater -net_name eco_scan_in6_wire
    puts "scan_in\[6\]: repeater before u_engine3"
}

# Slews with extracted wires run up to 25% above the global route's
# estimate on the spine nets, so the margin covers that.
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

if {$setup_miss || [sta::worst_slack -max] < 5} {
    repair_timing -setup -setup_margin 5 -sequence sizeup -skip_last_gasp
}
# At the hold pass's 20 ps margin the repair stopped with RSZ-0060 after
# 3,047 buffers, 7,116 endpoints being under it (run staging-order), so
# this stage keeps 10 ps and the hold pass takes the rest. Hold buffers go
# only where 40 ps of setup slack is left (clock tree stage).
if {$hold_miss || [sta::worst_slack -min] < 10} {
    hold_input_stems 1
    repair_timing -hold -hold_margin 10 -setup_margin 40 -max_buffer_percent 5
    hold_input_stems 0
}
set_kit_dont_use

set changed {}
set added   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    lappend changed $inst
}
set removed [expr {[dict size $before] + $added - $removed_by_eco - [llength [$block getInsts]]}]
if {$removed} {
    error "the repair removed $removed cells, whose nets this stage cannot find again"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ===============================================================
# Legalization
# ===============================================================
# Unchanged cells are locked, so that only new and resized cells move and
# every other route stays valid.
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

# ===============================================================
# Reroute
# ===============================================================
proc signal_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# An incremental global route gives new guides to every net, and the
# router then lays a second route over each old wire (459,000 violations
# at 10% of the first pass, run top-route-1). It also stops with GRT-0703
# once buffers are removed. Every signal wire is therefore destroyed and
# the whole top routed again from a new global route.
set rerouted [signal_nets $changed]
set signal {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend signal $net
    }
}
destroy_wires $signal
global_route -congestion_iterations 30 -congestion_report_file $reports/5_3_congestion.rpt

# The router can stop with DRT-1231 on pins of nets that the ECO did not
# touch, when a moved neighbour takes their only access point. Their wires
# are destroyed as well and the route is run again.
proc access_failures {block log} {
    set nets {}
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {![string match *DRT-1231* $line]} continue
        foreach token [regexp -all -inline {[^\s()',]+/[^\s()',]+} $line] {
            set slash [string last / $token]
            set inst  [$block findInst [string range $token 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set pin [$inst findITerm [string range $token [expr {$slash + 1}] end]]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                dict set nets [[$pin getNet] getName] [$pin getNet]
            }
        }
    }
    close $file
    return [dict values $nets]
}

set attempts 0
while 1 {
    incr attempts
    set log $reports/5_3_route_$attempts.log
    set route [list detailed_route -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
    if {![catch {tee -file $log $route} message]} {
        break
    }
    if {$attempts == 3 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set failures [access_failures $block $log]
    if {![llength $failures]} {
        error "DRT-1231 names no pin that can be found in the database"
    }
    puts "DRT-1231 on [llength $failures] nets, whose wires are destroyed before attempt [expr {$attempts + 1}]"
    destroy_wires $failures
    lappend rerouted {*}$failures
}

check_antennas -report_file $reports/5_3_antennas.rpt
if {![design_is_routed]} {
    error "the top has unrouted nets after the ECO"
}

# Extraction drops the router's patch shapes from the block, so the
# database is written first. Written after it, the top lost every
# min-area patch (27,501 M2 misses in sign-off, run top-eco-2). It takes
# its name only once the reports are written.
write_db $top_build/5_3_eco_routed.odb

# ===============================================================
# Reports
# ===============================================================
# The stage once stopped here with 'invalid command name "}"' and no trace
# (run top-eco-3), so any error in the reports prints its full trace.
if {[catch {
    extract_corners $top_build/5_3_eco.spef

    report_checks -path_delay max -scenes SS -group_path_count 10 \
        -fields {slew capacitance fanout input_pin} > $reports/5_3_setup_SS.rpt
    report_checks -path_delay min -scenes FF -group_path_count 10 \
        -fields {slew capacitance fanout input_pin} > $reports/5_3_hold_FF.rpt
    report_checks -path_delay min -scenes SS -group_path_count 10 \
        -fields {slew capacitance fanout input_pin} > $reports/5_3_hold_SS.rpt

    puts $summary [slack_line "after the ECO (ps)"]
    puts $summary [format "%-28s %10d" "slew violations, after" [sta::max_slew_violation_count]]
    set clock_pins {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend clock_pins $iterm
        }
    }
    # The partitions' clock pins are left out: the hold stage puts a
    # repeater at each slow one, and each partition has its own bound.
    puts $summary [format "%-28s %10.1f" "register clock slew SS (ps)" [worst_pin_slew $clock_pins]]
    # The flow holds scan_mode by case analysis, which hides its net from the
    # slew check; sign-off times it in the shift mode.
    unset_case_analysis [get_ports scan_mode]
    report_check_types -max_slew -max_capacitance -violators > $reports/5_3_slew_scan_mode_free.rpt
    puts $summary [format "%-28s %10d" "slew violations, scan_mode free" [sta::max_slew_violation_count]]
    set_case_analysis 0 [get_ports scan_mode]
    puts $summary [format "%-28s %10d" "scan_mode repeaters" [expr {$scan_mode_repeaters + 1}]]

    # Output stage against the mean of all registers, extracted
    set stage_pins {}
    foreach leaf [east_leaves $block $east_x] {
        foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                dict set stage_pins [string map {\\ {}} [[$pin getInst] getName]/[[$pin getMTerm] getName]] 1
            }
        }
    }
    foreach corner {SS FF} {
        lassign [arrival_means $stage_pins $corner] mean stage low high count
        puts $summary [format "%-28s %10.1f %10.1f %10.1f %10.1f" "output stage clock $corner" $mean $stage $low $high]
    }
    puts $summary ""
    puts $summary [format "%-28s %10d" "cells resized" $resized]
    puts $summary [format "%-28s %10d" "buffers added" $added]
    puts $summary [format "%-28s %10d" "nets on changed cells" [llength $rerouted]]
    puts $summary [format "%-28s %10d" "signal nets routed again" [llength $signal]]
    puts $summary [format "%-28s %10d" "detailed route runs" $attempts]
    close $summary

    report_design_area
} message]} {
    puts $::errorInfo
    error $message
}

closure::check_eco_setup
file rename -force $top_build/5_3_eco_routed.odb $top_build/5_3_eco.odb
