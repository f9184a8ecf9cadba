# ---------------------------------------------------------------
# eco_hold.tcl  Hold repair on the extracted top after the ECO
# ---------------------------------------------------------------

source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] .. common top_closure.tcl]
source [file join [file dirname [info script]] .. common hold_chains.tcl]
source [file join [file dirname [info script]] gated_split.tcl]

# The ECO's own hold repair times the new clock branch from pi models,
# which OpenSTA keeps for the first corner only. At FF the branch was then
# timed as bare pins, and hold into the output stage read +10.0 ps in the
# session and -74.3 ps once extracted (run top-eco-5). This stage repairs
# hold again on the ECO's extraction at both corners and routes only the
# nets that it changes. Ahead of the repair it adds the repeaters that
# flat timing across the hierarchy asks for: one on the scan_in[6] wire
# into u_engine3, and one at each partition clock pin with a slow edge.
#
# The stage runs in passes (flow/common/hold_loop.sh): each pass repairs
# on the extraction that it starts from, routes the changed nets again
# and extracts, and a pass whose extracted hold is under the target
# (flow/common/top_closure.tcl, design specification section 6.6) is
# followed by another. The repeaters are added once: a later pass finds
# them by their connections and adds none.
set ::clock_tree_built 1
set pass [closure::hold_pass]
set out  $::env(HOLD_OUT)
set tag  [file tail $out]
read_top_libs {SS FF}
read_db $::env(HOLD_IN_ODB)
set_kit_parasitics
set_grid_resistance
set_kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $top_build/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X

proc slack_line {label} {
    format "%-28s %10.1f %10.1f %10.1f %10.1f" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]
}

set summary [open $reports/$tag.rpt w]
fconfigure $summary -buffering line
puts $summary [format "%-28s %10s %10s %10s %10s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]

# ===============================================================
# Incremental global route
# ===============================================================
# Same adjustments as at global route, and the incremental route is
# opened before any change, so that untouched nets keep their guides.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
global_route -start_incremental

# ===============================================================
# Extracted timing
# ===============================================================
read_spef -corner SS $::env(HOLD_IN_SPEF)
read_spef -corner FF $::env(HOLD_IN_SPEF)
read_sdc constraints/rxe_top_flow.sdc
puts $summary "pass $pass, from [file tail $::env(HOLD_IN_ODB)]"
puts $summary [slack_line "extracted, at the start (ps)"]

report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew capacitance fanout input_pin} > $reports/${tag}_FF_before.rpt

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ===============================================================
# Repeater on the scan_in[6] wire
# ===============================================================
# Flat timing of run top-eco-5 read -73.8 ps at SS in the functional mode
# from scan_in[6] into u_engine3, where the top and its sign-off, reading
# the partition's timing view, had the path met. The wire from the last
# repeater at the west hub to u_engine3's scan_in[0] pin runs about 330
# um, 175 um of it on M2 and M3, and its slow edge at the pin costs the
# partition's first buffer more than the view's fixed setup value allows
# for. One BUFx4 where the route turns east, in the channel north of
# u_engine2, splits the wire in two halves (as in the kit ECO, run
# top-kit-eco-9: +29.3 ps on that path in flat timing). Buffer insertion
# appends a number to the name that it is given, so a repeater that an
# earlier pass added is found by its connection: the driver of the pin's
# net.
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
    puts $summary [format "%-28s %10d" "scan_in\[6\] repeater" 0]
} else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$scan_wire getName]] \
        -location {259.4 180.0} -buffer_name eco_scan_in6_repeater -net_name eco_scan_in6_wire
    puts $summary [format "%-28s %10d" "scan_in\[6\] repeater" 1]
}

# ===============================================================
# Clock repeaters at the far partitions' clock pins
# ===============================================================
# Flat timing of run top-eco-5 read hold misses at FF inside u_engine3
# (-3.6 ps) on paths that the partition's own sign-off reads as met. In
# the flat run the top's clock wires to the far partitions, u_engine0 and
# u_engine3, reach the partition's first two clock buffers with 190 to
# 290 ps of slew at FF, against 30 to 50 ps when the partition is timed
# alone with its clk port driven by a BUFx4; the slow edge made the
# capture branch of such a path 31 ps later than its launch branch,
# against 3 ps in the partition alone (read on run top-kit-eco-7, whose
# top clock tree is the frozen one). A BUFx12f next to each partition
# clock pin with more than 60 ps of slew at either corner drives the pin
# with the edge that the partition was built for.
set clock_repeaters [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set inst  [$block findInst $engine]
    set iterm [$inst findITerm clk]
    set slew  [expr {max([get_property [get_pins $engine/clk] slew_max_rise], \
                         [get_property [get_pins $engine/clk] slew_max_fall])}]
    set slew_ps [expr {[sta::time_ui_sta $slew] * 1e12}]
    puts $summary [format "%-28s %10.1f" "$engine/clk slew (ps)" $slew_ps]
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
    set name      eco_${engine}_clk_repeater
    set repeater  [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    set new_net   [odb::dbNet_create $block eco_${engine}_clk]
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
puts $summary [format "%-28s %10d" "clock repeaters added" [dict size $clock_repeaters]]
puts $summary [slack_line "after the repeaters (ps)"]

# ===============================================================
# Gated clock nets
# ===============================================================
# The ECO stage splits the long entry-gate nets on its routed extraction,
# only those whose loads are all register clock pins, and then routes
# the whole top again, which gives every gated net a new route. This
# stage keeps the clock wires of the ECO's route, so the nets are split
# again here on its extraction, with the ECO stage's guard and with a
# tree delay buffer on the net left on the gate (flow/rxe_top/
# gated_split.tcl), and the nets whose pins change are routed again.
set gated_guard_ss 64.0
set gated_report [open $reports/${tag}_gated_clocks.rpt w]
puts $gated_report [format "%-64s %6s %10s" "gate" "flops" "SS slew"]
lassign [split_gated_nets $block $gated_guard_ss hold_gated_split_p$pass $gated_report] \
    gated_worst gated_buffers gated_changed
puts $gated_report "$gated_buffers buffers; guard $gated_guard_ss ps at SS"
close $gated_report
if {$gated_buffers} {
    estimate_parasitics -placement
    read_spef -corner SS $::env(HOLD_IN_SPEF)
    read_spef -corner FF $::env(HOLD_IN_SPEF)
}
puts $summary [format "%-28s %10.1f" "gated clock slew SS (ps)" $gated_worst]
puts $summary [format "%-28s %10d" "gated clock buffers" $gated_buffers]
puts $summary [slack_line "after the gated split (ps)"]

# ===============================================================
# Hold repair
# ===============================================================
# The partition's timing view gives its clock-to-output arcs the delays
# of the partition timed alone. Flat timing read the path from
# u_engine1's clk pin to its match_data[10] pin at 180 ps at FF, where
# the view gives 191 ps, and merge registers fed from u_engine1 missed
# hold by up to 3.0 ps (run top-eco-5) where the top read them as met.
# For the hold repair alone the partitions' arcs take an early derate of
# 0.88 in place of the SDC's 0.95, 14 ps on a 200 ps arc, so that the
# repair sees those paths no later than flat timing does; sign-off keeps
# the SDC's derates.
set partition_cells [get_cells {u_engine0 u_engine1 u_engine2 u_engine3}]
set_timing_derate -early 0.88 -cell_delay $partition_cells
set hold_margin [closure::hold_repair_margin 20.0]
puts $summary [format "%-28s %10.1f" "hold repair margin (ps)" $hold_margin]
# Unlike the earlier stages, this one repairs with no setup margin: the
# res_ready paths into the output stage's record register are its hold
# misses and also near its setup limit, and the threshold swap after it
# takes setup back (setup -17.2 ps after the 1.0.1 rebuild's hold pass,
# +33.4 ps after its swap). The stages before keep 40 ps of setup slack
# so that this stage has it to spend.
# At 5% of the cells the first pass of the 6c5a3b8 top stopped with
# RSZ-0060 after 3,084 buffers, 7,232 endpoints being under the margin
# (run record staging_order, section 7); the 1.0.1 rebuild's first pass
# took about 5,060. The bound is therefore 12%, about 6,400 buffers.
hold_input_stems 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 12
# Endpoints that the repair leaves under its margin take a buffer chain
# (flow/common/hold_chains.tcl).
lassign [closure::hold_chains $hold_margin 8 64] chain_buffers chained chain_skipped
puts $summary [format "%-28s %10d" "hold chain buffers" $chain_buffers]
dict for {pin length} $chained {
    puts $summary "  chain of $length at $pin"
}
dict for {pin reason} $chain_skipped {
    puts $summary "  no chain at $pin: $reason"
}
hold_input_stems 0
set_timing_derate -early 0.95 -cell_delay $partition_cells
set_kit_dont_use

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
if {[llength [$block getInsts]] < [dict size $before]} {
    error "the hold repair removed cells, whose nets this stage cannot find again"
}
puts $summary [slack_line "after hold repair (ps)"]
set session_hold [sta::worst_slack -min]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ===============================================================
# Legalization
# ===============================================================
# Only the new buffers move, so every other route stays valid.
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

# At its 20 ps margin the first pass's repair adds about 5,060 buffers
# across the top, and legalization sets them beside cells whose pin
# access the route had settled. The incremental route of only the
# changed nets then stopped three times in a row with DRT-1231, each
# time on a pin of a net that the pass had not touched (run clean-1.0.1,
# first hold pass; 35 to 40 minutes an attempt). So every signal net
# loses its wires and is routed again from its guide, which untouched
# nets keep from the ECO stage's global route, as the ECO stage's full
# reroute did with no DRT-1231. Clock nets keep their wires, so that the
# tree's timing stays that of the extraction the repair was judged on.
# A pass that changes few cells routes only their nets, which saves the
# hour and a half of a whole route; DRT-1231 on an untouched net is
# handled below.
set incremental_limit 300
if {[llength $changed] <= $incremental_limit} {
    set rerouted [signal_nets $changed]
    puts $summary [format "%-28s %10s" "route" "changed nets"]
} else {
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend rerouted $net
        }
    }
    puts $summary [format "%-28s %10s" "route" "every signal net"]
}
# The split gated nets are clock nets, which the whole reroute leaves
# alone, so they are named here in both cases.
lappend rerouted {*}$gated_changed
destroy_wires $rerouted
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt

# The router can stop with DRT-1231 on a pin of an untouched net whose
# only access point a new buffer now covers. Those nets lose their wires
# as well and the route is run again.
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
    set log $reports/${tag}_route_$attempts.log
    set route [list detailed_route -output_drc $reports/${tag}_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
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

if {[check_antennas -report_file $reports/${tag}_antennas.rpt]} {
    error "antenna violations after the hold reroute"
}
if {![design_is_routed]} {
    error "the top has unrouted nets after the hold reroute"
}

# Written before extraction, which drops the router's patch shapes
write_db ${out}_routed.odb

# ===============================================================
# Reports
# ===============================================================
if {[catch {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out.spef
    read_spef -corner SS $out.spef
    read_spef -corner FF $out.spef

    report_checks -path_delay max -scenes SS -group_path_count 10 \
        -fields {slew capacitance fanout input_pin} > $reports/${tag}_setup_SS.rpt
    report_checks -path_delay min -scenes FF -group_path_count 10 \
        -fields {slew capacitance fanout input_pin} > $reports/${tag}_hold_FF.rpt
    report_checks -path_delay min -scenes SS -group_path_count 10 \
        -fields {slew capacitance fanout input_pin} > $reports/${tag}_hold_SS.rpt

    puts $summary [slack_line "extracted (ps)"]
    puts $summary [format "%-28s %10d" "slew violations" [sta::max_slew_violation_count]]
    puts $summary ""
    puts $summary [format "%-28s %10d" "cells added or resized" [llength $changed]]
    puts $summary [format "%-28s %10d" "nets routed again" [llength [lsort -unique [lmap net $rerouted {$net getName}]]]]
    puts $summary [format "%-28s %10d" "detailed route runs" $attempts]
    puts $summary [format "%-28s %10.1f" "hold target (ps)" $closure::hold_target]
    close $summary
    closure::write_status $session_hold
} message]} {
    puts $::errorInfo
    error $message
}

file rename -force ${out}_routed.odb $out.odb
